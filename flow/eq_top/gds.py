#!/usr/bin/env python3
# ==============================================================================
# gds.py
# eq_top GDS from the final DEF and cell layouts
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


KEYWORDS = {"(", ")", "*", "+", ";", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "MASK", "VIRTUAL"}


def def_via_count(path):
    # A via stands after the first point of a routed statement; a patch's
    # RECT and its corners are skipped.
    count = 0
    in_nets = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith(("NETS ", "SPECIALNETS ")):
            in_nets = True
            continue
        if line.startswith(("END NETS", "END SPECIALNETS")):
            in_nets = False
            continue
        if not in_nets or not ({"ROUTED", "NEW", "FIXED", "COVER"} & set(words)):
            continue
        after_point = False
        index = 0
        while index < len(words):
            word = words[index]
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            if word == ")":
                after_point = True
            elif after_point and word not in KEYWORDS and not re.fullmatch(r"-?\d+", word):
                count += 1
            index += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Writes the GDS of a routed DEF with its cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not Path(path).is_file():
            sys.exit(f"gds.py: missing input {path}")

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    prefix = config.via_cellname_prefix
    config.lef_files = [str(Path(p).resolve()) for p in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(Path(p).resolve()) for p in args.gds]
    # Cells take their layouts from the GDS files, never from their LEF
    config.macro_resolution_mode = 2
    config.paths_relative_to_cwd = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    # Every placed cell has a drawn layout
    empty = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty() and not cell.name.startswith(prefix):
            empty.add(cell.name)
    if empty:
        sys.exit(f"gds.py: {len(empty)} cells without a layout: {sorted(empty)[:10]}")

    # Every via of the DEF is in the layout
    placed = sum(instance.size() for instance in top.each_inst()
                 if instance.cell.name.startswith(prefix))
    expected = def_via_count(args.def_file)
    print(f"gds.py: {placed} vias placed, {expected} in the DEF")
    if placed != expected:
        sys.exit("gds.py: the layout's vias differ from the DEF's")

    for cell in list(layout.each_top_cell()):
        if cell != top.cell_index():
            layout.delete_cell_rec(cell)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    # No time stamps, so that the same layout streams to the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds.py: wrote {args.out}")


if __name__ == "__main__":
    main()
