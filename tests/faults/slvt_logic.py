#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
arguments = parser.parse_args()

with open(arguments.def_file) as handle:
    text = handle.read()

# every gate goes to SLVT, as a repair step that offered SLVT first would leave it.
# Flops, clock gates, taps, fill and decaps keep their cells.
kept = ("DFF", "SDF", "DHL", "DLL", "ICG", "TAPCELL", "FILLER", "DECAP")
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
lines = text[start:end].split("\n")
swapped = 0
for number, line in enumerate(lines):
    component = re.match(r"    - \S+ (\w+)_ASAP7_75t_(L|R) ", line)
    if component and not component.group(1).startswith(kept):
        lines[number] = line.replace(f" {component.group(1)}_ASAP7_75t_{component.group(2)} ",
                                     f" {component.group(1)}_ASAP7_75t_SL ", 1)
        swapped += 1
text = text[:start] + "\n".join(lines) + text[end:]

with open(arguments.def_file, "w") as handle:
    handle.write(text)
print(f"{swapped} gates moved to SLVT in {arguments.def_file}")
