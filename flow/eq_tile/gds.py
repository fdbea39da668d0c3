# ==============================================================================
# gds.py
# eq_tile DEF streamed and merged with the cell GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def def_via_count(path):
    """Vias that the DEF's nets and special nets place, arrays counted in full.

    Every name that follows a point of a route is a via, whether or not the
    LEF files given define it.
    """
    words = {"NEW", "(", ";", "+", "MASK", "RECT", "VIRTUAL"}
    with open(path) as stream:
        text = stream.read()
    count = 0
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            continue
        tokens = match.group(1).split()
        for index in range(1, len(tokens) - 1):
            if tokens[index - 1] != ")" or tokens[index] in words:
                continue
            if tokens[index + 1] == "DO":
                count += int(tokens[index + 2]) * int(tokens[index + 4])
            else:
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF with its cells' GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF files by absolute path: the technology file's own list counts from
    # the DEF's folder, and a via LEF that is not found only warns.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    # Cells come from the GDS, vias stay as the DEF reader drew them
    prefix = options.lefdef_config.via_cellname_prefix
    via_cells = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith(prefix):
            via_cells.add(cell.cell_index())
        else:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    failures = []
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    if empty:
        failures.append(f"{len(empty)} cells without layout, first {empty[0]}")
    orphans = [cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
    if orphans:
        failures.append(f"{len(orphans)} cells outside {args.top}, first {orphans[0]}")

    placed_vias = 0
    for instance in top.each_inst():
        if instance.cell_index in via_cells:
            placed_vias += instance.size() if instance.is_regular_array() else 1
    expected_vias = def_via_count(args.def_file)
    print(f"gds.py: {placed_vias} vias placed, {expected_vias} in the DEF")
    if expected_vias == 0 or placed_vias != expected_vias:
        failures.append(f"{placed_vias} vias placed against {expected_vias} in the DEF")

    if failures:
        for failure in failures:
            print(f"gds.py: FAIL {failure}")
        sys.exit(1)

    # No time stamps, so that the same layout streams to the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"gds.py: wrote {args.out}")


if __name__ == "__main__":
    main()
