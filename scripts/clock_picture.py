#!/usr/bin/env python3
# Clock tree picture

import argparse
import csv
import math
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ARRIVAL_FIELDS = ["kind", "pin", "net", "master", "clock", "inverted", "level",
                  "x0_um", "y0_um", "x1_um", "y1_um", "arrival_ns"]
WIRE_FIELDS = ["net", "layer", "x0_um", "y0_um", "x1_um", "y1_um"]
OUTLINE_FIELDS = ["kind", "name", "x0_um", "y0_um", "x1_um", "y1_um"]
DRIVER_KINDS = {"root", "buffer", "inverter", "gate", "mux", "branch"}
SINK_KINDS = {"register", "memory"}

# Colour scale from early to late, evenly spaced
SCALE_COLOURS = [0x3b4cc0, 0x2f8fe0, 0x2cc4c4, 0x5ed65e, 0xc8d83a, 0xf2b33a, 0xe8412c]
STEPS = 48

BACKGROUND = "#000000"
CORE_FILL, CORE_FRAME = 0x1c1c1c, 0x383838
MEMORY_FILL, MEMORY_FRAME = 0x2a2a2a, 0x4a4a4a
PAD_FILL, PAD_FRAME = 0x262626, 0x444444
DIE_FRAME = 0x5a5a5a
CELL_FRAME = 0xb0b0b0
TEXT_COLOUR = 0xe0e0e0


def fail(reason):
    print(f"clock_picture: FAIL, {reason}")
    sys.exit(1)


