#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift" / "scan_shift_tb.sv"
CHAINS = 16
CLOCKS = ("core_clk", "apb_clk")
MARGIN = 256                  # shift cycles beyond the longest chain
MINIMUM_OVERLAP = 128         # compared bits behind a measured length
TIMEOUT = 600                 # seconds for both compiles, then for both runs
FLOP_DELAY = "0.01"           # ns, clock to output of every flop model
BROKEN_CHAINS = {3, 7}
BROKEN_END = 12               # chain whose scan_out is moved onto a synchronizer
FIRST_STAGE = ".stage1"       # name part of every synchronizer's first flop
BUFFERS = ("BUF", "HB")


class CheckError(Exception):
    pass


# EXPECTED CHAINS
# Only the chain count, clocks and lengths are taken from the description.
# The order of the flops is what the netlist itself shifts.
def read_description(path):
    if not path.is_file():
        raise CheckError(f"chain description {path} missing")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        if match:
            current = int(match.group(1))
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": 0}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"] += 1
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"]:
            raise CheckError(f"{path}: chain {index} gives length {chain['length']} but lists {chain['flops']} flops")
        if chain["clock"] not in CLOCKS:
            raise CheckError(f"{path}: chain {index} is on unknown clock {chain['clock']}")
    return chains


# NETLIST
def parse_netlist(text):
    module = re.search(r"^module\s+dcm\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError("no module dcm in the netlist")
    body = module.group(1)

    inputs = []
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    assigns = re.findall(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", body, re.M)

    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text, module.start(1), module.end(1)):
        if match.group(1) in {"input", "output", "inout", "wire", "assign", "module"}:
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            nets = re.findall(r"\\\S+|[^\s,{}]+", connection)
            pins[pin] = [net for net in nets if not re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", net)]
        if len(pins) != len(re.findall(r"\.\w+\(", match.group(3))):
            raise CheckError(f"unparsed connection of {match.group(2).strip()}")
        cells.append({"master": match.group(1), "name": match.group(2).strip(), "pins": pins,
                      "span": match.span(3)})
    if not cells:
        raise CheckError("no cells found in the netlist")
    return {"inputs": inputs, "assigns": {target.strip(): source.strip() for target, source in assigns},
            "cells": cells}


# A netlist written with supply pins connects VDD and VSS on every cell,
# which the kit's models lack. Those connections are dropped before parsing.
def drop_supply_pins(text):
    text, first = re.subn(r"\.(VDD|VSS)\(\s*\w*\s*\)\s*,\s*", "", text)
    text, others = re.subn(r",\s*\.(VDD|VSS)\(\s*\w*\s*\)", "", text)
    text, alone = re.subn(r"\(\s*\.(VDD|VSS)\(\s*\w*\s*\)\s*\)", "()", text)
    return text, first + others + alone


# Icarus never evaluates a gate whose inputs stay at Z, so a floating buffer
# that drives a port or another net looks harmless in simulation. Nets with
# more than one driver are therefore listed from the netlist itself.
def multiple_drivers(netlist, outputs):
    drivers = {}
    for name in netlist["inputs"]:
        drivers.setdefault(name, []).append("input port")
    for name in netlist["assigns"]:
        drivers.setdefault(name, []).append("assign")
    for cell in netlist["cells"]:
        for pin in outputs[cell["master"]]:
            for net in cell["pins"].get(pin, []):
                drivers.setdefault(net, []).append(f"{cell['name']}/{pin}")
    return {net: names for net, names in drivers.items() if len(names) > 1}


# BROKEN COPY
# Chain 7 is cut in the middle and continued from the middle of chain 15, two
# middle stages of chain 3 are moved onto the clock of chain 15, scan_out[12]
# is taken from a synchronizer's first stage, and the buffer of a functional
# input port is turned round to drive the port from its floating load net.
# Chains 3 and 7 must fail the flush, chain 12 its end check, and the port
# must be listed with two drivers.
def trace_chains(netlist):
    flops = {}
    by_scan_input = {}
    through = {}
    for cell in netlist["cells"]:
        pins = {pin: nets[0] for pin, nets in cell["pins"].items() if len(nets) == 1}
        if cell["master"].startswith("SDFH"):
            flops[cell["name"]] = cell | {"net": pins}
            by_scan_input.setdefault(pins.get("SI"), []).append(cell["name"])
        elif cell["master"].startswith(BUFFERS + ("INV",)) and "A" in pins and "Y" in pins:
            through.setdefault(pins["A"], []).append(pins["Y"])

    # Hold and repair buffers can sit between a QN and the next SI, beside
    # the functional loads of that QN, so the next stage is looked for in
    # the whole buffer tree of the net.
    def next_stages(net):
        found = []
        pending = [net]
        seen = {net}
        while pending:
            net = pending.pop()
            found += by_scan_input.get(net, [])
            for output in through.get(net, []):
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
        return found

    chains = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        chain = []
        while len(chain) <= len(flops):
            loads = next_stages(net)
            if len(loads) != 1:
                break
            chain.append(loads[0])
            net = flops[loads[0]]["net"].get("QN")
        chains.append(chain)
    return flops, chains


# The flop that reaches each scan_out through buffers and inverters. A chain
# that ends on a synchronizer's first stage fails the clock-crossing check.
def chain_ends(netlist):
    drivers = {}
    for cell in netlist["cells"]:
        if cell["master"].startswith(BUFFERS + ("INV",)):
            for net in cell["pins"].get("Y", []):
                drivers[net] = (cell, "A")
        elif cell["master"].startswith("SDFH"):
            for net in cell["pins"].get("QN", []):
                drivers[net] = (cell, None)
    ends = {}
    for index in range(CHAINS):
        net = netlist["assigns"].get(f"scan_out[{index}]", f"scan_out[{index}]")
        for _ in range(64):
            cell, pin = drivers.get(net, (None, None))
            if cell is None or pin is None or len(cell["pins"].get(pin, [])) != 1:
                break
            net = cell["pins"][pin][0]
        ends[index] = cell["name"] if cell and pin is None else None
    return ends


def end_problems(ends):
    problems = {}
    for index, name in ends.items():
        if name is None:
            problems[index] = f"scan_out[{index}] is not driven by a scan flop"
        elif FIRST_STAGE in name:
            problems[index] = f"scan_out[{index}] ends on synchronizer first stage {name}"
    return problems


def write_broken_copy(text, netlist, copy):
    flops, chains = trace_chains(netlist)
    for index in BROKEN_CHAINS | {15}:
        if len(chains[index]) < 4:
            raise CheckError(f"cannot trace chain {index} to break it ({len(chains[index])} flops found)")

    donor = flops[chains[15][len(chains[15]) // 2]]["net"]
    cut = len(chains[7]) // 2
    middle = len(chains[3]) // 2
    edits = {chains[7][cut]: {"SI": donor["QN"]}}
    edits |= {name: {"CLK": donor["CLK"]} for name in chains[3][middle:middle + 2]}

    ends = chain_ends(netlist)
    first_stages = sorted(name for chain in chains for name in chain[:-1] if FIRST_STAGE in name)
    end_net = netlist["assigns"].get(f"scan_out[{BROKEN_END}]", f"scan_out[{BROKEN_END}]")
    end_buffer = next((cell for cell in netlist["cells"] if cell["master"].startswith(BUFFERS)
                       and cell["pins"].get("Y") == [end_net]), None)
    if not first_stages or end_buffer is None or ends[BROKEN_END] is None:
        raise CheckError(f"cannot move scan_out[{BROKEN_END}] onto a synchronizer first stage")
    synchronizer = first_stages[0]
    edits[end_buffer["name"]] = {"A": flops[synchronizer]["net"]["QN"]}

    functional = sorted(name for name in netlist["inputs"] if not re.match(r"scan_|core_clk|apb_clk|core_rst_n|apb_rst_n", name))
    buffers = [cell for cell in netlist["cells"] if cell["master"].startswith("BUF")
               and cell["pins"].get("A", [None])[0] in functional and len(cell["pins"].get("Y", [])) == 1]
    if not buffers:
        raise CheckError("no input port buffer found to turn round")
    port_buffer = min(buffers, key=lambda cell: cell["pins"]["A"][0])
    port = port_buffer["pins"]["A"][0]
    edits[port_buffer["name"]] = {"A": port_buffer["pins"]["Y"][0], "Y": port}

    cells = {cell["name"]: cell for cell in netlist["cells"]}
    pieces = []
    position = 0
    for name in sorted(edits, key=lambda name: cells[name]["span"][0]):
        start, end = cells[name]["span"]
        body = text[start:end]
        for pin, net in edits[name].items():
            if cells[name]["pins"].get(pin) == [net]:
                raise CheckError(f"{pin} of {name} is already on {net}")
            body, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".{pin}({net} )", body)
            if count != 1:
                raise CheckError(f"cannot reconnect {pin} of {name}")
        pieces += [text[position:start], body]
        position = end
    pieces.append(text[position:])
    copy.write_text("".join(pieces))
    return port, (f"chain 7 continued from chain 15 at stage {cut}, stages {middle} and {middle + 1} of chain 3 "
                  f"on apb_clk, scan_out[{BROKEN_END}] from {synchronizer}, "
                  f"buffer {port_buffer['name']} driving port {port}")


# CELL MODELS
# The kit ships Verilog for its RVT cells only. The L and SL cells have the
# same functions, so each gets a wrapper around its RVT twin.
def write_cell_models(build, kit):
    stdcell = kit / "stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    if len(sources) < 6 or not all(path.is_file() for path in sources):
        raise CheckError(f"RVT cell models missing in {stdcell}")

    # Every flop output is delayed by 10 ps while the clock tree stays at zero
    # delay, so a clock that passes more gates than the data cannot make a
    # stage take its neighbour's new value.
    files = []
    wrappers = ["`timescale 1ns/10ps"]
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = re.subn(r"^(\s*)altos_dff \(", rf"\1altos_dff #({FLOP_DELAY}) (", text, flags=re.M)
            if count == 0:
                raise CheckError(f"no flop found in {source} to delay")
            source = build / source.name
            source.write_text(text)
        files.append(source)

        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            cell, ports = match.group(1), match.group(3)
            for threshold in ("L", "SL"):
                if ports is None:
                    wrappers.append(f"module {cell}_ASAP7_75t_{threshold};\nendmodule")
                    continue
                names = [port.strip() for port in ports.split(",")]
                declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", match.group(4), re.M)
                connections = ", ".join(f".{port}({port})" for port in names)
                wrappers.append(f"module {cell}_ASAP7_75t_{threshold} ({', '.join(names)});\n"
                                + "".join(f"  {line}\n" for line in declarations)
                                + f"  {cell}_ASAP7_75t_R rvt ({connections});\nendmodule")
    path = build / "cell_wrappers.v"
    path.write_text("\n\n".join(wrappers) + "\n")
    return files + [path]


# The SRAM macros sit in no chain, so they are compiled as port-only blackboxes.
def write_blackbox(build, kit, macro):
    sources = [kit / (macro + suffix) for suffix in (".v", ".sv") if (kit / (macro + suffix)).is_file()]
    if not sources:
        raise CheckError(f"no kit model for macro {macro}")
    text = sources[0].read_text()
    header = re.search(rf"module\s+{macro}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise CheckError(f"cannot read the ports of {sources[0]}")
    if re.search(r"\b(input|output)\b", header.group(1)):
        items = [item.strip() for item in header.group(1).split(",")]
        names = [item.split()[-1] for item in items]
        declarations = [item + ";" for item in items]
    else:
        names = [name.strip() for name in header.group(1).split(",")]
        declarations = re.findall(r"^\s*((?:parameter|input|output)\b[^;]*;)", text[header.end():], re.M)
    declarations = [re.sub(r"\boutput\s+reg\b", "output", line) for line in declarations]
    path = build / f"{macro}_blackbox.v"
    path.write_text(f"module {macro} ({', '.join(names)});\n"
                    + "".join(f"  {line}\n" for line in declarations) + "endmodule\n")
    return path


def model_files(build, kit, masters):
    files = write_cell_models(build, kit)
    macros = sorted(master for master in masters if "_ASAP7_75t_" not in master)
    files += [write_blackbox(build, kit, macro) for macro in macros]

    outputs = {}
    for path in files:
        for name, body in re.findall(r"^module (\w+).*?;(.*?)^endmodule", path.read_text(), re.M | re.S):
            outputs[name] = [port.strip() for line in re.findall(r"^\s*output\b(?:\s*\[[^\]]*\])?([^;]*);", body, re.M)
                             for port in line.split(",")]
    missing = sorted(masters - set(outputs))
    if missing:
        raise CheckError(f"no model for cells {', '.join(missing)}")
    return files, outputs, macros


# SIMULATION
def run_together(jobs):
    processes = []
    for command, log in jobs:
        with log.open("w") as out:
            processes.append(subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT))
    deadline = time.monotonic() + TIMEOUT
    statuses = []
    try:
        for process in processes:
            statuses.append(process.wait(timeout=max(1, deadline - time.monotonic())))
    except subprocess.TimeoutExpired:
        for process in processes:
            process.kill()
        raise CheckError(f"{jobs[0][0][0]} ran longer than {TIMEOUT} s")
    return statuses


def simulate(build, netlists, models, cycles):
    jobs = [(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(build / f"{name}.vvp"), str(BENCH), str(path)]
             + [str(model) for model in models], build / f"{name}_compile.log") for name, path in netlists.items()]
    for status, (_, log) in zip(run_together(jobs), jobs):
        if status:
            errors = [line for line in log.read_text().splitlines() if "error" in line.lower()][:10]
            raise CheckError(f"iverilog exit {status}, see {log}\n" + "\n".join(errors))

    jobs = [(["vvp", "-n", str(build / f"{name}.vvp"), f"+cycles={cycles}"], build / f"{name}.log") for name in netlists]
    for status, (_, log) in zip(run_together(jobs), jobs):
        if status:
            raise CheckError(f"vvp exit {status}, see {log}")
    return {name: (build / f"{name}.log").read_text() for name in netlists}


# SHIFT RESULTS
def delay(stream_in, stream_out):
    inverse = stream_in.translate(str.maketrans("01", "10"))
    for length in range(1, len(stream_out) - MINIMUM_OVERLAP + 1):
        for inverting, source in ((True, inverse), (False, stream_in)):
            if stream_out[length:] == source[:len(source) - length]:
                return length, inverting
    return None, None


def moving_clock(out, middle):
    core = any(a in "01" and b in "01" and a != b for a, b in zip(out, middle))
    apb = any(a in "01" and b in "01" and a != b for a, b in zip(middle, out[1:]))
    return {(True, False): "core_clk", (False, True): "apb_clk", (True, True): "both"}.get((core, apb), "none")


def judge(log, expected, cycles):
    traces = {}
    for line in log.splitlines():
        if line.startswith("trace "):
            fields = line.split()
            if (len(fields) != 8 or fields[2:7:2] != ["in", "out", "middle"]
                    or any(len(fields[position]) != cycles for position in (3, 5, 7))):
                raise CheckError(f"unparsed bench line '{line[:80]}'")
            traces[int(fields[1])] = (fields[3], fields[5], fields[7])
    if sorted(traces) != list(range(CHAINS)) or "scan shift bench done" not in log:
        raise CheckError(f"bench stopped early ({len(traces)} of {CHAINS} traces)")

    rows = []
    for index in range(CHAINS):
        stream_in, stream_out, middle = traces[index]
        length, inverting = delay(stream_in, stream_out)
        clock = moving_clock(stream_out, middle)
        problems = []
        if length is None:
            unknown = sum(bit not in "01" for bit in stream_out[expected[index]["length"]:])
            problems.append(f"{unknown} samples X or Z after the fill" if unknown else "no length matches")
        else:
            if length != expected[index]["length"]:
                problems.append(f"length {length}, {expected[index]['length']} expected")
            if inverting != (length % 2 == 1):
                problems.append(f"{'inverting' if inverting else 'not inverting'} over {length} stages")
        if clock != expected[index]["clock"]:
            problems.append(f"scan_out moved by {clock}, {expected[index]['clock']} expected")
        rows.append((index, clock, expected[index]["length"], length, "; ".join(problems)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Flush random data through every scan chain of a dcm netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, help="chain description, 3_scan_chains.txt beside the netlist by default")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan_shift")
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        for tool in ("iverilog", "vvp"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} not found")
        # Icarus 12 leaves the delayed_* nets of the kit's timing checks undriven
        version = re.search(r"version (\d+)", subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout)
        if not version or int(version.group(1)) < 13:
            raise CheckError("Icarus Verilog 13 or later needed")
        if not os.environ.get("FLOW_HOME"):
            raise CheckError("FLOW_HOME is not set")
        kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog"
        for path in (arguments.netlist, BENCH):
            if not path.is_file():
                raise CheckError(f"{path} missing")
        expected = read_description(arguments.chains or arguments.netlist.parent / "3_scan_chains.txt")
        cycles = max(chain["length"] for chain in expected.values()) + MARGIN
        arguments.build.mkdir(parents=True, exist_ok=True)
        build = arguments.build.resolve()

        # The parsed text is what gets simulated, because the flow can rewrite the netlist meanwhile.
        text, supplies = drop_supply_pins(arguments.netlist.read_text())
        (build / "netlist.v").write_text(text)
        netlist = parse_netlist(text)
        ends = chain_ends(netlist)
        models, outputs, macros = model_files(build, kit, {cell["master"] for cell in netlist["cells"]})
        driven = multiple_drivers(netlist, outputs)
        port, change = write_broken_copy(text, netlist, build / "broken_netlist.v")
        broken_netlist = parse_netlist((build / "broken_netlist.v").read_text())
        broken_driven = multiple_drivers(broken_netlist, outputs)
        broken_ends = end_problems(chain_ends(broken_netlist))
        logs = simulate(build, {"shift": build / "netlist.v", "broken": build / "broken_netlist.v"},
                        models, cycles)

        broken = {row[0]: row[4] for row in judge(logs["broken"], expected, cycles) if row[4]}
        if not BROKEN_CHAINS <= set(broken) or port not in broken_driven or BROKEN_END not in broken_ends:
            raise CheckError(f"broken copy ({change}) not rejected, failing chains: {sorted(broken) or 'none'}, "
                             f"port {port} {'listed' if port in broken_driven else 'not listed'}, "
                             f"chain {BROKEN_END} end {'listed' if BROKEN_END in broken_ends else 'not listed'}")
        print(f"broken copy rejected ({change}):")
        for index in sorted(broken):
            print(f"  chain {index}: {broken[index]}")
        print(f"  net {port} has {len(broken_driven[port])} drivers: {', '.join(broken_driven[port])}")
        print(f"  chain {BROKEN_END}: {broken_ends[BROKEN_END]}")
        rows = judge(logs["shift"], expected, cycles)
    except (CheckError, OSError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    print(f"{'chain':>5}  {'clock':<8}  {'expected':>8}  {'measured':>8}  result")
    for index, clock, length, measured, problem in rows:
        print(f"{index:>5}  {clock:<8}  {length:>8}  {measured or '-':>8}  {problem or 'pass'}")
    for net, names in sorted(driven.items())[:20]:
        print(f"net {net} has {len(names)} drivers: {', '.join(names)}")
    wrong_ends = end_problems(ends)
    for index in sorted(wrong_ends):
        print(f"chain {index}: {wrong_ends[index]}")
    if supplies:
        print(f"{supplies} supply pin connections dropped")
    misses = [row for row in rows if row[4]]
    summary = (f"{CHAINS - len(misses)} of {CHAINS} chains pass, {sum(row[3] or 0 for row in rows)} stages, "
               f"{len(driven)} nets with several drivers, {len(wrong_ends)} chain ends on a synchronizer or off a flop, "
               f"{cycles} shift cycles, "
               f"macros as blackboxes ({', '.join(macros)}), {time.monotonic() - started:.0f} s")
    if misses or driven or wrong_ends:
        print(f"SCAN SHIFT FAIL: {summary}")
        return 1
    print(f"SCAN SHIFT PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
