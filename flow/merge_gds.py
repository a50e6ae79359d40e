#!/usr/bin/env python3
"""Stream a routed DEF into GDS with the layouts of the standard cells."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# SRAM abstracts with no layout in the kit stay empty cells
EMPTY_ALLOWED = re.compile(r"fakeram.*")


def read_setup(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        key, _, items = line.partition(" := ")
        values[key] = items.split()
    return values


def cell_gds(platform, cell_lef):
    # asap7sc7p5t_28_L_1x_220121a.lef is drawn in asap7sc7p5t_28_L_220121a.gds
    name = Path(cell_lef).stem.replace("_1x", "") + ".gds"
    path = Path(platform) / "gds" / name
    if not path.is_file():
        sys.exit(f"merge_gds: {path} is missing")
    return str(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="setup.mk of the technology set-up")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="hurley_sova")
    parser.add_argument("--macro-lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--macro-gds", action="append", default=[], help="layout of a hardened block")
    args = parser.parse_args()

    setup = read_setup(args.setup)
    platform = setup["SETUP_PLATFORM"][0]

    # The technology file names its LEF relative to the DEF's folder. The absolute paths are
    # given instead, because a DEF read from elsewhere loses its vias without an error.
    technology = db.Technology()
    technology.load(str(Path(platform) / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    # A block's abstract is found the same way, and without it a mirrored block lands a width off.
    macro_lefs = [str(Path(lef).resolve()) for lef in args.macro_lef]
    lefdef.lef_files = setup["SETUP_TECH_LEF"] + setup["SETUP_CELL_LEFS"] + setup["SETUP_MACRO_LEFS"] + macro_lefs

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.top} is not in {args.def_file}")

    # abstracts out, drawn cells in; vias from the DEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for lef in setup["SETUP_CELL_LEFS"]:
        gds = cell_gds(platform, lef)
        print(f"merge_gds: reading {gds}")
        layout.read(gds)

    # only what the top uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Hardened blocks: each block's own layout fills the cell of its abstract. It is copied
    # from a layout of its own, so that its cells and vias can't clash with the top's names.
    for gds in args.macro_gds:
        print(f"merge_gds: reading {gds}")
        block = db.Layout()
        block.read(gds)
        for source in block.top_cells():
            target = merged.cell(source.name)
            if target is None:
                print(f"merge_gds: ERROR {source.name} of {gds} is not placed in {args.top}")
                return 1
            target.copy_tree(source)

    errors = 0
    empty = sorted({cell.name for cell in merged.each_cell() if cell.is_empty()})
    for name in empty:
        if EMPTY_ALLOWED.fullmatch(name):
            print(f"merge_gds: {name} has no layout and stays empty")
        else:
            print(f"merge_gds: ERROR {name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge_gds: ERROR {cell.name} is not placed in {args.top}")
            errors += 1

    merged.write(args.out)
    print(f"merge_gds: {merged.cells()} cells written to {args.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
