#!/usr/bin/env python3
import argparse
import glob
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("level", help="the level's build folder, with final.v and its parasitics")
parser.add_argument("ports", help="input ports whose hold buffers are lost, as a regular expression")
arguments = parser.parse_args()

netlist = os.path.join(arguments.level, "final.v")
with open(netlist) as handle:
    text = handle.read()

instances = []
for match in re.finditer(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);\n", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    instances.append((match, pins))
buffers = {pins["A"]: (match, pins) for match, pins in instances if match.group(1).startswith("BUF")}
ports = [net for net in buffers if re.fullmatch(arguments.ports, net)]
if not ports:
    raise SystemExit(f"no input buffer of a port like {arguments.ports} in {netlist}")

# behind each port's input buffer, the run of hold buffers is taken out with its wires, and the
# input buffer drives the last wire of the run
removed = []
dropped_nets = set()
drivers = {}
for port in ports:
    source, source_pins = buffers[port]
    net = source_pins["Y"]
    run = []
    while net in buffers and buffers[net][0].group(2).startswith("hold") and text.count(f"({net})") == 2:
        dropped_nets.add(net)
        run.append(buffers[net])
        net = buffers[net][1]["Y"]
    if run:
        removed += [match for match, _ in run]
        drivers[net] = (source, run[-1][0])
if not removed:
    raise SystemExit(f"no hold buffer behind the ports like {arguments.ports} in {netlist}")

new_outputs = {source.start(): last_net for last_net, (source, _) in drivers.items()}
pieces = []
last = 0
for match in sorted(removed + [source for source, _ in drivers.values()], key=lambda match: match.start()):
    pieces.append(text[last:match.start()])
    if match.start() in new_outputs:
        pieces.append(re.sub(r"\.Y\([^()]*\)", f".Y({new_outputs[match.start()]})", match.group(0)))
    last = match.end()
pieces.append(text[last:])
with open(netlist, "w") as handle:
    handle.write("".join(pieces))

# the parasitics follow: the removed wires go, and the last wire's driver is the input buffer
for path in sorted(glob.glob(os.path.join(arguments.level, "final_*.spef"))):
    with open(path) as handle:
        spef = handle.read()
    names = {name: index for index, name in re.findall(r"^\*(\d+) (\S+)$", spef, re.M)}
    dropped = {names[net] for net in dropped_nets}
    driven = {names[net]: (names[source.group(2)], names[hold.group(2)], source.group(1))
              for net, (source, hold) in drivers.items()}
    sections = re.split(r"(?m)^(?=\*D_NET )", spef)
    kept = []
    for section in sections:
        net = re.match(r"\*D_NET \*(\d+) ", section)
        if net and net.group(1) in dropped:
            continue
        if net and net.group(1) in driven:
            source, hold, master = driven[net.group(1)]
            section = section.replace(f"*{hold}:Y", f"*{source}:Y")
            section = re.sub(r"(:Y O \*D )\S+", r"\g<1>" + master, section)
        kept.append(section)
    with open(path, "w") as handle:
        handle.write("".join(kept))

print(f"{len(removed)} hold buffers behind {len(drivers)} ports taken out of {netlist} and its parasitics")
