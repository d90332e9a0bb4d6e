# Copies the wires of the nets that eco/route_held.py routed, and the antenna diodes that it
# added, from its routed DEF into the stage's placed database, then fills the rows and writes
# the result of the stage. Every other net keeps the wire of the placed database, which is
# the released one.
#
# usage: openroad -python -exit eco/splice_routes.py
# Environment: ECO_PLACED_ODB, ECO_ROUTED_DEF, ECO_ROUTED_NETS, ECO_RESULT_ODB, TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, FILL_CELLS.

import os
import sys

import odb
from openroad import Design, Tech

env = os.environ


def fail(text):
    print(f"[ERROR ECO-0020] {text}", flush=True)
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(env["ECO_PLACED_ODB"])
target = design.getBlock()
target_tech = target.getDb().getTech()

scratch_db = odb.dbDatabase.create()
for lef in [env["TECH_LEF"], *env["SC_LEF"].split(), *env.get("ADDITIONAL_LEFS", "").split()]:
    odb.read_lef(scratch_db, lef)
odb.read_def(scratch_db.getTech(), env["ECO_ROUTED_DEF"])
routed = scratch_db.getChip().getBlock()

# Antenna diodes and any other cell that the routing session added
added = 0
for inst in routed.getInsts():
    if target.findInst(inst.getName()) is not None:
        continue
    master = target.getDb().findMaster(inst.getMaster().getName())
    if master is None:
        fail(f"no master {inst.getMaster().getName()} for {inst.getName()}")
    copy = odb.dbInst.create(target, master, inst.getName())
    copy.setOrient(inst.getOrient())
    x, y = inst.getLocation()
    copy.setLocation(x, y)
    copy.setPlacementStatus(inst.getPlacementStatus())
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        target_net = target.findNet(net.getName())
        if target_net is None:
            fail(f"no net {net.getName()} for {inst.getName()}")
        copy.findITerm(iterm.getMTerm().getName()).connect(target_net)
    added += 1


def target_via(via):
    found = target.findVia(via.getName())
    if found is not None:
        return found
    found = odb.dbVia.create(target, via.getName())
    for box in via.getBoxes():
        layer = target_tech.findLayer(box.getTechLayer().getName())
        odb.dbBox.create(found, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return found


def copy_wire(source_net, net):
    old = net.getWire()
    if old is not None:
        odb.dbWire.destroy(old)
    source = source_net.getWire()
    if source is None:
        return
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}
    # The decoder does not hand a patch rectangle to Python, so patches come from the raw
    # wire: an entry of opcode 14 (a rectangle) and three operands, in decoding order.
    patches = [(source.getData(index), source.getData(index + 1), source.getData(index + 2),
                source.getData(index + 3))
               for index in range(source.length()) if source.getOpcode(index) & 0x1F == 14]

    def rule():
        if decoder.peek() == odb.dbWireDecoder.RULE:
            decoder.next()
            found = decoder.getRule()
            return target_tech.findNonDefaultRule(found.getName()) if found is not None else None
        return None

    def layer():
        return target_tech.findLayer(decoder.getLayer().getName())

    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            kind, found_layer = decoder.getWireType(), layer()
            found_rule = rule()
            if found_rule is not None:
                encoder.newPath(found_layer, kind, found_rule)
            else:
                encoder.newPath(found_layer, kind)
        elif op == odb.dbWireDecoder.JUNCTION:
            value, kind, found_layer = decoder.getJunctionValue(), decoder.getWireType(), layer()
            found_rule = rule()
            if found_rule is not None:
                encoder.newPath(junctions[value], kind, found_rule)
            else:
                encoder.newPath(junctions[value], kind)
        elif op == odb.dbWireDecoder.SHORT:
            value, kind, found_layer = decoder.getJunctionValue(), decoder.getWireType(), layer()
            found_rule = rule()
            if found_rule is not None:
                encoder.newPathShort(junctions[value], found_layer, kind, found_rule)
            else:
                encoder.newPathShort(junctions[value], found_layer, kind)
        elif op == odb.dbWireDecoder.VWIRE:
            value, kind, found_layer = decoder.getJunctionValue(), decoder.getWireType(), layer()
            found_rule = rule()
            if found_rule is not None:
                encoder.newPathVirtualWire(junctions[value], found_layer, kind, found_rule)
            else:
                encoder.newPathVirtualWire(junctions[value], found_layer, kind)
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"no tech via {decoder.getTechVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == odb.dbWireDecoder.RECT:
            encoder.addRect(*patches.pop(0))
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = target.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif op == odb.dbWireDecoder.RULE:
            continue
        else:
            fail(f"wire opcode {op} of {source_net.getName()} not handled")
    if patches:
        fail(f"{len(patches)} patches of {source_net.getName()} not decoded")
    encoder.end()


with open(env["ECO_ROUTED_NETS"]) as handle:
    names = [line.strip() for line in handle if line.strip()]
for name in names:
    source_net = routed.findNet(name)
    net = target.findNet(name)
    if source_net is None or net is None:
        fail(f"net {name} missing in the routed DEF or the placed database")
    copy_wire(source_net, net)
print(f"ECO splice: wires of {len(names)} nets and {added} new cells copied", flush=True)

tcl = design.evalTclString
tcl(f"filler_placement {{{env['FILL_CELLS']}}}")
tcl("check_placement")
tcl("global_connect")
if tcl("design_is_routed") != "1":
    fail("the spliced database has unrouted nets")
tcl(f"write_db {env['ECO_RESULT_ODB']}")
