import argparse
import os
import re
import sys

import odb

# Above 65% of the free core area the placement leaves too little room for
# scan, the clock tree and timing repair, and the outline has to grow.
UTILIZATION_CEILING = 0.65

# planned utilization of the routed block, by revision
# The base revision is held to the 52% that the outline was frozen for, within the tolerance
# for taps and repair, and the final revision to 56% at most. A placed block has no tree or
# repair yet, so only the upper bound applies to it.
PLANNED_UTILIZATION = {
    "base": (0.51, 0.53, "52% within 1 point"),
    "final": (0.0, 0.56, "at most 56%"),
}

MIN_ROW_BESIDE_MACRO = 14.0
ASPECT_RATIO = 1.6
SCAN_CHAINS = 8
TOP_SIGNAL_LAYER = "M7"
SUPPLY_STRAP_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
VIA_PAD_LIMIT = 1.3

EDGES = [
    ("db_", "west"),
    ("apb_", "west"),
    ("axi_", "north"),
    ("dsp_", "east"),
    ("pipe_save_", "east"),
    ("pipe_rest_", "east"),
    ("core_clk", "south"),
    ("core_rst_n", "south"),
    ("scan_", "south"),
    ("test_mode", "south"),
]

# unit, master, pin edge of banks 0, 1, 2, 3
MACRO_TABLE = [
    ("staging", "fakeram_256x64", ["west", "east"]),
    ("descriptor_table", "fakeram_256x64", ["west", "east", "west", "east"]),
    ("pointer_table", "fakeram7_256x32", ["west", "east", "west", "east"]),
]

FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
LOCKUP_LATCH = re.compile(r"^D[HL]Lx")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"     {text}")


