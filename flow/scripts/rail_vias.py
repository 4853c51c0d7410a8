# Rail vias on a routed database. The power grid leaves the M2 rails within a macro's grid halo
# without a via stack to the M5 straps that cross them, so the row just outside an SRAM is fed only
# along its rail from the next stack, up to 24 um away (3.75% drop at the first row above the
# frame buffer in the signoff ir of run 006). This adds the missing stacks, the same vias and M3 pad as
# the grid's own stacks, wherever an M5 strap crosses a rail of its net clear of every macro, and
# removes the wires of the signal nets that come near a new stack so that detailed route redoes them.
#
# openroad -python -no_init -exit rail_vias.py with INPUT, OUTPUT and NETS_FILE (the nets to route
# again, one a line) in the environment.

import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Clearance of a new stack from a macro, and the reach within which a signal wire is routed again
MACRO_CLEARANCE = int(0.30 * dbu)
WIRE_REACH = int(0.06 * dbu)

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin() - MACRO_CLEARANCE, box.yMin() - MACRO_CLEARANCE,
                       box.xMax() + MACRO_CLEARANCE, box.yMax() + MACRO_CLEARANCE))


def in_macro(x, y):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in macros)


def via_name(box):
    via = box.getBlockVia()
    return via.getName() if via else box.getTechVia().getName()


stacks = []
added = 0
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"rail_vias: no net {name}")
    straps, rails, existing = [], [], set()
    template = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = via_name(box)
                for prefix in ("VIA23", "VIA34", "VIA45"):
                    if via.startswith(prefix):
                        centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                        if prefix == "VIA23":
                            existing.add(centre)
                        template.setdefault(prefix, (box.getBlockVia(), centre))
                continue
            layer = box.getTechLayer().getName()
            width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
            if layer == "M5" and height > width:
                straps.append((swire, box))
            elif layer == "M2" and width > height:
                rails.append(box)
            elif layer == "M3" and "M3" not in template:
                template["M3"] = (None, (width, height))
    missing = [key for key in ("VIA23", "VIA34", "VIA45", "M3") if key not in template]
    if missing:
        sys.exit(f"rail_vias: {name} has no {' '.join(missing)} to copy")
    m3 = db.getTech().findLayer("M3")
    pad_w, pad_h = template["M3"][1]
    for swire, strap in straps:
        x = (strap.xMin() + strap.xMax()) // 2
        for rail in rails:
            y = (rail.yMin() + rail.yMax()) // 2
            if not (rail.xMin() <= x <= rail.xMax() and strap.yMin() <= y <= strap.yMax()):
                continue
            if (x, y) in existing or in_macro(x, y):
                continue
            for prefix in ("VIA23", "VIA34", "VIA45"):
                odb.dbSBox_create(swire, template[prefix][0], x, y, "STRIPE")
            odb.dbSBox_create(swire, m3, x - pad_w // 2, y - pad_h // 2, x + pad_w // 2, y + pad_h // 2,
                              "STRIPE")
            existing.add((x, y))
            # footprint of the stack: the widest of its vias
            half_w = max(template[p][0].getBBox().xMax() - template[p][0].getBBox().xMin()
                         for p in ("VIA23", "VIA34", "VIA45")) // 2
            half_h = max(template[p][0].getBBox().yMax() - template[p][0].getBBox().yMin()
                         for p in ("VIA23", "VIA34", "VIA45")) // 2
            stacks.append((x - half_w - WIRE_REACH, y - half_h - WIRE_REACH,
                           x + half_w + WIRE_REACH, y + half_h + WIRE_REACH))
            added += 1
            if os.environ.get("RAIL_VIAS_LIST"):
                print(f"rail_vias: {name} stack at {x / dbu:.3f} {y / dbu:.3f}")
    print(f"rail_vias: {name}: {len(straps)} M5 straps, {len(rails)} M2 rails, {added} stacks so far")

# Signal nets with a wire or via on M2 to M5 near a new stack
layers = {"M2", "M3", "M4", "M5"}
rows = {}
for x1, y1, x2, y2 in stacks:
    rows.setdefault(y1 // 1000, []).append((x1, y1, x2, y2))


def near(x1, y1, x2, y2):
    for key in range(y1 // 1000 - 1, y2 // 1000 + 2):
        for sx1, sy1, sx2, sy2 in rows.get(key, ()):
            if x1 <= sx2 and x2 >= sx1 and y1 <= sy2 and y2 >= sy1:
                return True
    return False


rerouted = []
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    hit = False
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while not hit and paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            # a via counts by its outline on whichever layers it joins
            if shape.isVia() or shape.getTechLayer().getName() in layers:
                if near(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    hit = True
                    break
    if hit:
        rerouted.append(net.getName())
        odb.dbWire_destroy(wire)

with open(os.environ["NETS_FILE"], "w") as out:
    out.write("".join(name + "\n" for name in rerouted))
print(f"rail_vias: {added} via stacks added, {len(rerouted)} signal nets to route again")
odb.write_db(db, os.environ["OUTPUT"])
