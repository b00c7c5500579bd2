# ECO_WORK=DIR ECO_LEFS="..." ECO_THREADS=N openroad -python -exit -no_init flow/held_route.py
import json
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wiring import decode  # noqa: E402


def fail(message):
    print(f"held_route: FAIL: {message}")
    sys.exit(1)


# The DEF is read, not the database: special shapes made in a database read from .odb
# crashed the detailed router.
work = os.environ["ECO_WORK"]
threads = int(os.environ["ECO_THREADS"])
tech = Tech()
for lef in os.environ["ECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(work, "edited.def"))
block = design.getBlock()

names = set()
for name in (line.strip() for line in open(os.path.join(work, "touched.txt"))):
    if not name:
        continue
    found = block.findNet(name)
    if found is None:
        fail(f"changed net {name} is not in the DEF")
    if found.getWire() is not None:
        fail(f"changed net {name} still has wiring")
    names.add(found.getName())
if not names:
    fail("touched.txt names no net")


# a wire shape as (via or layer, bottom layer name, xMin, yMin, xMax, yMax), copied, since
# the path iterator reuses its shape
def wire_shape(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return via, via.getBottomLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    layer = shape.getTechLayer()
    return layer, layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


# changed cells on a grid of 10 um bins
# A cell that the round placed or connected anew lies under wires that were routed with
# the old cells, and its pins can be reached only through them: held, they left shorts at
# the pins of the new cells. Every other net with a Metal1 or Metal2 shape over such a cell
# is routed again, unless it carries a clock (flow/eco.tcl moves new cells off clock wires).
dbu = block.getDbUnitsPerMicron()
bin_size = 10 * dbu
margin = dbu // 4
bins = {}
for line in open(os.path.join(work, "changed_cells.txt")):
    if not line.strip():
        continue
    cell = block.findInst(line.split()[0])
    if cell is None:
        fail(f"changed cell {line.split()[0]} is not in the DEF")
    box = cell.getBBox()
    area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    for x in range(area[0] // bin_size, area[2] // bin_size + 1):
        for y in range(area[1] // bin_size, area[3] // bin_size + 1):
            bins.setdefault((x, y), []).append(area)
clock_nets = {line.strip() for line in open(os.path.join(work, "clock_nets.txt")) if line.strip()}


def over_changed_cell(piece):
    _, bottom, x_min, y_min, x_max, y_max = piece
    if bottom not in ("Metal1", "Metal2"):
        return False
    for x in range(x_min // bin_size, x_max // bin_size + 1):
        for y in range(y_min // bin_size, y_max // bin_size + 1):
            for x1, y1, x2, y2 in bins.get((x, y), ()):
                if x_max > x1 and x_min < x2 and y_max > y1 and y_min < y2:
                    return True
    return False


# every other net held as special shapes
# Patches are not returned by the path iterator, so they are read from the wire's own
# calls. Left out, the router drew a short across one of them.
start = time.time()
held = 0
shapes = 0
patches = 0
neighbours = []
for held_net in block.getNets():
    if held_net.isSpecial() or held_net.getName() in names:
        continue
    wire = held_net.getWire()
    if wire is None:
        continue
    pieces = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            pieces.append(wire_shape(piece.shape))
    if held_net.getName() not in clock_nets and any(over_changed_cell(shape) for shape in pieces):
        odb.dbWire_destroy(wire)
        neighbours.append(held_net.getName())
        continue
    special = odb.dbSWire_create(held_net, "ROUTED")
    for shape, bottom, x_min, y_min, x_max, y_max in pieces:
        if isinstance(shape, odb.dbTechLayer):
            odb.dbSBox_create(special, shape, x_min, y_min, x_max, y_max, "NONE")
        else:
            box = shape.getBBox()
            odb.dbSBox_create(special, shape, x_min - box.xMin(), y_min - box.yMin(), "NONE")
        shapes += 1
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
names.update(neighbours)
with open(os.path.join(work, "neighbours.txt"), "w") as out:
    out.write("".join(name + "\n" for name in sorted(neighbours)))
print(f"held_route: {held} nets held as {shapes} special shapes ({patches} patches) in {time.time() - start:.0f} s, "
      f"{len(neighbours)} nets over changed cells routed again")

# blockages from earlier rounds
# A fault that flow/splice_check.tcl found in the spliced database, and that the held
# shapes hid here, is blocked for the new wiring on its layer.
blockage_file = os.path.join(work, "blockages.json")
if os.path.exists(blockage_file):
    blockages = json.load(open(blockage_file))
    for layer, x1, y1, x2, y2 in blockages:
        odb.dbObstruction_create(block, block.getDb().getTech().findLayer(layer), x1, y1, x2, y2)
    print(f"held_route: {len(blockages)} blockages from earlier rounds")

# routing of the changed nets
start = time.time()
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal Metal2-Metal5")
design.evalTclString("set_global_routing_layer_adjustment Metal2 0.65")
design.evalTclString("set_global_routing_layer_adjustment Metal3 0.5")
design.evalTclString("set_global_routing_layer_adjustment Metal4-Metal5 0.15")
design.evalTclString(f"global_route -congestion_report_file {work}/congestion.rpt -verbose")

# A diode would need a site among placed cells and routed Metal1, so a net over an antenna
# ratio gets layer jumpers in its global route instead.
design.evalTclString("repair_antennas -jumper_only -ratio_margin 50")

# The faults against held shapes below stop falling after about six passes, so the
# router stops after 8, not 64.
design.evalTclString(f"detailed_route -output_drc {work}/route_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 8")
design.evalTclString(f"check_antennas -report_file {work}/antennas.rpt")
print(f"held_route: routing took {time.time() - start:.0f} s")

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

# A held wire is a single rectangle, so its end reads as a line end where the via pad
# widens it in the real layout, and the router reports spacing faults there that the
# spliced database does not have. Faults and antennas are counted here and judged there.
violations = 0
if os.path.exists(os.path.join(work, "route_drc.rpt")):
    violations = sum(1 for line in open(os.path.join(work, "route_drc.rpt")) if line.startswith("violation type"))
antennas = [line.split()[1] for line in open(os.path.join(work, "antennas.rpt")) if line.startswith("Net:")]
print(f"held_route: {len(wiring)} nets routed, {violations} router faults against held shapes, "
      f"{len(antennas)} nets over an antenna ratio")
