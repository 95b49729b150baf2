#!/usr/bin/env python3
"""Copy of a netlist with one scan flop's SI (chain cut) or SE (no shift) tied low."""

import re
import sys
from pathlib import Path

FLOP = re.compile(r"^ SDF\w+ +(\S+) +\(.*?\);", re.S | re.M)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("si", "se"):
        sys.exit("usage: scan_fault.py si|se NETLIST OUTPUT")
    pin = sys.argv[1].upper()
    text = Path(sys.argv[2]).read_text()

    # The middle scan flop in file order
    flops = list(FLOP.finditer(text))
    if not flops:
        sys.exit(f"{sys.argv[2]}: no scan flops")
    flop = flops[len(flops) // 2]
    statement = flop.group(0)
    edited, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", statement)
    if count != 1:
        sys.exit(f"{flop.group(1)}: no {pin} connection")

    Path(sys.argv[3]).write_text(text[:flop.start()] + edited + text[flop.end():])
    print(f"scan_fault: {pin} of {flop.group(1)} tied low")


if __name__ == "__main__":
    main()
