#!/usr/bin/env python3
"""Port budgets of the partitions from the strip's floorplan: writes constraints/NAME_budgets.sdc and .toml."""

import argparse
import hashlib
import csv
import math
import os
import re
import tomllib

import strip

PERIOD_PS = 1111
SETUP_UNCERTAINTY_PS = 30

# Partition ports are driven and loaded by the top's LVT buffers
DRIVER = "BUFx2_ASAP7_75t_L"
LOAD_FF = 10

# Wire model for the top's links at the slow corner, from placed LVT
# repeater chains: a repeater every 60 um, and the RC of the wire between them
REPEATER_PS = 35
REPEATER_SPACING_UM = 60
WIRE_PS_PER_UM = 0.2

# How far the top's column logic sits from its east edge: the cache SRAMs,
# register block and reorder buffer lie about halfway into the column
TOP_COLUMN_DEPTH = 30.0


# Each partition port's link as the routed top times it, with the
# partitions' Liberty views: flow/lib/top_links.tcl writes its worst slack
# and the distance to its partner
LINKS = "build/dfa_top/links.tsv"
# The partitions' slow views that flow/lib/top_links.tcl timed them with
LINK_VIEWS = "build/dfa_top/links.views"


def tree_path(text):
    """Mean of a view's shortest and longest clock tree path, in ps."""
    values = [float(re.search(rf'timing_type : {kind}_clock_tree_path;[^"]*"([-\d.]+)"', text).group(1))
              for kind in ("min", "max")]
    return sum(values) / 2


def own_delays(level):
    """Delay inside the partition at each port, from the Liberty view that the
    top reads: setup at an input, clock to output at an output into 10 fF,
    both from the mean clock arrival at its registers."""
    text = open(strip.view(level, "lib")).read()
    # A routed view's arcs count from the clk pin, one tree path ahead of
    # the registers, and the budgets count from the registers
    tree = tree_path(text)
    delays = {}
    for name, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        if "related_pin" not in body:
            continue
        values = []
        for kind, table in re.findall(r"(setup_rising|rising_edge)(.*?)\n      \}", body, re.S):
            if kind == "setup_rising":
                values += [float(value) + tree for value in re.findall(r'values\("([-\d.]+)"\)', table)]
            else:
                for index, row in re.findall(r'cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)',
                                             table):
                    values.append(interpolate([float(x) for x in index.split(",")],
                                              [float(y) for y in row.split(",")], LOAD_FF) - tree)
        if values:
            delays[name] = max(values)
    return delays


def interpolate(xs, ys, x):
    for (x0, y0), (x1, y1) in zip(zip(xs, ys), zip(xs[1:], ys[1:])):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return ys[-1]


def measured_links():
    """{(level, bit): [(slack in ps, distance in um), ...]} over the instances."""
    if not os.path.exists(LINKS):
        return {}
    masters = {"u_front": "dfa_front", **{f"u_walker{index}": "dfa_walker" for index in range(strip.WALKERS)}}
    found = {}
    with open(LINKS) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["slack_ps"] in ("", "inf"):
                continue
            key = (masters[row["instance"]], row["pin"])
            found.setdefault(key, []).append((float(row["slack_ps"]), float(row["distance_um"])))
    return found


def measured_budget(level, patterns, own, links):
    """A group's budget from its bits as the top timed them over every
    instance: the longest delay outside the partition (the cycle less the
    partition's own delay and the link's slack) and half the group's
    smallest slack, so that outside and inside share that slack equally and
    every bit keeps at least its own delay inside. None if no bit of the
    group was timed at the top."""
    outside = []
    slacks = []
    distances = []
    for (link_level, bit), timed in links.items():
        if link_level != level or bit not in own:
            continue
        name = bit.split("[")[0]
        if not any(fnmatch(name, pattern) or fnmatch(bit, pattern) for pattern in patterns.split()):
            continue
        slack = min(value for value, _ in timed)
        outside.append(PERIOD_PS - SETUP_UNCERTAINTY_PS - own[bit] - slack)
        slacks.append(slack)
        distances.append(max(distance for _, distance in timed))
    if not outside:
        return None
    return math.ceil(max(outside) + min(slacks) / 2), max(distances)


def fnmatch(name, pattern):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def outside_ps(distance):
    """Delay outside both blocks over a link of this length."""
    return REPEATER_PS * max(1, math.ceil(distance / REPEATER_SPACING_UM)) + WIRE_PS_PER_UM * distance


