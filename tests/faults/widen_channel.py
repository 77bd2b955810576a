#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("microns", type=float)
arguments = parser.parse_args()

with open(arguments.def_file) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
step = round(arguments.microns * units)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
x0, y0, x1, y1 = (int(value) for value in die.groups())

# the die grows to the east and the east column of partitions moves with its edge
partitions = list(re.finditer(r"^(    - \S+ quadrant \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \w+ ;)$", text, re.M))
east = [partition for partition in partitions if int(partition.group(2)) > (x0 + x1) // 2]
if len(partitions) != 4 or len(east) != 2:
    raise SystemExit(f"{arguments.def_file} places {len(partitions)} partitions, {len(east)} in the east half")
for partition in reversed(east):
    text = text[:partition.start(2)] + str(int(partition.group(2)) + step) + text[partition.end(2):]
text = text[:die.start(3)] + str(x1 + step) + text[die.end(3):]

with open(arguments.def_file, "w") as handle:
    handle.write(text)
print(f"die and east partitions moved {arguments.microns} um east in {arguments.def_file}")
