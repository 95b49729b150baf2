#!/usr/bin/env python3
"""Scan chains of a written netlist, and the harness for their shift simulation."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
BIT = re.compile(r"^(.*)\[(\d+)\]$")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokens_of(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def bits(name, widths):
    """Bit names of a whole vector, most significant first."""
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path):
    """Flat modules as OpenROAD writes them: ports, instances, assigns."""
    words = tokens_of(Path(path).read_text())
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def expect(word):
        found = take()
        if found != word:
            raise TraceError(f"{path}: expected '{word}', found '{found}' at token {position}")

    def range_of():
        take()
        msb = int(take())
        expect(":")
        lsb = int(take())
        expect("]")
        return msb, lsb

    def signal(module):
        word = take()
        if word == "{":
            nets = []
            while True:
                if words[position] == "}":
                    take()
                    return nets
                nets.extend(signal(module))
                if words[position] == ",":
                    take()
        if "'" in word:
            return [word]
        name = word.lstrip("\\")
        if words[position] == "[":
            take()
            high = int(take())
            if words[position] == ":":
                take()
                low = int(take())
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        return bits(name, module.widths)

    module = None
    while position < len(words):
        word = take()
        if word == "module":
            module = Module(take().lstrip("\\"))
            modules[module.name] = module
            while take() != ";":
                pass
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "inout", "wire"):
            width = range_of() if words[position] == "[" else None
            while True:
                name = take().lstrip("\\")
                if width:
                    module.widths[name] = width
                if word != "wire":
                    module.ports.append(name)
                    module.direction[name] = word
                if take() == ";":
                    break
        elif word == "assign":
            left = signal(module)
            expect("=")
            right = signal(module)
            expect(";")
            module.aliases.extend(zip(left, right))
        else:
            cell = word.lstrip("\\")
            name = take().lstrip("\\")
            expect("(")
            pins = {}
            while words[position] != ")":
                expect(".")
                pin = take().lstrip("\\")
                expect("(")
                pins[pin] = [] if words[position] == ")" else signal(module)
                expect(")")
                if words[position] == ",":
                    take()
            take()
            expect(";")
            module.instances.append((cell, name, pins))
    return modules


def cell_outputs(paths):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            pins = set()
            direction = None
            for item in match.group(2).split(","):
                words = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", item))
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if direction == "output" and words:
                    pins.add(words[-1])
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(3)):
                body = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(1))
                pins.update(re.findall(r"\w+", body))
            outputs[match.group(1)] = pins
    return outputs


class Design:
    """One flat module with its connectivity, and the chains of its partitions."""

    def __init__(self, module, outputs, partitions):
        self.module = module
        self.outputs = outputs
        self.partitions = partitions
        self.chains = []
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.sinks = {}
        self.driver = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell in partitions:
                pins = self.partition_bits(cell, name, pins)
                module.instances[index] = (cell, name, pins)
            for pin, nets in pins.items():
                if len(nets) != 1 or "'" in nets[0]:
                    continue
                net = self.find(nets[0])
                if self.is_output(cell, pin):
                    self.driver[net] = (index, pin)
                else:
                    self.sinks.setdefault(net, []).append((index, pin))
        self.port_of = {}
        for port in module.ports:
            for bit in bits(port, module.widths):
                self.port_of.setdefault(self.find(bit), []).append((bit, module.direction[port]))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def partition_bits(self, cell, name, pins):
        partition = self.partitions[cell].module
        split = {}
        for pin, nets in pins.items():
            names = bits(pin, partition.widths)
            if len(names) != len(nets):
                raise TraceError(f"{name}: pin {pin} has {len(nets)} bits, {cell} has {len(names)}")
            for bit, net in zip(names, nets):
                split[bit] = [net]
        return split

    def is_output(self, cell, pin):
        if cell in self.partitions:
            port = BIT.sub(r"\1", pin)
            return self.partitions[cell].module.direction.get(port) == "output"
        if cell not in self.outputs:
            raise TraceError(f"no model for cell {cell}")
        return pin in self.outputs[cell]

    def net_of(self, index, pin):
        nets = self.module.instances[index][2].get(pin, [])
        if len(nets) != 1 or "'" in nets[0]:
            return None
        return self.find(nets[0])

    def ends(self, net, inverted):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        for bit, direction in self.port_of.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", bit, inverted))
        for index, pin in self.sinks.get(net, []):
            cell = self.module.instances[index][0]
            if cell in self.partitions and BIT.sub(r"\1", pin) == "scan_in":
                found.append(("partition", (index, pin), inverted))
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", index, inverted))
            elif cell.startswith(BUFFERS + INVERTERS) and pin == "A":
                output = self.net_of(index, "Y")
                if output is not None:
                    found.extend(self.ends(output, inverted ^ cell.startswith(INVERTERS)))
        return found

    def clock_root(self, net):
        """Input port behind a clock net, through buffers, inverters and clock gates."""
        path = []
        while True:
            if net in self.driver:
                index, pin = self.driver[net]
                cell = self.module.instances[index][0]
                if cell.startswith("ICG"):
                    net = self.net_of(index, "CLK")
                elif cell.startswith(BUFFERS + INVERTERS):
                    net = self.net_of(index, "A")
                else:
                    raise TraceError(f"clock net {net} is driven by {cell} {self.module.instances[index][1]}")
                path.append(cell)
                if net is None or len(path) > 64:
                    raise TraceError(f"clock path through {' '.join(path)} does not reach a port")
                continue
            for bit, direction in self.port_of.get(net, []):
                if direction == "input":
                    return bit
            raise TraceError(f"clock net {net} has no driver")

    def trace(self, chain):
        """Flops of one chain in shift order, its inversion, and the clocks of its flops."""
        net = self.find(f"scan_in[{chain}]")
        inverted = False
        flops = []
        own = 0
        clocks = {}
        seen = set()
        while True:
            ends = self.ends(net, inverted)
            if not ends:
                last = flops[-1] if flops else f"scan_in[{chain}]"
                raise TraceError(f"chain {chain} stops after {last}: its output reaches no scan input or scan_out")
            if len(ends) > 1:
                names = ", ".join(str(end[1]) for end in ends[:4])
                raise TraceError(f"chain {chain} forks after {len(flops)} flops into {names}")
            kind, where, inverted = ends[0]
            if kind == "port":
                if where != f"scan_out[{chain}]":
                    raise TraceError(f"chain {chain} leaves on {where}")
                return {"flops": flops, "own": own, "inverted": inverted, "clocks": clocks}
            if kind == "flop":
                if where in seen:
                    raise TraceError(f"chain {chain} loops at {self.module.instances[where][1]}")
                seen.add(where)
                name = self.module.instances[where][1]
                flops.append(name)
                own += 1
                clock = self.clock_root(self.net_of(where, "CLK"))
                clocks[clock] = clocks.get(clock, 0) + 1
                if "QN" in self.module.instances[where][2]:
                    inverted = not inverted
                    net = self.net_of(where, "QN")
                else:
                    net = self.net_of(where, "Q")
                if net is None:
                    raise TraceError(f"chain {chain} stops at {name}, whose output is open")
                continue
            index, pin = where
            cell, name, _ = self.module.instances[index]
            inner = int(BIT.match(pin).group(2))
            partition = self.partitions[cell].chains[inner]
            if partition is None:
                raise TraceError(f"chain {chain} enters {name} on {pin}, which has no traced chain")
            flops.extend(f"{name}/{flop}" for flop in partition["flops"])
            inverted ^= partition["inverted"]
            outer = self.clock_root(self.net_of(index, "clk"))
            clocks[outer] = clocks.get(outer, 0) + len(partition["flops"])
            net = self.net_of(index, f"scan_out[{inner}]")
            if net is None:
                raise TraceError(f"chain {chain}: {name}/scan_out[{inner}] is open")

    def flop_count(self):
        return sum(1 for cell, _, _ in self.module.instances if cell.startswith("SDF"))

    def other_flops(self):
        return [name for cell, name, _ in self.module.instances
                if cell.startswith(("DFF", "DHL", "DLL", "ASYNC"))]


def chains_of(module, outputs, partitions, log):
    design = Design(module, outputs, partitions)
    failed = False
    for chain in range(len(bits("scan_in", module.widths))):
        try:
            traced = design.trace(chain)
        except TraceError as error:
            log(f"{module.name} chain {chain}: FAIL, {error}")
            design.chains.append(None)
            failed = True
            continue
        design.chains.append(traced)
        flops = traced["flops"]
        inverted = traced["inverted"]
        clocks = traced["clocks"]
        clock_text = ", ".join(f"{clock} {number}" for clock, number in sorted(clocks.items()))
        log(f"{module.name} chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
            f"clocks {clock_text}, first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
        if len(clocks) > 1:
            log(f"{module.name} chain {chain}: FAIL, the chain mixes clocks")
            failed = True

    # Every flop on a chain
    own = design.flop_count()
    chained = sum(chain["own"] for chain in design.chains if chain)
    others = design.other_flops()
    log(f"{module.name}: {own} scan flops of its own, {chained} of them on chains, {len(others)} other flops")
    if not failed and chained != own:
        log(f"{module.name}: FAIL, {own - chained} scan flops are on no chain")
        failed = True
    if others:
        log(f"{module.name}: FAIL, flops without scan: {', '.join(others[:5])}")
        failed = True
    return design, failed


def write_harness(path, module, chains):
    """Harness that holds every functional input at 0 and the resets asserted."""
    lines = ["`timescale 1ns/1ps", "",
             "module scan_harness (input clk, input reg_clk, input scan_en,",
             f"  input [{len(chains) - 1}:0] scan_in, output [{len(chains) - 1}:0] scan_out);", ""]
    connections = []
    for port in module.ports:
        if port in ("clk", "reg_clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.direction[port] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} u_dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.extend(["  );", "", "endmodule", ""])
    Path(path).write_text("\n".join(lines))


def write_parameters(path, chains):
    lengths = ", ".join(f"32'd{len(chain['flops'])}" for chain in reversed(chains))
    inverted = "".join("1" if chain["inverted"] else "0" for chain in reversed(chains))
    register = "".join("1" if "reg_clk" in chain["clocks"] else "0" for chain in reversed(chains))
    longest = max(len(chain["flops"]) for chain in chains)
    Path(path).write_text("\n".join([
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam [CHAINS*32-1:0] LENGTHS = {{{lengths}}};",
        f"localparam [CHAINS-1:0] INVERTED = {len(chains)}'b{inverted};",
        f"localparam [CHAINS-1:0] ON_REG_CLK = {len(chains)}'b{register};", ""]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition module")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = open(out / "chains.txt", "w")

    def log(line):
        print(line)
        report.write(line + "\n")

    try:
        outputs = cell_outputs(arguments.models)
        partitions = {}
        failed = False
        for path in arguments.partition:
            for module in read_netlist(path).values():
                design, bad = chains_of(module, outputs, {}, log)
                failed |= bad
                partitions[module.name] = design
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise TraceError(f"{arguments.netlist} has no module {arguments.top}")
        design, bad = chains_of(modules[arguments.top], outputs, partitions, log)
        failed |= bad or any(chain is None for partition in partitions.values() for chain in partition.chains)
    except TraceError as error:
        log(f"FAIL: {error}")
        return 1
    if failed:
        log("TRACE FAIL")
        return 1

    write_harness(out / "scan_harness.sv", design.module, design.chains)
    write_parameters(out / "scan_chains.svh", design.chains)
    # Balance among the chains of each clock
    for clock in sorted({clock for chain in design.chains for clock in chain["clocks"]}):
        lengths = [len(chain["flops"]) for chain in design.chains if clock in chain["clocks"]]
        log(f"{arguments.top}: {clock} chains of {' '.join(map(str, lengths))} flops, longest over shortest "
            f"{max(lengths) / max(min(lengths), 1):.3f}")
    log("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
