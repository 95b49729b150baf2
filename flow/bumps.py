#!/usr/bin/env python3
"""Bump feed points of the top's supplies for sign-off's drop analysis: writes signoff/dfa_top_bumps.toml.

Run with openroad -python on a top database that has its power grid. A bump
sits on each crossing of an M9 and an M8 strap of the same net, which gives
the 50 um pitch a rail of the chip's bump array.
"""

import argparse
import sys

import odb


def straps(net, layer):
    """Centre lines of the net's straps on a layer, in um."""
    lines = set()
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer() is None or wire.getTechLayer().getName() != layer:
                continue
            if layer == "M9":
                lines.add(round((wire.xMin() + wire.xMax()) / 2000, 3))
            else:
                lines.add(round((wire.yMin() + wire.yMax()) / 2000, 3))
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--out", default="signoff/dfa_top_bumps.toml")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    lines = ["# Bumps of the top's supplies, written by flow/bumps.py from the top's floorplan", "[power]"]
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        columns, rows = straps(net, "M9"), straps(net, "M8")
        if not columns or not rows:
            sys.exit(f"bumps: {name} has no M9 or M8 straps in {args.database}")
        points = ", ".join(f'["M9", {x}, {y}]' for x in columns for y in rows)
        lines.append(f"sources.{name} = [{points}]")
        print(f"{name}: {len(columns)} x {len(rows)} bumps")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


main()
