#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCALE = 1.1
SCALED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SPAN = f"{SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]}"
BANNED_PREFIXES = ("AOI", "OAI")
BANNED_INPUTS = 4


class KitError(Exception):
    pass


def fail(path, number, message):
    raise KitError(f"{path}:{number}: {message}" if number else f"{path}: {message}")


def number_or_none(token):
    try:
        value = float(token)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


# WHAT THE FLOW READS
def flow_clock_layer():
    path = ROOT / "flow" / "common.tcl"
    layer = re.search(r"^\s*set_wire_rc -clock -layer (\S+)\s*$", path.read_text(), re.M)
    if not layer:
        fail(path, 0, "set_parasitics_estimate sets no clock wire layer")
    return layer.group(1)


def flow_libraries(platform):
    path = ROOT / "flow" / "common.tcl"
    text = path.read_text()
    processes = re.search(r"dict get \{([^}]*)\} \$corner", text)
    flavors = re.search(r"foreach vt \{([^}]*)\}", text)
    groups = re.search(r"foreach \{group release\} \{([^}]*)\}", text)
    template = "asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release"
    if not (processes and flavors and groups and template in text):
        fail(path, 0, "read_corner_libraries does not list its libraries in the form this script reads")
    processes = processes.group(1).split()[1::2]
    pairs = groups.group(1).split()
    libraries = []
    for process in processes:
        for flavor in flavors.group(1).split():
            for group, release in zip(pairs[::2], pairs[1::2]):
                name = f"asap7sc7p5t_{group}_{flavor}VT_{process}_nldm_{release}"
                libraries.append({"process": process, "flavor": flavor, "group": group,
                                  "path": platform / "lib" / "NLDM" / name})
    return libraries


# LIBERTY
COMMENT = re.compile(r"/\*.*?\*/", re.S)
STRING = re.compile(r'"(?:[^"\\]|\\.)*"', re.S)
PLAIN_STRING = re.compile(r'"\w*"')
STATEMENT = re.compile(r"(\w+)\s*\(([^(){}]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}]*);")
CELL_NAME = re.compile(r"([A-Za-z0-9]+?)(x(?:p\d+|\d+(?:p\d+)?))([A-Za-z]*)_ASAP7_75t_([A-Z]+)")


