"""Holds a placed partition and its settings to the floorplan and scan targets.

Run in OpenROAD's Python: openroad -python -exit flow/check_floorplan.py LEVEL DATABASE
"""

import sys

import odb

sys.path.insert(0, "flow")
import pins  # noqa: E402
import strip  # noqa: E402

# The specification's floorplan targets
UTILIZATION = 0.53
PIN_CHANNEL = 12.0
PIN_CHANNEL_TOLERANCE = 0.5
PARTITION_LAYERS = ("M1", "M2", "M3", "M4", "M5")
EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


def load(path):
    db = odb.dbDatabase.create()
    return odb.read_db(db, path)


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())


def pin_sides(inst):
    """Which side of the placed macro holds its signal pins, and which end its read data."""
    box = inst.getBBox()
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    east = west = north = south = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        x, y = iterm.getAvgXY()[1:]
        if x > centre_x:
            east += 1
        else:
            west += 1
        if iterm.getMTerm().getName().startswith("rd_out"):
            if y > centre_y:
                north += 1
            else:
                south += 1
    return ("east" if east > west else "west"), ("north" if north > south else "south")


def sized_area(level, block):
    """The area that sizing fills at the starting utilization: a partition's core, or the top's own column."""
    core = block.getCoreArea()
    if level != "dfa_top":
        return core.xMin(), core.yMin(), core.xMax(), core.yMax()
    column = round(float(strip.settings(level)["floorplan"]["column_width"]) * block.getDbUnitsPerMicron())
    return core.xMin(), core.yMin(), core.xMin() + column, core.yMax()


def utilization(level, block):
    """Cells, taps and macros in the sized area, over that area, without fill."""
    # A cell that is not placed yet counts in the sized area, because sizing
    # put every cell of the level there
    x0, y0, x1, y1 = sized_area(level, block)
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName() in strip.PARTITIONS:
            continue
        box = inst.getBBox()
        if inst.isPlaced() and not (box.xMin() >= x0 and box.yMin() >= y0 and box.xMax() <= x1 and box.yMax() <= y1):
            continue
        used += master.getWidth() * master.getHeight()
    return used / ((x1 - x0) * (y1 - y0))


def check_utilization(level, failures):
    """Utilization with scan flops, before any repair, beside the outline's starting figure."""
    # The outline was fixed at the RTL freeze at the starting utilization, so
    # a netlist changed after it only reports its figure
    figure = utilization(level, load(f"build/{level}/2_2_scan.odb").getChip().getBlock())
    setting = float(strip.settings(level)["floorplan"]["utilization"])
    print(f"utilization at floorplan: {100 * figure:.1f}% (setting {100 * setting:.0f}%, "
          f"{100 * UTILIZATION:.0f}% at the freeze)")
    if setting != UTILIZATION:
        failures.append(f"floorplan(utilization) is {setting}, the target is {UTILIZATION}")