def link_budget(distance):
    """External delay at each end of a registered link: the two blocks share
    what the wire leaves of the cycle equally."""
    return math.ceil((PERIOD_PS - SETUP_UNCERTAINTY_PS + outside_ps(distance)) / 2)


def top_port_budget(pattern, direction):
    """The specification's budget outside the top for a top-level port group, in ps."""
    limits = tomllib.load(open("signoff/dfa_top.limits.toml", "rb"))
    for entry in limits["timing"]["port"]:
        if pattern in entry["name"] and "func" in entry.get("modes", ["func"]):
            return round(entry[f"{direction}_ns"][1] * 1000)
    raise SystemExit(f"budgets: no top-level budget for {pattern}")


def walker_links():
    """Longest link of each walker interface over the four positions."""
    origins = strip.origins()
    top_column_edge = strip.TOP_MARGIN + strip.TOP_COLUMN
    to_top = origins["u_walker0"][0] - top_column_edge + TOP_COLUMN_DEPTH
    channel = strip.CHANNEL
    return [
        ("Dispatch and beats from the west", "input",
         "west_dispatch_* west_beat_valid west_beat_walker* west_beat_context* west_beat_index* "
         "west_beat_data* west_beat_count* west_beat_last", channel),
        ("Configuration from the top, over the front, for walker 0", "input",
         "west_config_valid west_config_write west_config_address* west_config_wdata*", to_top),
        ("Beat requests to the west", "output", "west_beat_request_*", channel),
        # The results' valid bit feeds the west neighbour's merge, whose path
        # inside is the longest of any input (its own budget below), so the
        # outside of this bit is long and takes a budget of its own
        ("Result valid to the west neighbour, or to the top from walker 0", "output", "west_result_valid", to_top),
        ("Results and configuration responses to the top, over the front, from walker 0", "output",
         "west_result_accept* west_result_context* west_result_slot* west_result_walker* west_config_response_*",
         to_top),
        ("Chain traffic to the east neighbour", "output",
         "east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* "
         "east_beat_data* east_beat_count* east_beat_last east_config_valid east_config_write "
         "east_config_address* east_config_wdata*", channel),
        # The results' valid bit goes on through the westward merge to every
        # context's result register and to the accept register, a longer
        # path inside than the other bits' one register, so it takes a
        # budget of its own
        ("Result valid from the east neighbour", "input", "east_result_valid", channel),
        ("Chain traffic from the east neighbour", "input",
         "east_beat_request_* east_result_accept* east_result_context* east_result_slot* east_result_walker* "
         "east_config_response_*", channel),
        ("Reset register in the channel", "input", "rst_n", channel / 2),
        ("Scan chain from the west neighbour", "input", "scan_in*", channel),
        ("Scan chain to the east neighbour", "output", "scan_out*", channel),
    ]


def front_links():
    top_column_edge = strip.TOP_MARGIN + strip.TOP_COLUMN
    to_top = strip.origins()["u_front"][0] - top_column_edge + TOP_COLUMN_DEPTH
    channel = strip.CHANNEL
    return [
        ("Dispatch and beats to walker 0", "output",
         "east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* "
         "east_beat_data* east_beat_count* east_beat_last", channel),
        ("Beat requests from walker 0", "input", "east_beat_request_*", channel),
        ("Key message to the cache", "output", "key_*", to_top),
        ("Config responses to the register block", "output", "config_response_*", to_top),
        ("Requests of the top's column", "input",
         "dispatch_* retire_* config_valid config_write config_address* config_wdata* header_enable", to_top),
        ("Reset register in the channel", "input", "rst_n", channel / 2),
        ("Scan chain from the top", "input", "scan_in*", to_top),
        ("Scan chain to walker 0", "output", "scan_out*", channel),
    ]


def tie_link():
    """walker_id comes from tie cells in the channel and never changes, so the
    top's end needs no share of the cycle: only the wire counts."""
    distance = strip.CHANNEL / 2
    return ("walker_id ties in the channel", "input", "walker_id*", math.ceil(outside_ps(distance)), distance)


def header_links():
    """Header ports pass from the top's north edge across the band to the front."""
    band = strip.HEADER_BAND + strip.TOP_MARGIN
    extra = math.ceil(outside_ps(band))
    return [
        # The valid bit goes on to hdr_ready's register through the slot
        # count, a longer path inside than the data bits' one register, so
        # it takes a budget of its own
        ("Header valid from the parser, across the top's band", "input", "hdr_valid",
         top_port_budget("hdr_*", "input") + extra),
        ("Header from the parser, across the top's band", "input", "hdr_data* hdr_profile* hdr_seq*",
         top_port_budget("hdr_*", "input") + extra),
        ("Header ready to the parser, across the top's band", "output", "hdr_ready",
         top_port_budget("hdr_*", "output") + extra),
    ]


