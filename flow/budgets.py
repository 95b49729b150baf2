#!/usr/bin/env python3
"""Port budgets of the partitions from the strip's distances: writes constraints/NAME_budgets.sdc."""

import argparse
import math
import tomllib

import strip

PERIOD_PS = 1111
SETUP_UNCERTAINTY_PS = 30

# Wire model for the top's links at the slow corner, from placed LVT
# repeater chains: a repeater every 60 um, and the RC of the wire between them
REPEATER_PS = 35
REPEATER_SPACING_UM = 60
WIRE_PS_PER_UM = 0.2

# How far the top's column logic sits from its east edge: the cache SRAMs,
# register block and reorder buffer lie about halfway into the column
TOP_COLUMN_DEPTH = 30.0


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
        ("dispatch and beats from the west", "input",
         "west_dispatch_* west_beat_valid west_beat_walker* west_beat_context* west_beat_index* "
         "west_beat_data* west_beat_count* west_beat_last", channel),
        ("configuration from the top, over the front, for walker 0", "input",
         "west_config_valid west_config_write west_config_address* west_config_wdata*", to_top),
        ("beat requests to the west", "output", "west_beat_request_*", channel),
        ("results and configuration responses to the top, over the front, from walker 0", "output",
         "west_result_* west_config_response_*", to_top),
        ("chain traffic to the east neighbour", "output",
         "east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* "
         "east_beat_data* east_beat_count* east_beat_last east_config_valid east_config_write "
         "east_config_address* east_config_wdata*", channel),
        ("chain traffic from the east neighbour", "input",
         "east_beat_request_* east_result_* east_config_response_*", channel),
        ("reset register and walker_id ties in the channel", "input", "rst_n walker_id*", channel / 2),
        ("scan chain from the west neighbour", "input", "scan_in*", channel),
        ("scan chain to the east neighbour", "output", "scan_out*", channel),
    ]


def front_links():
    top_column_edge = strip.TOP_MARGIN + strip.TOP_COLUMN
    to_top = strip.origins()["u_front"][0] - top_column_edge + TOP_COLUMN_DEPTH
    channel = strip.CHANNEL
    return [
        ("dispatch and beats to walker 0", "output",
         "east_dispatch_* east_beat_valid east_beat_walker* east_beat_context* east_beat_index* "
         "east_beat_data* east_beat_count* east_beat_last", channel),
        ("beat requests from walker 0", "input", "east_beat_request_*", channel),
        ("key message to the cache", "output", "key_*", to_top),
        ("config responses to the register block", "output", "config_response_*", to_top),
        ("requests of the top's column", "input",
         "dispatch_* retire_* config_valid config_write config_address* config_wdata* header_enable", to_top),
        ("reset register in the channel", "input", "rst_n", channel / 2),
        ("scan chain from the top", "input", "scan_in*", to_top),
        ("scan chain to walker 0", "output", "scan_out*", channel),
    ]


def header_links():
    """Header ports pass from the top's north edge across the band to the front."""
    band = strip.HEADER_BAND + strip.TOP_MARGIN
    extra = math.ceil(outside_ps(band))
    return [
        ("header from the parser, across the top's band", "input", "hdr_valid hdr_data* hdr_profile* hdr_seq*",
         top_port_budget("hdr_*", "input") + extra),
        ("header ready to the parser, across the top's band", "output", "hdr_ready",
         top_port_budget("hdr_*", "output") + extra),
    ]


def sdc_lines(level):
    lines = [f"# Port budgets of {level} in ps, written by flow/budgets.py from the strip's distances.",
             "# Each link's wire delay is taken off the cycle and the rest is shared by its two ends.",
             "# Minimum delays are 0, which leaves the whole hold margin inside the block."]
    links = walker_links() if level == "dfa_walker" else front_links()
    rows = [(reason, direction, ports, link_budget(distance), distance) for reason, direction, ports, distance in links]
    if level == "dfa_front":
        rows += [(reason, direction, ports, budget, None) for reason, direction, ports, budget in header_links()]
    for reason, direction, ports, budget, distance in rows:
        span = f", {distance:.0f} um" if distance is not None else ""
        lines.append("")
        lines.append(f"# {reason[0].upper() + reason[1:]}{span}")
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        lines.append(f"{command} {{*}}$outside -max {budget} [get_ports {{{ports}}}]")
        lines.append(f"{command} {{*}}$outside -min 0 [get_ports {{{ports}}}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=list(strip.PARTITIONS))
    args = parser.parse_args()
    for level in args.levels:
        path = f"constraints/{level}_budgets.sdc"
        with open(path, "w") as out:
            out.write(sdc_lines(level))
        print(f"budgets: wrote {path}")


if __name__ == "__main__":
    main()
