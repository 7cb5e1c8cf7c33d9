#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import os

import numpy as np

from layout_picture import write_png

# Glyphs of five rows, three columns wide
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "%": ["101", "001", "010", "100", "101"],
    "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"],
    " ": ["000", "000", "000", "000", "000"],
}

# Blue through green and yellow to red up to the limit, magenta above it
STOPS = np.array([0.0, 0.35, 0.7, 1.0])
STOP_COLOURS = np.array([(40, 60, 200), (40, 180, 80), (240, 220, 40), (220, 30, 30)])
OVER_LIMIT = (200, 0, 200)


def colours_of(fractions):
    fractions = np.asarray(fractions, float)
    colours = np.stack([np.interp(fractions, STOPS, STOP_COLOURS[:, channel]) for channel in range(3)], axis=-1)
    colours[fractions > 1.0] = OVER_LIMIT
    return colours.astype(np.uint8)


def colour_of(fraction):
    return tuple(int(value) for value in colours_of([fraction])[0])


def draw_text(image, text, left, top, scale, colour=(0, 0, 0)):
    for index, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (index * 4 + column) * scale
                    y = top + row * scale
                    image[y:y + scale, x:x + scale] = colour


def read_outline(path):
    die = None
    macros = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros[fields[5]] = [float(value) for value in fields[1:5]]
    return die, macros


def read_drops(path, supply, rail):
    drops = []
    with open(path) as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop = supply - voltage if rail == "power" else voltage
            drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    return drops


def draw_panel(die, macros, drops, limit_volts, pixels_per_um):
    width = int(die[2] * pixels_per_um) + 1
    height = int(die[3] * pixels_per_um) + 1
    image = np.full((height, width, 3), 255, np.uint8)
    worst = np.full((height, width), -1.0)
    cell_size = max(int(pixels_per_um), 1)

    def box_pixels(left, bottom, right, top):
        x0 = max(int(left * pixels_per_um), 0)
        x1 = min(int(right * pixels_per_um), width - 1)
        y0 = max(height - 1 - int(top * pixels_per_um), 0)
        y1 = min(height - 1 - int(bottom * pixels_per_um), height - 1)
        return x0, x1, y0, y1

    # Fill each macro with the drop at its own node
    for name, x, y, drop in drops:
        if name in macros:
            x0, x1, y0, y1 = box_pixels(*macros[name])
            image[y0:y1 + 1, x0:x1 + 1] = colour_of(drop / limit_volts)

    # Mark each cell's supply pin, keeping the worst drop in a pixel
    for name, x, y, drop in drops:
        if name in macros:
            continue
        column = min(int(x * pixels_per_um), width - cell_size)
        row = max(height - 1 - int(y * pixels_per_um), 0)
        patch = worst[row:row + cell_size, column:column + cell_size]
        patch[...] = np.maximum(patch, drop)
    marked = worst >= 0
    image[marked] = colours_of(worst[marked] / limit_volts)

    # Outline the die and the macros
    for left, bottom, right, top in [die] + list(macros.values()):
        x0, x1, y0, y1 = box_pixels(left, bottom, right, top)
        image[y0, x0:x1 + 1] = 0
        image[y1, x0:x1 + 1] = 0
        image[y0:y1 + 1, x0] = 0
        image[y0:y1 + 1, x1] = 0
    return image


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of each rail from sign-off's voltage files")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.voltage.csv")
    parser.add_argument("--outline", required=True, help="outline from scripts/layout_outline.tcl")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysed corner")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"Reading {arguments.outline}")
    die, macros = read_outline(arguments.outline)
    limit_volts = arguments.supply * arguments.limit_pct / 100.0
    scale = max(int(arguments.pixels_per_um * 2), 2)
    panels = []
    for net, rail in ((arguments.power, "power"), (arguments.ground, "ground")):
        path = os.path.join(arguments.ir, f"{net}.voltage.csv")
        print(f"Reading {path}")
        drops = read_drops(path, arguments.supply, rail)
        name, x, y, drop = max(drops, key=lambda entry: entry[3])
        percent = 100.0 * drop / arguments.supply
        print(f"{net}: worst drop {1000 * drop:.2f} mV ({percent:.2f}%) at {name} ({x:.3f}, {y:.3f}), "
              f"{len(drops)} supply pins")
        panel = draw_panel(die, macros, drops, limit_volts, arguments.pixels_per_um)
        heading = np.full((9 * scale, panel.shape[1], 3), 255, np.uint8)
        draw_text(heading, f"{net} {percent:.2f}%", 2 * scale, 2 * scale, scale)
        panels.append(heading)
        panels.append(panel)

    # Colour bar from no drop to the limit, and the colour above it
    width = panels[0].shape[1]
    bar = np.full((14 * scale, width, 3), 255, np.uint8)
    bar_left = 2 * scale
    bar_width = width // 2
    bar[scale:4 * scale, bar_left:bar_left + bar_width] = colours_of(np.linspace(0.0, 1.0, bar_width))
    bar[scale:4 * scale, bar_left + bar_width + 2 * scale:bar_left + bar_width + 6 * scale] = colour_of(1.5)
    steps = 5
    for step in range(steps + 1):
        column = bar_left + int(step * (bar_width - 1) / steps)
        bar[4 * scale:5 * scale, column] = 0
        label = f"{arguments.limit_pct * step / steps:.1f}%"
        draw_text(bar, label, max(column - 6 * scale, 0), 6 * scale, scale)
    panels.append(bar)

    picture = np.concatenate(panels, axis=0)
    write_png(arguments.out, picture)
    print(f"Wrote {arguments.out}, {picture.shape[1]} x {picture.shape[0]} pixels")


if __name__ == "__main__":
    main()
