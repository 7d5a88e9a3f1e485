#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import tempfile


LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LENGTH_BINS = [0, 5, 10, 20, 50, 100, 200, 1e9]  # um of global route
DOMINANT_SHARE = 0.7
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}  # to fF
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}  # to ohm
HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}


class CompareError(Exception):
    pass


# SPEF
# Names are compared without their escapes. The clock-tree nets' names hold
# backslashes in the database, and the SPEF writers print them unchanged.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Total wire capacitance (fF) and resistance (ohm) of every net in a SPEF."""
    if not os.path.isfile(path):
        raise CompareError(f"{path}: SPEF missing")
    names = {}
    nets = {}
    units = {}
    section = "header"
    net = None

    def fail(number, message):
        raise CompareError(f"{path}:{number}: {message}")

    number = 0
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("//"):
                    continue
                keyword = tokens[0]

                # Net sections
                if net is not None:
                    if keyword == "*END":
                        if net["cap_lines"] == 0 and net["total"] > 0:
                            fail(number, f"net {net['name']} has a total of {net['total']} but no *CAP lines")
                        nets[net["name"]] = net
                        net = None
                    elif keyword in ("*CONN", "*CAP", "*RES"):
                        section = keyword
                    elif keyword in ("*I", "*P") and section == "*CONN":
                        continue
                    elif keyword.isdigit() and section == "*CAP" and len(tokens) in (3, 4):
                        net["capacitance"] += float(tokens[-1]) * units["C"]
                        net["cap_lines"] += 1
                    elif keyword.isdigit() and section == "*RES" and len(tokens) == 4:
                        net["resistance"] += float(tokens[3]) * units["R"]
                    else:
                        fail(number, f"unparsed line in net {net['name']}: '{line.strip()}'")
                    continue

                if keyword == "*D_NET":
                    if len(units) != 2:
                        fail(number, "*D_NET before *C_UNIT and *R_UNIT")
                    if len(tokens) != 3:
                        fail(number, f"expected '*D_NET net total', found '{line.strip()}'")
                    name = names.get(tokens[1], tokens[1]) if tokens[1].startswith("*") else tokens[1]
                    if tokens[1].startswith("*") and tokens[1] not in names:
                        fail(number, f"{tokens[1]} is not in the name map")
                    name = unescape(name)
                    if name in nets:
                        fail(number, f"net {name} appears twice")
                    net = {"name": name, "total": float(tokens[2]) * units["C"], "capacitance": 0.0,
                           "resistance": 0.0, "cap_lines": 0}
                    section = None
                elif keyword in ("*C_UNIT", "*R_UNIT"):
                    table = CAPACITANCE_UNITS if keyword == "*C_UNIT" else RESISTANCE_UNITS
                    if len(tokens) != 3 or tokens[2].upper() not in table:
                        fail(number, f"unknown unit '{line.strip()}'")
                    units[keyword[1]] = float(tokens[1]) * table[tokens[2].upper()]
                elif keyword in HEADER_KEYWORDS and section == "header":
                    continue
                elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = keyword
                elif section == "*NAME_MAP" and keyword.startswith("*") and len(tokens) == 2:
                    names[keyword] = tokens[1]
                elif section == "*PORTS" and len(tokens) >= 2 and tokens[1] in ("I", "O", "B"):
                    continue
                elif section in ("*POWER_NETS", "*GROUND_NETS") and not keyword.startswith("*"):
                    continue
                else:
                    fail(number, f"unparsed line '{line.strip()}'")
    except ValueError as error:
        fail(number, f"unparsed number ({error})")
    if net is not None:
        raise CompareError(f"{path}: the file ends inside net {net['name']}")
    if not nets:
        raise CompareError(f"{path}: no nets")
    # The estimate's writer leaves the caps of pin nodes out of its *CAP
    # lines but not out of the net's total, so the total on the *D_NET line
    # is the net's capacitance. The *CAP lines can only fall short of it.
    for net in nets.values():
        if net["capacitance"] > net["total"] + 1e-3 + 1e-3 * net["total"]:
            raise CompareError(f"{path}: net {net['name']} totals {net['total']:.4f} fF, "
                               f"less than its *CAP lines, {net['capacitance']:.4f} fF")
        net["capacitance"] = net["total"]
    return nets


