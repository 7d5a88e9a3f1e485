"""Why the kit-update ECO reroutes the nets it does.

Reads the signed-off dcm database (wires as routed) and the ECO's
legalized and repaired database (step 4, wires not yet destroyed), and
sorts every net whose pins changed by the first reason its old wires cannot
stay:

- the net is new, or its pin set changed;
- one of its cells moved or turned;
- on a cell whose master changed in place, the old wire's contact on that
  pin (an M1 shape of its vias or wires that touches the old pin's M1
  shapes) is not found, or does not lie wholly on the new master's M1 pin.

A net that passes every test could keep its wires. This is an analysis for
the ECO note and its run record; the flow does not use it.

Usage: openroad -python -exit -no_init scripts/eco_pin_contacts.py
       START.odb STEP4.odb [OUT_DIR]
The reasons and their counts go to stdout; OUT_DIR gets the net names.
"""
import sys

import odb

if len(sys.argv) < 3:
    raise SystemExit(__doc__)
old_db = odb.dbDatabase.create()
odb.read_db(old_db, sys.argv[1])
old = old_db.getChip().getBlock()
new_db = odb.dbDatabase.create()
odb.read_db(new_db, sys.argv[2])
new = new_db.getChip().getBlock()
out_dir = sys.argv[3] if len(sys.argv) > 3 else None

masters = {m.getName(): m for lib in new_db.getLibs() for m in lib.getMasters()}
old_inst = {i.getName(): (i.getMaster().getName(), tuple(i.getLocation()), i.getOrient())
            for i in old.getInsts()}


def pins(net):
    return sorted((it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms())


old_pins = {n.getName(): pins(n) for n in old.getNets() if not n.isSpecial()}


def pin_rects(master, mterm, inst):
    """The M1 shapes of one pin of master, placed as inst is placed."""
    x, y = inst.getLocation()
    w, h = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    rects = []
    for mpin in master.findMTerm(mterm).getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getName() != "M1":
                continue
            x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            if orient == "R0":
                rects.append((x + x0, y + y0, x + x1, y + y1))
            elif orient == "MX":
                rects.append((x + x0, y + h - y1, x + x1, y + h - y0))
            elif orient == "MY":
                rects.append((x + w - x1, y + y0, x + w - x0, y + y1))
            elif orient == "R180":
                rects.append((x + w - x1, y + h - y1, x + w - x0, y + h - y0))
            else:
                raise SystemExit(f"unexpected orientation {orient} of {inst.getName()}")
    return rects


def touches(a, b):
    return not (a[2] < b[0] or a[0] > b[2] or a[3] < b[1] or a[1] > b[3])


def covered(box, rects):
    """Whether the union of rects covers box."""
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {r[0] for r in rects if x0 < r[0] < x1} | {r[2] for r in rects if x0 < r[2] < x1})
    for a, b in zip(xs, xs[1:]):
        top = y0
        for lo, hi in sorted((r[1], r[3]) for r in rects if r[0] <= a and r[2] >= b):
            if lo > top:
                break
            top = max(top, hi)
        if top < y1:
            return False
    return True


def m1_shapes(net):
    """The M1 shapes of a net's wire: via enclosures and wire segments."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                vx, vy = shape.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M1":
                        shapes.append((box.xMin() + vx, box.yMin() + vy, box.xMax() + vx, box.yMax() + vy))
            elif shape.getTechLayer().getName() == "M1":
                shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


reasons = {}
kept = []
for net in new.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if old_pins.get(name) != pins(net):
        reasons.setdefault("new net or pin set changed", []).append(name)
        continue
    in_place, moved, changed = [], False, False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        before = old_inst.get(inst.getName())
        now = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
        if before == now:
            continue
        changed = True
        if before is None or before[1:] != now[1:]:
            moved = True
            break
        in_place.append((iterm, before[0]))
    if not changed:
        continue
    if moved:
        reasons.setdefault("a cell moved, turned or is new", []).append(name)
        continue
    shapes = m1_shapes(net)
    reason = None
    for iterm, old_master in in_place:
        inst, mterm = iterm.getInst(), iterm.getMTerm().getName()
        old_rects = pin_rects(masters[old_master], mterm, inst)
        new_rects = pin_rects(inst.getMaster(), mterm, inst)
        contacts = [s for s in shapes if any(touches(s, r) for r in old_rects)]
        if not contacts:
            reason = f"no M1 contact on the old {mterm} pin"
            break
        if not all(covered(c, new_rects) for c in contacts):
            reason = f"contact off the new {mterm} pin"
            break
    if reason:
        reasons.setdefault(reason, []).append(name)
    else:
        kept.append(name)

total = sum(len(v) for v in reasons.values()) + len(kept)
print(f"nets with a changed pin: {total}")
for reason, names in sorted(reasons.items(), key=lambda kv: -len(kv[1])):
    print(f"  {len(names):6d}  {reason}")
print(f"  {len(kept):6d}  wires could stay")
if out_dir:
    with open(f"{out_dir}/eco_nets_kept.txt", "w") as f:
        f.write("".join(n + "\n" for n in kept))
    with open(f"{out_dir}/eco_nets_rerouted.txt", "w") as f:
        for reason, names in sorted(reasons.items()):
            f.write("".join(f"{n}\t{reason}\n" for n in names))
