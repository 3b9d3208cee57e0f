#!/usr/bin/env python3
# ============================================================================
# clock_tree_image.py : routed clock nets of dpin_adapter by region
# ============================================================================

import argparse
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture  # noqa: E402
from routed_image import REGIONS, region_of  # noqa: E402

TRUNK = ("core_clk trunk", 0x000000)
OTHER_CLOCKS = [("rx_clk", 0x9a9a9a), ("cfg_clk", 0xc8b080)]
COLOURS = dict([TRUNK] + OTHER_CLOCKS + [(name, colour) for name, _, colour in REGIONS])


def net_class(name, members):
    gated = re.search(r"core_clk_(ingress|egress|stream\[(\d+)\])", name)
    if gated:
        return "stream " + gated.group(2) if gated.group(2) else gated.group(1)
    if name.startswith("sram_clock"):
        for instance, _ in members:
            owner = region_of(instance.replace("\\", ""))
            if owner:
                return owner
    if "rx_clk" in name:
        return "rx_clk"
    if "cfg" in name:
        return "cfg_clk"
    return TRUNK[0]


def gate_label(name):
    stream = re.search(r"g_stream\[(\d+)\]", name)
    if stream:
        return "STREAM %s GATE" % stream.group(1)
    return re.search(r"u_gate_(\w+)", name).group(1).upper() + " GATE"


def main():
    parser = argparse.ArgumentParser(description="Picture of the routed clock tree")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro abstracts")
    parser.add_argument("--run", required=True, help="run name printed in the title")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()

    design = layout_picture.Design(arguments.def_file, clock_nets=True)
    die = design.die
    canvas = layout_picture.Canvas()
    scale = arguments.width / (die.width() * 1.4)
    text_height = 15 / scale

    # Die and macros
    macro_layer = canvas.layer(0xeeeeee, frame=0xb0b0b0, dither=0)
    for _, box in layout_picture.macro_boxes(design, layout_picture.lef_sizes(arguments.lef)):
        canvas.box(macro_layer, box)
    outline = canvas.layer(0x000000, width=2, dither=1)
    canvas.box(outline, die)

    # Nets, leaves first and the trunk on top
    classes = {}
    drivers = {}
    for name, (members, wires) in design.clock_nets.items():
        owner = net_class(name, members)
        drivers.update((instance.replace("\\", ""), owner) for instance, pin in members if pin in ("Y", "GCLK"))
        leaf = "leaf" in name or name.startswith("sram_clock")
        rank = 0 if owner in ("rx_clk", "cfg_clk") else 1 if leaf else 2 if owner != TRUNK[0] else 3
        classes.setdefault((rank, owner), []).extend(wires)
    widths = {0: 0.25, 1: 0.25, 2: 0.5, 3: 0.7}
    for (rank, owner), wires in sorted(classes.items()):
        layer = canvas.layer(COLOURS[owner], dither=0)
        for _, points in wires:
            canvas.path(layer, points, widths[rank])

    # Buffers and gates
    buffer_layers = {owner: canvas.layer(layout_picture.tint(colour, 0.4), frame=colour, dither=0)
                     for owner, colour in COLOURS.items()}
    gate_layer = canvas.layer(0xffd400, frame=0x000000, width=2, dither=0)
    gates = []
    size = 0.9
    for component in design.components:
        if component.name.endswith("u_icg"):
            gates.append(component)
            continue
        if not re.match(r"(clkbuf_|delaybuf_|sram_clock_buffer|core_root_buffer|cfg_root_buffer)",
                        component.name.split("/")[-1]):
            continue
        owner = drivers.get(component.name, TRUNK[0])
        canvas.box(buffer_layers[owner], pya.DBox(component.x, component.y,
                                                  component.x + size, component.y + size))
    for gate in gates:
        canvas.box(gate_layer, pya.DBox(gate.x - 0.6, gate.y - 0.6, gate.x + 2.4, gate.y + 1.6))

    # Labels
    halo = canvas.layer(0xffffff, frame=0x808080, dither=0)
    labels = canvas.layer(0x000000, dither=0)
    for number, gate in enumerate(sorted(gates, key=lambda component: component.x)):
        shift = 4 * text_height if number % 2 == 0 else -4 * text_height
        canvas.text(labels, gate_label(gate.name), gate.x, gate.y + shift, text_height, halo)
    root = [c for c in design.components if c.name.startswith("u_clock_reset/u_core_mux/")]
    if root:
        canvas.text(labels, "CLOCK ROOT", root[0].x, root[0].y + 4 * text_height, text_height, halo)
    for name, x, y, edge in design.pins:
        if name in ("core_clk", "rx_clk", "cfg_clk"):
            below = {"south": (x, die.bottom - 1.5 * text_height), "west": (die.left - 6 * text_height, y),
                     "north": (x, die.top + 1.5 * text_height), "east": (die.right + 6 * text_height, y)}
            canvas.text(labels, name.upper() + " PIN", *below[edge], text_height)

    # Legend
    legend_x = die.right + 3 * text_height
    legend_y = die.top - text_height
    for owner, colour in [TRUNK] + [(name, colour) for name, _, colour in REGIONS[:6]] + OTHER_CLOCKS:
        swatch = canvas.layer(colour, dither=0)
        canvas.box(swatch, pya.DBox(legend_x, legend_y - text_height / 2,
                                    legend_x + 2 * text_height, legend_y + text_height / 2))
        canvas.text(labels, owner.upper(), legend_x + 2.6 * text_height, legend_y, text_height, align="left")
        legend_y -= 2 * text_height

    area = pya.DBox(die.left - die.width() * 0.12, die.bottom - 5 * text_height,
                    die.right + die.width() * 0.32, die.top + 5 * text_height)
    title = "DPIN_ADAPTER CLOCK TREE, ROUTED CLOCK NETS, RUN %s, DIE %.2f X %.2f UM" % (
        arguments.run.upper(), die.width(), die.height())
    canvas.text(labels, title, area.left + text_height, area.top - text_height, text_height,
                align="left", valign="top")
    canvas.scale_bar(labels, die.right - 20, area.bottom + text_height, 20, text_height * 0.3, text_height)
    canvas.save(arguments.png, area, arguments.width)


if __name__ == "__main__":
    main()