# OPENROAD
def run_openroad(root, work, arguments, paths):
    environment = dict(os.environ, FLOW_WORK=work, COMPARE_OUTPUT=work, COMPARE_DB=paths["database"],
                       COMPARE_SPEF=paths["spef"], COMPARE_PATHS=str(arguments.paths),
                       COMPARE_ESTIMATE=paths.get("estimate", ""),
                       COMPARE_SEGMENTS=paths.get("segments", ""))
    log = os.path.join(work, "openroad.log")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads),
               "scripts/compare_parasitics.tcl"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=root, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except FileNotFoundError:
        raise CompareError("openroad not found")
    except subprocess.TimeoutExpired:
        raise CompareError(f"openroad did not finish in {arguments.timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("COMPARE "):
            print(line)
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise CompareError(f"openroad stopped with code {result.returncode}, see {log}:\n{tail}")


def read_words(path, width=None):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: missing")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if width is not None and len(words) != width:
                raise CompareError(f"{path}:{number}: expected {width} fields, found '{line.strip()}'")
            rows.append(words)
    return rows


def number(path, word):
    try:
        return float(word)
    except ValueError:
        raise CompareError(f"{path}: '{word}' is not a number")


def read_summary(work):
    path = os.path.join(work, "summary.txt")
    summary = {}
    for words in read_words(path):
        if len(words) < 2:
            raise CompareError(f"{path}: unparsed line '{' '.join(words)}'")
        summary[words[0]] = [number(path, word) for word in words[1:]]
    for key in ("estimated", "extracted", "paths"):
        if key not in summary:
            raise CompareError(f"{path}: no {key} line")
    for key in ("estimated", "extracted"):
        if abs(summary[key][0]) > 1e6:
            raise CompareError(f"{key} timing has no timed setup path (worst slack {summary[key][0]} ps)")
    return summary


def read_endpoints(work, label):
    """Setup slack (ps) of every timing endpoint, None where unconstrained."""
    path = os.path.join(work, f"endpoints_{label}.txt")
    slacks = {}
    for words in read_words(path, 2):
        slacks[unescape(words[0])] = None if words[1] == "INF" else number(path, words[1])
    if not slacks:
        raise CompareError(f"{path}: no endpoints")
    return slacks


def print_endpoints(estimated, extracted, aim, near, count):
    """Extracted against estimated setup slack, endpoint by endpoint."""
    if set(estimated) != set(extracted):
        only = sorted(set(estimated) ^ set(extracted))
        raise CompareError(f"{len(only)} endpoints are timed in one state only, first {' '.join(only[:5])}")
    timed = [name for name in estimated if estimated[name] is not None and extracted[name] is not None]
    one_sided = [name for name in estimated if (estimated[name] is None) != (extracted[name] is None)]
    if one_sided:
        raise CompareError(f"{len(one_sided)} endpoints are constrained in one state only, first {' '.join(one_sided[:5])}")
    if not timed:
        raise CompareError("no endpoint has a setup slack in both states")
    rows = [(name, estimated[name], extracted[name], extracted[name] - estimated[name]) for name in timed]
    close = [row for row in rows if min(row[1], row[2]) < near]
    print(f"\nEndpoints, setup slack at SS (ps): {len(rows)} timed in both states,"
          f" {len(estimated) - len(rows)} unconstrained in both")
    print(f"  {'set':<34} {'count':>6} {'ext<est-' + str(aim):>10} {'ext>est+' + str(aim):>10}"
          f" {'mean':>7} {'min':>7} {'max':>7}")
    for label, members in ((f"all", rows), (f"either slack under {near:g} ps", close)):
        if not members:
            print(f"  {label:<34} {0:>6}")
            continue
        differences = [row[3] for row in members]
        print(f"  {label:<34} {len(members):>6} {sum(d < -aim for d in differences):>10}"
              f" {sum(d > aim for d in differences):>10} {sum(differences) / len(differences):>7.1f}"
              f" {min(differences):>7.1f} {max(differences):>7.1f}")
    print(f"\nEndpoints whose either slack is under {near:g} ps, extraction furthest below the estimate\n"
          f"  {'endpoint':<60} {'estimated':>9} {'extracted':>9} {'diff':>7}")
    for name, est, ext, difference in sorted(close, key=lambda row: row[3])[:count]:
        print(f"  {name:<60} {est:>9.1f} {ext:>9.1f} {difference:>7.1f}")
    print(f"\nWorst extracted endpoints\n  {'endpoint':<60} {'estimated':>9} {'extracted':>9} {'diff':>7}")
    for name, est, ext, difference in sorted(rows, key=lambda row: row[2])[:count]:
        print(f"  {name:<60} {est:>9.1f} {ext:>9.1f} {difference:>7.1f}")


def read_layers(work):
    path = os.path.join(work, "layers.txt")
    values = {words[0]: (number(path, words[2]), number(path, words[1])) for words in read_words(path, 3)}
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        raise CompareError(f"{path}: no value for {' '.join(missing)}")
    return values


def read_lengths(work):
    """Global-route length per layer of every net, from the router's wire-length report."""
    path = os.path.join(work, "lengths.csv")
    rows = read_words(path)
    if not rows:
        raise CompareError(f"{path}: empty")
    header = rows[0]
    columns = {name: header.index(f"{name}_wl") for name in LAYERS if f"{name}_wl" in header}
    if header[:3] != ["tool", "net", "total_wl"] or len(columns) != len(LAYERS):
        raise CompareError(f"{path}: header '{' '.join(header)}' is not the router's per-layer report")
    lengths = {}
    for number_, words in enumerate(rows[1:], 2):
        if len(words) != len(header) or words[0] != "grt:":
            raise CompareError(f"{path}:{number_}: unparsed line '{' '.join(words)}'")
        layers = {layer: number(path, words[column]) for layer, column in columns.items()}
        total = number(path, words[2])
        if abs(sum(layers.values()) - total) > 0.02 + 1e-3 * total:
            raise CompareError(f"{path}:{number_}: layer lengths of {words[1]} do not add up to {total}")
        name = unescape(words[1])
        if name in lengths:
            raise CompareError(f"{path}:{number_}: {words[1]} is a second net named {name}")
        lengths[name] = layers
    return lengths


# TABLES
def ratio(extracted, estimated):
    return f"{extracted / estimated:6.3f}" if estimated > 0 else "   n/a"


def print_totals(title, groups):
    print(f"\n{title}")
    print(f"  {'nets':<22} {'count':>6} {'est C fF':>10} {'ext C fF':>10} {'C ratio':>7}"
          f" {'est R ohm':>11} {'ext R ohm':>11} {'R ratio':>7}")
    for label, nets in groups:
        est_c = sum(net["est_c"] for net in nets)
        ext_c = sum(net["ext_c"] for net in nets)
        est_r = sum(net["est_r"] for net in nets)
        ext_r = sum(net["ext_r"] for net in nets)
        print(f"  {label:<22} {len(nets):>6} {est_c:>10.1f} {ext_c:>10.1f} {ratio(ext_c, est_c):>7}"
              f" {est_r:>11.0f} {ext_r:>11.0f} {ratio(ext_r, est_r):>7}")


def fit_per_layer(nets, layers, key):
    """Least-squares value per um of each layer that best gives the nets' totals."""
    size = len(layers)
    normal = [[sum(net["lengths"][row] * net["lengths"][column] for net in nets) for column in layers]
              + [sum(net["lengths"][row] * net[key] for net in nets)] for row in layers]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda row: abs(normal[row][pivot]))
        if abs(normal[best][pivot]) < 1e-9 * max(1.0, abs(normal[pivot][pivot])):
            raise CompareError(f"the layer fit of {key} is singular at {layers[pivot]}")
        normal[pivot], normal[best] = normal[best], normal[pivot]
        for row in range(size):
            if row != pivot:
                factor = normal[row][pivot] / normal[pivot][pivot]
                normal[row] = [value - factor * above for value, above in zip(normal[row], normal[pivot])]
    return {layer: normal[index][size] / normal[index][index] for index, layer in enumerate(layers)}


