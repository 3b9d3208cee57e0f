#!/usr/bin/env python3
# ============================================================================
# routed_image.py : labelled pictures of the routed dpin_adapter
# ============================================================================

import argparse
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture  # noqa: E402

SIGNAL_LAYERS = [((20, 0), 0xdadada), ((30, 0), 0xd2d7de), ((40, 0), 0xded4cb),
                 ((50, 0), 0xc8d8c2), ((60, 0), 0xd8c8d8), ((70, 0), 0xc2d8d8)]

REGIONS = [("ingress", "INGRESS", 0x1f5fbf),
           ("stream 0", "STREAM 0", 0x2a9d2a),
           ("stream 1", "STREAM 1", 0x148f8f),
           ("stream 2", "STREAM 2", 0x8a8a10),
           ("stream 3", "STREAM 3", 0x7a3fb5),
           ("egress", "EGRESS", 0xc0282d),
           ("register block", "REGISTER\nBLOCK", 0xd9730d),
           ("clock root", "CLOCK\nROOT", 0x6b3e1f)]

INGRESS = ("g_lane[", "u_rx_fifo/", "u_slot_mapper/", "u_slot_crossbar/", "u_stream_control/")
EGRESS = ("u_packetizer/", "u_packet_buffer/", "u_transport_port/")
REGISTERS = ("u_register_file/", "u_axi_slave/")

MACRO_NAMES = [(r"u_rx_fifo/g_lane\[(\d+)\]", "FIFO LANE %s"),
               (r"g_stream\[(\d+)\]\.u_stream_buffer/g_half\[(\d+)\]", "STREAM %s BUFFER\nHALF %s"),
               (r"u_packet_buffer/g_bank\[(\d+)\]", "PACKET BUFFER\nBANK %s")]


CLOCK_ROOT = ("u_clock_reset/u_core_mux/", "u_clock_reset/u_cfg_mux/", "u_clock_reset/u_divider/",
              "u_clock_reset/cfg_strobe", "core_root_buffer", "cfg_root_buffer", "scan_clk_port_buffer")


# The clock root is taken from the root multiplexers, divider and root
# buffers alone, because the regional gates stand on the spine and each
# reset synchronizer sits in its own domain.
def region_of(name):
    if name.startswith(CLOCK_ROOT):
        return "clock root"
    if name.startswith("u_clock_reset/"):
        return None
    stream = re.search(r"g_stream\[(\d+)\]", name)
    if stream:
        return "stream " + stream.group(1)
    if name.startswith(INGRESS):
        return "ingress"
    if name.startswith(EGRESS):
        return "egress"
    if name.startswith(REGISTERS):
        return "register block"
    return None


def macro_label(name):
    for pattern, label in MACRO_NAMES:
        match = re.match(pattern, name)
        if match:
            return label % match.groups()
    return name.upper()


def draw(design, source, macros, run, png, width, detail):
    canvas = layout_picture.Canvas()
    die = design.die
    scale = width / (die.width() * 1.36)
    text_height = (16 if detail else 11) / scale

    dbu = canvas.layout.dbu
    bin_size = 2.7
    areas = layout_picture.unit_area(design.components, region_of, bin_size,
                                     {None: 3, "clock root": 1})
    free = pya.Region(die.to_itype(dbu)) - pya.Region([box.to_itype(dbu) for _, box in macros])
    regions = {}
    taken = pya.Region()
    for name, _, _ in reversed(REGIONS):
        if name not in areas:
            continue
        region = pya.Region([box.to_itype(dbu) for box in areas[name]])
        closing = int(round(bin_size / dbu))
        region = (region.merged().sized(closing).sized(-closing) & free) - taken
        if name != "clock root":
            region = region.with_area(int((3 * bin_size / dbu) ** 2), None, False)
        regions[name] = region
        taken += region

    for spec, colour in SIGNAL_LAYERS:
        layer = canvas.layer(colour, dither=0)
        canvas.copy_shapes(source, spec, layer)

    # A dotted fill lets the routing show through the region colour.
    for name, _, colour in REGIONS:
        if name in regions:
            if detail:
                layer = canvas.layer(colour, width=3, dither=2)
            else:
                layer = canvas.layer(layout_picture.tint(colour, 0.55), frame=colour, width=2, dither=0)
            canvas.top.shapes(layer).insert(regions[name])
    label_places = {name: canvas.inner_point(region) for name, region in regions.items()}

    outline = canvas.layer(0x000000, width=2, dither=1)
    canvas.box(outline, die)

    macro_layer = canvas.layer(0x303030, width=2, dither=1)
    for _, box in macros:
        canvas.box(macro_layer, box)

    layout_picture.mark_pins(canvas, design, canvas.layer(0x000000, dither=0), max(0.6, 3 / scale))

    halo = canvas.layer(0xffffff, frame=0xa0a0a0, dither=0)
    labels = canvas.layer(0x000000, dither=0)
    region_labels = {name: canvas.layer(colour, dither=0) for name, _, colour in REGIONS}

    # Macros
    if detail:
        for name, box in macros:
            canvas.text(labels, macro_label(name), box.center().x, box.center().y,
                        text_height * 0.8, halo, vertical=box.height() > box.width())

    # Regions
    for name, label, _ in REGIONS:
        if name in label_places:
            point = label_places[name]
            x, y = point.x, point.y
            canvas.text(region_labels[name], label, x, y, text_height * (1.2 if detail else 1.0), halo)

    # Pin edges
    layout_picture.label_pin_edges(canvas, design, labels, text_height, None if detail else 2)

    # Title and scale
    title = "DPIN_ADAPTER ROUTED, M2 TO M7, RUN %s, DIE %.2f X %.2f UM" % (
        run.upper(), die.width(), die.height())
    area = pya.DBox(die.left - die.width() * 0.18, die.bottom - 5 * text_height,
                    die.right + die.width() * 0.18, die.top + 6 * text_height)
    canvas.text(labels, title, area.left + text_height, area.top - text_height, text_height,
                align="left", valign="top")
    canvas.scale_bar(labels, die.right - 20, area.bottom + text_height, 20, text_height * 0.3,
                     text_height)
    canvas.save(png, area, width)


def main():
    parser = argparse.ArgumentParser(description="Pictures of the routed dpin_adapter")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro abstracts")
    parser.add_argument("--run", required=True, help="run name printed in the title")
    parser.add_argument("--png", required=True)
    parser.add_argument("--small-png")
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()

    design = layout_picture.Design(arguments.def_file)
    source = pya.Layout()
    source.read(arguments.gds)
    macros = layout_picture.macro_boxes(design, layout_picture.lef_sizes(arguments.lef))
    draw(design, source, macros, arguments.run, arguments.png, arguments.width, True)
    if arguments.small_png:
        draw(design, source, macros, arguments.run, arguments.small_png, 640, False)


if __name__ == "__main__":
    main()
