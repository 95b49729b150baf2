"""SLVT share, channels between partitions and utilization of every level, against the specification.

Run in OpenROAD's Python: openroad -python -exit flow/check_targets.py [--stage STAGE] [--build FOLDER]
"""

import argparse
import os
import sys

import odb

sys.path.insert(0, "flow")
import check_floorplan  # noqa: E402
import strip  # noqa: E402

SLVT_SHARE = 32.0
CHANNEL = 12.0


class Lines:
    """One line a figure, and a count of the misses."""

    def __init__(self):
        self.misses = 0
        self.count = 0

    def add(self, level, figure, value, limit, status):
        self.count += 1
        self.misses += status == "FAIL"
        print(f"{level:<11} {figure:<38} {value:>10}   {limit:<24} {status}")


def open_block(path, lines, level):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        lines.add(level, f"database {name}", "missing", "must exist", "FAIL")
        return None
    try:
        return odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    except Exception as error:
        lines.add(level, f"database {name}", "unread", str(error)[:24], "FAIL")
        return None


def slvt_share(level, block, stage, lines):
    """Share of the level's own cells in the SLVT flavour; taps, fill and macros are not cells."""
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        cells += 1
        slvt += master.getName().endswith("_ASAP7_75t_SL")
    if not cells:
        lines.add(level, f"SLVT share at {stage}", "no cells", f"at most {SLVT_SHARE:g} %", "FAIL")
        return
    share = 100.0 * slvt / cells
    status = "PASS" if share <= SLVT_SHARE else "FAIL"
    lines.add(level, f"SLVT share at {stage} ({slvt} of {cells})", f"{share:.1f} %", f"at most {SLVT_SHARE:g} %",
              status)


def channels(block, stage, lines):
    """Gap between each partition and the next one east of it."""
    parts = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in strip.PARTITIONS),
                   key=lambda inst: inst.getBBox().xMin())
    expected = 1 + strip.WALKERS
    if len(parts) != expected:
        lines.add("dfa_top", f"partitions at {stage}", str(len(parts)), f"exactly {expected}", "FAIL")
        return
    for west, east in zip(parts, parts[1:]):
        gap = check_floorplan.micron(block, east.getBBox().xMin() - west.getBBox().xMax())
        status = "PASS" if gap <= CHANNEL else "FAIL"
        lines.add("dfa_top", f"channel {west.getName()} to {east.getName()}", f"{gap:.3f} um",
                  f"at most {CHANNEL:g} um", status)


def floorplan_utilization(level, block, lines):
    # The outline was fixed at RTL freeze from the frozen netlists at the
    # starting utilization, so a later netlist only reports its figure
    # beside it; sign-off holds the outline through its die area goal
    figure = 100 * check_floorplan.utilization(level, block)
    target = 100 * check_floorplan.UTILIZATION
    lines.add(level, "utilization at floorplan", f"{figure:.2f} %", f"reported, {target:g} % at freeze", "INFO")


def placed_utilization(level, block, stage, lines):
    # The specification sets no limit after the floorplan, so the figure is
    # only reported
    figure = 100 * check_floorplan.utilization(level, block)
    lines.add(level, f"utilization at {stage}", f"{figure:.2f} %", "none, reported", "INFO")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final", help="database name under build/LEVEL, without .odb")
    parser.add_argument("--build", default="build", help="folder that holds a folder for each level")
    args = parser.parse_args()

    lines = Lines()
    print(f"check_targets: {args.build}/LEVEL/{args.stage}.odb, floorplans from {args.build}/LEVEL/2_2_scan.odb")
    for level in strip.LEVELS:
        block = open_block(f"{args.build}/{level}/{args.stage}.odb", lines, level)
        if block is not None:
            slvt_share(level, block, args.stage, lines)
            if level == "dfa_top":
                channels(block, args.stage, lines)
            placed_utilization(level, block, args.stage, lines)
        block = open_block(f"{args.build}/{level}/2_2_scan.odb", lines, level)
        if block is not None:
            floorplan_utilization(level, block, lines)

    if lines.misses:
        print(f"TARGETS FAIL: {lines.misses} of {lines.count} lines")
        sys.exit(1)
    print(f"TARGETS PASS: {lines.count} lines")


if __name__ == "__main__":
    main()
