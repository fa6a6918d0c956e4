"""Compare two GDS files layer by layer, cell by cell.

usage: compare_masks.py BASE NEW --layers LYP [--hold LAYER...] [--report FILE]

Exit status 0 when no base layer and no held layer differs, 1 when one
does, 2 when the files cannot be compared.
"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


BACK_END_METALS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
    "Via1", "Via2", "Via3", "Via4",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
}


def read_layer_names(path):
    """Names by (layer, datatype) and by layer number, from a KLayout layer properties file."""
    full_names = {}
    layer_names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = (properties.findtext("source") or "").strip().split("@")[0]
        if not name or "/" not in source:
            continue
        layer, datatype = source.split("/", 1)
        if not (layer.isdigit() and datatype.isdigit()):
            continue
        key = (int(layer), int(datatype))
        full_names.setdefault(key, name)
        layer_names.setdefault(key[0], name.split(".")[0])
    return full_names, layer_names


# Boxes and paths are taken as their polygons, so a shape written in another
# form compares equal. Properties are left out.
def shape_key(shape):
    if shape.is_text():
        return shape.text
    polygon = shape.polygon
    if polygon is None:
        return str(shape)
    return polygon


class Side:
    """One GDS file: its cells by name and the layers below each cell."""

    def __init__(self, path):
        self.path = path
        self.layout = kdb.Layout()
        self.layout.read(path)
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.subtree_cache = {}

    def subtree_layers(self, cell):
        """Layers with a shape in the cell or anywhere below it."""
        if cell.cell_index() not in self.subtree_cache:
            self.subtree_cache[cell.cell_index()] = {
                key for key, index in self.layers.items() if not cell.bbox(index).empty()
            }
        return self.subtree_cache[cell.cell_index()]

    # a cell that the file lacks has neither shapes nor instances
    def shapes(self, cell, key):
        index = self.layers.get(key)
        if cell is None or index is None:
            return collections.Counter()
        return collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())

    def instances(self, cell):
        keys = collections.Counter()
        if cell is None:
            return keys
        for instance in cell.each_inst():
            key = (self.names[instance.cell_index], instance.cplx_trans)
            if instance.is_regular_array():
                key += (instance.a, instance.b, instance.na, instance.nb)
            keys[key] += 1
        return keys


class Tally:
    def __init__(self):
        self.cells = set()
        self.shapes_removed = 0
        self.shapes_added = 0
        self.instances_removed = 0
        self.instances_added = 0


def compare(base, new, name_of):
    """Differences by layer, and a line for every cell that differs."""
    tallies = collections.defaultdict(Tally)
    cell_notes = []
    layer_keys = set(base.layers) | set(new.layers)

    for name in sorted(set(base.cells) | set(new.cells)):
        base_cell = base.cells.get(name)
        new_cell = new.cells.get(name)

        changed_layers = []
        for key in sorted(layer_keys):
            before = base.shapes(base_cell, key)
            after = new.shapes(new_cell, key)
            if before == after:
                continue
            removed = sum((before - after).values())
            added = sum((after - before).values())
            tallies[key].cells.add(name)
            tallies[key].shapes_removed += removed
            tallies[key].shapes_added += added
            changed_layers.append(key)

        # an instance that differs counts on every layer below its cell
        before = base.instances(base_cell)
        after = new.instances(new_cell)
        removed = before - after
        added = after - before
        for side, difference, field in ((base, removed, "instances_removed"), (new, added, "instances_added")):
            for key, count in difference.items():
                for layer in side.subtree_layers(side.cells[key[0]]):
                    tallies[layer].cells.add(name)
                    setattr(tallies[layer], field, getattr(tallies[layer], field) + count)

        if base_cell is None or new_cell is None:
            where = "base" if new_cell is None else "new"
            cell_notes.append(f"{name}: only in the {where} file")
        elif changed_layers or removed or added:
            parts = []
            if changed_layers:
                names = [name_of(key) for key in changed_layers]
                parts.append("shapes on " + ", ".join(names[:4]) + (", ..." if len(names) > 4 else ""))
            if removed or added:
                masters = sorted({key[0] for key in removed} | {key[0] for key in added})
                shown = ", ".join(masters[:4]) + (", ..." if len(masters) > 4 else "")
                parts.append(f"instances {sum(removed.values())} removed, {sum(added.values())} added ({shown})")
            cell_notes.append(f"{name}: " + "; ".join(parts))

    return tallies, cell_notes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--layers", required=True, help="KLayout layer properties file of the kit")
    parser.add_argument("--hold", nargs="*", default=[], help="back-end layers that must not differ either")
    parser.add_argument("--report", help="also write the output to this file")
    parser.add_argument("--cell-lines", type=int, default=20)
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(status):
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return status

    try:
        full_names, layer_names = read_layer_names(arguments.layers)
    except (OSError, ElementTree.ParseError) as error:
        say(f"compare_masks: cannot read the layer names: {error}")
        return finish(2)
    missing = sorted(BACK_END_METALS - set(layer_names.values()))
    if missing:
        say(f"compare_masks: {arguments.layers} does not name {' '.join(missing)}")
        return finish(2)
    unknown = sorted(set(arguments.hold) - BACK_END_METALS)
    if unknown:
        say(f"compare_masks: --hold names layers outside the back-end metals: {' '.join(unknown)}")
        return finish(2)

    try:
        base = Side(arguments.base)
        new = Side(arguments.new)
    except RuntimeError as error:
        say(f"compare_masks: cannot read the GDS: {error}")
        return finish(2)

    held = " ".join(arguments.hold) if arguments.hold else "none"
    say(f"base {arguments.base}: {len(base.cells)} cells, top {', '.join(c.name for c in base.layout.top_cells())}")
    say(f"new  {arguments.new}: {len(new.cells)} cells, top {', '.join(c.name for c in new.layout.top_cells())}")
    say(f"held back-end layers: {held}")
    if abs(base.layout.dbu - new.layout.dbu) > 1e-12:
        say(f"compare_masks: database units differ ({base.layout.dbu} and {new.layout.dbu} um)")
        return finish(2)

    def name_of(key):
        if key in full_names:
            return full_names[key]
        if key[0] in layer_names:
            return f"{layer_names[key[0]]}.{key[1]}"
        return "(not in the kit)"

    def class_of(key):
        layer = layer_names.get(key[0])
        if layer in arguments.hold:
            return "held"
        return "metal" if layer in BACK_END_METALS else "base"

    tallies, cell_notes = compare(base, new, name_of)

    # one row per layer and datatype
    say()
    say(f"{'layer':<8} {'name':<22} {'class':<6} {'cells':>5} {'shapes -/+':>15} {'instances -/+':>15}  result")
    failing = []
    differing = []
    for key in sorted(set(base.layers) | set(new.layers)):
        tally = tallies.get(key, Tally())
        differs = bool(tally.cells)
        layer_class = class_of(key)
        result = "same"
        if differs:
            differing.append(f"{name_of(key)} ({key[0]}/{key[1]})")
            result = "differs" if layer_class == "metal" else "DIFFERS"
            if layer_class != "metal":
                failing.append(differing[-1])
        shapes = f"{tally.shapes_removed}/{tally.shapes_added}"
        instances = f"{tally.instances_removed}/{tally.instances_added}"
        say(f"{key[0]}/{key[1]:<{7 - len(str(key[0]))}} {name_of(key):<22} {layer_class:<6} "
            f"{len(tally.cells):>5} {shapes:>15} {instances:>15}  {result}")

    say()
    say(f"cells that differ: {len(cell_notes)} of {len(set(base.cells) | set(new.cells))}")
    for note in cell_notes[:arguments.cell_lines]:
        say(f"  {note}")
    if len(cell_notes) > arguments.cell_lines:
        say(f"  ... and {len(cell_notes) - arguments.cell_lines} more")
    say(f"layers that differ: {', '.join(differing) if differing else 'none'}")
    if failing:
        say(f"compare_masks: FAIL, base or held layers differ: {', '.join(failing)}")
        return finish(1)
    say("compare_masks: PASS, no base or held layer differs")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
