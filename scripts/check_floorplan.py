"""Floorplan and scan check of dcm, run by openroad -python on a database or a DEF."""

import argparse
import os
import re
import sys

import odb

MACRO_ORIENTATIONS = {"R0", "MY"}
HOST_SIGNALS = ["req_valid", "req_ready", "req_addr", "req_tag", "rsp_valid", "rsp_ready",
                "rsp_tag", "rsp_block", "rsp_status", "inv_valid", "inv_ready", "inv_block",
                "inv_id", "ack_valid", "ack_id"]
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[|\$|$)")
CHAINS = 16
CORE_CHAINS = 15
UTILIZATION_WINDOW = 0.03
LENGTH_SPREAD = 0.05
NODE_STORE_CHANNEL = 19.9
REQUIRED_SETTINGS = ["signal_layers", "clock_layers", "power_layers", "halo", "row_min_width",
                     "target_utilization", "aspect_ratio"]

results = []


def report(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# SETTINGS
def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match and match.group(1) in REQUIRED_SETTINGS:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    missing = [name for name in REQUIRED_SETTINGS if name not in settings]
    if missing:
        report(False, "settings", f"{path} does not set {', '.join(missing)}")
        return None
    return settings


def layer_range(names):
    low, high = (int(name[1:]) for name in names)
    return [f"M{number}" for number in range(low, high + 1)]


def check_layers(settings):
    signal = layer_range(settings["signal_layers"])
    clock = layer_range(settings["clock_layers"])
    power = settings["power_layers"]
    report(signal == [f"M{n}" for n in range(2, 8)], "signal layers", " ".join(signal))
    report(set(clock) <= set(signal), "clock layers", f"{' '.join(clock)} within the signal layers")
    report(power == ["M8", "M9"], "power layers", " ".join(power))
    return power


# DATABASE
def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
        odb.read_lef(db, os.path.join(lef_folder, "asap7_tech_1x_201209.lef"))
        for name in sorted(os.listdir(lef_folder)):
            if name.startswith(("asap7sc7p5t_28_", "fakeram")) and name.endswith(".lef"):
                odb.read_lef(db, os.path.join(lef_folder, name))
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        report(False, "load", f"{path} holds no design")
        return None
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# UTILIZATION AND OUTLINE
def check_outline(block, settings):
    core = block.getCoreArea()
    width, height = microns(block, core.dx()), microns(block, core.dy())
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() != "CORE_WELLTAP":
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    target = float(settings["target_utilization"][0])
    report(abs(utilization - target) <= UTILIZATION_WINDOW, "utilization",
           f"{100 * utilization:.2f}% of a {width:.3f} x {height:.3f} um core "
           f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2; target {100 * target:.0f} +- 3)")
    aspect = float(settings["aspect_ratio"][0])
    report(abs(width / height - aspect) <= 0.02, "aspect ratio", f"{width / height:.3f} (target {aspect})")


# MACROS
def check_macros(block, settings):
    halo = float(settings["halo"][0])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) == 10, "macro count", f"{len(macros)}")
    for inst in macros:
        orientation = inst.getOrient()
        report(orientation in MACRO_ORIENTATIONS, "macro orientation", f"{inst.getName()} {orientation}")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "macro fixed",
               f"{inst.getName()} {inst.getPlacementStatus()}")
        box = inst.getHalo()
        if box is None:
            report(False, "macro halo", f"{inst.getName()} has none")
        else:
            sides = [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            report(min(sides) >= halo - 1e-6, "macro halo", f"{inst.getName()} {sides}")
    core = block.getCoreArea()
    for inst in macros:
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        report(inside, "macro inside core", inst.getName())
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            gap = microns(block, max(gap_x, gap_y))
            if gap < 2 * halo - 1e-6:
                report(False, "macro keep-out", f"{first.getName()} and {second.getName()} {gap:.3f} um apart")
    banks = sorted((inst.getBBox().xMin(), inst) for inst in macros if "u_node_store" in inst.getName())
    for (_, west), (_, east) in zip(banks, banks[1:]):
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        report(gap >= NODE_STORE_CHANNEL, "node store channel", f"{gap:.3f} um east of {west.getName()}")

    # placed cells stay out of every halo
    keepouts = []
    for inst in macros:
        box, extra = inst.getBBox(), int(halo * block.getDbUnitsPerMicron())
        keepouts.append((box.xMin() - extra, box.yMin() - extra, box.xMax() + extra, box.yMax() + extra))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                break
    report(intruders == 0, "cells in macro halos", f"{intruders}")

    row_min = float(settings["row_min_width"][0])
    narrow = [row.getName() for row in block.getRows() if microns(block, row.getBBox().dx()) < row_min - 1e-6]
    report(not narrow, "row width", f"{len(narrow)} rows under {row_min} um")


# PINS
def pin_side(block, bterm):
    die = block.getDieArea()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    side = min(distances, key=distances.get)
    return side, box.getTechLayer().getName(), (x, y)


def expected_side(name):
    match = re.match(r"^h(\d)_", name)
    if match:
        return "west" if int(match.group(1)) < 4 else "east"
    if name.startswith(("fm_", "apb_p")):
        return "north"
    if name in ("core_clk", "apb_clk", "core_rst_n", "apb_rst_n") or name.startswith("scan_"):
        return "south"
    return None


def check_pins(block):
    wrong_side, wrong_layer, unplaced = [], [], []
    side_order = {"west": [], "east": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, layer, location = pin_side(block, bterm)
        if side is None:
            unplaced.append(name)
            continue
        want = expected_side(name)
        if want is None or side != want:
            wrong_side.append(f"{name} on {side}")
        if layer not in SIDE_LAYERS[side]:
            wrong_layer.append(f"{name} on {layer}")
        if side in side_order and re.match(r"^h\d_", name):
            side_order[side].append((location[1], int(name[1])))
    report(not unplaced, "pins placed", f"{len(unplaced)} without a place {unplaced[:5]}")
    report(not wrong_side, "pin side", f"{len(wrong_side)} misplaced {wrong_side[:5]}")
    report(not wrong_layer, "pin layer", f"{len(wrong_layer)} misplaced {wrong_layer[:5]}")
    for side, first in (("west", 0), ("east", 4)):
        order = []
        for _, host in sorted(side_order[side], reverse=True):
            if not order or order[-1] != host:
                order.append(host)
        expected = list(range(first, first + 4))
        report(order == expected, "host pin groups", f"{side} from north {order}, expected {expected}")


# SCAN CHAINS
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(30):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def through_buffer(net, direction):
    """Steps over a port buffer: towards the loads for an input, the driver for an output."""
    if direction == "INPUT":
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
            return loads[0].getInst().findITerm("Y").getNet()
        return net
    driver = driver_of(net)
    if driver is not None and driver.getInst().getMaster().getName().startswith("BUF"):
        return driver.getInst().findITerm("A").getNet()
    return net


# Hold and repair buffers may sit between a QN and the next SI, or before
# the scan_out buffer, so a stage is followed through buffers. Any other
# cell on the way breaks the chain.
def next_stage(net):
    pending, reached, pins, others = [net], [], [], []
    while pending:
        current = pending.pop()
        reached.append(current)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                pins.append(iterm)
            elif BUFFER.match(master):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            else:
                others.append(inst)
    return pins, reached, others


def feeds_scan_input(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            if next_stage(iterm.getNet())[0]:
                return True
    return False


def trace_chain(block, index):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        return None, "chain", "no scan_in net"
    net = through_buffer(bterm.getNet(), "INPUT")
    flops, seen = [], set()
    while True:
        pins, reached, others = next_stage(net)
        if len(pins) > 1:
            names = ", ".join(pin.getInst().getName() for pin in pins[:3])
            return flops, "chain", f"{len(pins)} SI pins ({names}) follow one stage"
        if not pins:
            break
        flop = pins[0].getInst()
        if flop.getName() in seen:
            return flops, "chain", "loop"
        seen.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()
        if net is None:
            return flops, "chain", f"{flop.getName()} QN is open"
    out = block.findBTerm(f"scan_out[{index}]")
    if out is None or out.getNet() is None or out.getNet().getId() not in {item.getId() for item in reached}:
        cells = [inst for inst in others if feeds_scan_input(inst)]
        if cells:
            after = flops[-1].getName() if flops else "scan_in"
            return flops, "chain path", f"{cells[0].getName()} ({cells[0].getMaster().getName()}) follows {after}"
        return flops, "chain", "the chain does not reach scan_out"
    return flops, None, None


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]
    report(not plain_flops, "scan flops", f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
    chained, lengths = set(), {}
    for index in range(CHAINS):
        flops, item, problem = trace_chain(block, index)
        if problem is not None:
            report(False, item, f"{index}: {problem}")
            continue
        if not flops:
            report(False, "chain", f"{index}: empty")
            continue
        clocks = {clock_root(flop.findITerm("CLK")) for flop in flops}
        want = "core_clk" if index < CORE_CHAINS else "apb_clk"
        report(clocks == {want}, "chain clock", f"{index}: {sorted(str(clock) for clock in clocks)}")
        last = flops[-1].getName()
        report(not SYNC_FIRST_STAGE.search(last), "chain end", f"{index} ends on {last}")
        lengths[index] = len(flops)
        chained.update(flop.getName() for flop in flops)
    report(len(lengths) == CHAINS, "chain count", f"{len(lengths)} of {CHAINS} traced")
    core = [lengths[index] for index in lengths if index < CORE_CHAINS]
    if core:
        spread = (max(core) - min(core)) / max(core)
        report(spread <= LENGTH_SPREAD, "chain balance",
               f"core_clk chains {min(core)} to {max(core)} flops, apb_clk chain {lengths.get(CHAINS - 1)}")
    missing = scan_flops - chained
    report(not missing, "flops in chains", f"{len(chained)} of {len(scan_flops)}, missing {sorted(missing)[:3]}")


# POWER SHAPES
def check_power(block, power_layers):
    macro_boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box, extra = inst.getBBox(), 2 * block.getDbUnitsPerMicron()
            macro_boxes.append((box.xMin() - extra, box.yMin() - extra, box.xMax() + extra, box.yMax() + extra))
    stray, landing = 0, block.getDbUnitsPerMicron()
    pin_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                pin_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() not in ("M3", "M4", "M5", "M6", "M7"):
                    continue
                if wire.getDX() < landing and wire.getDY() < landing:
                    continue
                over_macro = any(wire.xMin() >= x0 and wire.yMin() >= y0 and wire.xMax() <= x1 and wire.yMax() <= y1
                                 for x0, y0, x1, y1 in macro_boxes)
                if not over_macro:
                    stray += 1
    report(stray == 0, "power shapes on M3 to M7", f"{stray} outside the macros")
    report(bool(pin_layers) and pin_layers <= set(power_layers), "power pin layers", " ".join(sorted(pin_layers)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("design")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    block = load(arguments.design)
    if settings is None or block is None:
        print("FLOORPLAN CHECK FAILED")
        return 1
    power_layers = check_layers(settings)
    check_outline(block, settings)
    check_macros(block, settings)
    check_pins(block)
    check_chains(block)
    check_power(block, power_layers)

    failures = results.count(False)
    print(f"FLOORPLAN CHECK {'PASSED' if failures == 0 else 'FAILED'}: {failures} of {len(results)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