def read_settings(path):
    settings = {}
    with open(path) as settings_file:
        for line in settings_file:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_text(block, box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(
        *(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def find_banks(block, unit):
    pattern = re.compile(unit + r"[^.]*\.g_bank\\?\[(\d+)\\?\]")
    banks = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = pattern.search(inst.getName())
        if match:
            banks[int(match.group(1))] = inst
    return banks


def pin_edge(inst):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        center = (pin.xMin() + pin.xMax()) / 2
        if abs(center - box.xMin()) < abs(center - box.xMax()):
            sides.add("west")
        else:
            sides.add("east")
    return sides.pop() if len(sides) == 1 else "both"


def check_outline(report, block, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    ratio = height / width
    report.result("outline", abs(ratio - ASPECT_RATIO) <= 0.02 and height > width,
                  f"die {width:.2f} x {height:.2f} um, height/width {ratio:.3f}, "
                  f"core {box_text(block, core)}")
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        expected = [float(v) for v in settings[name].split()]
        actual = [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        same = len(expected) == 4 and all(abs(a - e) < 1e-3 for a, e in zip(actual, expected))
        report.result(f"settings {name}", same, f"database {actual}, settings {expected}")


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


def check_utilization(report, block, revision):
    core = block.getCoreArea()
    macro_area = 0
    cell_area = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(inst.getBBox())
        elif (not FILL_MASTER.match(master.getName()) and master.getType().startswith("CORE")
              and master.getType() != "CORE_SPACER"):
            cell_area += master.getWidth() * master.getHeight()
            cells += 1
    free = area(core) - macro_area
    utilization = cell_area / free
    scale = block.getDbUnitsPerMicron() ** 2
    report.result("utilization", utilization <= UTILIZATION_CEILING,
                  f"{100 * utilization:.1f}% ({cells} cells, {cell_area / scale:.0f} um2 "
                  f"over {area(core) / scale:.0f} um2 core less {macro_area / scale:.0f} um2 "
                  f"of macros), ceiling {100 * UTILIZATION_CEILING:.0f}%")

    low, high, plan = PLANNED_UTILIZATION[revision]
    if is_routed(block):
        report.result("utilization plan", low <= utilization <= high,
                      f"{100 * utilization:.1f}% routed, {revision} revision planned {plan} "
                      f"({100 * low:.0f}% to {100 * high:.0f}%)")
    else:
        report.result("utilization plan", utilization <= high,
                      f"{100 * utilization:.1f}% placed, {revision} revision planned {plan} once "
                      f"routed, so at most {100 * high:.0f}% before the tree and repair")


def check_macros(report, block, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    rows = block.getRows()
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    margin = core.xMin() - die.xMin()
    center_x = (die.xMin() + die.xMax()) / 2
    center_y = (die.yMin() + die.yMax()) / 2

    found = {}
    for unit, master, facing in MACRO_TABLE:
        banks = find_banks(block, unit)
        report.result(f"macros {unit}",
                      sorted(banks) == list(range(len(facing)))
                      and all(i.getMaster().getName() == master for i in banks.values()),
                      f"{len(banks)} banks of {master} expected {len(facing)}")
        for bank, inst in banks.items():
            box = inst.getBBox()
            x, y = inst.getLocation()
            edge = pin_edge(inst)
            expected = facing[bank] if bank < len(facing) else "?"
            on_grid = (x % grid == 0 and y % grid == 0
                       and (x - core.xMin()) % site_width == 0
                       and (y - core.yMin()) % row_height == 0)
            placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
            inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                      and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
            report.result(f"macro {unit} {bank}",
                          edge == expected and on_grid and placed and inside,
                          f"{inst.getOrient()} pins {edge} (plan {expected}), at {box_text(block, box)}, "
                          f"{inst.getPlacementStatus()}, grid {'ok' if on_grid else 'off'}, "
                          f"{'inside' if inside else 'outside'} the core")
            found[(unit, bank)] = inst

    # columns and pairs
    for (unit, bank), inst in found.items():
        box = inst.getBBox()
        west_side = (box.xMin() + box.xMax()) / 2 < center_x
        wanted_west = unit == "pointer_table"
        report.result(f"column {unit} {bank}", west_side == wanted_west,
                      f"{'west' if west_side else 'east'} half (plan {'west' if wanted_west else 'east'})")
        if bank % 2:
            continue
        partner = found.get((unit, bank + 1))
        if partner is None:
            continue
        pair = partner.getBBox()
        gap = pair.xMin() - box.xMax()
        report.result(f"pair {unit} {bank}/{bank + 1}",
                      0 <= gap < site_width and pair.yMin() == box.yMin(),
                      f"back to back, gap {microns(block, gap):.3f} um")
        outer = box.xMin() - die.xMin() if wanted_west else die.xMax() - pair.xMax()
        strip = microns(block, outer - margin - halo_x)
        report.result(f"edge strip {unit} {bank}/{bank + 1}", strip >= MIN_ROW_BESIDE_MACRO,
                      f"pair {microns(block, outer):.2f} um from the die edge, "
                      f"rows of {strip:.2f} um beside it")

    staging = [found[k].getBBox() for k in found if k[0] == "staging"]
    descriptor = [found[k].getBBox() for k in found if k[0] == "descriptor_table"]
    if staging and descriptor:
        north_east = all(b.xMin() > center_x and b.yMin() > center_y for b in staging)
        above = min(b.yMin() for b in staging) >= max(b.yMax() for b in descriptor)
        report.result("staging north-east", north_east and above,
                      "staging pair in the north-east quadrant, above the descriptor pairs")
    return found


def check_keepouts(report, block, settings, macros):
    dbu = block.getDbUnitsPerMicron()
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    zones = []
    for inst in macros.values():
        box = inst.getBBox()
        zones.append((inst, box.xMin() - halo_x, box.yMin() - halo_y,
                      box.xMax() + halo_x, box.yMax() + halo_y))
    if not zones:
        report.result("keep-outs", False, "no macros to check against")
        return
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} in the halo of {macro.getName()}")
    unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
    report.result("keep-outs", not intruders and unplaced == 0,
                  f"{len(intruders)} cells inside a macro halo, {unplaced} unplaced instances")
    for line in intruders[:10]:
        report.note(line)


def check_pins(report, block):
    die = block.getDieArea()
    wrong = []
    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((edge for prefix, edge in EDGES if name.startswith(prefix)), None)
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            wrong.append(f"{name} has no pin shape")
            continue
        box = pins[0].getBBox()
        sides = []
        if box.xMin() <= die.xMin():
            sides.append("west")
        if box.xMax() >= die.xMax():
            sides.append("east")
        if box.yMin() <= die.yMin():
            sides.append("south")
        if box.yMax() >= die.yMax():
            sides.append("north")
        if expected is None or sides != [expected]:
            wrong.append(f"{name} on {'/'.join(sides) or 'no edge'}, plan {expected}")
        else:
            counts[expected] = counts.get(expected, 0) + 1
    report.result("pin sides", not wrong,
                  ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
                  + f", {len(wrong)} misplaced")
    for line in wrong[:10]:
        report.note(line)


def net_sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def next_chain_elements(net, seen):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in net_sinks(current):
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst))
            elif LOCKUP_LATCH.match(master) and pin == "D":
                found.append(("latch", inst))
            elif PASS_THROUGH.match(master):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return found


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def check_scan(report, block):
    scan_flops = [i for i in block.getInsts() if SCAN_FLOP.match(i.getMaster().getName())]
    plain_flops = [i for i in block.getInsts() if PLAIN_FLOP.match(i.getMaster().getName())]
    chained = set()
    ends = set()
    lengths = []
    problems = []
    inputs = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in")),
                    key=lambda b: b.getName())
    for scan_in in inputs:
        net = scan_in.getNet()
        seen = set()
        flops = 0
        latches = 0
        end = None
        while net is not None:
            elements = next_chain_elements(net, seen)
            if len(elements) != 1:
                problems.append(f"{scan_in.getName()}: {len(elements)} chain successors "
                                f"after {flops} flops on net {net.getName()}")
                break
            kind, element = elements[0]
            if kind == "port":
                end = element.getName()
                break
            if element.getId() in chained:
                problems.append(f"{scan_in.getName()}: {element.getName()} is on two chains")
                break
            chained.add(element.getId())
            if kind == "flop":
                flops += 1
            else:
                latches += 1
            net = output_net(element)
        if end is not None:
            if end in ends:
                problems.append(f"{end} ends two chains")
            ends.add(end)
            lengths.append(flops)
            report.note(f"chain {scan_in.getName()} -> {end}: {flops} flops, {latches} lockup latches")
    off_chain = sum(1 for i in scan_flops if i.getId() not in chained)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report.result("scan chains",
                  len(inputs) == SCAN_CHAINS and len(ends) == SCAN_CHAINS and not problems
                  and off_chain == 0 and not plain_flops and balanced,
                  f"{len(ends)} of {SCAN_CHAINS} scan_in ports reach a scan_out, "
                  f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
                  f"{off_chain} scan flops off the chains, {len(plain_flops)} flops without scan")
    for line in problems[:10]:
        report.note(line)


def layer_number(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def signal_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer)
    for guide in net.getGuides():
        layers.add(guide.getLayer())
    return layers


def check_layers(report, block, settings):
    tech = block.getDataBase().getTech()
    top = layer_number(tech, TOP_SIGNAL_LAYER)
    report.result("settings MAX_ROUTING_LAYER", settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
                  f"{settings.get('MAX_ROUTING_LAYER')}, plan {TOP_SIGNAL_LAYER}")
    bottom = settings.get("MIN_ROUTING_LAYER")
    report.result("settings MIN_ROUTING_LAYER", bottom in ("M1", "M2"), f"{bottom}")

    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = signal_layers(net)
        routed += bool(layers)
        for layer in layers:
            if layer.getRoutingLevel() > top:
                high.append(f"net {net.getName()} on {layer.getName()}")
    report.result("signal layers", not high,
                  f"{routed} nets with wires or guides, {len(high)} shapes above {TOP_SIGNAL_LAYER}")
    for line in high[:10]:
        report.note(line)

    straps = {}
    stray = []
    pins = []
    limit = VIA_PAD_LIMIT * block.getDbUnitsPerMicron()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                pins.extend(box.getTechLayer().getName() for box in pin.getBoxes())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                long_side = max(box.getDX(), box.getDY())
                if layer in SUPPLY_STRAP_LAYERS or layer in RAIL_LAYERS:
                    straps[layer] = straps.get(layer, 0) + 1
                elif long_side > limit:
                    stray.append(f"{net.getName()} strap on {layer} at {box_text(block, box)}")
    report.result("supply layers",
                  not stray and SUPPLY_STRAP_LAYERS <= set(straps) and set(pins) == {"M9"},
                  "shapes " + ", ".join(f"{layer} {count}" for layer, count in sorted(straps.items()))
                  + f", {len(stray)} straps outside M1, M2, M8 and M9, supply pins on {sorted(set(pins))}")
    for line in stray[:10]:
        report.note(line)


# Breaks one item of each group in memory, to show that the check catches it.
def damage(block):
    pointer = find_banks(block, "pointer_table")[1]
    pointer.setPlacementStatus("PLACED")
    pointer.setOrient("R0")

    cell = next(i for i in block.getInsts() if i.getMaster().getName().startswith("INV"))
    box = find_banks(block, "descriptor_table")[0].getBBox()
    cell.setLocation(box.xMin() - cell.getMaster().getWidth(), box.yMin())

    scan_out = block.findBTerm("scan_out[3]")
    scan_out.disconnect()
    scan_out.connect(odb.dbNet_create(block, "scan_out_damaged"))

    tech = block.getDataBase().getTech()
    vdd = block.findNet("VDD")
    core = block.getCoreArea()
    odb.dbSBox_create(vdd.getSWires()[0], tech.findLayer("M5"), core.xMin(), core.yMin(),
                      core.xMin() + 100, core.yMax(), "STRIPE")
    print("damaged: pointer bank 1 turned to R0, one cell moved into a halo, scan_out[3] "
          "cut from its chain, a VDD strap added on M5")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--revision", choices=sorted(PLANNED_UTILIZATION), required=True,
                        help="the revision whose planned utilization applies")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                           "floorplan.mk"))
    parser.add_argument("--damage", action="store_true",
                        help="break the design in memory first, to see every group fail")
    args = parser.parse_args()

    report = Report()
    block = None
    settings = {}
    try:
        settings = read_settings(args.settings)
        database = odb.read_db(odb.dbDatabase.create(), args.database)
        block = database.getChip().getBlock()
        if args.damage:
            damage(block)
    except Exception as error:
        report.result("inputs", False, f"cannot read {args.database} or {args.settings}: {error}")

    if block is not None:
        macros = {}
        steps = [
            ("outline", lambda: check_outline(report, block, settings)),
            ("utilization", lambda: check_utilization(report, block, args.revision)),
            ("macros", lambda: macros.update(check_macros(report, block, settings))),
            ("keep-outs", lambda: check_keepouts(report, block, settings, macros)),
            ("pin sides", lambda: check_pins(report, block)),
            ("scan chains", lambda: check_scan(report, block)),
            ("layers", lambda: check_layers(report, block, settings)),
        ]
        for name, step in steps:
            try:
                step()
            except Exception as error:
                report.result(name, False, f"check could not run: {error!r}")

    print(f"floorplan check: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    sys.stdout.flush()
    os._exit(1 if report.failures else 0)


main()