def check_keepouts(block, halo, failures):
    """No row and no placed cell within the halo of a macro, and a blockage over each halo."""
    reach = round(halo * block.getDbUnitsPerMicron())
    rings = []
    for inst in macros(block):
        box = inst.getBBox()
        rings.append((inst.getName(), box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    blocked = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
               for b in block.getBlockages()]
    for name, x0, y0, x1, y1 in rings:
        if not any(bx0 <= x0 and by0 <= y0 and bx1 >= x1 and by1 >= y1 for bx0, by0, bx1, by1 in blocked):
            failures.append(f"no placement blockage covers the {halo} um halo of {name}")
    crossing = 0
    for row in block.getRows():
        box = row.getBBox()
        if any(box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0
               for _, x0, y0, x1, y1 in rings):
            crossing += 1
    if crossing:
        failures.append(f"{crossing} rows run into a macro halo")
    rows = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    if any(inst.getLocation()[1] not in rows for inst in cells):
        print(f"keep-outs: {len(rings)} macros; cells are not legalized yet, so only the blockages are judged")
        return
    intruders = 0
    for inst in cells:
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in rings:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                break
    print(f"keep-outs: {len(rings)} macros, {intruders} cells inside a halo")
    if intruders:
        failures.append(f"{intruders} cells lie inside a macro halo")


def check_macros(level, block, plan, failures):
    """Read data at the north end; walker banks in facing pairs with the class map between them, front staging SRAMs facing the logic."""
    placed = macros(block)
    for inst in placed:
        side, read_end = pin_sides(inst)
        print(f"macro {inst.getName()}: {inst.getMaster().getName()} {inst.getOrient()}, "
              f"pins {side}, read data {read_end}")
        # The walker's class map stands at the south edge with its pins on the
        # open column between the pairs, where its read bits climb to the band
        # from either end
        if inst.getMaster().getName() == "fakeram7_256x32" and level == "dfa_walker":
            if side != "east":
                failures.append(f"{inst.getName()} does not face the column east of it")
            continue
        if read_end != "north":
            failures.append(f"{inst.getName()} has its read data at the {read_end} end")
    if level == "dfa_front":
        check_staging(block, placed, failures)
        return
    channel = float(plan["bank_channel"])
    if abs(channel - PIN_CHANNEL) > PIN_CHANNEL_TOLERANCE:
        failures.append(f"the pin channel setting is {channel} um, the target is about {PIN_CHANNEL} um")
    members = sorted((inst for inst in placed if inst.getMaster().getName() == "fakeram_256x128"),
                     key=lambda inst: inst.getBBox().xMin())
    for west, east in zip(members[0::2], members[1::2]):
        gap = micron(block, east.getBBox().xMin() - west.getBBox().xMax())
        if pin_sides(west)[0] != "east" or pin_sides(east)[0] != "west":
            failures.append(f"{west.getName()} and {east.getName()} do not face each other")
        if abs(gap - PIN_CHANNEL) > PIN_CHANNEL_TOLERANCE:
            failures.append(f"pin channel of {west.getName()} and {east.getName()} is {gap:.2f} um, "
                            f"not about {PIN_CHANNEL}")
    for inst in placed:
        if inst.getMaster().getName() != "fakeram7_256x32":
            continue
        if not members[1].getBBox().xMax() < inst.getBBox().xMin() < members[2].getBBox().xMin():
            failures.append(f"class map {inst.getName()} does not stand between the two pairs")


def check_staging(block, placed, failures):
    """The staging SRAMs stand against the core's east edge with their pins facing west."""
    east_edge = block.getCoreArea().xMax()
    for inst in placed:
        if pin_sides(inst)[0] != "west":
            failures.append(f"{inst.getName()} does not face the logic to its west")
        if inst.getBBox().xMax() != east_edge:
            failures.append(f"{inst.getName()} is not against the core's east edge")


def check_pins(level, block, failures):
    """Every port on the edge and layer of the pin plan."""
    width, height = (micron(block, value) for value in (block.getDieArea().dx(), block.getDieArea().dy()))
    plan = pins.plan(level)
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if name not in plan or not boxes:
            wrong.append(f"{name} (not in the plan or not placed)")
            continue
        edge = plan[name][0]
        box = boxes[0]
        x0, y0, x1, y1 = (micron(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        on_edge = {"west": x0 == 0, "east": abs(x1 - width) < 1e-3, "south": y0 == 0,
                   "north": abs(y1 - height) < 1e-3}[edge]
        if not on_edge or box.getTechLayer().getName() != EDGE_LAYER[edge]:
            wrong.append(f"{name} ({edge} {EDGE_LAYER[edge]} planned)")
    print(f"pins: {len(plan)} in the plan, {len(wrong)} off their edge or layer")
    if wrong:
        failures.append(f"{len(wrong)} pins off their planned edge or layer, first {wrong[0]}")


def check_pin_straps(block, failures):
    """No signal pin lies on a supply strap of its own layer."""
    straps = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    straps.setdefault(box.getTechLayer().getName(), []).append(box)
    touching = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                for strap in straps.get(box.getTechLayer().getName(), []):
                    if (box.xMin() < strap.xMax() and box.xMax() > strap.xMin()
                            and box.yMin() < strap.yMax() and box.yMax() > strap.yMin()):
                        touching.append(bterm.getName())
                        break
    print(f"pin straps: {len(touching)} signal pins on a supply strap")
    if touching:
        failures.append(f"{len(touching)} signal pins on a supply strap of their layer, first {touching[0]}")


def check_layers(level, block, plan, failures):
    """Partitions stay on M1 to M5: the setting, the pins and the power grid."""
    if plan["top_layer"] != PARTITION_LAYERS[-1]:
        failures.append(f"floorplan(top_layer) is {plan['top_layer']}, partitions route on M1 to M5")
    above = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() not in PARTITION_LAYERS:
                    above.add(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() not in PARTITION_LAYERS:
                    above.add(net.getName())
    supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND")
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    print(f"layers: top {plan['top_layer']}, supply pins on {sorted(supply_pins)}, {len(above)} objects above M5")
    if above:
        failures.append(f"shapes above M5 on {sorted(above)[:4]}")
    if supply_pins != {"M5"}:
        failures.append(f"supply pins are on {sorted(supply_pins)}, not M5")


def next_link(net):
    """The scan flop or scan_out port that a chain net reaches, through repair's buffers."""
    nets = [net]
    while nets:
        current = nets.pop()
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                return bterm.getName()
        for iterm in current.getITerms():
            if iterm.getMTerm().getName() == "SI":
                return iterm.getInst()
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("BUF", "HB", "INV")):
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
                nets += [term.getNet() for term in output if term.getNet() is not None]
    return None


def from_port(net, port):
    """Whether the net is the port's own, or reaches it back through buffers."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def check_scan(block, failures):
    """Every flop is a scan flop with SE on scan_en; chains from scan_in to scan_out."""
    plain = scan = off = 0
    verdicts = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("DFF"):
            plain += 1
        elif name.startswith("SDF"):
            scan += 1
            net = inst.findITerm("SE").getNet()
            if net is None:
                off += 1
                continue
            if net.getId() not in verdicts:
                verdicts[net.getId()] = from_port(net, "scan_en")
            if not verdicts[net.getId()]:
                off += 1
    chains = []
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        if not bterm.getName().startswith("scan_in"):
            continue
        length, net, seen, end = 0, bterm.getNet(), set(), None
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            hop = next_link(net)
            if hop is None or isinstance(hop, str):
                end = hop
                break
            length += 1
            net = hop.findITerm("QN").getNet()
        chains.append((bterm.getName(), length, end))
    stitched = sum(length for _, length, _ in chains)
    print(f"scan: {scan} scan flops, {plain} plain flops, {off} without scan_en on SE, "
          f"chains {[(name, length, end) for name, length, end in chains]}")
    if plain:
        failures.append(f"{plain} flops are not scan flops")
    if off or not scan:
        failures.append(f"{off} scan flops lack scan_en on SE")
    if stitched != scan:
        failures.append(f"chains hold {stitched} of {scan} scan flops")
    for name, _, end in chains:
        if not end:
            failures.append(f"chain from {name} does not reach a scan_out port")


def main():
    level, path = sys.argv[1], sys.argv[2]
    block = load(path).getChip().getBlock()
    plan = strip.settings(level)["floorplan"]
    failures = []
    print(f"check_floorplan: {level} on {path}")
    check_utilization(level, failures)
    check_keepouts(block, float(plan["macro_halo"]), failures)
    check_macros(level, block, plan, failures)
    check_pins(level, block, failures)
    check_pin_straps(block, failures)
    check_layers(level, block, plan, failures)
    check_scan(block, failures)
    for failure in failures:
        print(f"FLOORPLAN FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"FLOORPLAN PASS: {level}")


if __name__ == "__main__":
    main()