def print_layers(nets, flow_values):
    used = [layer for layer in LAYERS if sum(net["lengths"][layer] for net in nets) > 0]
    total_length = sum(net["length"] for net in nets)
    fits = {key: fit_per_layer(nets, used, key) for key in ("est_c", "ext_c", "est_r", "ext_r")}
    print(f"\nBy layer, over {len(nets)} nets: share of global-route length, nets with at least"
          f" {DOMINANT_SHARE:.0%} of their length on the layer, and a least-squares fit of each total"
          " to the per-layer lengths")
    print(f"  {'layer':<5} {'share':>6} {'nets':>5} {'C ratio':>7} {'R ratio':>7}"
          f" {'flow C':>8} {'fit est C':>9} {'fit ext C':>9} {'C ratio':>7}"
          f" {'flow R':>8} {'fit est R':>9} {'fit ext R':>9} {'R ratio':>7}")
    print(f"  {'':<5} {'':>6} {'':>5} {'':>7} {'':>7} {'fF/um':>8} {'fF/um':>9} {'fF/um':>9} {'':>7}"
          f" {'ohm/um':>8} {'ohm/um':>9} {'ohm/um':>9} {'':>7}")
    for layer in used:
        share = sum(net["lengths"][layer] for net in nets) / total_length
        dominant = [net for net in nets if net["lengths"][layer] >= DOMINANT_SHARE * net["length"] > 0]
        c_ratio = ratio(sum(net["ext_c"] for net in dominant), sum(net["est_c"] for net in dominant))
        r_ratio = ratio(sum(net["ext_r"] for net in dominant), sum(net["est_r"] for net in dominant))
        flow_c, flow_r = flow_values[layer]
        print(f"  {layer:<5} {share:>6.1%} {len(dominant):>5} {c_ratio:>7} {r_ratio:>7}"
              f" {flow_c:>8.4f} {fits['est_c'][layer]:>9.4f} {fits['ext_c'][layer]:>9.4f}"
              f" {ratio(fits['ext_c'][layer], fits['est_c'][layer]):>7}"
              f" {flow_r:>8.2f} {fits['est_r'][layer]:>9.2f} {fits['ext_r'][layer]:>9.2f}"
              f" {ratio(fits['ext_r'][layer], fits['est_r'][layer]):>7}")

    # The flow's values scaled by the fitted ratios, and their average over
    # the compared nets' global-route length
    print("\nFlow values scaled by the fitted ratios, per um")
    print(f"  {'layer':<8} {'share':>6} {'flow C fF':>10} {'scaled C':>10} {'flow R ohm':>11} {'scaled R':>10}")
    average = [0.0, 0.0, 0.0, 0.0]
    for layer in used:
        share = sum(net["lengths"][layer] for net in nets) / total_length
        flow_c, flow_r = flow_values[layer]
        scaled_c = flow_c * fits["ext_c"][layer] / fits["est_c"][layer]
        scaled_r = flow_r * fits["ext_r"][layer] / fits["est_r"][layer]
        for index, value in enumerate((flow_c, scaled_c, flow_r, scaled_r)):
            average[index] += share * value
        print(f"  {layer:<8} {share:>6.1%} {flow_c:>10.4f} {scaled_c:>10.4f} {flow_r:>11.2f} {scaled_r:>10.2f}")
    print(f"  {'average':<8} {'':>6} {average[0]:>10.4f} {average[1]:>10.4f} {average[2]:>11.2f} {average[3]:>10.2f}")


