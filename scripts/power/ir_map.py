#!/usr/bin/env python3
"""IR drop map of one net as a PNG, from the solver's voltage at each cell pin."""

import argparse
import struct
import zlib

GLYPHS = {
    "0": ".###.#...##..###.#.###..##...#.###.",
    "1": "..#...##....#....#....#....#...###.",
    "2": ".###.#...#....#...#...#...#...#####",
    "3": "#####...#...#.....#....##...#.###.",
    "4": "...#...##..#.#.#..#.#####...#....#.",
    "5": "######....####.....#....##...#.###.",
    "6": "..##..#...#....####.#...##...#.###.",
    "7": "#####....#...#...#...#....#....#...",
    "8": ".###.#...##...#.###.#...##...#.###.",
    "9": ".###.#...##...#.####....#...#..##..",
    ".": "." * 25 + ".##...##..",
    "m": "..........##.#.#.#.##.#.##...##...#",
    "V": "#...##...##...##...##...#.#.#...#..",
    "D": "####.#...##...##...##...##...#####.",
    "S": ".#####....#.....###.....#....#####.",
    " ": "." * 35,
}
BACKGROUND = (24, 24, 32)
OUTLINE = (230, 230, 230)
SCALE_BAR = 24


def colour(fraction):
    """Blue through green and yellow to red as the drop nears the limit."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 120)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + part * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def text(pixels, x, y, words, size=2):
    for character in words:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for index, mark in enumerate(glyph):
            if mark != "#":
                continue
            row, column = divmod(index, 5)
            for dy in range(size):
                for dx in range(size):
                    py, px = y + row * size + dy, x + column * size + dx
                    if 0 <= py < len(pixels) and 0 <= px < len(pixels[0]):
                        pixels[py][px] = OUTLINE
        x += 6 * size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of ir_drop.tcl")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("supply", type=float, help="supply in volts")
    parser.add_argument("limit", type=float, help="limit in percent of the supply, the top of the scale")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--micron", type=float, default=4.0, help="microns per pixel")
    args = parser.parse_args()

    shapes = []
    with open(f"{args.folder}/outline.tsv") as table:
        table.readline()
        for line in table:
            kind, name, *box = line.rstrip("\n").split("\t")
            shapes.append((kind, [float(value) for value in box]))
    die = next(box for kind, box in shapes if kind == "die")
    width = int((die[2] - die[0]) / args.micron) + 1
    height = int((die[3] - die[1]) / args.micron) + 1

    # Worst drop in each pixel
    drops = [[None] * width for _ in range(height)]
    worst = 0.0
    with open(f"{args.folder}/{args.net}.csv") as table:
        table.readline()
        for line in table:
            fields = line.rstrip("\n").split(",")
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            drop = args.supply - volts if args.net == "VDD" else volts
            worst = max(worst, drop)
            column = int((x - die[0]) / args.micron)
            row = height - 1 - int((y - die[1]) / args.micron)
            if 0 <= row < height and 0 <= column < width:
                if drops[row][column] is None or drop > drops[row][column]:
                    drops[row][column] = drop

    # Cells sit a few pixels apart, so each empty pixel takes its worst
    # neighbour's drop.
    filled = [row[:] for row in drops]
    for row in range(height):
        for column in range(width):
            if drops[row][column] is None:
                near = [drops[r][c] for r in range(max(row - 2, 0), min(row + 3, height))
                        for c in range(max(column - 2, 0), min(column + 3, width)) if drops[r][c] is not None]
                if near:
                    filled[row][column] = max(near)

    top = args.limit / 100.0 * args.supply
    pixels = [[colour(drop / top) if drop is not None else BACKGROUND for drop in row] for row in filled]

    # Die, core, macros and the net's supply pads
    for kind, box in shapes:
        if kind not in ("die", "core", "macro", args.net):
            continue
        x0 = int((box[0] - die[0]) / args.micron)
        x1 = min(int((box[2] - die[0]) / args.micron), width - 1)
        y0 = height - 1 - min(int((box[3] - die[1]) / args.micron), height - 1)
        y1 = height - 1 - int((box[1] - die[1]) / args.micron)
        for x in range(x0, x1 + 1):
            if kind == args.net:
                for y in range(y0, y1 + 1):
                    pixels[y][x] = OUTLINE
            else:
                pixels[y0][x] = pixels[y1][x] = OUTLINE
        for y in range(y0, y1 + 1):
            pixels[y][x0] = pixels[y][x1] = OUTLINE

    # Scale from no drop to the limit, with the net and its worst drop
    bar = [[BACKGROUND] * width for _ in range(SCALE_BAR * 3 + 8)]
    for x in range(20, width - 20):
        for y in range(SCALE_BAR + 4, 2 * SCALE_BAR + 4):
            bar[y][x] = colour((x - 20) / (width - 40))
    text(bar, 20, 4, f"{args.net} {1e3 * worst:.2f} mV")
    text(bar, 20, 2 * SCALE_BAR + 10, "0")
    label = f"{1e3 * top:.1f} mV"
    text(bar, width - 20 - 12 * len(label), 2 * SCALE_BAR + 10, label)
    write_png(args.output, pixels + bar)


if __name__ == "__main__":
    main()
