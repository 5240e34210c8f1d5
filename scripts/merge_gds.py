"""GDS of the routed block from its DEF and the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, and a DEF
    # read from elsewhere would lose its vias with only a warning, so the
    # LEFs are named here by their full paths.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: {args.def_file} has no cell {args.top}")

    # The DEF's cells carry the LEF outlines alone. They are emptied, vias
    # aside, and take the kit's layouts by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        used[cell.name] = cell
    missing = []
    for name, cell in sorted(used.items()):
        if cell.is_empty() and not (allowed and allowed.fullmatch(name)):
            missing.append(name)
    empty = sorted(name for name, cell in used.items() if cell.is_empty())
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells, first {missing[0]}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.add_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"merge: {args.output}, {len(used)} cell kinds, left empty: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
