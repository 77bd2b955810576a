class Results:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def judge(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def summary(self, name, seconds):
        print(f"{name}: {self.passed} passed, {self.failed} failed, {seconds:.0f} s", flush=True)
        return 1 if self.failed or not self.passed else 0


def figure(item, detail):
    print(f"FIGURE {item}: {detail}", flush=True)
