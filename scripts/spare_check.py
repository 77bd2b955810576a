#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)

import netlist
from verdict import Results

REACH_UM = 25.0
KINDS = {"flop": "SDFH", "inv": "INV", "nand2": "NAND2", "nor2": "NOR2", "ao21": "AO21", "oa21": "OA21",
         "xor2": "XOR2", "and2": "AND2", "buf": "BUF"}
TIE = "TIELO"
REGISTER = re.compile(r"(SDFH|DFF)")
SPARE = re.compile(r"spare_g(\d+)_(?:tie|([a-z]+[0-9]*)_(\d+))")
TURNED = {"E", "W", "FE", "FW"}


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.inputs = set()
        self.outputs = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = pin = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = {"name": words[1]}
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    pin[words[0]] = words[1]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin.get("USE") not in ("POWER", "GROUND"):
                        {"INPUT": master.inputs, "OUTPUT": master.outputs}.get(pin.get("DIRECTION"), set()).add(
                            pin["name"])
                    pin = None
    if not masters:
        raise LayoutError(f"no cell masters in {' '.join(paths)}")
    return masters


class Component:
    def __init__(self, name, master, status, x, y, orientation):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation
        self.pins = {}


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        raise LayoutError(f"{path}: no {name} section")
    return int(found.group(1)), found.group(2)


