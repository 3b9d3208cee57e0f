#!/usr/bin/env python3
# ============================================================================
# routed_image.py : labelled picture of the routed dpin_pair
# ============================================================================

import argparse
import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "dpin_adapter"))
import layout_picture  # noqa: E402

SIGNAL_LAYERS = [((20, 0), 0xdadada), ((30, 0), 0xd2d7de), ((40, 0), 0xded4cb),
                 ((50, 0), 0xc8d8c2), ((60, 0), 0xd8c8d8), ((70, 0), 0xc2d8d8)]

GROUPS = [(r"u_slice(\d+)\.", "TRANSPORT SLICE %s", 0xc0282d),
          (r"a(\d+)_cfg_phase", "CFG_PHASE %s", 0x1f5fbf),
          (r"u_core_reset_sync\.", "RESET SYNC", 0x2a9d2a),
          (r"u_core_mux\.", "CLOCK MUX", 0x7a3fb5)]


def main():
    parser = argparse.ArgumentParser(description="Picture of the routed dpin_pair")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="run name printed in the title")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()

    design = layout_picture.Design(arguments.def_file)
    source = pya.Layout()
    source.read(arguments.gds)
    die = design.die
    canvas = layout_picture.Canvas()
    scale = arguments.width / (die.width() * 1.6)
    text_height = 15 / scale

    # Routing of the top and of both copies
    for spec, colour in SIGNAL_LAYERS:
        canvas.copy_shapes(source, spec, canvas.layer(colour, dither=0), depth=1)

    # Copies and channel
    copies = []
    for component in design.components:
        cell = source.cell(component.cell)
        if cell is None or component.cell != "dpin_adapter":
            continue
        size = cell.dbbox()
        copies.append((component, pya.DBox(component.x, component.y,
                                           component.x + size.width(), component.y + size.height())))
    copies.sort(key=lambda item: -item[1].bottom)
    copy_layer = canvas.layer(0x000000, width=4, dither=1)
    for _, box in copies:
        canvas.box(copy_layer, box)
    channel = None
    if len(copies) == 2:
        upper, lower = copies[0][1], copies[1][1]
        channel = pya.DBox(max(upper.left, lower.left), lower.top, min(upper.right, lower.right), upper.bottom)
        canvas.box(canvas.layer(0xf0c000, width=2, dither=2), channel)

    # Top registers
    group_boxes = {}
    for component in design.components:
        for pattern, label, colour in GROUPS:
            match = re.match(pattern, component.name)
            if match:
                key = (label % match.groups() if "%" in label else label, colour)
                point = pya.DBox(component.x, component.y, component.x + 0.5, component.y + 0.27)
                group_boxes[key] = group_boxes.get(key, point) + point
    for (_, colour), box in group_boxes.items():
        canvas.box(canvas.layer(colour, width=3, dither=2), box.enlarged(0.5, 0.5))

    layout_picture.mark_pins(canvas, design, canvas.layer(0x000000, dither=0), max(0.6, 3 / scale))

    # Labels
    halo = canvas.layer(0xffffff, frame=0x808080, dither=0)
    labels = canvas.layer(0x000000, dither=0)
    for component, box in copies:
        orient = layout_picture.DEF_ORIENT[component.orient]
        canvas.text(labels, "%s (%s)" % (component.name.upper(), orient), box.center().x, box.center().y,
                    2 * text_height, halo)
    if channel is not None:
        canvas.text(labels, "CHANNEL %.2f UM" % channel.height(), channel.left + 30, channel.center().y,
                    text_height, halo)
    for (label, colour), box in group_boxes.items():
        layer = canvas.layer(colour, dither=0)
        canvas.text(layer, label, box.left - text_height, box.center().y, text_height, halo, align="right")
    layout_picture.label_pin_edges(canvas, design, labels, text_height)

    area = pya.DBox(die.left - die.width() * 0.3, die.bottom - 5 * text_height,
                    die.right + die.width() * 0.3, die.top + 6 * text_height)
    title = "DPIN_PAIR ROUTED, M2 TO M7, RUN %s, DIE %.2f X %.2f UM" % (
        arguments.run.upper(), die.width(), die.height())
    canvas.text(labels, title, area.left + text_height, area.top - text_height, text_height,
                align="left", valign="top")
    canvas.scale_bar(labels, die.right - 20, area.bottom + text_height, 20, text_height * 0.3, text_height)
    canvas.save(arguments.png, area, arguments.width)


if __name__ == "__main__":
    main()
