#!/usr/bin/env python3
"""Picture of the key-select edit: the cells it added, in colour, over the kit-update placement."""
import argparse
import os
import re
import subprocess
import sys

import numpy

sys.dont_write_bytecode = True

import lefdef

# edit and repair cells by name, drawn in this order
GROUPS = [
    ("record copies", re.compile(r"^u_hash\.record_fields_q"), "#ff4040"),
    ("masking gates", re.compile(r"^keys_mask_"), "#40c0ff"),
    ("record inverters", re.compile(r"^keys_record_inverter_"), "#ffd040"),
    ("register, write and read logic", re.compile(r"^(u_control\.(key_|u_key_)|keys_)"), "#40ff60"),
    ("clock buffers", re.compile(r"^clkbuf_keys_"), "#ff40ff"),
]
REPAIR = "#ffffff"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the kit-update layout")
    parser.add_argument("def_file", help="DEF of the key-select layout")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=2400)
    arguments = parser.parse_args()

    library = lefdef.read_lefs(lefdef.default_lef_files())
    start = {component.name for component in lefdef.read_def(arguments.start, skip=("NETS", "SPECIALNETS")).components}
    design = lefdef.read_def(arguments.def_file, skip=("NETS", "SPECIALNETS"))
    x0, y0, x1, y1 = design.die
    scale = arguments.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1

    def box(component):
        master = library.master(component.master)
        width, tall = master.width * design.dbu, master.height * design.dbu
        if component.orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left = (component.x - x0) * scale
        top = height - (component.y - y0 + tall) * scale
        return left, top, left + max(width * scale, 1), top + max(tall * scale, 1)

    background = []
    layers = {name: [] for name, pattern, colour in GROUPS}
    repair = []
    for component in design.components:
        master = library.master(component.master)
        if component.master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        rectangle = box(component)
        if component.name in start:
            background.append(("#606060" if master.is_block() else "#303030", rectangle))
            continue
        for name, pattern, colour in GROUPS:
            if pattern.match(component.name):
                layers[name].append(rectangle)
                break
        else:
            repair.append(rectangle)

    # rectangles painted into an image of the die, written as PPM and converted
    image = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)

    def paint(rectangle, colour):
        a, b, c, d = (int(round(value)) for value in rectangle)
        image[max(b, 0):max(d, b + 1), max(a, 0):max(c, a + 1)] = [int(colour[k:k + 2], 16) for k in (1, 3, 5)]

    for colour, rectangle in background:
        paint(rectangle, colour)
    for name, pattern, colour in GROUPS:
        for rectangle in layers[name]:
            paint(rectangle, colour)
    for rectangle in repair:
        paint(rectangle, REPAIR)
    raw = arguments.png + ".ppm"
    with open(raw, "wb") as handle:
        handle.write(f"P6 {arguments.width} {height} 255\n".encode())
        handle.write(image.tobytes())
    subprocess.run(["magick", raw, "-colors", "32", "-strip", arguments.png], check=True)
    os.remove(raw)
    for name, pattern, colour in GROUPS:
        print(f"{colour} {name}: {len(layers[name])}")
    print(f"{REPAIR} repair buffers: {len(repair)}")


if __name__ == "__main__":
    main()
