"""Write a copy of a GDS with one known change, for the fault test of the
mask comparison.

usage: mask_fault.py GDS OUT (--add-box LAYER/DATATYPE... | --move-instance PREFIX --step UM)
"""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--add-box", nargs="+", default=[], metavar="LAYER/DATATYPE",
                        help="a 1 um square on each layer, at the middle of the top cell")
    parser.add_argument("--move-instance", metavar="PREFIX",
                        help="move the first instance in the top cell whose master starts with PREFIX")
    parser.add_argument("--step", type=float, default=0.48, help="move in x, um")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    for spec in arguments.add_box:
        layer, datatype = (int(number) for number in spec.split("/"))
        centre = top.bbox().center()
        half = int(round(0.5 / dbu))
        box = kdb.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        top.shapes(layout.layer(layer, datatype)).insert(box)
        print(f"mask_fault: added {box} on {layer}/{datatype} in {top.name}")

    if arguments.move_instance:
        for instance in top.each_inst():
            if instance.cell.name.startswith(arguments.move_instance):
                before = instance.trans
                instance.transform(kdb.Trans(int(round(arguments.step / dbu)), 0))
                print(f"mask_fault: moved {instance.cell.name} from {before} to {instance.trans} in {top.name}")
                break
        else:
            print(f"mask_fault: no instance of {arguments.move_instance}* in {top.name}")
            return 1

    layout.write(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
