#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist

CONSTANTS = ("1'b0", "1'b1")


class EcoError(Exception):
    pass


class Cells:
    def __init__(self, paths):
        self.outputs = netlist.liberty_outputs(paths)
        self.clock_pin = {}
        self.data_pin = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
            for position, (start, name) in enumerate(starts):
                end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
                body = text[start:end]
                state = re.search(r'\b(ff|latch)\s*\([^)]*\)\s*\{[^}]*?next_state\s*:\s*"([^"]*)"', body)
                gate = "clock_gating_integrated_cell" in body
                if not state and not gate:
                    continue
                clocks = [pin for pin, attributes in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body)
                          if re.search(r'\bclock\s*:\s*true', attributes)]
                self.clock_pin[name] = clocks[0] if clocks else None
                if state:
                    names = set(re.findall(r"[A-Za-z_]\w*", state.group(2)))
                    data = sorted(names - {self.clock_pin[name]})
                    self.data_pin[name] = data[0] if len(data) == 1 else None

    def known(self, master):
        return master in self.outputs

    def sequential(self, master):
        return master in self.clock_pin


class Graph:
    def __init__(self, path, top, cells, blocks):
        self.path = path
        modules = netlist.read_modules([path])
        if top not in modules:
            raise EcoError(f"{path}: no module {top}")
        self.module = modules[top]
        self.cells = cells
        self.blocks = blocks
        self.instances = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.assigned = {}
        for instance in self.module.instances:
            master = instance.master
            if not cells.known(master) and master not in blocks:
                raise EcoError(f"{path}: no view of {master} ({instance.name})")
            self.instances[instance.name] = master
            bits = {}
            for pin, connection in instance.pins.items():
                names = [pin] if len(connection) == 1 else \
                    [f"{pin}[{index}]" for index in reversed(range(len(connection)))]
                for name, net in zip(names, connection):
                    bits[name] = net
                    if self.is_output(master, name):
                        self.driver[net] = (instance.name, name)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, name))
            self.pins[instance.name] = bits
        for target, source in self.module.assigns:
            for net, value in zip(target, source):
                self.assigned[net] = value
                self.loads.setdefault(value, []).append(("assign", net))
        self.inputs = set()
        self.outputs = set()
        for port, kind in self.module.directions.items():
            for bit in self.module.bits(port):
                (self.inputs if kind == "input" else self.outputs).add(bit)

    def master(self, name):
        return self.instances[name]

    def is_output(self, master, pin):
        outputs = self.cells.outputs.get(master) or self.blocks.get(master, set())
        return pin in outputs or pin.split("[")[0] in outputs

    def is_register(self, name):
        return self.cells.sequential(self.instances[name])

    def is_block(self, name):
        return self.instances[name] in self.blocks

    def source(self, net):
        while net in self.assigned:
            net = self.assigned[net]
        return net

    def input_pins(self, name):
        return [(pin, net) for pin, net in self.pins[name].items() if not self.is_output(self.instances[name], pin)]

    def output_pins(self, name):
        return [(pin, net) for pin, net in self.pins[name].items() if self.is_output(self.instances[name], pin)]


def base_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


def pattern_regex(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"(\[\d+\])*")


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def braced(name):
    if any(character in name for character in "{}"):
        raise EcoError(f"name {name} cannot be written in braces")
    return "{" + name + "}"


def read_patterns(path):
    patterns = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        raise EcoError(f"{path}: no register patterns")
    return patterns


