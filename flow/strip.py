"""Outline of the strip and the settings of its levels, for the flow's Python scripts."""

import math
import os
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


# The strip's height, the top's rows, its own column and the channels come
# from the top's setup. Partitions fill the top's core height, and the front
# leaves a band of rows under the north edge for the top's header port
# buffers.
_TOP = settings("dfa_top")["floorplan"]
STRIP_HEIGHT = float(_TOP["height"])
TOP_CORE_ROWS = int(_TOP["core_rows"])
# The core's corner lies on the row grid, so the margin is rounded up to
# whole rows and the north margin is the smaller
TOP_MARGIN = round(math.ceil((STRIP_HEIGHT - TOP_CORE_ROWS * ROW) / 2 / ROW - 1e-9) * ROW, 3)
HEADER_BAND = round(int(_TOP["header_band_rows"]) * ROW, 3)
TOP_COLUMN = float(_TOP["column_width"])
CHANNEL = float(_TOP["channel"])
WALKERS = 4


def placed_size(level):
    """Width and height of a partition as the top places it, from the LEF the top reads."""
    text = open(view(level, "lef")).read()
    width, height = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M).groups()
    return float(width), float(height)


def view(level, kind, corner="SS"):
    """A partition's LEF or Liberty for the top: its own abstract, else the provisional one."""
    name = f"{level}.lef" if kind == "lef" else f"{level}_{corner}.lib"
    for folder in (f"build/{level}/abstract", "build/dfa_top/provisional"):
        path = f"{folder}/{name}"
        if os.path.exists(path):
            return path
    raise SystemExit(f"strip: no {kind} view of {level} in build/{level}/abstract or build/dfa_top/provisional")


def top_die():
    """Die width and height of the strip, in um."""
    front, _ = placed_size("dfa_front")
    walker, _ = placed_size("dfa_walker")
    core = TOP_COLUMN + front + WALKERS * (CHANNEL + walker)
    return round(core + 2 * TOP_MARGIN, 3), STRIP_HEIGHT


def die(level):
    """Die width and height of a level, in um."""
    if level == "dfa_top":
        return top_die()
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
    front_width, _ = placed_size("dfa_front")
    walker_width, _ = placed_size("dfa_walker")
    x = TOP_MARGIN + TOP_COLUMN
    found = {"u_front": (round(x, 3), TOP_MARGIN)}
    x += front_width + CHANNEL
    for index in range(WALKERS):
        found[f"u_walker{index}"] = (round(x, 3), TOP_MARGIN)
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
