"""Targets of dcm that sign-off does not measure, run by openroad -python on a database."""

import argparse
import json
import sys

import odb

# The specification's targets
LIMITS = {
    "slvt_share_max_pct": 28.0,
    "start_utilization_max_pct": 52.0,
    "aspect_ratio": 1.4,
    "aspect_ratio_window": 0.02,
}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

results = []


def report(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--limits", help="JSON file whose entries replace the built-in limits")
    arguments = parser.parse_args()
    limits = dict(LIMITS)
    if arguments.limits:
        with open(arguments.limits) as handle:
            limits.update(json.load(handle))

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()

    # VT SHARE
    # Logic cells only: taps, fillers and decaps carry no function.
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(PHYSICAL_ONLY):
            continue
        flavor = name.rsplit("_", 1)[-1]
        if flavor not in counts:
            report(False, "cell flavor", f"{inst.getName()} is a {name}, of no known flavor")
            continue
        counts[flavor] += 1
    total = sum(counts.values())
    if total == 0:
        report(False, "cells", "no logic cells in the database")
    else:
        share = 100.0 * counts["SL"] / total
        report(share <= limits["slvt_share_max_pct"], "SLVT share",
               f"{share:.2f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}),"
               f" at most {limits['slvt_share_max_pct']}%")

    # OUTLINE
    # The outline is the one of the RTL freeze, which sign-off holds by its
    # die area goal, so the netlist's starting utilization in it is judged
    # only against the kit update's ceiling. The floorplan stage stores it.
    stored = odb.dbDoubleProperty.find(block, "start_utilization")
    if stored is None:
        report(False, "starting utilization", "the database holds no start_utilization property")
    else:
        value = stored.getValue()
        report(value <= limits["start_utilization_max_pct"], "starting utilization",
               f"{value:.2f}%, at most {limits['start_utilization_max_pct']}%")
    core = block.getCoreArea()
    ratio = core.dx() / core.dy()
    report(abs(ratio - limits["aspect_ratio"]) <= limits["aspect_ratio_window"], "aspect ratio",
           f"core {core.dx() / 1000:.3f} x {core.dy() / 1000:.3f} um, {ratio:.3f} to 1")

    print("TARGET CHECK " + ("PASSED" if results and all(results) else "FAILED"))
    sys.exit(0 if results and all(results) else 1)


main()