def budget_rows(level):
    """(reason, direction, port patterns, budget in ps, distance or None, source) for each interface.
    A group that the routed top timed takes its measured budget, any other
    the floorplan's wire model."""
    interfaces = walker_links() if level == "dfa_walker" else front_links()
    rows = [(reason, direction, ports, link_budget(distance), distance) for reason, direction, ports, distance in interfaces]
    if level == "dfa_walker":
        rows.append(tie_link())
    if level == "dfa_front":
        rows += [(reason, direction, ports, budget, None) for reason, direction, ports, budget in header_links()]
    links = measured_links()
    own = own_delays(level) if links else {}
    result = []
    for reason, direction, ports, budget, distance in rows:
        measured = measured_budget(level, ports, own, links) if "walker_id" not in ports else None
        if measured:
            result.append((reason, direction, ports, measured[0], measured[1], "timed at the routed top"))
        else:
            result.append((reason, direction, ports, budget, distance, "floorplan wire model"))
    return result


def source_line():
    """Which routed top the links were timed on, by the content stamp of its final stage."""
    stamp = "build/dfa_top/final.hash"
    if not os.path.exists(LINKS) or not os.path.exists(stamp):
        return "# No routed top was timed: every link takes the floorplan's wire model."
    views = []
    recorded = {}
    if os.path.exists(LINK_VIEWS):
        for line in open(LINK_VIEWS):
            level, path, digest = line.split()
            recorded[level] = (path, digest)
    for level in strip.PARTITIONS:
        path = strip.view(level, "lib")
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        if recorded.get(level) != (path, digest):
            raise SystemExit(f"budgets: {LINKS} was not timed with {path} as it is now "
                             f"({LINK_VIEWS}): time the links again (make budgets-from-top)")
        views.append(f"{level} {digest[:16]}")
    return (f"# Links timed on build/dfa_top/final.odb, final stage stamp {open(stamp).read().split()[0][:16]},\n"
            f"# with the slow views {', '.join(views)} (content stamps).")


def sdc_lines(level):
    lines = [f"# Port budgets of {level} in ps, written by flow/budgets.py from the strip's floorplan.",
             source_line(),
             "# A group timed at the routed top gives the outside its longest delay and half the smallest slack,",
             "# one that is not takes its wire delay off the cycle and shares the rest between its ends.",
             "# Minimum delays are 0, which leaves the whole hold margin inside the block."]
    for reason, direction, ports, budget, distance, source in budget_rows(level):
        span = f", {distance:.0f} um" if distance is not None else ""
        lines.append("")
        lines.append(f"# {reason}{span}, {source}")
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        lines.append(f"{command} {{*}}$outside -max {budget} [get_ports {{{ports}}}]")
        lines.append(f"{command} {{*}}$outside -min 0 [get_ports {{{ports}}}]")
    return "\n".join(lines) + "\n"


def toml_lines(level):
    """The same budgets as [[timing.port]] entries for the level's sign-off configuration."""
    lines = [f"# Port budgets of {level}, written by flow/budgets.py with constraints/{level}_budgets.sdc",
             source_line(), "", "# Every port in scan shift", "[[timing.port]]", 'name = ["*"]', 'modes = ["shift"]',
             "input_ns = [0.0, 2.5]", "output_ns = [0.0, 2.5]", f'driver = "{DRIVER}"', f"load_ff = {LOAD_FF}",
             "", "# Clock and scan enable, which carry no budget", "[[timing.port]]", 'name = ["clk", "scan_en"]',
             'modes = ["func"]', f'driver = "{DRIVER}"']
    for reason, direction, ports, budget, _, _ in budget_rows(level):
        names = ", ".join(f'"{port}"' for port in ports.split())
        lines += ["", f"# {reason}", "[[timing.port]]", f"name = [{names}]", 'modes = ["func"]',
                  f"{direction}_ns = [0.0, {budget / 1000:.3f}]", f'driver = "{DRIVER}"']
        if direction == "output":
            lines.append(f"load_ff = {LOAD_FF}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=list(strip.PARTITIONS))
    args = parser.parse_args()
    for level in args.levels:
        for path, text in ((f"constraints/{level}_budgets.sdc", sdc_lines(level)),
                           (f"constraints/{level}_budgets.toml", toml_lines(level))):
            with open(path, "w") as out:
                out.write(text)
            print(f"budgets: wrote {path}")


if __name__ == "__main__":
    main()
