# ============================================================================
# timing_image.py : picture of the 1.1.1 block with the ECO's changes
# ============================================================================

import argparse
import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "dpin_adapter"))
import layout_picture  # noqa: E402

RESIZED = 0x1f77b4
REMOVED = 0x7f7f7f
ADDED = 0xd62728
REROUTED = 0xff7f0e


def printed(name):
    return name.replace("\\", "")


def net_wires(path, names, units):
    """Routed wires of the named nets, as (layer, points in microns)."""
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    wires = {}
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-" or printed(tokens[1]) not in names:
            continue
        segments = []
        index = 0
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                index += 2
                points = []
                while index < len(tokens) and tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = points[-1][0] if x == "*" else int(x) / units
                    y = points[-1][1] if y == "*" else int(y) / units
                    points.append((x, y))
                    index = tokens.index(")", index) + 1
                if len(points) > 1:
                    segments.append((layer, points))
            else:
                index += 1
        wires[printed(tokens[1])] = segments
    return wires


def main():
    parser = argparse.ArgumentParser(description="Picture of the 1.1.1 dpin_adapter")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the 1.1.1 block")
    parser.add_argument("--start-def", required=True, help="DEF of the 1.1 block")
    parser.add_argument("--records", nargs="+", required=True, help="records of the change and repair sessions")
    parser.add_argument("--rerouted", required=True, help="nets whose wires differ from 1.1, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="macro abstracts")
    parser.add_argument("--run", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    record = {"resized": set(), "removed": set(), "added": set()}
    for path in arguments.records:
        for line in open(path):
            fields = line.split()
            if fields and fields[0] in record:
                record[fields[0]].add(printed(fields[1]))
    rerouted = {printed(line.strip()) for line in open(arguments.rerouted) if line.strip()}

    design = layout_picture.Design(arguments.def_file)
    start = layout_picture.Design(arguments.start_def)
    sizes = layout_picture.lef_sizes(arguments.lef)
    macros = layout_picture.macro_boxes(design, sizes)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(arguments.def_file).read()).group(1))
    wires = net_wires(arguments.def_file, rerouted, units)

    canvas = layout_picture.Canvas()
    die = design.die
    scale = arguments.width / (die.width() * 1.2)
    text_height = 14 / scale
    cell = 0.9

    background = canvas.layer(0xe0e0e0, dither=0)
    layers = {
        "rerouted": canvas.layer(REROUTED, dither=0),
        "removed": canvas.layer(REMOVED, dither=0),
        "added": canvas.layer(ADDED, dither=0),
        "resized": canvas.layer(RESIZED, dither=0),
    }
    counts = dict.fromkeys(layers, 0)

    for component in design.components:
        if component.cell.startswith(("FILLER", "DECAP", "TAP")) or component.name.startswith(("FILLER", "TAP")):
            continue
        canvas.box(background, pya.DBox(component.x, component.y, component.x + cell, component.y + cell))
    for name, segments in wires.items():
        for _, points in segments:
            canvas.path(layers["rerouted"], points, 0.25)
        counts["rerouted"] += 1
    for component in start.components:
        if component.name in record["removed"]:
            canvas.box(layers["removed"], pya.DBox(component.x - 0.5, component.y - 0.5,
                                                   component.x + cell + 0.5, component.y + cell + 0.5))
            counts["removed"] += 1
    for component in design.components:
        for kind in ("added", "resized"):
            if component.name in record[kind]:
                canvas.box(layers[kind], pya.DBox(component.x - 0.5, component.y - 0.5,
                                                  component.x + cell + 0.5, component.y + cell + 0.5))
                counts[kind] += 1

    outline = canvas.layer(0x000000, width=2, dither=1)
    canvas.box(outline, die)
    macro_layer = canvas.layer(0x303030, width=2, dither=1)
    for _, box in macros:
        canvas.box(macro_layer, box)

    labels = canvas.layer(0x000000, dither=0)
    key = [("resized", "RESIZED TAPS (%d)"), ("removed", "REMOVED 1.1 HOLD BUFFERS (%d)"),
           ("added", "ADDED HOLD CELLS (%d)"), ("rerouted", "REROUTED NETS (%d)")]
    x = die.left
    y = die.bottom - 2.0 * text_height
    for kind, label in key:
        canvas.box(layers[kind], pya.DBox(x, y - text_height * 0.4, x + text_height * 0.8, y + text_height * 0.4))
        canvas.text(labels, label % counts[kind], x + text_height * 1.2, y, text_height * 0.8, align="left")
        x += die.width() / len(key)
    title = "DPIN_ADAPTER RELEASE 1.1.1 TIMING ECO, RUN %s, CHANGES MARKED ON THE LAYOUT" % arguments.run.upper()
    area = pya.DBox(die.left - die.width() * 0.05, die.bottom - 4 * text_height,
                    die.right + die.width() * 0.05, die.top + 4 * text_height)
    canvas.text(labels, title, area.left + text_height, area.top - text_height, text_height,
                align="left", valign="top")
    canvas.scale_bar(labels, die.right - 20, die.top + text_height, 20, text_height * 0.3, text_height)
    canvas.save(arguments.png, area, arguments.width)
    print("timing image: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
