#!/usr/bin/env python3
"""Content hash of a flow stage's inputs, rewritten only when it changes."""

import argparse
import glob
import hashlib
import pathlib
import subprocess
import sys

SETTINGS_SCRIPT = r"""
source [lindex $argv 0]
foreach group [lrange $argv 1 end] {
    if {![array exists $group]} continue
    foreach key [lsort [array names $group]] {
        puts "$group\($key\) = [set ${group}($key)]"
    }
}
"""


def settings_text(setup, groups):
    result = subprocess.run(["tclsh", "/dev/stdin", setup, *groups], input=SETTINGS_SCRIPT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"stamp: cannot read {setup}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setup", help="the level's setup.tcl")
    parser.add_argument("--groups", nargs="*", default=[], help="settings arrays that the stage reads")
    parser.add_argument("--strip-setups", nargs="*", default=[],
                        help="other levels' setup.tcl whose floorplan settings the pin plan reads")
    parser.add_argument("--sources", help="GROUP(KEY) of the setup whose value lists source patterns")
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE from make")
    args = parser.parse_args()

    files = list(args.files)
    if args.sources:
        group, key = args.sources.rstrip(")").split("(")
        patterns = subprocess.run(["tclsh", "/dev/stdin", args.setup], capture_output=True, text=True,
                                  input=f"source [lindex $argv 0]\nputs [join ${group}({key}) \\n]\n").stdout.split()
        for pattern in patterns:
            matched = sorted(glob.glob(pattern))
            if not matched:
                sys.exit(f"stamp: {pattern} matches no file")
            files += [name for name in matched if name not in files]

    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    if args.setup:
        digest.update(settings_text(args.setup, args.groups).encode())
    for setup in args.strip_setups:
        digest.update(settings_text(setup, ["floorplan"]).encode())
    for value in sorted(args.value):
        digest.update(value.encode() + b"\0")

    line = digest.hexdigest() + "\n"
    output = pathlib.Path(args.output)
    if output.is_file() and output.read_text() == line:
        return
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(line)
    print(f"stamp: {output} changed")


if __name__ == "__main__":
    main()
