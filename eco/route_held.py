# Routing of an ECO's changed nets with every other wire held, in a scratch session.
#
# The incremental detailed router rips up and reroutes neighbours of the changed nets and the
# clock trunks, whatever their wire type or dont_touch flag. Here the placed database of the
# stage is read from its DEF, and the held nets (ECO_HOLD: every net outside the change, or
# only the clock nets) become special nets whose shapes are their routed wires, so that the
# router sees them as fixed. Held nets whose wires lie on a new cell or over one of its pins
# are routed with the change. Nets that are neither held nor changed keep their wires, and
# the router may move them. eco/splice_routes.py then copies the wires of every net that was
# routed or moved here into the stage's database.
#
# usage: openroad -python -exit eco/route_held.py
# Environment: ECO_PLACED_DEF, ECO_ROUTE_NETS (one net name a line), ECO_ROUTE_CELLS (new or
# changed cells, one name a line), ECO_ROUTED_DEF, ECO_ROUTED_NETS (written: every net that
# was routed here), ECO_REPORT_PREFIX, TECH_LEF, SC_LEF, ADDITIONAL_LEFS, FASTROUTE_TCL,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, DETAILED_ROUTE_END_ITERATION,
# MAX_REPAIR_ANTENNAS_ITER_DRT, ECO_THREADS, ECO_HOLD (all or clock).

import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

env = os.environ


def fail(text):
    print(f"[ERROR ECO-0010] {text}", flush=True)
    sys.exit(1)


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


tech = Tech()
for lef in [env["TECH_LEF"], *env["SC_LEF"].split(), *env.get("ADDITIONAL_LEFS", "").split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["ECO_PLACED_DEF"])
block = design.getBlock()
tcl = design.evalTclString
tcl(f"set_thread_count {int(env['ECO_THREADS'])}")

route = set(read_names(env["ECO_ROUTE_NETS"]))
cells = read_names(env["ECO_ROUTE_CELLS"])
for name in route:
    if block.findNet(name) is None:
        fail(f"no net {name} in the placed DEF")

hold = env["ECO_HOLD"]
if hold not in ("all", "clock"):
    fail(f"ECO_HOLD is {hold}, not all or clock")


def holdable(net):
    return hold == "all" or net.getSigType() == "CLOCK"


def signature(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return tuple(items)
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            items.append((op, tuple(decoder.getPoint())))
        elif op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            items.append((op, decoder.getLayer().getName()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            items.append((op, decoder.getTechVia().getName()))
        elif op == odb.dbWireDecoder.VIA:
            items.append((op, decoder.getVia().getName()))
        else:
            items.append((op,))


# Shapes of every routed net that may be held, in a grid of 10 um bins
BIN = 10000
shapes_of = {}
grid = defaultdict(list)
for net in block.getNets():
    if net.isSpecial() or net.getName() in route or not holdable(net):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    items = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                if via is not None:
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    block_via = box.getVia()
                    layers = {block_via.getBottomLayer().getName(), block_via.getTopLayer().getName()}
                x, y = box.getViaXY()
                items.append(("via", box.getTechVia(), box.getVia(), x, y, layers,
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            else:
                layer = box.getTechLayer()
                items.append(("box", layer, None, 0, 0, {layer.getName()},
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    shapes_of[net.getName()] = items
    for item in items:
        x0, y0, x1, y1 = item[6]
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                grid[(bx, by)].append((net.getName(), item))


def overlapping(box, layers, margin):
    x0, y0, x1, y1 = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
    found = set()
    for bx in range(x0 // BIN, x1 // BIN + 1):
        for by in range(y0 // BIN, y1 // BIN + 1):
            for name, item in grid.get((bx, by), ()):
                if not (item[5] & layers):
                    continue
                a0, b0, a1, b1 = item[6]
                if a0 < x1 and a1 > x0 and b0 < y1 and b1 > y0:
                    found.add(name)
    return found


# Released nets in the way: Metal1 on a new or changed cell, or Metal2 over one of its pins
in_the_way = set()
for name in cells:
    inst = block.findInst(name)
    if inst is None:
        fail(f"no cell {name} in the placed DEF")
    box = inst.getBBox()
    in_the_way |= overlapping((box.xMin(), box.yMin(), box.xMax(), box.yMax()), {"Metal1"}, 0)
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        rect = iterm.getBBox()
        in_the_way |= overlapping((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                                  {"Metal1", "Metal2", "Via1"}, 240)
print(f"ECO route: {len(route)} changed nets, {len(in_the_way)} released nets in the way of "
      f"{len(cells)} new or changed cells", flush=True)
route |= in_the_way

# The held nets become special wiring; the others keep their wires, whose signature tells
# afterwards whether the router moved them.
held = 0
free = {}
for net in block.getNets():
    name = net.getName()
    if net.isSpecial():
        continue
    wire = net.getWire()
    if name in route:
        if wire is not None:
            odb.dbWire.destroy(wire)
        continue
    if wire is None:
        continue
    if not holdable(net):
        free[name] = signature(wire)
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    for kind, first, block_via, x, y, layers, box in shapes_of[name]:
        if kind == "via":
            if first is not None:
                odb.dbSBox.create(swire, first, x, y, "NONE")
            else:
                odb.dbSBox.create(swire, block_via, x, y, "NONE")
        else:
            odb.dbSBox.create(swire, first, box[0], box[1], box[2], box[3], "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"ECO route: {held} nets held as special wiring ({hold}), {len(route)} to route, "
      f"{len(free)} free with their wires", flush=True)

prefix = env["ECO_REPORT_PREFIX"]
tcl(f"source {env['FASTROUTE_TCL']}")
tcl(f"global_route -congestion_report_file {prefix}_congestion.rpt -verbose")
route_args = (f"-output_drc {prefix}_drc.rpt -droute_end_iter {env['DETAILED_ROUTE_END_ITERATION']} "
              f"-verbose 1")
tcl(f"detailed_route {route_args}")
rounds = 0
while tcl("check_antennas") not in ("0", "") and rounds < int(env["MAX_REPAIR_ANTENNAS_ITER_DRT"]):
    tcl("repair_antennas")
    tcl(f"detailed_route {route_args}")
    rounds += 1
tcl(f"check_antennas -report_file {prefix}_antennas.log")
if tcl("design_is_routed") != "1":
    fail("the held routing left unrouted nets")

moved = 0
for name, before in free.items():
    wire = block.findNet(name).getWire()
    if wire is None or signature(wire) != before:
        route.add(name)
        moved += 1
print(f"ECO route: the router moved the wires of {moved} free nets", flush=True)
with open(env["ECO_ROUTED_NETS"], "w") as handle:
    for name in sorted(route):
        handle.write(name + "\n")
tcl(f"write_def {env['ECO_ROUTED_DEF']}")
print(f"ECO route: routed {len(route)} nets in {rounds} antenna rounds", flush=True)
