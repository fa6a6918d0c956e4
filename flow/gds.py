"""Stream a routed level to GDS with the kit's cell layouts and the GDS of
its hardened blocks.

usage: python3 flow/gds.py --def DEF --out GDS --lyt LYT --lef LEF... --gds GDS...
                           [--blocks GDS...] [--black-box NAME...]
"""

import argparse
import os
import re
import sys

import klayout.db as kdb


KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "USE", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def used_vias(def_file):
    """Vias that the DEF's wires place: the names that follow a point."""
    used = set()
    section = None
    with open(def_file) as source:
        for line in source:
            words = line.split()
            if words and words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words and words[0] == "END":
                section = None
            elif section:
                used.update(name for name in re.findall(r"\)\s+([A-Za-z]\w*)", line) if name not in KEYWORDS)
    return used


def component_count(def_file):
    with open(def_file) as source:
        for line in source:
            match = re.match(r"COMPONENTS\s+(\d+)", line)
            if match:
                return int(match.group(1))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", default=[])
    parser.add_argument("--black-box", nargs="+", default=[])
    arguments = parser.parse_args()

    # LEF paths are given whole: the technology file's own list counts from
    # the DEF's folder, and a LEF that is not found loses the vias with only
    # a warning.
    technology = kdb.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in arguments.lef]

    # Only the LEFs given are read: the DEF's folder also holds the level's
    # own hand-off abstract, which would name the top cell twice.
    lefdef.read_lef_with_def = False
    if lefdef.map_file:
        lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.lyt)), lefdef.map_file)

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # cell layouts, merged by name into the cells that the DEF placed
    for gds in arguments.gds:
        layout.read(gds)

    # A hardened block's GDS holds the kit's cells and vias again. Cells
    # that stand already are kept, and only the block's own cell is taken
    # in, so a cell of one name must have one outline in both.
    outlines = {cell.name: cell.bbox() for cell in layout.each_cell() if not cell.is_ghost_cell()}
    problems = []
    for gds in arguments.blocks:
        block = kdb.Layout()
        block.read(gds)
        for cell in block.each_cell():
            if cell.name in outlines and not outlines[cell.name].empty() and cell.bbox() != outlines[cell.name]:
                problems.append(f"cell {cell.name} of {gds} differs from the one in the layout")
        merge = kdb.LoadLayoutOptions()
        merge.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
        layout.read(gds, merge)

    placed = {instance.cell.name for instance in top.each_inst()}
    for name in sorted(placed):
        cell = layout.cell(name)
        empty = cell.is_ghost_cell() or (cell.is_empty() and not name.startswith("VIA_"))
        if empty and name not in arguments.black_box:
            problems.append(f"cell {name} has no layout")
        if not empty and name in arguments.black_box:
            problems.append(f"black box {name} has a layout")

    used = used_vias(arguments.def_file)
    for name in sorted(used):
        cell = layout.cell("VIA_" + name) or layout.cell(name)
        if cell is None or cell.is_empty():
            problems.append(f"via {name} has no shapes")

    expected = component_count(arguments.def_file)
    instances = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith("VIA_"))
    if instances != expected:
        problems.append(f"{instances} cell instances against {expected} components in the DEF")

    for problem in problems[:20]:
        print(f"gds: {problem}", file=sys.stderr)
    if problems:
        print(f"gds: {len(problems)} problems, no GDS written", file=sys.stderr)
        return 1

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    # without dates, so that the same layout streams to the same bytes
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    boxes = ", ".join(arguments.black_box) or "none"
    print(f"gds: {top.name} with {instances} cells and {len(used)} kinds of via written to {arguments.out},"
          f" black boxes: {boxes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
