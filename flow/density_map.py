"""Placement density and global-route overflow of a database as a picture for the run records.

Run with openroad -python. Each pixel is a square of the core: macros grey,
cell area from white (empty) through yellow to dark red (full), and gcells
that the congestion report names outlined in blue. Writes a PPM, which the
make target turns into a small PNG.
"""
import argparse
import re

import odb


def shade(fill):
    """White at 0, yellow at half, dark red at 1."""
    fill = max(0.0, min(1.0, fill))
    if fill < 0.5:
        return 255, 255, int(255 * (1 - 2 * fill))
    return 255 - int(135 * (fill - 0.5) * 2), int(255 * (1 - (fill - 0.5) * 2)), 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--congestion", help="congestion report of a global route")
    parser.add_argument("--pixel", type=float, default=1.0, help="pixel size in um")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    step = args.pixel * unit
    width = int(die.xMax() / step) + 1
    height = int(die.yMax() / step) + 1
    area = [[0.0] * width for _ in range(height)]
    macro = [[False] * width for _ in range(height)]

    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            for row in range(int(box.yMin() / step), min(height, int(box.yMax() / step) + 1)):
                for column in range(int(box.xMin() / step), min(width, int(box.xMax() / step) + 1)):
                    macro[row][column] = True
            continue
        if inst.getMaster().getType() != "CORE":
            continue
        # Spread each cell's area over the pixels it covers
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        for row in range(int(y0 / step), min(height, int((y1 - 1) / step) + 1)):
            for column in range(int(x0 / step), min(width, int((x1 - 1) / step) + 1)):
                overlap_x = min(x1, (column + 1) * step) - max(x0, column * step)
                overlap_y = min(y1, (row + 1) * step) - max(y0, row * step)
                area[row][column] += overlap_x * overlap_y / (step * step)

    hot = set()
    if args.congestion:
        text = open(args.congestion).read()
        for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
            for row in range(int(float(y0) / args.pixel), int(float(y1) / args.pixel) + 1):
                for column in range(int(float(x0) / args.pixel), int(float(x1) / args.pixel) + 1):
                    hot.add((row, column))

    with open(args.out, "w") as picture:
        picture.write(f"P3\n{width} {height}\n255\n")
        for row in reversed(range(height)):
            pixels = []
            for column in range(width):
                if (row, column) in hot:
                    color = (0, 0, 255)
                elif macro[row][column]:
                    color = (150, 150, 150)
                else:
                    color = shade(area[row][column])
                pixels.append("%d %d %d" % color)
            picture.write(" ".join(pixels) + "\n")
    print(f"density_map: {args.out}, {width} x {height} pixels of {args.pixel} um, {len(hot)} congested pixels")


main()
