#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="the stitch's chain report")
parser.add_argument("layout", help="a netlist (.v) or a def")
arguments = parser.parse_args()

# first flops of chains 0 and 1, as the stitch reported them
with open(arguments.chains) as handle:
    heads = dict(re.findall(r"^chain ([01]): \d+ flops, (\S+) to ", handle.read(), re.M))
if set(heads) != {"0", "1"}:
    raise SystemExit(f"{arguments.chains} names no first flop of chains 0 and 1")
first, second = (heads["0"].replace("\\", ""), heads["1"].replace("\\", ""))

with open(arguments.layout) as handle:
    text = handle.read()

# in a netlist the scan input's net is named in the flop's instance, in a def the flop's pin is named in the net
if arguments.layout.endswith(".v"):
    def scan_input(name):
        instance = re.search(r"^ \w+ \\?" + re.escape(name) + r" +\(.*?\);$", text, re.M | re.S)
        if not instance:
            raise SystemExit(f"{arguments.layout} has no instance {name}")
        pin = re.search(r"\.SI\(([^()]*)\)", instance.group(0))
        return instance.start() + pin.start(1), instance.start() + pin.end(1)
else:
    def scan_input(name):
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        pin = re.search(r"\( " + re.escape(escaped) + r" SI \)", text)
        if not pin:
            raise SystemExit(f"{arguments.layout} connects no SI of {name}")
        return pin.span()

spans = sorted([scan_input(first), scan_input(second)])
(a_start, a_end), (b_start, b_end) = spans
text = text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]

with open(arguments.layout, "w") as handle:
    handle.write(text)
print(f"scan inputs of {first} and {second} swapped in {arguments.layout}")
