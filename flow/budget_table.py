#!/usr/bin/env python3
"""Port budget table of every level, written into the integration notes between their markers."""

import argparse
import re
import sys
import tomllib

TOP_LIMITS = "signoff/dfa_top.limits.toml"
PARTITION_BUDGETS = (("dfa_front", "constraints/dfa_front_budgets.sdc"),
                     ("dfa_walker", "constraints/dfa_walker_budgets.sdc"))
BEGIN = ".. port budget table: begin, written by make budget-table from the sign-off limits and the budget SDC"
END = ".. port budget table: end"
DELAY = re.compile(r"set_(input|output)_delay \{\*\}\$outside -(max|min) (\d+) \[get_ports \{([^}]*)\}\]$")


def top_rows():
    """Rows of the top's own ports, from its sign-off limits; the comment above each entry names it."""
    text = open(TOP_LIMITS).read()
    comments = re.findall(r"^# (.*)\n\[\[timing\.port\]\]", text, re.M)
    entries = tomllib.loads(text)["timing"]["port"]
    if len(comments) != len(entries):
        sys.exit(f"budget_table: {TOP_LIMITS} has a timing.port entry without a comment line above it")
    rows = []
    for comment, entry in zip(comments, entries):
        delays = {direction: entry[key] for direction, key in (("in", "input_ns"), ("out", "output_ns"))
                  if key in entry}
        if len(delays) == 2 and delays["in"] == delays["out"]:
            delays = {"in and out": delays["in"]}
        for direction, (low, high) in delays.items():
            rows.append(("dfa_top", comment, " ".join(entry["name"]), direction, "/".join(entry["modes"]),
                         round(high * 1000), round(low * 1000), ""))
    return rows


def partition_rows(level, path):
    """Rows of a partition's ports, from its budget SDC; the comment above each pair names the group and its wire."""
    rows = {}
    comment = ""
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("# "):
            comment = line[2:]
            continue
        if not line:
            continue
        found = DELAY.match(line)
        if not found:
            sys.exit(f"budget_table: {path} line {number} is not an input or output delay on $outside: {line}")
        direction, bound, value, ports = found.groups()
        named = re.match(r"(.*), (\d+ um, .*)$", comment)
        group, wire = named.groups() if named else (comment, "")
        key = (group, ports, direction)
        row = rows.setdefault(key, {"wire": wire})
        row[bound] = int(value)
    return [(level, group, ports, "in" if direction == "input" else "out", "func", row["max"], row["min"], row["wire"])
            for (group, ports, direction), row in rows.items()]


def stamp_line(path):
    """The routed top's stamp and the partition views that the budgets name."""
    file = open(path)
    for line in file:
        found = re.match(r"# Links timed on (\S+), final stage stamp (\w+),$", line)
        if found:
            views = re.match(r"# with the slow views (.*) \(content stamps\)\.$", next(file, ""))
            return (found.group(2), views.group(1)) if views else None
    return None


def table():
    rows = top_rows()
    for level, path in PARTITION_BUDGETS:
        rows += partition_rows(level, path)
    lines = [
        ".. list-table:: Port budgets: the delay outside each port, in ps, from the mean clock arrival at its registers",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Group",
        "     - Ports",
        "     - Dir",
        "     - Mode",
        "     - Max",
        "     - Min",
        "     - Wire",
    ]
    for level, group, ports, direction, mode, high, low, wire in rows:
        lines += [f"   * - ``{level}``", f"     - {group}", f"     - ``{ports}``", f"     - {direction}",
                  f"     - {mode}", f"     - {high:,}", f"     - {low:,}", f"     - {wire}".rstrip()]
    stamps = {stamp_line(path) for _, path in PARTITION_BUDGETS}
    if len(stamps) != 1 or None in stamps:
        sys.exit(f"budget_table: the budget SDC name different routed tops or none ({stamps})")
    stamp, views = stamps.pop()
    lines += ["", f"The partitions' budgets were written from the routed top whose final stage stamp is "
                  f"``{stamp[:16]}``, timed with the slow views {views} (content stamps)."]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("document")
    args = parser.parse_args()
    text = open(args.document).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"budget_table: {args.document} needs one line '{BEGIN}' and one line '{END}'")
    head, rest = text.split(BEGIN + "\n")
    _, tail = rest.split(END + "\n")
    # The table is made before the document is opened, so that a failure leaves it as it was
    body = "\n".join(table())
    with open(args.document, "w") as out:
        out.write(head + BEGIN + "\n\n" + body + "\n\n" + END + "\n" + tail)


if __name__ == "__main__":
    main()
