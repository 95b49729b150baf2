#!/usr/bin/env python3
"""Port groups for flat timing, the budget table and the clock table."""

import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

PARTITIONS = {"u_front": "dfa_front", "u_walker0": "dfa_walker", "u_walker1": "dfa_walker",
              "u_walker2": "dfa_walker", "u_walker3": "dfa_walker"}
LEVELS = ("dfa_front", "dfa_walker")
SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
CHECKS = ("setup", "hold")

# The sign-off view: setup at the slow corner, hold at the fast one
HEADLINE = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold")]


def budget_groups(level):
    """(group, direction, budget in ps, patterns) from the level's budget SDC."""
    text = open(f"constraints/{level}_budgets.sdc").read()
    found = re.findall(r"^# (.+?)(?:, \d+ um)?, [^,\n]+\n"
                       r"set_(input|output)_delay \{\*\}\$outside -max (\d+) \[get_ports \{([^}]*)\}\]", text, re.M)
    if not found:
        sys.exit(f"flat timing: no budgets in constraints/{level}_budgets.sdc")
    return [(group, direction, int(budget), patterns.split()) for group, direction, budget, patterns in found]


def shift_budget(level):
    """The budget of every port in scan shift, from the level's budget TOML."""
    entries = tomllib.load(open(f"constraints/{level}_budgets.toml", "rb"))["timing"]["port"]
    for entry in entries:
        if entry["name"] == ["*"] and entry.get("modes") == ["shift"]:
            return round(entry["input_ns"][1] * 1000)
    sys.exit(f"flat timing: no shift budget in constraints/{level}_budgets.toml")


def read_tsv(path):
    """(basis line, rows) of a session's table; a missing table stops the run."""
    if not os.path.exists(path):
        sys.exit(f"flat timing: missing {path}")
    with open(path) as file:
        basis = file.readline().lstrip("# ").strip()
        return basis, list(csv.DictReader(file, delimiter="\t"))


def group_of(port, groups):
    base = port.split("[")[0]
    for group, direction, budget, patterns in groups:
        if any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return group
    return f"{base} (no budget)"


def slack(value):
    return float("inf") if value in ("inf", "-", "") else float(value)


def shown(value):
    return "-" if value == float("inf") else f"{value:.0f}"


def write_groups(path):
    with open(path, "w") as out:
        out.write("# Port groups of the partitions, from their budget SDC; written by flow/flat_timing.py\n")
        for level in LEVELS:
            for group, direction, budget, patterns in budget_groups(level):
                out.write(f"{level}\t{group}\t{' '.join(patterns)}\n")


def session_figures(folder):
    """{(level, mode, corner): figures} of every session's summary."""
    figures = {}
    for level in ("dfa_top",) + LEVELS:
        for mode, corner in SESSIONS:
            path = f"{folder}/{level}_{mode}_{corner}.summary"
            if not os.path.exists(path):
                sys.exit(f"flat timing: missing {path}")
            lines = open(path).read().splitlines()[1:]
            figures[(level, mode, corner)] = dict(line.split(" ", 1) for line in lines)
    return figures


