#!/usr/bin/env python3
# GDS without one layer's fill

import argparse

import klayout.db as kdb

FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
               "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER_DATATYPE = 22

parser = argparse.ArgumentParser(description="Copy a GDS with the fill of one layer removed.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", default="Metal3", choices=sorted(FILL_LAYERS))
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.source)

# Clear the filler shapes of the layer in every cell
index = layout.find_layer(FILL_LAYERS[arguments.layer], FILLER_DATATYPE)
removed = 0
if index is not None:
    for cell in layout.each_cell():
        removed += cell.shapes(index).size()
    layout.clear_layer(index)
layout.write(arguments.target)
print(f"strip_fill: removed {removed} {arguments.layer} fill shapes, wrote {arguments.target}")