def read_table(path, fields, numbers):
    if not path.is_file():
        fail(f"no file at {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        if header != fields:
            fail(f"{path} begins with {header}, not {fields}")
        for line_number, values in enumerate(reader, start=2):
            if len(values) != len(fields):
                fail(f"cannot read line {line_number} of {path}: {','.join(values)}")
            row = dict(zip(fields, values))
            try:
                for field in numbers:
                    row[field] = float(row[field])
            except ValueError:
                fail(f"line {line_number} of {path} holds a value that is no number: {','.join(values)}")
            if not all(math.isfinite(row[field]) for field in numbers):
                fail(f"line {line_number} of {path} holds a value that is not finite")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def scale_colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(SCALE_COLOURS) - 1)
    index = min(int(fraction), len(SCALE_COLOURS) - 2)
    weight = fraction - index
    low, high = SCALE_COLOURS[index], SCALE_COLOURS[index + 1]
    channels = [round(((low >> shift) & 0xff) * (1 - weight) + ((high >> shift) & 0xff) * weight)
                for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def nice_step(span):
    for step in (0.01, 0.02, 0.05, 0.1, 0.2, 0.25, 0.5, 1.0, 2.0):
        if span / step <= 10:
            return step
    return 5.0


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("clock_tree")
        self.layers = []

    def layer(self, fill, frame, width=1, solid=True):
        number = len(self.layers) + 1
        index = self.layout.layer(number, 0)
        self.layers.append((number, fill, frame, width, solid))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def dot(self, layer, x, y, radius):
        self.top.shapes(layer).insert(db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 16))

    def text(self, layer, string, x, y, height):
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, self.layout.dbu, height / (generator.height() * generator.dbu()))
        self.top.shapes(layer).insert(region.moved(round(x / self.layout.dbu), round(y / self.layout.dbu)))

    def render(self, output, view_box, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, line_width, solid in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.frame_color = frame
            node.fill_color = fill if fill is not None else frame
            node.dither_pattern = 0 if solid and fill is not None else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(str(output), width, height, 0, 2, 0, view_box, False)


def main():
    parser = argparse.ArgumentParser(description="Draw the clk tree over the layout, coloured by arrival")
    parser.add_argument("--arrivals", type=Path, required=True)
    parser.add_argument("--wires", type=Path, required=True)
    parser.add_argument("--outline", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--title", action="append", default=[], help="a line of the title, once a line")
    parser.add_argument("--width", type=int, default=1600, help="width of the picture in pixels")
    parser.add_argument("--range", type=float, nargs=2, metavar=("EARLIEST", "LATEST"),
                        help="arrivals at the ends of the scale in ns, by default the earliest and latest clk register")
    args = parser.parse_args()

    # Read the arrivals, wires and outline
    pins = read_table(args.arrivals, ARRIVAL_FIELDS, ["x0_um", "y0_um", "x1_um", "y1_um", "arrival_ns"])
    wires = read_table(args.wires, WIRE_FIELDS, ["x0_um", "y0_um", "x1_um", "y1_um"])
    outline = read_table(args.outline, OUTLINE_FIELDS, ["x0_um", "y0_um", "x1_um", "y1_um"])
    unknown = sorted({pin["kind"] for pin in pins} - DRIVER_KINDS - SINK_KINDS)
    if unknown:
        fail(f"{args.arrivals} holds pins of unknown kinds {', '.join(unknown)}")
    drivers = [pin for pin in pins if pin["kind"] in DRIVER_KINDS]
    registers = [pin for pin in pins if pin["kind"] == "register"]
    memories = [pin for pin in pins if pin["kind"] == "memory"]
    print(f"clock_picture: {len(drivers)} driver pins, {len(registers)} register and {len(memories)} memory "
          f"clock pins, {len(wires)} wire segments")
    if not registers:
        fail(f"{args.arrivals} holds no register arrivals")

    # Colour each net by the arrival at its driver
    net_arrival = {}
    for pin in drivers:
        if pin["net"] in net_arrival:
            fail(f"net {pin['net']} has two drivers in {args.arrivals}")
        net_arrival[pin["net"]] = pin["arrival_ns"]
    wired_nets = {wire["net"] for wire in wires}
    strays = sorted(wired_nets - set(net_arrival))
    if strays:
        fail(f"{len(strays)} nets of {args.wires} have no driver in {args.arrivals}, such as {strays[0]}")
    unwired = sorted(set(net_arrival) - wired_nets)
    if unwired:
        fail(f"{len(unwired)} tree nets have no wire in {args.wires}, such as {unwired[0]}")
    dies = [box for box in outline if box["kind"] == "die"]
    if len(dies) != 1:
        fail(f"{args.outline} gives {len(dies)} die areas, not one")
    die = dies[0]

    # Set the scale to the rising-edge clk registers
    # The trunk and the memories' early branches come before them, and the
    # output registers behind the divider and the two falling-edge ones far
    # after them. These take the end colours, so that the scale is spent on
    # the registers' skew.
    clk_registers = [pin["arrival_ns"] for pin in registers if pin["clock"] == "clk" and pin["inverted"] == "0"]
    if not clk_registers:
        fail("no rising-edge clk register has an arrival")
    if args.range:
        earliest, latest = args.range
    else:
        earliest, latest = min(clk_registers), max(clk_registers)
    if latest - earliest < 0.005:
        fail(f"the scale spans {latest - earliest:.3f} ns, so there is no spread to draw")
    step = nice_step(latest - earliest)
    earliest = math.floor(earliest / step + 1e-6) * step
    latest = math.ceil(latest / step - 1e-6) * step
    print(f"clock_picture: scale {earliest:.2f} to {latest:.2f} ns")

    def colour_step(arrival):
        return min(max(int((arrival - earliest) / (latest - earliest) * STEPS), 0), STEPS - 1)

    # Lay out the layers, faint layout first
    picture = Picture()
    core_layer = picture.layer(CORE_FILL, CORE_FRAME)
    pad_layer = picture.layer(PAD_FILL, PAD_FRAME)
    memory_layer = picture.layer(MEMORY_FILL, MEMORY_FRAME)
    die_layer = picture.layer(None, DIE_FRAME, width=2)
    step_colours = [scale_colour((index + 0.5) / STEPS) for index in range(STEPS)]
    wire_layers = [picture.layer(colour, colour) for colour in step_colours]
    memory_pin_layers = [picture.layer(None, colour, width=3) for colour in step_colours]
    register_layers = [picture.layer(colour, colour) for colour in step_colours]
    cell_layers = [picture.layer(colour, CELL_FRAME) for colour in step_colours]
    text_layer = picture.layer(TEXT_COLOUR, TEXT_COLOUR)

    # Draw the die, core rows, pads and memories
    rows = db.Region()
    for box in outline:
        if box["kind"] == "row":
            rows.insert(db.Box(*[round(box[field] * 1000) for field in ("x0_um", "y0_um", "x1_um", "y1_um")]))
    rows.merge()
    picture.top.shapes(core_layer).insert(rows)
    for box in outline:
        corners = (box["x0_um"], box["y0_um"], box["x1_um"], box["y1_um"])
        if box["kind"] == "pad":
            picture.box(pad_layer, *corners)
        elif box["kind"] == "memory":
            picture.box(memory_layer, *corners)
    picture.box(die_layer, die["x0_um"], die["y0_um"], die["x1_um"], die["y1_um"])
    die_width = die["x1_um"] - die["x0_um"]
    die_height = die["y1_um"] - die["y0_um"]
    unit = die_width / 1000

    # Draw the routed wires, the cells and the sinks
    for wire in wires:
        picture.box(wire_layers[colour_step(net_arrival[wire["net"]])],
                    wire["x0_um"], wire["y0_um"], wire["x1_um"], wire["y1_um"])
    marker = 2.2 * unit
    radius = 1.3 * unit
    for pin in drivers:
        if pin["kind"] == "root":
            continue
        x = (pin["x0_um"] + pin["x1_um"]) / 2
        y = (pin["y0_um"] + pin["y1_um"]) / 2
        picture.box(cell_layers[colour_step(pin["arrival_ns"])], x - marker, y - marker, x + marker, y + marker)
    for pin in memories:
        picture.box(memory_pin_layers[colour_step(pin["arrival_ns"])],
                    pin["x0_um"], pin["y0_um"], pin["x1_um"], pin["y1_um"])
    for pin in registers:
        picture.dot(register_layers[colour_step(pin["arrival_ns"])],
                    (pin["x0_um"] + pin["x1_um"]) / 2, (pin["y0_um"] + pin["y1_um"]) / 2, radius)

    # Draw the colour scale right of the die
    text_height = 13 * unit
    bar_x0 = die["x1_um"] + 50 * unit
    bar_x1 = bar_x0 + 28 * unit
    bar_y0 = die["y0_um"] + 0.35 * die_height
    bar_y1 = die["y1_um"] - 0.08 * die_height
    for index in range(STEPS):
        y0 = bar_y0 + (bar_y1 - bar_y0) * index / STEPS
        y1 = bar_y0 + (bar_y1 - bar_y0) * (index + 1) / STEPS
        picture.box(register_layers[index], bar_x0, y0, bar_x1, y1)
    ticks = round((latest - earliest) / step)
    for tick in range(ticks + 1):
        value = earliest + tick * step
        y = bar_y0 + (bar_y1 - bar_y0) * tick / ticks
        picture.box(text_layer, bar_x1, y - 0.4 * unit, bar_x1 + 8 * unit, y + 0.4 * unit)
        picture.text(text_layer, f"{value:.2f}", bar_x1 + 12 * unit, y - text_height / 2, text_height)
    picture.text(text_layer, "arrival (ns)", bar_x0, bar_y1 + 1.2 * text_height, text_height)

    # Write the key and figures below the scale
    key_x = bar_x0
    key_y = bar_y0 - 3 * text_height
    line = 2.0 * text_height
    middle = colour_step((earliest + latest) / 2)
    picture.dot(register_layers[middle], key_x + 6 * unit, key_y + text_height / 2, radius)
    picture.text(text_layer, "register clock pin", key_x + 20 * unit, key_y, text_height)
    key_y -= line
    picture.box(cell_layers[middle], key_x + 6 * unit - marker, key_y + text_height / 2 - marker,
                key_x + 6 * unit + marker, key_y + text_height / 2 + marker)
    picture.text(text_layer, "buffer or gate, at its output", key_x + 20 * unit, key_y, text_height)
    key_y -= line
    picture.box(wire_layers[middle], key_x, key_y + text_height / 2 - 0.6 * unit,
                key_x + 12 * unit, key_y + text_height / 2 + 0.6 * unit)
    picture.text(text_layer, "net, at its driver", key_x + 20 * unit, key_y, text_height)
    key_y -= line
    picture.box(memory_pin_layers[middle], key_x, key_y, key_x + 12 * unit, key_y + text_height)
    picture.text(text_layer, "memory, at its clock pin", key_x + 20 * unit, key_y, text_height)
    key_y -= 1.5 * line

    clk_least, clk_most = min(clk_registers), max(clk_registers)
    figures = [f"{len(clk_registers)} clk registers",
               f"  {clk_least:.3f} to {clk_most:.3f} ns",
               f"  skew {clk_most - clk_least:.3f} ns"]
    if memories:
        memory_arrivals = [pin["arrival_ns"] for pin in memories]
        figures.append(f"{len(memories)} memories")
        figures.append(f"  {min(memory_arrivals):.3f} to {max(memory_arrivals):.3f} ns")
    early = [pin["arrival_ns"] for pin in pins if pin["arrival_ns"] < earliest]
    late = [pin["arrival_ns"] for pin in pins if pin["arrival_ns"] > latest]
    if early or late:
        figures.append("off the scale, in its end colours")
    if early:
        figures.append(f"  {len(early)} pins from {min(early):.3f} ns")
    if late:
        figures.append(f"  {len(late)} pins up to {max(late):.3f} ns")
    for string in figures:
        picture.text(text_layer, string, key_x, key_y, text_height)
        key_y -= 1.5 * text_height

    # Write the title above the die
    title_y = die["y1_um"] + 20 * unit
    for string in reversed(args.title):
        picture.text(text_layer, string, die["x0_um"], title_y, 1.3 * text_height)
        title_y += 2.0 * text_height

    # Render the picture
    margin = 20 * unit
    view_box = db.DBox(die["x0_um"] - margin, die["y0_um"] - margin, bar_x0 + 360 * unit, title_y + margin)
    height = round(args.width * view_box.height() / view_box.width())
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.unlink(missing_ok=True)
    picture.render(args.output, view_box, args.width, height)
    if not args.output.is_file() or args.output.stat().st_size == 0:
        fail(f"no picture written to {args.output}")
    print(f"clock_picture: wrote {args.output}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
