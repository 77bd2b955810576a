import hashlib
import os
import re
import subprocess


# the clock gate's liberty model is a state table, which synthesis's liberty reader leaves out
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class SimError(Exception):
    pass


def cell_models(libs, masters, path):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {path}"], path + ".log")
    with open(path) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    gates = sorted(master for master in masters if re.match(r"ICGx\d", master))
    with open(path, "a") as handle:
        for name in gates:
            handle.write(CLOCK_GATE.format(name=name))
    missing = sorted(set(masters) - defined - set(gates))
    if missing:
        raise SimError(f"no cell model for {', '.join(missing)}")


def masters(modules, macros):
    used = {instance.master for module in modules.values() for instance in module.instances}
    return used - set(modules) - set(macros)


def digest(command, files):
    hashed = hashlib.sha256(" ".join(command).encode())
    for name in files:
        with open(name, "rb") as handle:
            hashed.update(handle.read())
    return hashed.hexdigest()


# verilator's own threads and the c++ build share the job count; the model itself runs on one thread
def build(top, sources, folder, jobs):
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--threads", "1",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-fno-dfg",
               "--top-module", top, "-Mdir", folder, *sources,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    stamp = os.path.join(folder, "inputs.sha256")
    binary = os.path.join(folder, "V" + top)
    wanted = digest(command, sources)
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == wanted:
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    run(command, folder + ".log")
    with open(stamp, "w") as handle:
        handle.write(wanted)
    return binary


def simulate(binary, plusargs, log, seed):
    command = [binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *plusargs]
    run(command, log)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("end ") for line in lines):
        raise SimError(f"{log}: the simulation did not reach its end")
    return lines


def run(command, log):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-10:]
        raise SimError(f"{command[0]} failed ({result.returncode}), see {log}:\n  " + "\n  ".join(tail))


def netlists(folders):
    paths = [os.path.join(folder, "final.v") for folder in folders]
    for path in paths:
        if not os.path.exists(path):
            raise SimError(f"no netlist {path}")
    return paths
