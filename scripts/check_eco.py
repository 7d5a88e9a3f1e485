import argparse
import os
import sys

import odb

results = []


def report(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    if not os.path.isfile(path):
        report(False, "load", f"{path} is missing")
        return None
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
        odb.read_lef(database, os.path.join(lef_folder, "asap7_tech_1x_201209.lef"))
        for name in sorted(os.listdir(lef_folder)):
            if name.startswith(("asap7sc7p5t_28_", "fakeram")) and name.endswith(".lef"):
                odb.read_lef(database, os.path.join(lef_folder, name))
        odb.read_def(database.getTech(), path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        report(False, "load", f"{path} holds no design")
        return None
    return chip.getBlock()


def read_banned(path):
    if not os.path.isfile(path):
        report(False, "banned list", f"{path} is missing (make kit-update writes it)")
        return None
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        report(False, "banned list", f"{path} names no cell")
        return None
    return set(names)


# BANNED CELLS
def check_banned(block, banned):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in banned:
            found.setdefault(master, []).append(inst.getName())
    if not found:
        report(True, "banned cells", f"none of the {len(banned)} banned cells is used")
        return
    for master, names in sorted(found.items()):
        report(False, "banned cells", f"{len(names)} instances of {master}, first {names[0]}")


# MACROS
def macros(block):
    places = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            places[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient())
    return places


def check_macros(block, start):
    before = macros(start)
    after = macros(block)
    if not before:
        report(False, "macro place", "the start database holds no macro")
        return
    moved = 0
    for name, place in sorted(before.items()):
        if name not in after:
            report(False, "macro place", f"{name} is missing")
            moved += 1
        elif after[name] != place:
            master, x, y, orient = after[name]
            report(False, "macro place", f"{name} is a {master} at ({x}, {y}) {orient}, "
                                         f"was a {place[0]} at ({place[1]}, {place[2]}) {place[3]}")
            moved += 1
    for name in sorted(set(after) - set(before)):
        report(False, "macro place", f"{name} is not in the start database")
        moved += 1
    if moved == 0:
        report(True, "macro place", f"all {len(before)} macros keep their place and orientation")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the ECO's database, or a DEF")
    parser.add_argument("--start", default="build/flow/stages/9_final.odb")
    parser.add_argument("--banned", default="build/kit_update/banned_cells.txt")
    arguments = parser.parse_args()

    banned = read_banned(arguments.banned)
    start = load(arguments.start)
    block = load(arguments.database)
    if block is not None and banned is not None:
        check_banned(block, banned)
    if block is not None and start is not None:
        check_macros(block, start)

    passed = bool(results) and all(results)
    print("ECO CHECK " + ("PASSED" if passed else "FAILED"))
    sys.exit(0 if passed else 1)


main()
