"""Routing of the ECO's touched nets alone, in a scratch session (openroad -python).

Every other routed net of the edited DEF becomes a special net whose wires and vias are
special shapes, so the routers keep clear of them and move none. The touched nets are
routed globally and in detail on Metal2 to Metal5, and their wiring is written out for
eco/splice.py. The DEF is read, not the database: special shapes made in a database read
from .odb crashed the detailed router.

    ECO_WORK     folder of eco/overrun.py's edited.def and touched.txt
    ECO_LEFS     technology, cell and SRAM LEF files
    ECO_THREADS  router threads
"""
import json
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wiring import decode  # noqa: E402


def fail(message):
    print(f"eco_route: FAIL: {message}")
    sys.exit(1)


work = os.environ["ECO_WORK"]
threads = int(os.environ.get("ECO_THREADS", "4"))
tech = Tech()
for lef in os.environ["ECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(work, "edited.def"))
block = design.getBlock()
touched = [line.strip() for line in open(os.path.join(work, "touched.txt")) if line.strip()]
names = set()
for name in touched:
    found = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if found is None:
        fail(f"touched net {name} is not in the DEF")
    if found.getWire() is not None:
        fail(f"touched net {name} still has wiring")
    names.add(found.getName())


# held nets as special shapes
def via_origin(shape, via):
    box = via.getBBox()
    return shape.xMin() - box.xMin(), shape.yMin() - box.yMin()


start = time.time()
held = 0
shapes = 0
patches = 0
for held_net in block.getNets():
    if held_net.isSpecial() or held_net.getName() in names:
        continue
    wire = held_net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(held_net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = via_origin(shape, via)
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    # patches, which the path iterator leaves out, from the wire's own calls
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif code == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif code == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            odb.dbSBox_create(special, decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2,
                              point[1] + y2, "NONE")
            shapes += 1
            patches += 1
    odb.dbWire_destroy(wire)
    held_net.setSpecial()
    held += 1
print(f"eco_route: {held} nets held as {shapes} special shapes ({patches} patches) in {time.time() - start:.0f} s")

# blockages from earlier rounds
# A fault that eco/check.tcl finds in the spliced database, and that the held shapes hid
# here, is blocked for the new wiring on its layer in the next round.
blocked = 0
blockage_file = os.path.join(work, "blockages.json")
if os.path.exists(blockage_file):
    for layer, x1, y1, x2, y2 in json.load(open(blockage_file)):
        odb.dbObstruction_create(block, block.getDb().getTech().findLayer(layer), x1, y1, x2, y2)
        blocked += 1
    print(f"eco_route: {blocked} blockages from earlier rounds")

# routing of the touched nets
# The flow's layers and global-route adjustments stand, with its router arguments.
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal Metal2-Metal5")
design.evalTclString("set_global_routing_layer_adjustment Metal2 0.65")
design.evalTclString("set_global_routing_layer_adjustment Metal3 0.5")
design.evalTclString("set_global_routing_layer_adjustment Metal4-Metal5 0.15")
design.evalTclString(f"global_route -congestion_report_file {work}/congestion.rpt -verbose")

# A rerouted net can exceed an antenna ratio where its old wiring did not, and a diode
# would be a new cell, so long runs are broken by layer jumpers in the global routes.
design.evalTclString("repair_antennas -jumper_only -ratio_margin 50")
# The false faults below never clear, so the router stops after 16 passes, not 64.
route_args = f"-output_drc {work}/route_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 16"
if os.environ.get("ECO_ROUTE_ARGS"):
    route_args += " " + os.environ["ECO_ROUTE_ARGS"]
design.evalTclString(f"detailed_route {route_args}")
antenna_nets = design.evalTclString(f"check_antennas -report_file {work}/antennas.rpt")
if os.environ.get("ECO_SCRATCH_DB"):
    odb.write_db(design.getDb(), os.environ["ECO_SCRATCH_DB"])

# wiring out
wiring = {}
for name in sorted(names):
    routed = block.findNet(name)
    wire = routed.getWire()
    if wire is None:
        if any(term.isInputSignal() for term in routed.getITerms()):
            fail(f"{name} has loads and no wiring after routing")
        wiring[name] = []
        continue
    wiring[name] = decode(wire)
json.dump(wiring, open(os.path.join(work, "wiring.json"), "w"))

# Special shapes are single rectangles, so a held wire's end reads as a line end where its
# via pad widens it, and the router reports spacing faults there that the real layout
# does not have. They are listed here, and eco/splice.py checks the spliced database.
violations = 0
if os.path.exists(os.path.join(work, "route_drc.rpt")):
    violations = sum(1 for line in open(os.path.join(work, "route_drc.rpt")) if line.startswith("violation type"))
antennas = [line for line in open(os.path.join(work, "antennas.rpt")) if line.startswith("Net:")]
print(f"eco_route: {len(wiring)} nets routed, {violations} router faults against held shapes, "
      f"{len(antennas)} nets over an antenna ratio")
if antennas:
    fail("antenna ratios exceeded: " + " ".join(line.split()[1] for line in antennas))
