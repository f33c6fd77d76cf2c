#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_layers.py
# Copy of a GDS with its metal and via layers only
# ----------------------------------------------------------------------------
"""Write a copy of a GDS that keeps only its metal and via layers.

The platform's DRC deck runs flat, and on a whole top its device and local
interconnect rules, which see only the kit's cells, take hours. The metal
and via rules, which see every wire of the layout, run on this copy in a
fraction of the time. In the ASAP7 layer map the device and local
interconnect layers are numbered below 18 (V0).
"""

import sys

import klayout.db as db

FIRST_METAL_LAYER = 18


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: metal_layers.py IN.gds OUT.gds")
    layout = db.Layout()
    layout.read(sys.argv[1])
    kept = 0
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer < FIRST_METAL_LAYER:
            layout.clear_layer(index)
        else:
            kept += 1
    if kept == 0:
        sys.exit(f"metal_layers: {sys.argv[1]} has no metal or via layer")
    layout.write(sys.argv[2])
    print(f"kept {kept} metal and via layers of {sys.argv[1]}")


if __name__ == "__main__":
    main()