def budget_table(folder):
    """Each partition port group with its budget, the partition's own slack at
    the port against that budget, and the flat slack of its link."""
    groups = {level: budget_groups(level) for level in LEVELS}
    flat = {}
    own = {}
    bases = set()

    def gather(table, key, mode, corner, row):
        for check in CHECKS:
            cells = table.setdefault(key, {})
            cells[(mode, corner, check)] = min(cells.get((mode, corner, check), float("inf")), slack(row[f"{check}_ps"]))

    for mode, corner in SESSIONS:
        basis, rows = read_tsv(f"{folder}/dfa_top_{mode}_{corner}.ports.tsv")
        bases.add(basis.split(": ", 1)[1])
        for row in rows:
            if row["setup_ps"] != "clock":
                level = PARTITIONS[row["instance"]]
                gather(flat, (row["instance"], group_of(row["port"], groups[level])), mode, corner, row)
        for level in LEVELS:
            _, rows = read_tsv(f"{folder}/{level}_{mode}_{corner}.ports.tsv")
            for row in rows:
                if row["setup_ps"] != "clock":
                    gather(own, (level, group_of(row["port"], groups[level])), mode, corner, row)
    if len(bases) != 1:
        sys.exit(f"flat timing: sessions on different inputs: {sorted(bases)}")
    basis = bases.pop()

    # One row a partition copy and port group; a budget fault is a link that
    # fails flat while its partition meets the budget alone
    budgets = {(level, group): (direction, budget) for level in LEVELS for group, direction, budget, _ in groups[level]}
    checks = [(mode, corner, check) for mode, corner in SESSIONS for check in CHECKS]
    header = ["level", "instance", "group", "direction", "budget_func_ps", "budget_shift_ps"]
    header += [f"flat_{mode}_{corner}_{check}_ps" for mode, corner, check in checks]
    header += [f"own_{mode}_{corner}_{check}_ps" for mode, corner, check in checks]
    header += ["status"]
    table = []
    for (instance, group), cells in sorted(flat.items()):
        level = PARTITIONS[instance]
        direction, budget = budgets.get((level, group), ("-", None))
        mine = own.get((level, group), {})
        faults = [" ".join(key) for key in checks if cells[key] < 0 and mine.get(key, float("inf")) >= 0]
        misses = [" ".join(key) for key in checks if cells[key] < 0 and mine.get(key, float("inf")) < 0]
        if all(value == float("inf") for value in list(cells.values()) + list(mine.values())):
            status = "not timed"
        else:
            status = "; ".join([f"budget fault ({', '.join(faults)})"] * bool(faults)
                               + [f"partition misses ({', '.join(misses)})"] * bool(misses)) or "met"
        table.append([level, instance, group, direction, "-" if budget is None else budget,
                      "-" if budget is None else shift_budget(level)]
                     + [shown(cells[key]) for key in checks]
                     + [shown(mine.get(key, float("inf"))) for key in checks] + [status])
    with open(f"{folder}/budgets_table.csv", "w", newline="") as out:
        out.write(f"# {basis}; written by flow/flat_timing.py\n")
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(table)

    # Verdict: every check of every flat session, and no budget fault
    figures = session_figures(folder)
    failures = []
    for mode, corner in SESSIONS:
        for check in CHECKS:
            value = slack(figures[("dfa_top", mode, corner)][f"{check}_slack_ps"])
            if value < 0:
                failures.append(f"{check} {value:.1f} ps in {mode} at {corner}")
    faults = [f"{row[1]} {row[2]}" for row in table if "budget fault" in row[-1]]
    failures += [f"budget fault at {fault}" for fault in faults]

    # The excerpt: flat sessions, then each group with its worst copy in
    # every column
    lines = [f"Flat timing ({basis}).", "", ".. csv-table::",
             '   :header: "Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"', ""]
    for mode, corner in SESSIONS:
        found = figures[("dfa_top", mode, corner)]
        cells = [mode, corner] + [found[key] for key in ("setup_slack_ps", "setup_tns_ps", "hold_slack_ps", "hold_tns_ps")]
        lines.append("   " + ", ".join(f'"{cell}"' for cell in cells))
    lines += ["", "Port budgets against flat slack, in ps. Each slack is the worst bit of the group over every copy, "
              "and own is the partition alone against its budget.", "", ".. csv-table::",
              '   :header: "Level", "Group", "Budget", "Own setup SS", "Flat setup SS", "Flat hold FF", '
              '"Shift setup SS", "Shift hold FF", "Status"', ""]
    merged = {}
    for row in table:
        record = dict(zip(header, row))
        merged.setdefault((record["level"], record["group"]), []).append(record)
    for (level, group), records in sorted(merged.items()):
        cells = [level, group, records[0]["budget_func_ps"], records[0]["own_func_SS_setup_ps"]]
        for mode, corner, check in HEADLINE:
            cells.append(shown(min(slack(record[f"flat_{mode}_{corner}_{check}_ps"]) for record in records)))
        statuses = sorted({record["status"] for record in records})
        if len(records) > 1 and statuses != ["met"] and statuses != ["not timed"]:
            statuses = [f"{record['instance']}: {record['status']}" for record in records if record["status"] != "met"]
        cells.append("; ".join(statuses))
        lines.append("   " + ", ".join(f'"{cell}"' for cell in cells))
    verdict = "FLAT TIMING PASS" if not failures else f"FLAT TIMING FAIL: {'; '.join(failures)}"
    lines += ["", verdict]
    with open(f"{folder}/budgets_table.rst", "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"flat timing: {len(table)} port groups, {len(faults)} with a budget fault; {folder}/budgets_table.csv")
    print(verdict)
    return not failures


def clock_table(folder, levels):
    """Insertion delay and spread of each level's own tree, and the clock
    arrivals at both ends of each partition link in the flat design."""
    rows = []
    level_bases = set()
    for level in levels:
        for corner in ("SS", "FF"):
            basis, found = read_tsv(f"{folder}/clocks_{level}_{corner}.tsv")
            level_bases.add(basis.split(": ", 1)[1])
            for row in found:
                rows.append([level, corner, row["group"], row["pins"], row["min_ps"], row["mean_ps"], row["max_ps"],
                             row["spread_ps"]])
    links = []
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        basis, found = read_tsv(f"{folder}/dfa_top_func_{corner}.links.tsv")
        flat_basis = basis.split(": ", 1)[1]
        for row in found:
            if row["check"] != check:
                continue
            try:
                skew = float(row["capture_clock_ps"]) - float(row["launch_clock_ps"])
            except ValueError:
                skew = None
            links.append([row["instance"], row["group"], corner, check, row["slack_ps"], row["launch"], row["capture"],
                          row["launch_clock_ps"], row["capture_clock_ps"], "-" if skew is None else f"{skew:.1f}"])

    with open(f"{folder}/clock_table.csv", "w", newline="") as out:
        out.write(f"# levels: {'; '.join(sorted(level_bases))}; links: {flat_basis}; written by flow/flat_timing.py\n")
        writer = csv.writer(out)
        writer.writerow(["level", "corner", "sinks", "pins", "min_ps", "mean_ps", "max_ps", "spread_ps"])
        writer.writerows(rows)
        out.write("\n")
        writer.writerow(["instance", "group", "corner", "check", "slack_ps", "launch", "capture", "launch_clock_ps",
                         "capture_clock_ps", "skew_ps"])
        writer.writerows(links)

    # A setup check suffers from the most negative skew, a hold check from the most positive
    worst = {}
    for row in links:
        if row[9] == "-":
            continue
        skew = float(row[9])
        key = (row[0], row[3])
        if key not in worst or (skew < worst[key][0] if row[3] == "setup" else skew > worst[key][0]):
            worst[key] = (skew, row[1])
    lines = [f"Clock arrivals at the sinks of each level's own tree ({'; '.join(sorted(level_bases))}).", "",
             ".. csv-table::", '   :header: "Level", "Corner", "Sinks", "Pins", "Min", "Mean", "Max", "Spread"', ""]
    lines += ["   " + ", ".join(f'"{cell}"' for cell in row) for row in rows]
    lines += ["", f"Skew on the partition links, capture less launch arrival on the worst path ({flat_basis}).", ""]
    if worst:
        lines += [".. csv-table::", '   :header: "Instance", "Setup SS", "Link", "Hold FF", "Link"', ""]
        for instance in PARTITIONS:
            setup = worst.get((instance, "setup"), (None, "-"))
            hold = worst.get((instance, "hold"), (None, "-"))
            cells = [instance, "-" if setup[0] is None else f"{setup[0]:.1f}", setup[1],
                     "-" if hold[0] is None else f"{hold[0]:.1f}", hold[1]]
            lines.append("   " + ", ".join(f'"{cell}"' for cell in cells))
    else:
        lines.append("The clocks were ideal, so no link saw any skew.")
    with open(f"{folder}/clock_table.rst", "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"flat timing: clock table of {len(rows)} sink groups and {len(links)} links; {folder}/clock_table.csv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("groups", "budgets", "clocks"))
    parser.add_argument("path")
    parser.add_argument("--levels", nargs="*", default=["dfa_top", "dfa_front", "dfa_walker"])
    args = parser.parse_args()
    if args.step == "groups":
        write_groups(args.path)
    elif args.step == "budgets":
        sys.exit(0 if budget_table(args.path) else 1)
    else:
        clock_table(args.path, args.levels)


if __name__ == "__main__":
    main()
