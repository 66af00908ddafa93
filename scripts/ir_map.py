#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys

# one scale for every level, so that a partition's map and the top's compare
PIXELS_PER_UM = 1.5
MARGIN = 12
TITLE_HEIGHT = 34
FOOTER_HEIGHT = 34
BAR_WIDTH = 16
BAR_GAP = 14
LABEL_WIDTH = 64
FONT = "DejaVu-Sans"
FONT_SIZE = 14
STOPS = [(0.0, (32, 26, 120)), (0.25, (30, 120, 230)), (0.5, (50, 190, 110)),
         (0.75, (245, 200, 40)), (1.0, (210, 30, 30))]
BLOCK_EDGE = (40, 40, 40)


def fail(message):
    print(f"ir-map: FAIL, {message}")
    sys.exit(1)


def colour(level):
    level = min(max(level, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if level <= high:
            part = (level - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def tick_step(full_mv):
    for step in (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50):
        if full_mv / step <= 6:
            return step
    return 100


def main():
    parser = argparse.ArgumentParser(prog="ir_map.py")
    parser.add_argument("voltages")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--blocks", default="", help="instances drawn over their own footprint")
    parser.add_argument("--full-scale-mv", type=float, default=0.0)
    arguments = parser.parse_args()
    if shutil.which("convert") is None:
        fail("ImageMagick convert is not installed")

    points = []
    try:
        with open(arguments.voltages, newline="") as handle:
            rows = csv.DictReader(handle)
            for number, row in enumerate(rows, 2):
                try:
                    points.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                                   float(row["Voltage"])))
                except (KeyError, TypeError, ValueError):
                    fail(f"{arguments.voltages}:{number}: cannot parse {row}")
    except OSError as error:
        fail(f"cannot read {arguments.voltages}: {error}")
    if not points:
        fail(f"no points in {arguments.voltages}")

    # drop below the supply on VDD, rise above 0 V on VSS
    ground = arguments.net == "VSS"
    drops = [(name, x, y, volts if ground else arguments.supply - volts) for name, x, y, volts in points]
    worst = max(drops, key=lambda item: item[3])
    worst_mv = worst[3] * 1000
    full_mv = arguments.full_scale_mv
    if full_mv <= 0:
        full_mv = math.ceil(worst_mv / tick_step(worst_mv)) * tick_step(worst_mv)
    if not full_mv > 0:
        fail(f"no drop in {arguments.voltages}")
    step_mv = tick_step(full_mv)

    # worst drop in each bin, north at the top
    width = math.ceil(max(x for _, x, _, _ in drops) * PIXELS_PER_UM) + 1
    height = math.ceil(max(y for _, _, y, _ in drops) * PIXELS_PER_UM) + 1
    grid = [[None] * width for _ in range(height)]

    def cell(x, y):
        return height - 1 - int(y * PIXELS_PER_UM), int(x * PIXELS_PER_UM)

    for _, x, y, drop in drops:
        row, column = cell(x, y)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Close single empty bins between cell pins, which the bin size leaves
    # where rows of cells are sparse.
    filled = [row[:] for row in grid]
    for row in range(1, height - 1):
        for column in range(1, width - 1):
            if grid[row][column] is not None:
                continue
            around = [grid[row + i][column + j] for i in (-1, 0, 1) for j in (-1, 0, 1)
                      if (i or j) and grid[row + i][column + j] is not None]
            if len(around) >= 5:
                filled[row][column] = max(around)
    grid = filled

    # A block has one pin point at the top, so its empty footprint is filled
    # with its drop from that point outwards.
    blocks = []
    if arguments.blocks:
        pattern = re.compile(arguments.blocks)
        for name, x, y, drop in drops:
            if not pattern.fullmatch(name):
                continue
            start = cell(x, y)
            grid[start[0]][start[1]] = None
            region = {start}
            frontier = [start]
            while frontier:
                row, column = frontier.pop()
                for next_row, next_column in ((row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)):
                    if not (0 <= next_row < height and 0 <= next_column < width):
                        fail(f"the footprint of {name} reaches the edge of the map")
                    if grid[next_row][next_column] is None and (next_row, next_column) not in region:
                        region.add((next_row, next_column))
                        frontier.append((next_row, next_column))
            if len(region) > width * height / 4:
                fail(f"the footprint of {name} covers {len(region)} of {width * height} bins")
            for row, column in region:
                grid[row][column] = drop
            blocks.append((name, drop, region))
        if not blocks:
            fail(f"no instance matches {arguments.blocks}")

    # title, map, colour bar and scale bar
    title = (f"{arguments.level} {arguments.net}: worst IR drop {worst_mv:.2f} mV "
             f"({100 * worst[3] / arguments.supply:.2f}% of {arguments.supply:g} V), run {arguments.run}")
    map_x, map_y = MARGIN, MARGIN + TITLE_HEIGHT
    bar_x = map_x + width + BAR_GAP
    bar_height = min(height, 320)
    canvas_width = max(bar_x + BAR_WIDTH + LABEL_WIDTH, round(len(title) * FONT_SIZE * 0.6) + 2 * MARGIN)
    canvas_height = map_y + height + FOOTER_HEIGHT
    pixels = bytearray(b"\xff" * (canvas_width * canvas_height * 3))

    def paint(x, y, rgb):
        offset = (y * canvas_width + x) * 3
        pixels[offset:offset + 3] = bytes(rgb)

    for row in range(height):
        for column in range(width):
            if grid[row][column] is not None:
                paint(map_x + column, map_y + row, colour(grid[row][column] * 1000 / full_mv))
    for _, _, region in blocks:
        for row, column in region:
            if any((row + i, column + j) not in region for i, j in ((1, 0), (-1, 0), (0, 1), (0, -1))):
                paint(map_x + column, map_y + row, BLOCK_EDGE)
    for x in range(map_x - 1, map_x + width + 1):
        paint(x, map_y - 1, BLOCK_EDGE)
        paint(x, map_y + height, BLOCK_EDGE)
    for y in range(map_y - 1, map_y + height + 1):
        paint(map_x - 1, y, BLOCK_EDGE)
        paint(map_x + width, y, BLOCK_EDGE)

    for y in range(bar_height):
        rgb = colour(1.0 - y / (bar_height - 1))
        for x in range(BAR_WIDTH):
            paint(bar_x + x, map_y + y, rgb)
    labels = []
    ticks = int(round(full_mv / step_mv))
    for tick in range(ticks + 1):
        value = tick * step_mv
        y = map_y + round((bar_height - 1) * (1 - value / full_mv))
        for x in range(BAR_WIDTH + 4):
            paint(bar_x + x, y, BLOCK_EDGE)
        labels.append((bar_x + BAR_WIDTH + 6, y + 5, f"{value:g}"))
    labels.append((bar_x, map_y + bar_height + 18, "mV"))

    scale_um = 100 if width / PIXELS_PER_UM > 150 else 50
    scale_y = map_y + height + 16
    for x in range(round(scale_um * PIXELS_PER_UM)):
        for y in range(3):
            paint(map_x + x, scale_y + y, BLOCK_EDGE)
    labels.append((map_x + round(scale_um * PIXELS_PER_UM) + 6, scale_y + 7, f"{scale_um} um"))
    for name, drop, region in blocks:
        rows = [row for row, _ in region]
        columns = [column for _, column in region]
        labels.append((map_x + min(columns) + 6, map_y + (min(rows) + max(rows)) // 2 + 5,
                       f"{name} {drop * 1000:.2f} mV"))

    canvas = arguments.output + ".ppm"
    try:
        with open(canvas, "wb") as image:
            image.write(f"P6\n{canvas_width} {canvas_height}\n255\n".encode())
            image.write(pixels)
    except OSError as error:
        fail(f"cannot write {canvas}: {error}")
    command = ["convert", canvas, "-font", FONT, "-pointsize", str(FONT_SIZE), "-fill", "black",
               "-annotate", f"+{MARGIN}+{MARGIN + FONT_SIZE + 2}", title, "-pointsize", str(FONT_SIZE - 2)]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y}", text]
    command += ["-alpha", "off", "-strip", arguments.output]
    result = subprocess.run(command, capture_output=True, text=True)
    os.remove(canvas)
    if result.returncode != 0 or not os.path.getsize(arguments.output):
        fail(f"convert failed: {result.stderr.strip()}")
    print(f"ir-map: {arguments.output}: {title}; {len(points)} points, {width} x {height} pixels of "
          f"{1 / PIXELS_PER_UM:.3f} um, full scale {full_mv:g} mV")


if __name__ == "__main__":
    main()
