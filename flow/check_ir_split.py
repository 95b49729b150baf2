#!/usr/bin/env python3
"""Static IR drop of the top and of each partition, added up rail by rail, from sign-off's own ir figures."""

import argparse
import json
import os
import re
import sys
import tomllib

import strip

# The specification's drop per rail, shared between the levels
TOTAL = 3.0
DROP = re.compile(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)")


class Lines:
    """One line a figure, and a count of the misses."""

    def __init__(self):
        self.misses = 0
        self.count = 0

    def add(self, level, figure, value, limit, status):
        self.count += 1
        self.misses += status == "FAIL"
        print(f"{level:<11} {figure:<30} {value:>10}   {limit:<32} {status}")


def share(level):
    """The level's part of the total, from its limits."""
    with open(f"signoff/{level}.limits.toml", "rb") as stream:
        return float(tomllib.load(stream)["limits"]["ir_drop_pct"])


def drops(level, folder, limit, lines):
    """{rail: drop in %} from the level's ir check, each with sign-off's own verdict."""
    path = f"{folder}/{level}.full/report.json"
    if not os.path.isfile(path):
        lines.add(level, "sign-off report", "missing", "must exist", "FAIL")
        return {}
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        lines.add(level, "sign-off report", "unread", str(error)[:32], "FAIL")
        return {}
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        lines.add(level, "ir check", "not run", "must have run", "FAIL")
        return {}
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].removeprefix("drop/")
        match = DROP.match(item["text"])
        if not match:
            lines.add(level, f"{rail} drop", "unparsed", item["text"][:32], "FAIL")
            continue
        value, bar = float(match[1]), float(match[2])
        # A bar above the level's share would mean that sign-off judged the
        # drop against more than the split allows
        status = "PASS" if item["status"] == "pass" and bar <= limit else "FAIL"
        judged = f"at most {limit:g} %, sign-off {item['status']}" + (f" at {bar:g} %" if bar != limit else "")
        lines.add(level, f"{rail} drop", f"{value:.3f} %", judged, status)
        found[rail] = value
    if not found:
        lines.add(level, "rails in the ir check", "none", "at least one", "FAIL")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff", help="folder of sign-off's full runs, LEVEL.full")
    args = parser.parse_args()

    lines = Lines()
    print(f"check_ir_split: {args.signoff}/LEVEL.full/report.json")
    top_share = share("dfa_top")
    top = drops("dfa_top", args.signoff, top_share, lines)
    for level in strip.PARTITIONS:
        level_share = share(level)
        total = top_share + level_share
        lines.add(level, "split with dfa_top", f"{total:g} %", f"at most {TOTAL:g} %",
                  "PASS" if total <= TOTAL else "FAIL")
        own = drops(level, args.signoff, level_share, lines)
        for rail in sorted(top.keys() | own.keys()):
            if rail not in top or rail not in own:
                lines.add(level, f"{rail} drop with dfa_top", "one level", "both levels", "FAIL")
                continue
            total = top[rail] + own[rail]
            lines.add(level, f"{rail} drop with dfa_top", f"{total:.3f} %", f"at most {TOTAL:g} %",
                      "PASS" if total <= TOTAL else "FAIL")
        if not top and not own:
            lines.add(level, "drop with dfa_top", "no figures", f"at most {TOTAL:g} %", "FAIL")

    if lines.misses:
        print(f"IR SPLIT FAIL: {lines.misses} of {lines.count} lines")
        sys.exit(1)
    print(f"IR SPLIT PASS: {lines.count} lines")


if __name__ == "__main__":
    main()
