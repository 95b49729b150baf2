"""Outline of the strip and the settings of its levels, for the flow's Python scripts."""

import re
import subprocess

LEVELS = ("dfa_top", "dfa_front", "dfa_walker")
PARTITIONS = ("dfa_front", "dfa_walker")

# Row, site and M4/M5 track grids; partition widths are whole multiples of
# both the site and the track pitch
ROW = 0.27
SITE = 0.054
TRACK = 0.048
PARTITION_GRID = 0.432

# The strip's height is set by the neighbours' rows: 140 um, with 511 rows
# in the top's core. Partitions fill the top's core height, and the front
# leaves a band of 22 rows under the north edge for the top's header port
# buffers.
STRIP_HEIGHT = 140.0
TOP_CORE_ROWS = 511
TOP_MARGIN = round((STRIP_HEIGHT - TOP_CORE_ROWS * ROW) / 2, 3)
HEADER_BAND = 22 * ROW

# West to east, in um of the top's core: the top's own column, the front
# abutting it, then the four walkers with a channel before each
TOP_COLUMN = 79.0
CHANNEL = 10.0
WALKERS = 4

SETTINGS_SCRIPT = r"""
source [lindex $argv 0]
foreach group {design synth floorplan pdn scan place} {
    if {![array exists $group]} continue
    foreach key [lsort [array names $group]] {
        puts "$group $key [list [set ${group}($key)]]"
    }
}
"""


def settings(level):
    """The level's setup.tcl as {group: {key: value}}, values as Tcl strings."""
    result = subprocess.run(["tclsh", "/dev/stdin", f"flow/{level}/setup.tcl"],
                            input=SETTINGS_SCRIPT, capture_output=True, text=True, check=True)
    found = {}
    for line in result.stdout.splitlines():
        group, key, value = line.split(" ", 2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        found.setdefault(group, {})[key] = value
    return found


def die(level):
    """Die width and height of a level, in um."""
    plan = settings(level)["floorplan"]
    margin = float(plan["margin"])
    return (float(plan["core_width"]) + 2 * margin, float(plan["core_height"]) + 2 * margin)


def partition_height(level):
    """Die height of a partition: the top's core, less the header band for the front."""
    height = TOP_CORE_ROWS * ROW
    if level == "dfa_front":
        height -= HEADER_BAND
    return round(height, 3)


def origins():
    """Lower-left corner of each partition instance in the top, in um."""
    front_width, _ = die("dfa_front")
    walker_width, _ = die("dfa_walker")
    x = TOP_MARGIN + TOP_COLUMN
    found = {"u_front": (x, TOP_MARGIN)}
    x += front_width + CHANNEL
    for index in range(WALKERS):
        found[f"u_walker{index}"] = (x, TOP_MARGIN)
        x += walker_width + CHANNEL
    return found


def package_parameters(path="rtl/dfa_pkg.sv"):
    """Integer parameters of the package, evaluated in order."""
    values = {}
    for name, expression in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^;]+);", open(path).read()):
        expression = re.sub(r"\$clog2\(([^)]*)\)", r"clog2(\1)", expression)
        values[name] = int(eval(expression, {"clog2": lambda n: max(0, (int(n) - 1).bit_length())}, dict(values)))
    return values


def ports(module):
    """Ports of an RTL module as (name, direction, bits), bits 0 for a scalar."""
    text = open(f"rtl/{module}.sv").read()
    header = text[text.index(f"module {module}"):text.index(");")]
    values = package_parameters()
    found = []
    for direction, width, name in re.findall(
            r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header):
        bits = 0
        if width:
            msb, lsb = width[1:-1].split(":")
            bits = int(eval(msb, {}, values)) - int(eval(lsb, {}, values)) + 1
        found.append((name, direction, bits))
    return found


def bit_names(name, bits):
    return [name] if bits == 0 else [f"{name}[{index}]" for index in range(bits)]
