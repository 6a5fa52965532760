"""GDS of a routed level: its DEF with the layouts of the kit's cells and of its partitions."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts; the first file that holds a cell wins")
    parser.add_argument("--allow-empty", default="", help="cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology.technology_from_xml(open(args.tech).read())
    options = technology.load_layout_options
    # LEF paths are given whole, because the technology file counts them from the DEF's folder.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Each cell that the DEF made from a LEF view steps aside under another
    # name, and the first GDS file that holds its name fills it in. Reading
    # with SkipNewCell keeps a cell that two files hold (a partition's copy of
    # the kit's cells) from being merged twice.
    placeholders = {}
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            placeholders[cell.name] = cell.cell_index()
            cell.name = cell.name + "__view"
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, skip)

    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    targets = {}
    for name, index in placeholders.items():
        if layout.has_cell(name):
            targets[index] = layout.cell(name).cell_index()
    for instance in list(top.each_inst()):
        if instance.cell_index in targets:
            instance.cell_index = targets[instance.cell_index]
    for name, index in placeholders.items():
        if index in targets:
            layout.delete_cell(index)
        elif allow_empty and allow_empty.fullmatch(name):
            layout.cell(index).clear()
            layout.cell(index).name = name
            print(f"gds: {name} has no layout and stays empty")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    # Only the design's own tree is written, not the rest of the libraries.
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    # No time stamps, so that the same layout gives the same file.
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, top cell {top.name}, {sum(1 for _ in top.each_child_cell())} cells placed")


if __name__ == "__main__":
    main()
