# ============================================================================
# eco_image.py : picture of the 1.1 block with the ECO's cells
# ============================================================================

import argparse
import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "dpin_adapter"))
import layout_picture  # noqa: E402

# Cell kinds and their colours
ADDED = 0xd62728
CHANGED = 0x1f77b4
REMOVED = 0x7f7f7f
CHAINED = 0x2ca02c
REPAIR = 0xff7f0e


def printed(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Picture of the ECO'd dpin_adapter")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO'd block")
    parser.add_argument("--start-def", required=True, help="DEF of the 1.0 block")
    parser.add_argument("--record", required=True, help="record of apply_change.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="macro abstracts")
    parser.add_argument("--run", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    record = {"added": set(), "removed": set(), "changed": set(), "chained": set()}
    for line in open(arguments.record):
        kind, name = line.split(None, 1)
        record[kind].add(printed(name.strip()))

    design = layout_picture.Design(arguments.def_file)
    start = layout_picture.Design(arguments.start_def)
    start_names = {component.name for component in start.components}
    sizes = layout_picture.lef_sizes(arguments.lef)
    macros = layout_picture.macro_boxes(design, sizes)

    canvas = layout_picture.Canvas()
    die = design.die
    scale = arguments.width / (die.width() * 1.2)
    text_height = 14 / scale
    cell = 0.9

    # Every other cell faint, then the ECO's kinds on top
    background = canvas.layer(0xd8d8d8, dither=0)
    layers = {
        "removed": canvas.layer(REMOVED, dither=0),
        "repair": canvas.layer(REPAIR, dither=0),
        "chained": canvas.layer(CHAINED, dither=0),
        "changed": canvas.layer(CHANGED, dither=0),
        "added": canvas.layer(ADDED, dither=0),
    }
    counts = dict.fromkeys(layers, 0)
    for component in design.components:
        if component.cell.startswith(("FILLER", "DECAP", "TAP")) or component.name.startswith(("FILLER", "TAP")):
            continue
        box = pya.DBox(component.x, component.y, component.x + cell, component.y + cell)
        if component.name in record["added"]:
            kind = "added"
        elif component.name in record["changed"]:
            kind = "changed"
        elif component.name in record["chained"]:
            kind = "chained"
        elif component.name not in start_names:
            kind = "repair"
        else:
            canvas.box(background, box)
            continue
        canvas.box(layers[kind], box)
        counts[kind] += 1
    for component in start.components:
        if component.name in record["removed"]:
            canvas.box(layers["removed"], pya.DBox(component.x, component.y, component.x + cell, component.y + cell))
            counts["removed"] += 1

    outline = canvas.layer(0x000000, width=2, dither=1)
    canvas.box(outline, die)
    macro_layer = canvas.layer(0x303030, width=2, dither=1)
    for _, box in macros:
        canvas.box(macro_layer, box)

    # Key and title
    labels = canvas.layer(0x000000, dither=0)
    key = [("added", "ADDED CELLS (%d)"), ("changed", "CHANGED CNT_PKT REGISTERS (%d)"),
           ("chained", "SCAN INPUT FROM A NEW REGISTER (%d)"), ("repair", "HOLD BUFFERS (%d)"),
           ("removed", "REMOVED CELLS, 1.0 PLACE (%d)")]
    x = die.left
    y = die.bottom - 2.0 * text_height
    for kind, label in key:
        canvas.box(layers[kind], pya.DBox(x, y - text_height * 0.4, x + text_height * 0.8, y + text_height * 0.4))
        canvas.text(labels, label % counts[kind], x + text_height * 1.2, y, text_height * 0.8, align="left")
        x += die.width() / len(key)
    title = "DPIN_ADAPTER RELEASE 1.1 ECO, RUN %s, CELLS MARKED ON THE 1.0 LAYOUT" % arguments.run.upper()
    area = pya.DBox(die.left - die.width() * 0.05, die.bottom - 4 * text_height,
                    die.right + die.width() * 0.05, die.top + 4 * text_height)
    canvas.text(labels, title, area.left + text_height, area.top - text_height, text_height,
                align="left", valign="top")
    canvas.scale_bar(labels, die.right - 20, die.top + text_height, 20, text_height * 0.3, text_height)
    canvas.save(arguments.png, area, arguments.width)
    print("eco image: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
