#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("instance")
parser.add_argument("orientation", help="the def's name for the new orientation, W for R90")
arguments = parser.parse_args()

with open(arguments.def_file) as handle:
    text = handle.read()

escaped = arguments.instance.replace("[", "\\[").replace("]", "\\]")
component = re.compile(r"^(    - " + re.escape(escaped) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)( ;)$", re.M)
found = component.search(text)
if not found:
    raise SystemExit(f"{arguments.def_file} places no {arguments.instance}")
text = text[:found.start(2)] + arguments.orientation + text[found.end(2):]

with open(arguments.def_file, "w") as handle:
    handle.write(text)
print(f"{arguments.instance} turned from {found.group(2)} to {arguments.orientation} in {arguments.def_file}")
