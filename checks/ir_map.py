#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py   Drop map of the worst rail and activity
# ----------------------------------------------------------------------------

import json
import struct
import sys
import zlib

import numpy as np

BAR    = 14
GAP    = 6
EMPTY  = (24, 24, 24)
PAD    = (96, 96, 96)
LINE   = (255, 255, 255)
RAMP   = ((0.00, (40, 20, 90)),
          (0.25, (50, 110, 230)),
          (0.50, (30, 190, 150)),
          (0.75, (240, 200, 40)),
          (1.00, (210, 30, 20)))


def colours(fraction):
    stops = np.array([stop for stop, _ in RAMP])
    rgb = np.array([colour for _, colour in RAMP], dtype=float)
    return np.stack([np.interp(fraction, stops, rgb[:, channel]) for channel in range(3)], axis=-1)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: ir_map.py CHECK_DIR OUTPUT.png SUPPLY_V [WIDTH]")
    check_dir, output = sys.argv[1], sys.argv[2]
    supply = float(sys.argv[3])
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 400

    with open(f"{check_dir}/ir_result.json") as source:
        worst = json.load(source)["worst"]
    rail, scale = worst["rail"], worst["scale"]

    boxes = []
    with open(f"{check_dir}/ir_layout.csv") as source:
        for line in source:
            kind, name, *box = line.strip().split(",")
            boxes.append((kind, name, [float(value) for value in box]))
    die = next(box for kind, _, box in boxes if kind == "die")
    macro_names = {name for kind, name, _ in boxes if kind == "macro"}
    step = (die[2] - die[0]) / width
    height = int(round((die[3] - die[1]) / step))

    # Worst scaled drop of each pixel
    names, points = [], []
    with open(f"{check_dir}/ir_voltage_{worst['activity']}_{rail}.csv") as source:
        source.readline()
        for line in source:
            fields = line.split(",")
            names.append(fields[0])
            points.append([float(value) for value in fields[3:6]])
    if not points:
        sys.exit(f"ir_map: no voltages of {worst['activity']} {rail}")
    table = np.array(points)
    drop = 1000.0 * scale * ((supply - table[:, 2]) if rail == "VDD" else table[:, 2])
    columns = np.clip(((table[:, 0] - die[0]) / step).astype(int), 0, width - 1)
    rows = np.clip(((die[3] - table[:, 1]) / step).astype(int), 0, height - 1)
    worst_pixel = np.full((height, width), -1.0)
    np.maximum.at(worst_pixel, (rows, columns), drop)

    # The map must find the check's own worst drop, or the supply or the
    # files are not those of the check
    top = drop.max()
    if abs(top - worst["scaled_mv"]) > 0.01:
        sys.exit(f"ir_map: FAIL, worst drop {top:.3f} mV against the check's {worst['scaled_mv']:.3f} mV "
                 f"(supply {supply} V)")
    image = np.empty((height + GAP + BAR, width, 3))
    image[:] = EMPTY
    covered = worst_pixel >= 0.0
    image[:height][covered] = colours(worst_pixel[covered] / top)

    def pixels(box):
        x0 = int((box[0] - die[0]) / step)
        x1 = min(width - 1, int((box[2] - die[0]) / step))
        y0 = int((die[3] - box[3]) / step)
        y1 = min(height - 1, int((die[3] - box[1]) / step))
        return x0, y0, x1, y1

    # A macro's current enters the grid at its supply pins, so the whole
    # macro takes the colour of its worst pin
    macro_drop = {}
    for name, value in zip(names, drop):
        if name in macro_names:
            macro_drop[name] = max(value, macro_drop.get(name, 0.0))

    # Pads filled, macros and die outlined
    for kind, name, box in boxes:
        x0, y0, x1, y1 = pixels(box)
        if kind == "pad":
            image[y0:y1 + 1, x0:x1 + 1] = PAD
        if kind == "macro" and name in macro_drop:
            image[y0 + 1:y1, x0 + 1:x1] = colours(np.array([macro_drop[name] / top]))[0]
        if kind in ("macro", "die"):
            image[y0, x0:x1 + 1] = LINE
            image[y1, x0:x1 + 1] = LINE
            image[y0:y1 + 1, x0] = LINE
            image[y0:y1 + 1, x1] = LINE

    # Cross on the worst pin
    column = int((worst["x"] - die[0]) / step)
    row = int((die[3] - worst["y"]) / step)
    for offset in range(-6, 7):
        if abs(offset) > 1:
            image[np.clip(row + offset, 0, height - 1), column] = LINE
            image[row, np.clip(column + offset, 0, width - 1)] = LINE

    # Scale from no drop to the worst drop
    image[height + GAP:] = colours(np.linspace(0.0, 1.0, width))[np.newaxis, :, :]

    write_png(output, image)
    print(f"ir map: {rail} under {worst['activity']}, 0 to {top:.2f} mV, {width} x {image.shape[0]} px, {output}")


if __name__ == "__main__":
    main()