# components and the nets' connections of a def; the routing of each net is skipped
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not design:
        raise LayoutError(f"{path}: no DESIGN or UNITS line")
    components = {}
    count, body = section(text, "COMPONENTS", path)
    placement = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+))?"
                           r"(?: \+ [^;]*)?$")
    for statement in body.split(";")[:-1]:
        statement = " ".join(statement.split())
        match = placement.match(statement)
        if not match:
            raise LayoutError(f"{path}: component not read: {statement[:120]}")
        name, master, status, x, y, orientation = match.groups()
        name = name.replace("\\", "")
        components[name] = Component(name, master, status or "UNPLACED", int(x or 0), int(y or 0), orientation)
    if len(components) != count or body.split(";")[-1].strip():
        raise LayoutError(f"{path}: {len(components)} components read of {count}")
    nets = {}
    count, body = section(text, "NETS", path)
    statements = body.split(";")
    if statements[-1].strip():
        raise LayoutError(f"{path}: text after the last net")
    for statement in statements[:-1]:
        head = re.match(r"\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", statement)
        if not head:
            raise LayoutError(f"{path}: net not read: {' '.join(statement.split())[:120]}")
        name = head.group(1).replace("\\", "")
        connections = [(instance.replace("\\", ""), pin)
                       for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        nets[name] = connections
        for instance, pin in connections:
            if instance != "PIN":
                if instance not in components:
                    raise LayoutError(f"{path}: net {name} names no component {instance}")
                components[instance].pins[pin] = name
    if len(nets) != count:
        raise LayoutError(f"{path}: {len(nets)} nets read of {count}")
    return design.group(1), int(units.group(1)), components, nets


def read_list(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\S+)\s+(\S+)\s+(-?\d+\.?\d*)\s+(-?\d+\.?\d*)", line.strip())
            if not match:
                raise LayoutError(f"{path}:{number}: not read: {line.strip()}")
            listed[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    if not listed:
        raise LayoutError(f"{path} lists no spare cells")
    return listed


def box(component, masters, units):
    master = masters[component.master]
    width, height = (master.height, master.width) if component.orientation in TURNED else (master.width, master.height)
    x0, y0 = component.x / units, component.y / units
    return x0, y0, x0 + width, y0 + height


def read_used(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("spares used:"):
                names = {name.strip() for name in line.split(":", 1)[1].split(",")}
                if names - {""}:
                    return names
    raise LayoutError(f"{path} names no spare used")


def some(names):
    names = sorted(names)
    return f" ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})" if names else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="the level's build folder, with final.def, final.v and reports/spares.txt")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF files, for pin directions and sizes")
    parser.add_argument("--list", required=True, help="the hand-off list of spare cells to write")
    parser.add_argument("--used", help="the report of a metal-only change, whose 'spares used' line names the "
                        "spares that the change wired")
    arguments = parser.parse_args()

    level = os.path.basename(os.path.normpath(arguments.level))
    results = Results()
    if os.path.exists(arguments.list):
        os.remove(arguments.list)
    try:
        masters = read_lefs(arguments.lef)
        design, units, components, nets = read_def(os.path.join(arguments.level, "final.def"))
        listed = read_list(os.path.join(arguments.level, "reports", "spares.txt"))
        used_spares = read_used(arguments.used) if arguments.used else set()
        modules = netlist.read_modules([os.path.join(arguments.level, "final.v")])
        if design not in modules:
            raise LayoutError(f"{arguments.level}/final.v has no module {design}")
        unknown = {component.master for component in components.values() if component.master not in masters}
        cell_like = {name for name in unknown if "_ASAP7_" in name}
        if cell_like:
            raise LayoutError(f"no LEF for the cells {some(cell_like)}")

        # placement against the stitch stage's list
        spares = {name: component for name, component in components.items() if name.startswith("spare_")}
        missing = [name for name in listed if name not in spares]
        swapped = [name for name in listed if name in spares and spares[name].master != listed[name][0]]
        moved = [name for name in listed if name in spares
                 and (spares[name].x, spares[name].y) != tuple(round(value * units) for value in listed[name][1:])]
        loose = [name for name in listed if name in spares and spares[name].status != "FIXED"]
        results.judge(not (missing or swapped or moved or loose), f"spare placement {level}",
                      f"{len(listed)} listed, {len(missing)} missing{some(missing)}, {len(swapped)} of another "
                      f"master{some(swapped)}, {len(moved)} moved{some(moved)}, {len(loose)} not fixed{some(loose)}")
        unlisted = [name for name in spares if name not in listed]
        results.judge(not unlisted, f"unlisted spares {level}",
                      f"{len(spares)} spare instances in the layout, {len(unlisted)} not in the list{some(unlisted)}")

        # groups by name, one tie each, and each member's master of its kind
        groups = {}
        misnamed = []
        for name, component in spares.items():
            match = SPARE.fullmatch(name)
            kind = match and (match.group(2) or "tie")
            prefix = TIE if kind == "tie" else KINDS.get(kind)
            if not match or prefix is None or not component.master.startswith(prefix) \
                    or component.master not in masters:
                misnamed.append(name)
                continue
            groups.setdefault(match.group(1), {})[name] = component
        tieless = [group for group, members in groups.items() if f"spare_g{group}_tie" not in members]
        results.judge(groups and not misnamed and not tieless, f"spare groups {level}",
                      f"{len(groups)} groups, {len(misnamed)} cells not named for their group and kind"
                      f"{some(misnamed)}, {len(tieless)} groups without a tie{some(tieless)}")
        if not groups:
            raise LayoutError(f"no spare groups in {arguments.level}/final.def")

        # every input on the group's own low net, which its tie alone drives and nothing else loads
        untied = []
        strays = []
        for group, members in groups.items():
            low = f"spare_g{group}_low"
            tie = f"spare_g{group}_tie"
            expected = {(tie, pin) for pin in masters[members[tie].master].outputs}
            for name, component in members.items():
                if name != tie and name not in used_spares:
                    expected |= {(name, pin) for pin in masters[component.master].inputs}
            found = set(nets.get(low, []))
            untied += [f"{instance}/{pin}" for instance, pin in expected - found]
            strays += [f"{low} {instance}/{pin}" for instance, pin in found - expected]
        results.judge(not untied and not strays, f"spare ties {level}",
                      f"{len(untied)} tie outputs and spare inputs off their group's low net{some(untied)}, "
                      f"{len(strays)} other pins on the low nets{some(strays)}")

        # outputs left open, so spare flops stay off the chains; a spare that a metal-only change used drives
        # a net, and its flops take a chain slot
        unknown_used = [name for name in used_spares if name not in spares or name.endswith("_tie")]
        results.judge(not unknown_used, f"spares used {level}",
                      f"{len(used_spares)} named by the change, {len(unknown_used)} not spare cells of the layout"
                      f"{some(unknown_used)}")
        connected = [f"{name}/{pin}" for name, component in spares.items()
                     if not name.endswith("_tie") and name not in used_spares
                     for pin in masters[component.master].outputs if pin in component.pins]
        open_used = [name for name in used_spares if name in spares
                     and not any(pin in spares[name].pins for pin in masters[spares[name].master].outputs)]
        results.judge(not connected and not open_used, f"spare outputs {level}",
                      f"{len(connected)} outputs of free spares connected{some(connected)}, "
                      f"{len(open_used)} used spares with open outputs{some(open_used)}")
        flops = [component for component in spares.values() if component.master.startswith("SDFH")]
        chained = [component.name for component in flops if component.name not in used_spares
                   and ("QN" in component.pins or not component.pins.get("SI", "").endswith("_low"))]
        unchained = [component.name for component in flops if component.name in used_spares
                     and ("QN" not in component.pins or component.pins.get("SI", "").endswith("_low"))]
        results.judge(flops and not chained and not unchained, f"spare flops off the chains {level}",
                      f"{len(flops)} spare flops, {len(chained)} free ones with QN connected or SI off the low net"
                      f"{some(chained)}, {len(unchained)} used ones left off a chain{some(unchained)}")

        # the final netlist holds the same spares, with the same ties and open outputs
        cells = {instance.name: instance for instance in modules[design].instances}
        differ = [name for name in spares if name not in cells or cells[name].master != spares[name].master]
        differ += [name for name in cells if name.startswith("spare_") and name not in spares]
        for name, component in spares.items():
            if name in cells and cells[name].master == component.master:
                pins = {pin: bits for pin, bits in cells[name].pins.items() if bits}
                if pins != {pin: [net] for pin, net in component.pins.items()}:
                    differ.append(name)
        results.judge(not differ, f"spare netlist {level}",
                      f"{len(differ)} spares that final.v instantiates or connects otherwise than final.def"
                      f"{some(set(differ))}")

        # every register within reach of a group's centre
        centres = {}
        for group, members in groups.items():
            boxes = [box(component, masters, units) for component in members.values()]
            centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        farthest = (-1.0, "")
        beyond = []
        registers = [component for name, component in components.items()
                     if REGISTER.match(component.master) and not name.startswith("spare_")]
        for register in registers:
            x0, y0, x1, y1 = box(register, masters, units)
            distance = min(math.hypot((x0 + x1) / 2 - x, (y0 + y1) / 2 - y) for x, y in centres.values())
            farthest = max(farthest, (distance, register.name))
            if distance > REACH_UM:
                beyond.append(register.name)
        results.judge(registers and not beyond, f"spare reach {level}",
                      f"{len(registers)} registers, farthest {farthest[0]:.1f} um from a group centre "
                      f"({farthest[1]}), {len(beyond)} beyond {REACH_UM:.0f} um{some(beyond)}")

        design_cells = sum(1 for name, component in components.items() if component.master in masters
                           and not name.startswith("spare_")
                           and masters[component.master].kind not in ("CORE SPACER", "CORE WELLTAP"))
        summary = (f"{len(groups)} groups, {len(spares)} cells, {100 * len(spares) / design_cells:.2f}% against the "
                   f"level's {design_cells} cells (fill, taps and spares aside), farthest register "
                   f"{farthest[0]:.1f} um of {REACH_UM:.0f} um")
        if used_spares:
            summary += f", {len(used_spares)} used by the metal-only change and left out of the list"
    except (OSError, LayoutError, netlist.NetlistError, KeyError, ValueError, ZeroDivisionError) as error:
        results.judge(False, f"spare check {level}", str(error))
        summary = ""

    if results.failed:
        print(f"FAIL spares {level}: {results.failed} of {results.failed + results.passed} checks failed")
        return 1

    # the hand-off list, from the checked layout
    os.makedirs(os.path.dirname(os.path.abspath(arguments.list)), exist_ok=True)
    with open(arguments.list, "w") as handle:
        handle.write(f"{'instance':<22} {'cell':<22} {'x_um':>9} {'y_um':>9} orientation group\n")
        free = {name: component for name, component in spares.items() if name not in used_spares}
        for name, component in sorted(free.items(), key=lambda item: (SPARE.fullmatch(item[0]).group(1), item[0])):
            handle.write(f"{name:<22} {component.master:<22} {component.x / units:9.3f} {component.y / units:9.3f} "
                         f"{component.orientation:<11} g{SPARE.fullmatch(name).group(1)}\n")
    print(f"PASS spares {level}: {summary}, list in {arguments.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