def print_lengths(nets):
    print("\nBy global-route length of the net")
    print(f"  {'length um':<12} {'nets':>6} {'path':>5} {'C ratio':>7} {'path C':>7} {'R ratio':>7}"
          f" {'ext C fF/um':>11}")
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        members = [net for net in nets if low <= net["length"] < high]
        if not members:
            continue
        on_paths = [net for net in members if net["on_path"]]
        label = f"{low:g} to {high:g}" if high < 1e9 else f"{low:g} and up"
        length = sum(net["length"] for net in members)
        per_um = f"{sum(net['ext_c'] for net in members) / length:11.3f}" if length > 0 else f"{'n/a':>11}"
        print(f"  {label:<12} {len(members):>6} {len(on_paths):>5}"
              f" {ratio(sum(n['ext_c'] for n in members), sum(n['est_c'] for n in members)):>7}"
              f" {ratio(sum(n['ext_c'] for n in on_paths), sum(n['est_c'] for n in on_paths)):>7}"
              f" {ratio(sum(n['ext_r'] for n in members), sum(n['est_r'] for n in members)):>7} {per_um}")


def print_offenders(nets, count):
    columns = (f"  {'net':<48} {'set':<6} {'length':>7} {'layer':<5} {'est C':>7} {'ext C':>7} {'ratio':>6}"
               f" {'est R':>7} {'ext R':>7} {'ratio':>6}")

    def row(net):
        layer = max(net["lengths"], key=net["lengths"].get) if net["length"] > 0 else "-"
        return (f"  {net['name'][:48]:<48} {'path' if net['on_path'] else 'sample':<6} {net['length']:>7.1f}"
                f" {layer:<5} {net['est_c']:>7.2f} {net['ext_c']:>7.2f} {ratio(net['ext_c'], net['est_c']):>6}"
                f" {net['est_r']:>7.0f} {net['ext_r']:>7.0f} {ratio(net['ext_r'], net['est_r']):>6}")

    print(f"\nWorst offenders by extracted capacitance over the estimate (fF, ohm, um)\n{columns}")
    for net in sorted(nets, key=lambda net: net["est_c"] - net["ext_c"])[:count]:
        print(row(net))
    print(f"\nWorst offenders by extracted resistance over the estimate, nets of 10 um or more\n{columns}")
    longer = [net for net in nets if net["length"] >= 10 and net["est_r"] > 0]
    for net in sorted(longer, key=lambda net: -net["ext_r"] / net["est_r"])[:count]:
        print(row(net))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="database of the global-route stage, or a later one of the same netlist")
    parser.add_argument("spef", help="extracted SPEF of the routed wires of the same netlist")
    parser.add_argument("--segments", help="route segments written by the global-route stage; without them"
                        " the database is routed again")
    parser.add_argument("--estimate", help="Tcl file of trial values, sourced after set_parasitics_estimate")
    parser.add_argument("--paths", type=int, default=200, help="worst extracted setup paths whose nets are compared")
    parser.add_argument("--sample", type=int, default=2000, help="other nets drawn at random")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--worst", type=int, default=12, help="offenders listed")
    parser.add_argument("--aim", type=float, default=15.0, help="ps between an endpoint's estimated and"
                        " extracted setup slack that the endpoint table counts")
    parser.add_argument("--near", type=float, default=100.0, help="ps of setup slack under which an endpoint"
                        " counts as near-critical")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to openroad")
    parser.add_argument("--work", help="folder for openroad's files, a new temporary one if not given")
    parser.add_argument("--csv", help="file for the per-net figures")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    paths = {"database": os.path.abspath(arguments.database), "spef": os.path.abspath(arguments.spef)}
    for name in ("segments", "estimate"):
        if getattr(arguments, name):
            paths[name] = os.path.abspath(getattr(arguments, name))
    extracted = read_spef(paths["spef"])
    print(f"compare_parasitics: {len(extracted)} nets in {paths['spef']}")
    for name, path in paths.items():
        if not os.path.isfile(path):
            raise CompareError(f"{path}: {name} file missing")

    work = os.path.abspath(arguments.work) if arguments.work else tempfile.mkdtemp(prefix="compare_parasitics_")
    os.makedirs(work, exist_ok=True)
    for name in ("summary.txt", "layers.txt", "lengths.csv", "path_nets.txt", "estimate.spef",
                 "endpoints_estimated.txt", "endpoints_extracted.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    run_openroad(root, work, arguments, paths)
    summary = read_summary(work)
    flow_values = read_layers(work)
    lengths = read_lengths(work)
    estimated = read_spef(os.path.join(work, "estimate.spef"))
    endpoints = {label: read_endpoints(work, label) for label in ("estimated", "extracted")}
    path_nets = list(dict.fromkeys(unescape(words[0]) for words in read_words(os.path.join(work, "path_nets.txt"), 1)))

    # NETS
    # Every extracted net must have an estimate and a global route, and every
    # net of the worst paths must be extracted.
    names = set(extracted)
    for label, other in (("estimate", estimated), ("global-route length", lengths)):
        missing = sorted(names - set(other))
        if missing:
            raise CompareError(f"{len(missing)} extracted nets have no {label}, first {' '.join(missing[:5])}")
    missing = [name for name in path_nets if name not in names]
    if missing:
        raise CompareError(f"{len(missing)} nets of the worst paths are not in the SPEF, first {' '.join(missing[:5])}")
    if summary["paths"][0] < arguments.paths:
        raise CompareError(f"only {summary['paths'][0]:.0f} setup paths found, {arguments.paths} wanted")
    path_set = set(path_nets)
    others = sorted(names - path_set)
    if len(others) < arguments.sample:
        raise CompareError(f"{len(others)} other nets, fewer than the {arguments.sample} to draw")
    sample = random.Random(arguments.seed).sample(others, arguments.sample)
    nets = []
    for name in path_nets + sample:
        nets.append({"name": name, "on_path": name in path_set,
                     "est_c": estimated[name]["capacitance"], "ext_c": extracted[name]["capacitance"],
                     "est_r": estimated[name]["resistance"], "ext_r": extracted[name]["resistance"],
                     "lengths": lengths[name], "length": sum(lengths[name].values())})

    # REPORT
    route = f"the route segments {paths['segments']}" if arguments.segments else "a new global route"
    print(f"compare_parasitics: database {paths['database']}, {route}, values of set_parasitics_estimate"
          + (f" and {paths['estimate']}" if arguments.estimate else "") + f", files in {work}")
    print(f"Setup at SS on this database: estimated WNS {summary['estimated'][0]:.1f} ps,"
          f" TNS {summary['estimated'][1]:.1f} ps; extracted WNS {summary['extracted'][0]:.1f} ps,"
          f" TNS {summary['extracted'][1]:.1f} ps")
    print(f"Nets: {len(path_nets)} on the {arguments.paths} worst extracted setup paths (the last at"
          f" {summary['paths'][1]:.1f} ps), {len(sample)} others drawn with seed {arguments.seed}"
          f" from {len(others)}")
    on_path = [net for net in nets if net["on_path"]]
    drawn = [net for net in nets if not net["on_path"]]
    print_totals("Totals, extracted over estimated", [("worst-path nets", on_path), ("sample", drawn),
                                                       ("all compared", nets)])
    print_layers(nets, flow_values)
    print_lengths(nets)
    print_offenders(nets, arguments.worst)
    print_endpoints(endpoints["estimated"], endpoints["extracted"], arguments.aim, arguments.near, arguments.worst)
    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            handle.write("net,set,length_um," + ",".join(f"{layer}_um" for layer in LAYERS)
                         + ",est_c_ff,ext_c_ff,est_r_ohm,ext_r_ohm\n")
            for net in nets:
                handle.write(f"{net['name']},{'path' if net['on_path'] else 'sample'},{net['length']:.3f},"
                             + ",".join(f"{net['lengths'][layer]:.3f}" for layer in LAYERS)
                             + f",{net['est_c']:.4f},{net['ext_c']:.4f},{net['est_r']:.2f},{net['ext_r']:.2f}\n")
        print(f"\ncompare_parasitics: per-net figures in {arguments.csv}")


if __name__ == "__main__":
    try:
        main()
    except CompareError as error:
        print(f"compare_parasitics: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
