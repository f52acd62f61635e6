#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as db

# one site of the ASAP7 rows
SITE_UM = 0.054


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="base GDS")
    parser.add_argument("output", help="GDS with one instance moved")
    parser.add_argument("--master", default="NAND2x*", help="glob of the moved instance's master")
    parser.add_argument("--sites", type=int, default=1, help="sites to move the instance east")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.base)
    top = layout.top_cell()
    centre = top.dbbox().center()

    # the instance of that master in the top cell nearest the middle of the block
    candidates = [instance for instance in top.each_inst() if fnmatch.fnmatchcase(instance.cell.name, args.master)]
    if not candidates:
        sys.exit(f"stepping_moved_instance: no instance of {args.master} in {top.name}")
    instance = min(candidates, key=lambda item: ((db.DPoint() + item.dcplx_trans.disp).distance(centre), str(item.dcplx_trans)))

    before = instance.dbbox()
    placed = str(instance.dcplx_trans)
    instance.transform(db.DTrans(args.sites * SITE_UM, 0.0))
    after = instance.dbbox()
    layout.write(args.output)

    print(f"moved {instance.cell.name} from {placed} to {instance.dcplx_trans}, into {args.output}")
    if not before.empty():
        both = before + after
        print(f"footprint {both.left:.3f} {both.bottom:.3f} {both.right:.3f} {both.top:.3f}")


if __name__ == "__main__":
    main()
