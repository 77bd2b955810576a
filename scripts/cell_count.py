#!/usr/bin/env python3
import argparse
import collections
import filecmp
import re
import sys

RELEASES = ("drop_clear", "compact")
MACROS = ("fakeram_256x64", "fakeram_256x128", "quadrant")
INSTANCE = re.compile(r"^\s+([A-Za-z0-9_$]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\($")


def read_modules(path):
    modules = collections.OrderedDict()
    name = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                modules[name] = []
            elif line.startswith("endmodule"):
                name = None
            elif name is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("input", "output", "wire", "inout"):
                    modules[name].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def leaf_cells(modules, top="lamprey"):
    # every cell once, with the module definition that holds it, sub-instances walked
    for ref, name in modules[top]:
        if ref in modules:
            yield from leaf_cells(modules, ref)
        else:
            yield top, ref, name


def cell_types(modules):
    return collections.Counter(ref for _, ref, _ in leaf_cells(modules))


def standard_cells(modules):
    return sum(1 for _, ref, _ in leaf_cells(modules) if ref not in MACROS)


def by_module(modules):
    # standard cells by the rtl module that holds them, variants (m$1) joined
    counts = collections.Counter()
    for holder, ref, _ in leaf_cells(modules):
        if ref not in MACROS:
            counts[holder.split("$")[0]] += 1
    return counts


def by_flat_name(modules):
    # in a flat netlist, registers and instantiated cells keep their path; the rest have made-up names
    counts = collections.Counter()
    for _, ref, name in leaf_cells(modules):
        if ref in MACROS:
            continue
        parts = name.split(".")
        if re.fullmatch(r"_[0-9]+_", name):
            counts["(made-up name)"] += 1
        elif len(parts) == 1:
            counts["lamprey"] += 1
        elif parts[0] == "u_frame" and len(parts) > 2:
            counts[".".join(parts[:2])] += 1
        else:
            counts[parts[0]] += 1
    return counts


def kept_names(modules):
    return {name for _, ref, name in leaf_cells(modules)
            if ref not in MACROS and not re.fullmatch(r"_[0-9]+_", name)}


def standard_area(cells_report):
    # the area column of the cell report, macros and partitions left out
    area = 0.0
    for line in open(cells_report):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and "_ASAP7_" in fields[2]:
            area += float(fields[1])
    return area


def table(title, old, new, order=None):
    print()
    print(title)
    names = order or sorted(set(old) | set(new), key=lambda n: (-abs(new[n] - old[n]), n))
    for name in names:
        print(f"  {name:34s} {old[name]:6d} {new[name]:6d} {new[name] - old[name]:+6d}")
    total_old, total_new = sum(old.values()), sum(new.values())
    print(f"  {'all standard cells':34s} {total_old:6d} {total_new:6d} {total_new - total_old:+6d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--seeds", type=int, default=9)
    args = parser.parse_args()

    def run(release, hierarchy, name):
        return read_modules(f"{args.runs}/{release}/{hierarchy}/{name}/netlist.v")

    # the runs here against the released netlists
    released = {}
    for release in RELEASES:
        path = f"{args.build}/lamprey_{release}/synth/netlist.v"
        released[release] = read_modules(path)
        same = filecmp.cmp(path, f"{args.runs}/{release}/flat/seed0/netlist.v", shallow=False)
        print(f"{release}: flat run at seed 0 is {'byte for byte' if same else 'NOT'} the released netlist")
        same = cell_types(run(release, "across", "seed0")) == cell_types(released[release])
        print(f"{release}: grouped run at seed 0 has {'the same' if same else 'OTHER'} cells as the released netlist")

    same = kept_names(released["drop_clear"]) == kept_names(released["compact"])
    print(f"cells that keep a name: {len(kept_names(released['compact']))}, "
          f"{'the same names' if same else 'OTHER names'} in both releases")
    for release in RELEASES:
        area = standard_area(f"{args.build}/lamprey_{release}/synth/cells.txt")
        print(f"{release}: standard-cell area {area:.3f} um2")

    table("released flat netlists, by the path that a cell keeps",
          by_flat_name(released["drop_clear"]), by_flat_name(released["compact"]))
    table("grouped runs at seed 0 (the released netlists by module)",
          by_module(run("drop_clear", "across", "seed0")), by_module(run("compact", "across", "seed0")))
    table("modules built one by one, seed 0",
          by_module(run("drop_clear", "ports", "seed0")), by_module(run("compact", "ports", "seed0")))

    print()
    print("released flat netlists, cell types that differ by 10 or more")
    old, new = cell_types(released["drop_clear"]), cell_types(released["compact"])
    for ref in sorted(set(old) | set(new), key=lambda r: (-abs(new[r] - old[r]), r)):
        if abs(new[ref] - old[ref]) >= 10:
            print(f"  {ref:34s} {old[ref]:6d} {new[ref]:6d} {new[ref] - old[ref]:+6d}")

    print()
    print("flat runs by seed, standard cells, and whether each grouped run has the flat run's cells")
    for seed in range(args.seeds):
        counts = []
        for release in RELEASES:
            flat = run(release, "flat", f"seed{seed}")
            same = cell_types(flat) == cell_types(run(release, "across", f"seed{seed}"))
            counts.append((standard_cells(flat), "same" if same else "OTHER"))
        (old, old_same), (new, new_same) = counts
        print(f"  seed {seed}  {old:6d} {new:6d} {new - old:+6d}  grouped {old_same}, {new_same}")

    reference = by_module(run("compact", "across", "seed1"))
    for seed in range(args.seeds):
        counts = by_module(run("compact", "across", f"seed{seed}"))
        if sum(counts.values()) - sum(reference.values()) > 200:
            table(f"release 1.2 alone, seed {seed} against seed 1", reference, counts)

    print()
    print("each release built with the other's operator choices (flat, seed 0), standard cells")
    for release, other in (("compact", "drop_clear"), ("drop_clear", "compact")):
        own = standard_cells(run(release, "flat", "seed0"))
        like = standard_cells(run(release, "flat", f"like_{other}"))
        print(f"  {release:10s} own {own:6d}  like {other:10s} {like:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
