"""Which wires the kit-update ECO's route changed.

Reads the signed-off dcm database (START), the ECO's step-4 database
(wires as dcm routed them, none destroyed yet) and its routed step-5
database, and sorts every signal net:

- changed: its pins changed between START and step 4 (the nets whose wires
  the route stage destroys, as ``changed_nets`` in flow/kit_eco_common.tcl
  finds them), with how many of them the route left without a wire;
- kept: every other net, split into those whose wire is the same in step 4
  and step 5 (same opcodes and values, entry by entry) and those whose
  wire the route changed.

The ECO route may reroute a kept net in its repair iterations, where the
net is at a marker; this counts how many it did. It is an analysis for the
ECO note and the run record; the flow does not use it.

Usage: openroad -python -exit -no_init scripts/eco_kept_wires.py
       START.odb STEP4.odb ROUTED.odb [OUT_DIR]
The counts go to stdout; OUT_DIR gets the names of the kept nets that the
route changed.
"""
import os
import sys

import odb

if len(sys.argv) < 4:
    raise SystemExit(__doc__)


# read_db aborts the whole process on a file that is not a database, so the
# file header is checked first (as in scripts/floorplan_picture.py).
DATABASE_HEADER = b"EHTABDAN"


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"eco_kept_wires: {path} is not a file")
    with open(path, "rb") as handle:
        if handle.read(len(DATABASE_HEADER)) != DATABASE_HEADER:
            raise SystemExit(f"eco_kept_wires: {path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise SystemExit(f"eco_kept_wires: {path} holds no design")
    return db, db.getChip().getBlock()


def signature(net):
    """As net_signature in flow/kit_eco_common.tcl: every pin's cell, pin,
    place, orientation and master."""
    result = []
    for it in net.getITerms():
        inst = it.getInst()
        result.append((inst.getName(), it.getMTerm().getName(), tuple(inst.getLocation()),
                       inst.getOrient(), inst.getMaster().getName()))
    return sorted(result)


def wire_data(net):
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


_, start = read(sys.argv[1])
step4_db, step4 = read(sys.argv[2])
routed_db, routed = read(sys.argv[3])
out_dir = sys.argv[4] if len(sys.argv) > 4 else None

start_sig = {n.getName(): signature(n) for n in start.getNets() if not n.isSpecial()}
step4_nets = {n.getName(): n for n in step4.getNets() if not n.isSpecial()}

changed = changed_unwired = 0
kept = kept_same = kept_unwired = kept_lost = 0
kept_changed = []
for net in routed.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    before = step4_nets.get(name)
    if before is None:
        raise SystemExit(f"eco_kept_wires: net {name} of the routed database is not in step 4")
    after_wire = wire_data(net)
    if name not in start_sig or start_sig[name] != signature(before):
        changed += 1
        changed_unwired += after_wire is None
        continue
    kept += 1
    before_wire = wire_data(before)
    if after_wire is None:
        if before_wire is None:
            kept_unwired += 1
        else:
            kept_lost += 1
        continue
    if before_wire == after_wire:
        kept_same += 1
        continue
    kept_changed.append(name)

print(f"signal nets in the routed database: {changed + kept}")
print(f"changed nets (pins changed since the dcm database): {changed}, "
      f"{changed_unwired} of them without a wire after the route")
print(f"kept nets: {kept}; wire unchanged: {kept_same}; wire changed by the route: "
      f"{len(kept_changed)}; wire lost in the route: {kept_lost}; "
      f"no wire before or after (nothing to route): {kept_unwired}")
if out_dir:
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "kept_nets_changed.txt"), "w") as handle:
        for name in kept_changed:
            handle.write(name + "\n")
if changed + kept == 0:
    raise SystemExit("eco_kept_wires: no signal net read")
