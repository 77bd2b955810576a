import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, read in this order")
    parser.add_argument("--allow-empty", action="append", default=[], help="masters that may have no layout")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.paths_relative_to_cwd = True
    # each level names its own vias, so that a partition's vias never stand in for the top's
    config.via_cellname_prefix = f"{args.top}_VIA_"
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"write_gds: {args.def_file} has no cell {args.top}")

    # masters drop their abstract and take their layout from the first file that has it
    masters = macro_names(args.lef)
    used = {layout.cell(index).name for index in top.called_cells()} & masters
    for name in used:
        layout.cell(name).clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        wanted = {cell.name for cell in library.each_cell()} & (used - found)
        if not wanted:
            continue
        layout.read(path, merge)
        found |= wanted
    missing = sorted(name for name in used - found
                     if not any(re.fullmatch(pattern, name) for pattern in args.allow_empty))
    if missing:
        sys.exit(f"write_gds: no layout for {', '.join(missing)}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # pin shapes also go on the drawn layer, since the kit's deck reads only that
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == args.pin_datatype:
            top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    empty = sorted(name for name in used - found)
    print(f"write_gds: {args.output}, {len(used)} masters, {len(found)} with layouts, empty {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
