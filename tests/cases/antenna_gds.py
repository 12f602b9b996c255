#!/usr/bin/env python3
# Antenna bad input

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

LAYERS = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3"]


def kit_layers(pdk_root):
    path = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    numbers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0]
        if name.endswith(".drawing") and "/" in source:
            layer, datatype = source.split("/")
            numbers[name[:-len(".drawing")]] = (int(layer), int(datatype))
    missing = [name for name in LAYERS if name not in numbers]
    if missing:
        sys.exit(f"antenna_gds: {path} lacks {', '.join(missing)}")
    return numbers


def draw(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(kdb.DBox(left, bottom, right, top))


# Draw an NMOS whose gate is taken out to Metal2 through a poly pad
def gate_on_wire(cell, layers, x, y, wire_length):
    draw(cell, layers["Activ"], x, y, x + 1.0, y + 1.0)
    draw(cell, layers["GatPoly"], x + 0.435, y - 0.3, x + 0.565, y + 1.3)
    draw(cell, layers["GatPoly"], x + 0.25, y + 1.3, x + 0.75, y + 1.8)
    draw(cell, layers["Cont"], x + 0.42, y + 1.47, x + 0.58, y + 1.63)
    draw(cell, layers["Metal1"], x + 0.3, y + 1.35, x + 0.7, y + 1.75)
    draw(cell, layers["Via1"], x + 0.405, y + 1.455, x + 0.595, y + 1.645)
    draw(cell, layers["Metal2"], x + 0.3, y + 1.35, x + wire_length, y + 1.75)


def main():
    parser = argparse.ArgumentParser(description="Write a GDS with gates on long Metal2 wires and no diode")
    parser.add_argument("output")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--length", type=float, default=600.0, help="Metal2 wire length in um")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    layers = {name: layout.layer(*number) for name, number in kit_layers(args.pdk_root).items()
              if name in LAYERS}
    top = layout.create_cell("antenna_bad")

    # Place a gate on a bare wire, which both decks flag
    gate_on_wire(top, layers, 0.0, 0.0, args.length)

    # Place a second one whose driver drain joins only through Metal3
    # The kit's own deck takes that drain as the net's diode and passes it
    # against Ant.e, while the strict copy flags Metal2 and above.
    gate_on_wire(top, layers, 0.0, 20.0, args.length)
    draw(top, layers["Activ"], -6.0, 20.0, -5.0, 21.0)
    draw(top, layers["GatPoly"], -5.565, 19.7, -5.435, 21.3)
    draw(top, layers["Cont"], -5.85, 20.42, -5.69, 20.58)
    draw(top, layers["Metal1"], -5.95, 20.3, -5.6, 20.7)
    draw(top, layers["Via1"], -5.87, 20.405, -5.68, 20.595)
    draw(top, layers["Metal2"], -5.95, 20.3, -5.6, 20.7)
    draw(top, layers["Via2"], -5.87, 20.405, -5.68, 20.595)
    draw(top, layers["Metal3"], -5.95, 20.3, 2.0, 20.7)
    draw(top, layers["Metal3"], 1.6, 20.3, 2.0, 21.75)
    draw(top, layers["Via2"], 1.705, 21.455, 1.895, 21.645)

    layout.write(args.output)
    print(f"antenna_gds: wrote {args.output}, top cell antenna_bad, two gates of 0.13 um2 "
          f"on {args.length:.0f} um of Metal2")


if __name__ == "__main__":
    main()