def read_liberty(path):
    if not path.is_file():
        fail(path, 0, "library missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    # Comments and strings other than plain names are emptied but keep their
    # newlines, so that line numbers stay right and no brace inside a string
    # is counted.
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    text = STRING.sub(lambda match: match.group(0) if PLAIN_STRING.fullmatch(match.group(0))
                      else '""' + "\n" * match.group(0).count("\n"), text)

    cells = {}
    stack = []
    cell = None
    groups = 0
    for match in STATEMENT.finditer(text):
        kind, argument, close, attribute, value = match.groups()
        if kind:
            groups += 1
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                name = argument.strip().strip('"').strip()
                if name in cells:
                    fail(path, text.count("\n", 0, match.start()) + 1, f"cell {name} defined twice")
                cell = cells[name] = {"inputs": 0, "ff": False, "bus": False}
            elif cell is not None and len(stack) == 3:
                if kind == "ff":
                    cell["ff"] = True
                elif kind in ("bus", "bundle"):
                    cell["bus"] = True
        elif close:
            if not stack:
                fail(path, text.count("\n", 0, match.start()) + 1, "unbalanced '}'")
            if stack.pop() == "cell" and len(stack) == 1:
                cell = None
        elif attribute == "direction" and cell is not None and stack[-1:] == ["pin"] and len(stack) == 3:
            if value.strip() == "input":
                cell["inputs"] += 1
    if stack:
        fail(path, 0, f"{len(stack)} groups left open at the end")
    if groups != text.count("{"):
        fail(path, 0, f"{text.count('{') - groups} group headers could not be read")
    if not cells:
        fail(path, 0, "no cells")
    return cells


# BANNED CELLS
def family_set(libraries, process, flavor):
    families = {}
    for library in libraries:
        if library["process"] != process or library["flavor"] != flavor:
            continue
        for name, cell in library["cells"].items():
            match = CELL_NAME.fullmatch(name)
            by_name = name.startswith(BANNED_PREFIXES)
            if not match:
                if cell["ff"] or by_name:
                    fail(library["path"], 0, f"cannot split {name} into family and drive")
                continue
            family, drive, tail, suffix = match.groups()
            if suffix != flavor:
                fail(library["path"], 0, f"{name} is not of flavor {flavor}")
            if not (cell["ff"] or by_name):
                continue
            if tail:
                fail(library["path"], 0, f"cannot split {name} into family and drive")
            if cell["bus"]:
                fail(library["path"], 0, f"{name} has bus pins, so its inputs cannot be counted")
            strength = float(drive[1:].replace("p", ".")) if drive[1] != "p" else float("0." + drive[2:])
            families.setdefault(family, []).append(
                {"name": name, "drive": drive, "strength": strength, "ff": cell["ff"],
                 "inputs": cell["inputs"], "group": library["group"]})

    banned = {}
    for family, members in sorted(families.items()):
        flops = {member["ff"] for member in members}
        inputs = {member["inputs"] for member in members}
        if len(flops) > 1:
            fail(f"{process} {flavor}", 0, f"family {family} mixes flops and other cells")
        if not flops.pop():
            if len(inputs) > 1:
                fail(f"{process} {flavor}", 0, f"family {family} has members with {sorted(inputs)} inputs")
            if inputs.pop() != BANNED_INPUTS:
                continue
        members.sort(key=lambda member: member["strength"])
        if len(members) > 1 and members[0]["strength"] == members[1]["strength"]:
            fail(f"{process} {flavor}", 0, f"family {family} has two smallest drives")
        banned[family] = {"cell": members[0], "kept": [member["drive"] for member in members[1:]]}
    return banned


def ban_summary(banned):
    return {family: (entry["cell"]["name"], tuple(entry["kept"])) for family, entry in banned.items()}


# EXTRACTION RULES
class RulesReader:
    def __init__(self, path):
        if not path.is_file():
            fail(path, 0, "rules file missing")
        self.path = path
        self.lines = path.read_text().splitlines()
        self.index = 0
        self.changed = {}

    def next(self):
        while self.index < len(self.lines):
            self.index += 1
            tokens = self.lines[self.index - 1].split()
            if tokens:
                return self.index, tokens
        return len(self.lines), None

    def expect(self, words, what):
        number, tokens = self.next()
        if tokens != words.split():
            found = " ".join(tokens) if tokens else "the end of the file"
            fail(self.path, number, f"expected '{words}' ({what}), found '{found}'")
        return number

    def number(self, token, number):
        value = number_or_none(token)
        if value is None:
            fail(self.path, number, f"'{token}' is not a number")
        return value


def read_dist(reader, width, resistance_only, scale, counts):
    number, tokens = reader.next()
    if not (tokens and len(tokens) == 5 and tokens[:2] == ["DIST", "count"] and tokens[3] == "width"
            and tokens[2].isdigit()):
        found = " ".join(tokens) if tokens else "the end of the file"
        fail(reader.path, number, f"expected 'DIST count N width W', found '{found}'")
    if abs(reader.number(tokens[4], number) - width) > 1e-9:
        fail(reader.path, number, f"table width {tokens[4]} is not the width table's {width:g}")
    for _ in range(int(tokens[2])):
        number, tokens = reader.next()
        if not tokens or len(tokens) != 4:
            found = " ".join(tokens) if tokens else "the end of the file"
            fail(reader.path, number, f"expected a row of four numbers, found '{found}'")
        values = [reader.number(token, number) for token in tokens]
        # A RESOVER row holds two neighbor spacings, a third column that is 0
        # or the first spacing again, and the resistance, so it stays whole.
        # Other rows hold the spacing, the coupling, the fringe (the diagonal
        # coupling under DIAGUNDER) and a resistance.
        counts["resistance kept"] += 1
        if resistance_only:
            continue
        if not scale:
            counts["capacitance kept"] += 2
            continue
        for column in (1, 2):
            if values[column] == 0:
                counts["capacitance zero"] += 1
            else:
                tokens[column] = format(values[column] * SCALE, ".6g")
                counts["capacitance scaled"] += 1
        reader.changed[number] = " ".join(tokens)
    reader.expect("END DIST", "end of the table")


def read_pattern(reader, metal, name, pattern, headers, scale, counts):
    reader.expect(f"Metal {metal} {pattern}", f"the {pattern} section of {name}")
    number, tokens = reader.next()
    if not (tokens and len(tokens) >= 4 and tokens[:2] == ["WIDTH", "Table"] and tokens[3] == "entries:"
            and tokens[2].isdigit() and len(tokens) == 4 + int(tokens[2])):
        found = " ".join(tokens) if tokens else "the end of the file"
        fail(reader.path, number, f"expected 'WIDTH Table N entries: W...', found '{found}'")
    widths = [reader.number(token, number) for token in tokens[4:]]
    for header in headers:
        reader.expect(f"Metal {metal} {header}", f"{pattern} table of {name}")
        for width in widths:
            read_dist(reader, width, pattern == "RESOVER", scale, counts)
    return widths


def read_rules(path, layer_names):
    reader = RulesReader(path)
    reader.expect("Extraction Rules for OpenRCX", "title line")
    number, tokens = reader.next()
    if tokens != ["DIAGMODEL", "ON"]:
        fail(path, number, f"expected 'DIAGMODEL ON', found '{' '.join(tokens or [])}'; "
                           "only the diagonal model without DIAG_WIDTH and DIAG_DIST tables is read")
    number, tokens = reader.next()
    if not (tokens and len(tokens) == 2 and tokens[0] == "LayerCount" and tokens[1].isdigit()):
        fail(path, number, f"expected 'LayerCount N', found '{' '.join(tokens or [])}'")
    layer_count = int(tokens[1])
    number, tokens = reader.next()
    if not (tokens and tokens[0] == "DensityRate" and len(tokens) >= 2 and tokens[1].isdigit()
            and len(tokens) == 2 + int(tokens[1])):
        fail(path, number, f"expected 'DensityRate N rate...', found '{' '.join(tokens or [])}'")
    models = int(tokens[1])

    counts = {}
    widths = {}
    for model in range(models):
        reader.expect(f"DensityModel {model}", f"start of density model {model}")
        for metal in range(1, layer_count + 1):
            name = layer_names[metal - 1] if metal <= len(layer_names) else f"metal {metal}"
            layer_counts = counts.setdefault(name, dict.fromkeys(
                ("capacitance scaled", "capacitance zero", "capacitance kept", "resistance kept"), 0))
            scale = name in SCALED_LAYERS
            below = range(metal)
            above = range(metal + 1, layer_count + 1)
            widths[metal] = read_pattern(reader, metal, name, "RESOVER",
                                         [f"RESOVER {index}" for index in below], scale, layer_counts)
            read_pattern(reader, metal, name, "OVER", [f"OVER {index}" for index in below], scale, layer_counts)
            read_pattern(reader, metal, name, "UNDER", [f"UNDER {index}" for index in above], scale, layer_counts)
            read_pattern(reader, metal, name, "DIAGUNDER", [f"DIAGUNDER {index}" for index in above],
                         scale, layer_counts)
            if 1 < metal < layer_count:
                headers = [f"OVER {under} UNDER {over}" for under in range(1, metal) for over in above]
                read_pattern(reader, metal, name, "OVERUNDER", headers, scale, layer_counts)
        reader.expect(f"END DensityModel {model}", f"end of density model {model}")
    number, tokens = reader.next()
    if tokens:
        fail(path, number, f"unexpected '{' '.join(tokens)}' after the last density model")
    return reader, layer_count, widths, counts


# ROUTING LAYERS
def routing_layers(platform):
    lefs = sorted((platform / "lef").glob("*tech*.lef"))
    if len(lefs) != 1:
        fail(platform / "lef", 0, f"expected one technology LEF, found {len(lefs)}")
    layers = []
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", lefs[0].read_text(), re.M | re.S):
        if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
            if not width:
                fail(lefs[0], 0, f"routing layer {name} has no WIDTH")
            layers.append((name, float(width.group(1))))
    return lefs[0], layers


def check_layers(rules_path, lef, layers, layer_count, widths):
    if layer_count != len(layers):
        fail(rules_path, 0, f"LayerCount {layer_count}, but {lef} has {len(layers)} routing layers")
    for metal, (name, width) in enumerate(layers, 1):
        if widths[metal] and abs(widths[metal][0] - width) > 1e-9:
            fail(rules_path, 0, f"metal {metal} starts its width table at {widths[metal][0]:g}, "
                                f"not the {width:g} of {name}")
    first = tuple(layer[0] for layer in layers[:len(SCALED_LAYERS)])
    if first != SCALED_LAYERS:
        fail(lef, 0, f"the first routing layers are {' '.join(first)}, not {' '.join(SCALED_LAYERS)}")


# WIRE ESTIMATES
def read_estimates(path, layers=None, wires=None):
    """Read set_layer_rc and set_wire_rc lines; a later file overrides what
    an earlier one set, as sourcing it after the first does in the flow."""
    if not path.is_file():
        fail(path, 0, "file missing")
    base = layers is not None
    layers = dict(layers or {})
    wires = dict(wires or {})
    seen = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        layer = re.fullmatch(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        wire = re.fullmatch(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
        if layer:
            target, values = layers, layer.groups()
        elif wire:
            target, values = wires, wire.groups()
        elif re.fullmatch(r"set_layer_rc -via \S+ -resistance \S+", line):
            continue
        else:
            fail(path, number, f"unparsed line '{line}'")
        for token in values[1:]:
            if number_or_none(token) is None:
                fail(path, number, f"'{token}' is not a number")
        if values[0] in seen:
            fail(path, number, f"{values[0]} set twice")
        seen.add(values[0])
        target[values[0]] = values[1:]
    missing = [name for name in SCALED_LAYERS + ("signal", "clock") if name not in layers and name not in wires]
    if missing and not base:
        fail(path, 0, f"no value for {' '.join(missing)}")
    return layers, wires


def scaled(token):
    return format(float(token) * SCALE, ".5E")


# OUTPUT
def write_outputs(build, sources, libraries, banned, notes, reader, counts, layers, wires, clock_layer):
    build.mkdir(parents=True, exist_ok=True)
    stamp = "Generated by scripts/kit_update.py from the installed kit; not to be edited."

    names = sorted(entry["cell"]["name"] for flavor in banned.values() for entry in flavor.values())
    (build / "banned_cells.txt").write_text("".join(f"{name}\n" for name in names))
    (build / "banned_cells.tcl").write_text(
        f"# {stamp}\nset kit_update_banned_cells {{\n" + "".join(f"  {name}\n" for name in names) + "}\n")

    lines = list(reader.lines)
    for number, text in reader.changed.items():
        lines[number - 1] = text
    (build / "rcx_patterns.rules").write_text("\n".join(lines) + "\n")

    estimate = [f"# {stamp}", "# Source after the platform's setRC.tcl and flow/wire_rc.tcl; the via values stay."]
    for name in SCALED_LAYERS:
        resistance, capacitance = layers[name]
        estimate.append(f"set_layer_rc -layer {name} -resistance {resistance} -capacitance {scaled(capacitance)}")
    for kind in ("signal", "clock"):
        resistance, capacitance = wires[kind]
        estimate.append(f"set_wire_rc -{kind} -resistance {resistance} -capacitance {scaled(capacitance)}")
    resistance, capacitance = layers[clock_layer]
    estimate.append(f"# The flow estimates clock wires on {clock_layer}, so its value comes last.")
    estimate.append(f"set_wire_rc -clock -resistance {resistance} -capacitance {scaled(capacitance)}")
    (build / "estimate.tcl").write_text("\n".join(estimate) + "\n")

    summary = [stamp, "", "Sources (sha256, first 16 digits):"]
    summary += [f"  {digest(path)}  {path}" for path in sources]
    summary += ["", f"Banned cells: {len(names)}"]
    for library in libraries:
        summary.append(f"  {library['group']} {library['flavor']}: {len(library['banned'])}")
    summary += ["", *notes, "", f"Extraction rules, capacitance x{SCALE} on {SPAN}:"]
    for name, layer_counts in counts.items():
        summary.append(f"  {name}: " + ", ".join(f"{value} {key}" for key, value in layer_counts.items()))
    summary += ["", "Estimates:"] + [f"  {line}" for line in estimate if not line.startswith("#")]
    (build / "summary.txt").write_text("\n".join(summary) + "\n")
    return names


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="folder that receives the generated files")
    parser.add_argument("--platform", type=Path, default=Path(flow_home) / "platforms" / "asap7" if flow_home else None)
    parser.add_argument("--rules", type=Path, help="extraction rules in place of the platform's")
    parser.add_argument("--estimates", type=Path, help="wire estimates in place of the platform's setRC.tcl")
    parser.add_argument("--wire-rc", type=Path, default=Path(__file__).resolve().parent.parent / "flow" / "wire_rc.tcl",
                        help="the flow's own wire values, read after the platform's")
    arguments = parser.parse_args()

    try:
        if arguments.platform is None or not arguments.platform.is_dir():
            raise KitError(f"no ASAP7 platform at {arguments.platform} (set FLOW_HOME or --platform)")
        platform = arguments.platform
        rules_path = arguments.rules or platform / "rcx_patterns.rules"
        estimates_path = arguments.estimates or platform / "setRC.tcl"

        # EXTRACTION RULES
        lef, layers = routing_layers(platform)
        reader, layer_count, widths, counts = read_rules(rules_path, [layer[0] for layer in layers])
        check_layers(rules_path, lef, layers, layer_count, widths)
        print(f"kit_update: {rules_path}, capacitance x{SCALE} on {SPAN}")
        for name, layer_counts in counts.items():
            print(f"  {name:4} " + ", ".join(f"{value:5} {key}" for key, value in layer_counts.items()))

        # WIRE ESTIMATES
        layer_rc, wire_rc = read_estimates(estimates_path)
        # The flow sources its own fitted values after the platform's.
        layer_rc, wire_rc = read_estimates(arguments.wire_rc, layer_rc, wire_rc)
        clock_layer = flow_clock_layer()
        if clock_layer not in layer_rc:
            raise KitError(f"{estimates_path}: no value for {clock_layer}, the flow's clock wire layer")

        # BANNED CELLS
        libraries = flow_libraries(platform)
        for library in libraries:
            library["cells"] = read_liberty(library["path"])
        processes = list(dict.fromkeys(library["process"] for library in libraries))
        flavors = list(dict.fromkeys(library["flavor"] for library in libraries))
        banned = {}
        for flavor in flavors:
            sets = {process: family_set(libraries, process, flavor) for process in processes}
            first = processes[0]
            for process in processes[1:]:
                if ban_summary(sets[process]) != ban_summary(sets[first]):
                    difference = set(ban_summary(sets[process]).items()) ^ set(ban_summary(sets[first]).items())
                    raise KitError(f"flavor {flavor}: {process} and {first} libraries give different bans: "
                                   f"{sorted(difference)}")
            banned[flavor] = sets[first]

        print(f"kit_update: banned cells, read from {' '.join(processes)} (the same in each)")
        reported = [library for library in libraries if library["process"] == processes[0]]
        for library in reported:
            library["banned"] = sorted(entry["cell"]["name"] for entry in banned[library["flavor"]].values()
                                       if entry["cell"]["group"] == library["group"])
            print(f"  {library['group']:6} {library['flavor']:2} {len(library['banned']):2}  "
                  + " ".join(library["banned"]))
        notes = []
        families = {}
        for flavor, entries in banned.items():
            for family, entry in entries.items():
                families.setdefault((family, entry["cell"]["drive"], tuple(entry["kept"])), []).append(flavor)
        for (family, drive, kept), family_flavors in sorted(families.items()):
            where = "" if family_flavors == flavors else f" ({' '.join(family_flavors)} only)"
            if kept:
                notes.append(f"{family}: {drive} banned, {' '.join(kept)} left{where}")
            else:
                notes.append(f"{family}: {drive} is its only drive, so the whole family is banned{where}")
        print("kit_update: families")
        for note in notes:
            print(f"  {note}")

        sources = [rules_path, estimates_path, arguments.wire_rc, lef] + [library["path"] for library in libraries]
        names = write_outputs(arguments.build, sources, reported, banned, notes, reader, counts,
                              layer_rc, wire_rc, clock_layer)
    except KitError as error:
        print(f"kit_update: ERROR: {error}", file=sys.stderr)
        return 1
    print(f"kit_update: {len(names)} banned cells, rules and estimates written to {arguments.build}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
