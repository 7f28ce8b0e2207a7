#!/usr/bin/env python3
"""Write a copy of a GDS with one standard cell moved by one site, as a bad input for the base-layer XOR."""

import sys

import klayout.db as db

SITE_UM = 0.48


def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_inv_"):
            before = instance.dcplx_trans
            instance.dcplx_trans = db.DCplxTrans(db.DVector(SITE_UM, 0)) * before
            print(f"moved one {instance.cell.name} from {before.disp} to {instance.dcplx_trans.disp}")
            break
    else:
        sys.exit(f"no inverter in {source}")
    layout.write(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
