#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# the memory test's sticky fail flag, which a compare that never fires would leave at its reset value
flags = list(re.finditer(r"^ \w+ \\u_mbist\.fail\$\w+ +\(.*?\);$", text, re.M | re.S))
if len(flags) != 1:
    raise SystemExit(f"{arguments.netlist} has {len(flags)} fail flags of a memory test controller, not one")
flag = flags[0]
pin = re.search(r"\.D\(([^()]*)\)", flag.group(0))
start = flag.start() + pin.start(1)
text = text[:start] + "1'b0" + text[flag.start() + pin.end(1):]

with open(arguments.netlist, "w") as handle:
    handle.write(text)
print(f"data input of {flag.group(0).split()[1]} tied low in {arguments.netlist}, was {pin.group(1)}")