class Eco:
    def __init__(self, old, new, patterns, ties):
        self.old = old
        self.new = new
        self.new_path = new.path
        self.ties = ties
        self.old_by_base = {}
        for name in old.instances:
            if old.is_register(name):
                self.old_by_base.setdefault(base_name(name), []).append(name)

        # listed registers of the new netlist
        self.listed = []
        for pattern in patterns:
            regex = pattern_regex(pattern)
            found = [name for name in new.instances if new.is_register(name)
                     and (regex.fullmatch(base_name(name)) or regex.fullmatch(name))]
            if not found:
                raise EcoError(f"register pattern {pattern} matches no register of the new netlist")
            self.listed += [name for name in sorted(found) if name not in self.listed]
        self.changed = {}
        self.added_registers = []
        for name in self.listed:
            match = self.old_register(name)
            if match:
                self.changed[name] = match
            else:
                self.added_registers.append(name)

        # cones, from each listed register's data pin back to the boundary
        self.cones = {}
        self.cone_cells = []
        self.boundary = {}
        for name in self.listed:
            master = new.master(name)
            pin = new.cells.data_pin.get(master)
            if not pin or pin not in new.pins[name]:
                raise EcoError(f"{name}: no single data pin on {master}")
            cells = []
            self.trace(new.source(new.pins[name][pin]), cells, set())
            self.cones[name] = (pin, cells)
            for cell in cells:
                if cell not in self.cone_cells:
                    self.cone_cells.append(cell)

        # a new register may feed only the copied cones
        copied = set(self.cone_cells) | set(self.listed)
        for name in self.added_registers:
            for pin, net in new.output_pins(name):
                for load, load_pin in self.fanout(net):
                    if load == "port":
                        raise EcoError(f"new register {name} drives output port {load_pin}, outside the copied cones")
                    if load not in copied:
                        raise EcoError(f"new register {name} feeds {load}/{load_pin} ({new.master(load)}),"
                                       " outside the copied cones")
                    if load in self.listed and load_pin != self.cones[load][0]:
                        raise EcoError(f"new register {name} feeds {load}/{load_pin}, which the edit does not copy")

    def fanout(self, net):
        found = []
        if net in self.new.outputs:
            found.append(("port", net))
        for load, pin in self.new.loads.get(net, []):
            if load == "assign":
                found += self.fanout(pin)
            else:
                found.append((load, pin))
        return found

    def old_register(self, name):
        if name in self.old.instances and self.old.is_register(name):
            return name
        matches = self.old_by_base.get(base_name(name), [])
        if len(matches) > 1:
            raise EcoError(f"{name} matches several registers of the database: {', '.join(matches)}")
        return matches[0] if matches else None

    def trace(self, start, cells, seen):
        pending = [start]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in CONSTANTS:
                self.boundary[net] = ("constant", net)
                continue
            if net not in self.new.driver:
                if net not in self.new.inputs:
                    raise EcoError(f"net {net} of the new netlist has no driver")
                self.boundary[net] = self.port_signal(net)
                continue
            instance, pin = self.new.driver[net]
            if self.new.is_block(instance):
                if instance not in self.old.instances or not self.old.is_block(instance):
                    raise EcoError(f"macro or partition pin {instance}/{pin} is not in the database")
                self.boundary[net] = ("pin", instance, pin)
                continue
            if self.new.is_register(instance):
                self.boundary[net] = self.register_signal(instance, pin)
                continue
            cells.append(instance)
            pending += [self.new.source(source) for _, source in reversed(self.new.input_pins(instance))]

    def register_signal(self, instance, pin):
        if instance in self.added_registers:
            return ("new", instance, pin)
        match = self.old_register(instance)
        if not match:
            raise EcoError(f"register {instance} feeds a cone but is neither in the database nor listed")
        if pin not in self.old.pins[match]:
            raise EcoError(f"register output {instance}/{pin} has no pin {pin} on {match} in the database")
        return ("pin", match, pin)

    # a port that meets an input buffer in the database is read behind it
    def port_signal(self, port):
        if port not in self.old.inputs:
            raise EcoError(f"port {port} is not an input of the database")
        loads = self.old.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "assign":
            instance, _ = loads[0]
            if instance.startswith("input") and self.old.master(instance).startswith("BUF"):
                outputs = self.old.output_pins(instance)
                if len(outputs) == 1:
                    return ("pin", instance, outputs[0][0])
        return ("port", port)

    # cells of the old cones that the moved data pins leave without a load, swept repeatedly
    def sweep(self):
        cut = {}
        for name, match in self.changed.items():
            pin = self.cones[name][0]
            net = self.old.pins[match].get(pin)
            if net is not None:
                cut.setdefault(net, set()).add((match, pin))
        # an input buffer that the new cones read stays, even where the old cone was its only load
        read = {kind[1] for kind in self.boundary.values() if kind[0] == "pin"}
        removed = []
        gone = set()
        pending = list(cut)
        while pending:
            net = pending.pop()
            if net in CONSTANTS or net in self.old.outputs or net not in self.old.driver:
                continue
            loads = [load for load in self.old.loads.get(net, []) if load not in cut.get(net, set())]
            if any(load[0] not in gone for load in loads):
                continue
            instance, _ = self.old.driver[net]
            if instance in gone or instance in read or self.old.is_register(instance) or self.old.is_block(instance):
                continue
            others = [other for _, other in self.old.output_pins(instance) if other != net]
            if any(other in self.old.outputs or any(load[0] not in gone for load in self.old.loads.get(other, []))
                   for other in others):
                continue
            gone.add(instance)
            removed.append(instance)
            for _, source in self.old.input_pins(instance):
                pending.append(source)
        return removed

    def write(self, tcl_path, report_path):
        removed = self.sweep()
        names = {cell: f"eco_{position}" for position, cell in enumerate(self.cone_cells)}
        read = set()
        for cell in self.cone_cells:
            read.update(self.new.source(net) for _, net in self.new.input_pins(cell))
        for name in self.listed:
            read.add(self.new.source(self.new.pins[name][self.cones[name][0]]))
        nets = {}

        def connect(pin, net):
            if net in self.boundary and self.boundary[net][0] != "new":
                return f"[$inst findITerm {pin}] connect [eco_net {braced(net)}]"
            if net not in nets:
                nets[net] = f"eco_net_{len(nets)}"
            return f"[$inst findITerm {pin}] connect [eco_net {braced(net)} {nets[net]}]"

        lines = [f"# written by scripts/eco_cones.py from {self.new_path}; edit the register list, not this file",
                 "set block [ord::get_db_block]",
                 "array unset eco_nets",
                 "set eco_cones {}",
                 "set eco_added {}",
                 "set eco_new_registers {}",
                 "set eco_moved_pins {}",
                 "set eco_removed {}",
                 ""]

        # boundary nets of the database
        lines.append("# boundary")
        ties = {}
        for net, kind in sorted(self.boundary.items()):
            if kind[0] == "pin":
                lines.append(f"eco_boundary {braced(net)} [output_net [eco_iterm {braced(odb_name(kind[1]))} {kind[2]}]]")
            elif kind[0] == "port":
                lines.append(f"eco_boundary {braced(net)} [port_net {braced(kind[1])}]")
            elif kind[0] == "constant":
                master = self.ties[net]
                tie = f"eco_tie_{'high' if net.endswith('1') else 'low'}"
                ties[net] = tie
                output = sorted(self.new.cells.outputs[master])[0]
                lines.append(f"set inst [odb::dbInst_create $block [eco_master {master}] {tie}]")
                lines.append("lappend eco_added $inst")
                lines.append(f"[$inst findITerm {output}] connect [eco_net {braced(net)} {tie}_net]")
        lines.append("")

        # cone cells and their nets
        lines.append("# cone cells")
        for cell in self.cone_cells:
            lines.append(f"set inst [odb::dbInst_create $block [eco_master {self.new.master(cell)}] {names[cell]}]")
            lines.append("lappend eco_added $inst")
            for pin, net in self.new.input_pins(cell):
                lines.append(connect(pin, self.new.source(net)))
            for pin, net in self.new.output_pins(cell):
                if net in read:
                    lines.append(connect(pin, net))
        lines.append("")

        # new registers under their rtl names, as scan flops
        lines.append("# new registers")
        for name in self.added_registers:
            clock = self.new.cells.clock_pin[self.new.master(name)]
            lines.append(f"set inst [odb::dbInst_create $block [eco_scan_master {self.new.master(name)}] {braced(odb_name(name))}]")
            lines.append("lappend eco_added $inst")
            for pin, net in self.new.input_pins(name):
                if pin != clock:
                    lines.append(connect(pin, self.new.source(net)))
            for pin, net in self.new.output_pins(name):
                if net in read:
                    lines.append(connect(pin, net))
            peers = " ".join(braced(odb_name(peer)) for peer in self.clock_peers(name))
            lines.append(f"lappend eco_new_registers [list $inst {{{peers}}}]")
        lines.append("")

        # changed registers take their new cones
        lines.append("# data pins moved to the new cones")
        for name, match in self.changed.items():
            pin = self.cones[name][0]
            lines.append(f"set inst [$block findInst {braced(odb_name(match))}]")
            lines.append(f"lappend eco_moved_pins [list $inst {pin} [[$inst findITerm {pin}] getNet]]")
            lines.append(f"[$inst findITerm {pin}] disconnect")
            lines.append(connect(pin, self.new.source(self.new.pins[name][pin])))
        lines.append("")

        # cells of the old cones left without a load
        lines.append("# old cones swept")
        for instance in removed:
            lines.append(f"eco_remove {braced(odb_name(instance))}")
        lines.append("")

        lines.append("# cones: register and cell count")
        for name in self.listed:
            lines.append(f"lappend eco_cones [list {braced(odb_name(name))} {len(self.cones[name][1])}]")
        Path(tcl_path).write_text("\n".join(lines) + "\n")

        with open(report_path, "w") as report:
            report.write(f"registers listed: {len(self.listed)}, changed {len(self.changed)}, new {len(self.added_registers)}\n")
            report.write(f"cells added: {len(self.cone_cells) + len(ties)} in cones, {len(self.added_registers)} registers\n")
            report.write(f"cells removed: {len(removed)}\n\n")
            for name in self.listed:
                kind = "new" if name in self.added_registers else "changed"
                cells = self.cones[name][1]
                report.write(f"cone {name} ({kind}): {len(cells)} cells\n")
                for cell in cells:
                    report.write(f"  {names[cell]} {self.new.master(cell)} (synthesized as {cell})\n")
            report.write("\n")
            for cell in self.cone_cells:
                report.write(f"added {names[cell]} {self.new.master(cell)}\n")
            for net, tie in ties.items():
                report.write(f"added {tie} {self.ties[net]}\n")
            for name in self.added_registers:
                report.write(f"added {name} scan twin of {self.new.master(name)}\n")
            for instance in removed:
                report.write(f"removed {instance} {self.old.master(instance)}\n")
        return removed

    # registers of the database on the new register's clock net in the new netlist, nearest in the hierarchy first
    def clock_peers(self, name):
        master = self.new.master(name)
        clock = self.new.source(self.new.pins[name][self.new.cells.clock_pin[master]])
        peers = []
        for load, pin in self.new.loads.get(clock, []):
            if load == "assign" or load == name or not self.new.is_register(load):
                continue
            match = self.old_register(load)
            if match and pin == self.new.cells.clock_pin.get(self.new.master(load)):
                peers.append(match)
        if not peers:
            raise EcoError(f"new register {name}: no register of the database shares its clock {clock}")
        scope = name.rsplit(".", 1)[0] if "." in name else ""
        while scope:
            near = [peer for peer in peers if peer.startswith(scope + ".")]
            if near:
                return sorted(near)
            scope = scope.rsplit(".", 1)[0] if "." in scope else ""
        return sorted(peers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="final netlist of the database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed rtl")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = Cells(args.libs)
        blocks = netlist.liberty_outputs(args.macro_libs)
        old = Graph(args.old, args.top, cells, blocks)
        new = Graph(args.new, args.top, cells, blocks)
        eco = Eco(old, new, read_patterns(args.registers), {"1'b0": args.tie_low, "1'b1": args.tie_high})
        removed = eco.write(args.tcl, args.report)
    except (EcoError, netlist.NetlistError, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1
    print(f"eco_cones: {len(eco.listed)} registers ({len(eco.changed)} changed, {len(eco.added_registers)} new), "
          f"{len(eco.cone_cells)} cone cells added, {len(removed)} cells removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
