"""Nets across each vertical cut of the walker's band, against the band's horizontal tracks.

Run with openroad -python. Below the top of the banks the walker has
horizontal tracks only in its pin channels, so a net with pins on both
sides of a cut must cross in the band above the banks.
"""
import argparse
import sys

import odb

# Horizontal signal layers of a partition and the share of their tracks
# that the cell rails take (one M2 track in seven)
HORIZONTAL = {"M2": 6 / 7, "M4": 1.0}


def layer_pitch(tech, name):
    layer = tech.findLayer(name)
    return layer.getPitchY() or layer.getPitch()


def band(block):
    banks = [inst for inst in block.getInsts() if "g_bank" in inst.getName() and inst.getMaster().isBlock()]
    if len(banks) != 4:
        sys.exit(f"band_crossings: found {len(banks)} banks, expected 4")
    core = block.getCoreArea()
    return max(inst.getBBox().yMax() for inst in banks), core.yMax(), core.xMin(), core.xMax()


def pin_xs(net):
    xs = []
    for iterm in net.getITerms():
        found, x, _ = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x = (box.xMin() + box.xMax()) // 2
        xs.append(x)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
    return xs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--step", type=float, default=5.0, help="distance between cuts (um)")
    # The global router's stock reserves: the detailed router left thousands
    # of violations in the band at 0.15 and 0.05
    parser.add_argument("--reserve", nargs="*", default=["M2", "0.40", "M4", "0.25"],
                        help="layer and share of its tracks kept in reserve")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    unit = block.getDbUnitsPerMicron()
    reserve = dict(zip(args.reserve[0::2], map(float, args.reserve[1::2])))

    bottom, top, left, right = band(block)
    height = (top - bottom) / unit
    tracks = {name: int(height * unit / layer_pitch(tech, name) * share) for name, share in HORIZONTAL.items()}
    usable = sum(int(count * (1 - reserve.get(name, 0.0))) for name, count in tracks.items())

    spans = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        xs = pin_xs(net)
        if len(xs) > 1:
            spans.append((min(xs), max(xs)))

    print(f"band_crossings: {args.odb}")
    print(f"band y {bottom / unit:.2f} to {top / unit:.2f} um ({height:.2f} um), "
          + ", ".join(f"{name} {count} tracks" for name, count in tracks.items())
          + f", {usable} usable after the reserve " + " ".join(args.reserve))
    print(f"{'cut x (um)':>10} {'nets':>6} {'of usable':>9}")
    worst = 0
    x = left + int(args.step * unit)
    while x < right:
        count = sum(1 for low, high in spans if low < x < high)
        worst = max(worst, count)
        print(f"{x / unit:10.1f} {count:6d} {100 * count / usable:8.0f}%")
        x += int(args.step * unit)
    if worst > usable:
        print(f"CROSSINGS FAIL: {worst} nets at the worst cut against {usable} usable tracks")
        sys.exit(1)
    print(f"CROSSINGS PASS: {worst} nets at the worst cut against {usable} usable tracks")


main()
