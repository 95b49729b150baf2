"""Structural proof of the func-mode scan exceptions at every level.

Run in OpenROAD's Python: openroad -python -exit flow/check_scan_exceptions.py [--stage STAGE] [--build FOLDER]
"""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, "flow")
import strip  # noqa: E402

BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_(L|SL|R)$")
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_(L|SL|R)$")
TIE = re.compile(r"TIE(HI|LO)\w*_ASAP7_75t_(L|SL|R)$")


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "partition" if name in strip.PARTITIONS else "macro"
    for label, pattern in (("buffer", BUFFER), ("inverter", INVERTER), ("scan flop", SCAN_FLOP), ("tie", TIE)):
        if pattern.match(name):
            return label
    return "logic cell"


def pin(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def driver(net):
    """The one signal output on a net, or None."""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def scan_in_loads(net):
    """Loads of a scan_in net through buffers and inverters, as (scan inputs, faults)."""
    targets = []
    faults = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                faults.append(f"reaches output port {bterm.getName()}")
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = iterm.getMTerm().getName()
            found = kind(inst)
            if found in ("buffer", "inverter"):
                output = [term for term in inst.getITerms() if term.isOutputSignal()]
                if len(output) == 1 and output[0].getNet() is not None:
                    pending.append(output[0].getNet())
                else:
                    faults.append(f"{found} {inst.getName()} has no output net")
            elif found == "scan flop" and name == "SI":
                targets.append(iterm)
            elif found == "partition" and name.startswith("scan_in["):
                targets.append(iterm)
            elif found in ("scan flop", "partition"):
                faults.append(f"reaches {pin(iterm)}")
            else:
                faults.append(f"reaches {pin(iterm)} of unexpected cell {inst.getMaster().getName()}")
    return targets, faults


def enable_source(net, enable):
    """None when the net comes from the enable port through buffers only, else the reason it does not."""
    # An inverter on the way is refused, since it would select SI in func
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if any(bterm.getName() == enable for bterm in net.getBTerms()):
            return None
        source = driver(net)
        if source is None:
            return f"net {net.getName()} has no single driver"
        found = kind(source.getInst())
        if found != "buffer":
            return f"driven by {pin(source)} ({found} {source.getInst().getMaster().getName()})"
        net = source.getInst().findITerm("A").getNet()
    return "loop or open input in its buffers"


def scan_out_source(net):
    """The scan output that drives a scan_out net through buffers and inverters, as (pin, fault)."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return None, f"fed from input port {net.getBTerms()[0].getName()}"
        source = driver(net)
        if source is None:
            return None, f"net {net.getName()} has no single driver"
        inst = source.getInst()
        name = source.getMTerm().getName()
        found = kind(inst)
        if found in ("buffer", "inverter"):
            net = inst.findITerm("A").getNet()
        elif (found == "scan flop" and name == "QN") or (found == "partition" and name.startswith("scan_out[")):
            return source, None
        else:
            return None, f"driven by {pin(source)} ({found} {inst.getMaster().getName()})"
    return None, "loop or open input in its buffers"


def check_level(level, block, chains):
    """One line a scan port; the count of failures."""
    failures = 0

    def line(port, status, reason):
        nonlocal failures
        failures += status == "FAIL"
        print(f"{level:<11} {port:<12} {status}  {reason}")

    if block.findBTerm("scan_en") is None:
        line("scan_en", "FAIL", "no scan_en port")
        return failures

    # Scan inputs reach only SI pins, enabled by scan_en
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            line(port, "FAIL", "no port or no net")
            continue
        targets, faults = scan_in_loads(bterm.getNet())
        if not targets:
            faults.append("reaches no scan input")
        for target in targets:
            enable = target.getInst().findITerm("SE" if kind(target.getInst()) == "scan flop" else "scan_en")
            if enable is None or enable.getNet() is None:
                faults.append(f"{pin(target)} has no connected enable")
                continue
            reason = enable_source(enable.getNet(), "scan_en")
            if reason:
                faults.append(f"{pin(enable)} {reason}")
        if faults:
            line(port, "FAIL", "; ".join(faults))
        else:
            line(port, "PASS", "only " + ", ".join(pin(target) for target in targets) + ", enable from scan_en")

    # Scan outputs come from a chain's end
    for chain in range(chains):
        port = f"scan_out[{chain}]"
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            line(port, "FAIL", "no port or no net")
            continue
        source, fault = scan_out_source(bterm.getNet())
        if fault:
            line(port, "FAIL", fault)
        else:
            line(port, "PASS", f"from {pin(source)}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final", help="database name under build/LEVEL, without .odb")
    parser.add_argument("--build", default="build", help="folder that holds a folder for each level")
    parser.add_argument("--level", action="append", choices=strip.LEVELS, help="check only this level")
    args = parser.parse_args()

    failures = 0
    print(f"check_scan_exceptions: {args.build}/LEVEL/{args.stage}.odb")
    for level in args.level or strip.LEVELS:
        path = f"{args.build}/{level}/{args.stage}.odb"
        if not os.path.isfile(path):
            print(f"{level:<11} {'database':<12} FAIL  {path} missing")
            failures += 1
            continue
        try:
            block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
        except Exception as error:
            print(f"{level:<11} {'database':<12} FAIL  {path} unread: {error}")
            failures += 1
            continue
        chains = int(strip.settings(level)["scan"]["chains"])
        failures += check_level(level, block, chains)

    if failures:
        print(f"SCAN EXCEPTIONS FAIL: {failures} failures")
        sys.exit(1)
    print("SCAN EXCEPTIONS PASS")


if __name__ == "__main__":
    main()
