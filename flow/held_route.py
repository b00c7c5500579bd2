# ECO_WORK=DIR ECO_LEFS="..." ECO_THREADS=N openroad -python -exit -no_init flow/held_route.py
import json
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wiring import decode, encode, place_diode  # noqa: E402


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


# boxes round the changed cells on a grid of 10 um bins
# A net with a shape in such a box is routed again with the changed nets, unless it carries
# a clock. A new cell counts every Metal1 and Metal2 shape over it and within 0.2 um beside
# it (flow/eco.tcl places new cells clear of them, so none should be left). A resized or
# moved cell counts Metal1 and Via1 over its footprint, whose wires it may now short, and
# shapes within one Metal2 pitch of its pins, which can block their access. A cell that
# only has pins on other nets counts shapes within that pitch of those pins.
dbu = block.getDbUnitsPerMicron()
bin_size = 10 * dbu
side = dbu // 5
pitch = round(0.48 * dbu)
bins = {}


def add_box(kind, layers, x1, y1, x2, y2):
    for x in range(x1 // bin_size, x2 // bin_size + 1):
        for y in range(y1 // bin_size, y2 // bin_size + 1):
            bins.setdefault((x, y), []).append((kind, layers, x1, y1, x2, y2))


for line in open(os.path.join(work, "changed_cells.txt")):
    fields = line.split()
    if not fields:
        continue
    cell = block.findInst(fields[0])
    if cell is None:
        fail(f"changed cell {fields[0]} is not in the DEF")
    box = cell.getBBox()
    if fields[1] == "new":
        add_box("new", ("Metal1", "Metal2"), box.xMin() - side, box.yMin(), box.xMax() + side, box.yMax())
        continue
    if fields[1] == "placed":
        add_box("placed", ("Metal1",), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        pins = [term for term in cell.getITerms() if term.getNet() is not None and not term.getNet().isSpecial()]
    else:
        pins = [cell.findITerm(name) for name in fields[2:]]
    for term in pins:
        if term is None:
            fail(f"a pin of {fields[0]} is not in the DEF")
        pin_box = term.getBBox()
        add_box(fields[1], ("Metal1", "Metal2"), pin_box.xMin() - pitch, pin_box.yMin() - pitch,
                pin_box.xMax() + pitch, pin_box.yMax() + pitch)
clock_nets = {line.strip() for line in open(os.path.join(work, "clock_nets.txt")) if line.strip()}

# places of earlier rounds' faults
# A pin whose access the held wires crowd faulted again with another neighbour in each
# round (run 035), so every held net with a low shape within 2 um of an earlier fault is
# routed again too.
area_file = os.path.join(work, "fault_areas.json")
if os.path.exists(area_file):
    for layer, x1, y1, x2, y2 in json.load(open(area_file)):
        add_box("area", ("Metal1", "Metal2", "Metal3"), x1 - 2 * dbu, y1 - 2 * dbu, x2 + 2 * dbu, y2 + 2 * dbu)


def changed_cell_under(piece):
    _, bottom, x_min, y_min, x_max, y_max = piece
    for x in range(x_min // bin_size, x_max // bin_size + 1):
        for y in range(y_min // bin_size, y_max // bin_size + 1):
            for kind, layers, x1, y1, x2, y2 in bins.get((x, y), ()):
                if bottom in layers and x_max > x1 and x_min < x2 and y_max > y1 and y_min < y2:
                    return kind
    return None


# held nets named in the faults of earlier rounds, routed again
released = set()
released_file = os.path.join(work, "released.txt")
if os.path.exists(released_file):
    released = {line.strip() for line in open(released_file) if line.strip()}
    for name in released:
        if block.findNet(name) is None or name in clock_nets:
            fail(f"released net {name} is not a non-clock net of the DEF")


# From the second round on, the wiring of the round before stands wherever its check found
# no fault, and the round routes again only the nets that the round before routed and that
# a fault of that round names or passes within 2 um of (Metal1 to Metal3), with the held
# nets that those faults release. When every round routed all of its nets again, each round
# brought faults at new places (run 041: 7, 1 and 6 faults in three rounds).
round_number = int(os.environ.get("ECO_ROUND", "1"))
kept = {}
kept_diodes = []
previous_neighbours = set()
redone_neighbours = set()
if round_number > 1:
    for name in ("round_faults.json", "wiring.json", "diodes.json", "neighbours.txt"):
        if not os.path.exists(os.path.join(work, name)):
            fail(f"no {name} of round {round_number - 1}")
    last = json.load(open(os.path.join(work, "round_faults.json")))
    if last.get("round") != round_number - 1:
        fail(f"round_faults.json is not round {round_number - 1}'s")
    fault_nets = set(last["nets"])
    reach = 2 * dbu
    fault_boxes = [(x1 - reach, y1 - reach, x2 + reach, y2 + reach) for _, x1, y1, x2, y2 in last["boxes"]]
    previous = json.load(open(os.path.join(work, "wiring.json")))
    previous_neighbours = {line.strip() for line in open(os.path.join(work, "neighbours.txt")) if line.strip()}
    for name, calls in sorted(previous.items()):
        routed = block.findNet(name)
        if routed is None or name in clock_nets:
            fail(f"{name} of round {round_number - 1} is not a non-clock net of the DEF")
        # a neighbour's wiring in the DEF is the routed database's, not the round's
        if routed.getWire() is not None:
            odb.dbWire_destroy(routed.getWire())
        redo = name in fault_nets
        if not redo and calls:
            try:
                wire = encode(block, routed, calls)
            except ValueError as error:
                fail(f"{name}: {error}")
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while not redo and paths.getNextPath(path):
                while paths.getNextShape(piece):
                    _, bottom, x_min, y_min, x_max, y_max = wire_shape(piece.shape)
                    if bottom in ("Metal1", "Metal2", "Metal3") and any(
                            x_max > x1 and x_min < x2 and y_max > y1 and y_min < y2
                            for x1, y1, x2, y2 in fault_boxes):
                        redo = True
                        break
            if redo:
                odb.dbWire_destroy(wire)
        if redo:
            names.add(name)
            if name in previous_neighbours:
                redone_neighbours.add(name)
        else:
            kept[name] = calls
            names.discard(name)
    # the round before's diodes stay where every net that they join keeps its wiring
    for diode in json.load(open(os.path.join(work, "diodes.json"))):
        if not all(name in kept for name in diode["pins"].values()):
            continue
        try:
            place_diode(design.getDb(), block, diode)
        except ValueError as error:
            fail(str(error))
        kept_diodes.append(diode)
    if not names:
        fail(f"round {round_number} has no net to route")
    print(f"held_route: round {round_number} keeps {len(kept)} nets of round {round_number - 1} and "
          f"{len(kept_diodes)} of its diodes, and routes {len(names)} again "
          f"({len(redone_neighbours)} of them neighbours)")


# supply nets, which flow/splice_faults.py blocks as it blocks clock nets
with open(os.path.join(work, "supply_nets.txt"), "w") as out:
    out.write("".join(net.getName() + "\n" for net in block.getNets() if net.isSpecial()))

# every other net held as special shapes
# Patches are not returned by the path iterator, so they are read from the wire's own
# calls. Left out, the router drew a short across one of them.
start = time.time()
held = 0
shapes = 0
patches = 0
neighbours = []
reasons = {}
for held_net in block.getNets():
    if held_net.isSpecial() or held_net.getName() in names:
        continue
    wire = held_net.getWire()
    if wire is None:
        if held_net.getName() in kept:
            continue
        if held_net.getITermCount() + held_net.getBTermCount() > 1:
            fail(f"{held_net.getName()} is neither routed nor changed")
        continue
    pieces = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            pieces.append(wire_shape(piece.shape))
    reason = "released" if held_net.getName() in released and held_net.getName() not in kept else None
    if reason is None and held_net.getName() not in clock_nets and held_net.getName() not in kept:
        reason = next((kind for kind in map(changed_cell_under, pieces) if kind), None)
    if reason:
        odb.dbWire_destroy(wire)
        neighbours.append(held_net.getName())
        reasons[reason] = reasons.get(reason, 0) + 1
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
# Kept and redone neighbours of earlier rounds stay neighbours, so that the splice replaces
# their wiring in the database and the check counts their faults as the round's.
with open(os.path.join(work, "neighbours.txt"), "w") as out:
    out.write("".join(name + "\n" for name in sorted(set(neighbours) | previous_neighbours)))
print(f"held_route: {held} nets held as {shapes} special shapes ({patches} patches) in {time.time() - start:.0f} s, "
      f"{len(neighbours)} held nets routed again ({reasons.get('new', 0)} over new cells, "
      f"{reasons.get('placed', 0)} over resized or moved cells, {reasons.get('pins', 0)} at pins on other nets, "
      f"{reasons.get('released', 0)} released by earlier faults, {reasons.get('area', 0)} near them)")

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

# Antennas are repaired on the global routes, by layer jumpers and then diodes, with a margin
# of 50%. Diodes added after detailed routing needed a second detailed_route, which took
# the router's faults from 49 to 95 and ran a stubborn-tile pass. The plain fill goes in
# after the splice, so the rows have room for the diodes.
# Every other cell is locked for the diodes' legalization, which otherwise stopped on a
# trunk buffer that it could not place (DPL-0017).
cells_before = {cell.getName() for cell in block.getInsts()}
locked = [cell for cell in block.getInsts() if cell.getPlacementStatus() == "PLACED"]
for cell in locked:
    cell.setPlacementStatus("LOCKED")
design.evalTclString("repair_antennas -ratio_margin 50")
for cell in locked:
    cell.setPlacementStatus("PLACED")

# Cells more than 20 um from every guide of the routed nets are left out of this session,
# because pin access of every cell took 7 minutes of each detailed_route call. The wiring
# alone goes back, so the database keeps them.
reach = 20 * dbu
near = set()
for name in names:
    for guide in block.findNet(name).getGuides():
        box = guide.getBox()
        for x in range((box.xMin() - reach) // bin_size, (box.xMax() + reach) // bin_size + 1):
            for y in range((box.yMin() - reach) // bin_size, (box.yMax() + reach) // bin_size + 1):
                near.add((x, y))
cells_total = 0
far = []
for cell in block.getInsts():
    cells_total += 1
    if any(term.getNet() is not None and term.getNet().getName() in names for term in cell.getITerms()):
        continue
    box = cell.getBBox()
    if not any((x, y) in near for x in range(box.xMin() // bin_size, box.xMax() // bin_size + 1)
               for y in range(box.yMin() // bin_size, box.yMax() // bin_size + 1)):
        far.append(cell)
for cell in far:
    odb.dbInst_destroy(cell)
print(f"held_route: {len(far)} of {cells_total} cells far from the guides left out of the session")

# The faults against held shapes stop falling after the fourth pass, and a stubborn-tile
# pass, which took 20 minutes, follows any pass from the fifth on that does not lower
# them, so the router stops after the fifth pass, not 64.
# Each round routes with a seed of its own.
seed = int(os.environ.get("ECO_ROUND", "1"))
route_command = f"detailed_route -output_drc {work}/route_drc.rpt -or_seed {seed} -verbose 1 -droute_end_iter 4"
design.evalTclString(route_command)

# A net still over an antenna ratio gets a diode and a second detailed_route.
if int(design.evalTclString("check_antennas") or 0) > 0:
    for cell in block.getInsts():
        if cell.getPlacementStatus() == "PLACED":
            cell.setPlacementStatus("LOCKED")
    design.evalTclString("repair_antennas")
    design.evalTclString(route_command)
design.evalTclString(f"check_antennas -report_file {work}/antennas.rpt")
diodes = []
for cell in block.getInsts():
    if cell.getName() in cells_before:
        continue
    x, y = cell.getLocation()
    diodes.append({"name": cell.getName(), "master": cell.getMaster().getName(), "x": x, "y": y,
                   "orient": cell.getOrient(), "pins": {term.getMTerm().getName(): term.getNet().getName()
                                                        for term in cell.getITerms() if term.getNet() is not None
                                                        and not term.getNet().isSpecial()}})
json.dump(kept_diodes + diodes, open(os.path.join(work, "diodes.json"), "w"))
print(f"held_route: routing took {time.time() - start:.0f} s, {len(diodes)} diodes placed")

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
for name, calls in kept.items():
    if name in wiring:
        fail(f"{name} is both kept and routed again")
    wiring[name] = calls
json.dump(wiring, open(os.path.join(work, "wiring.json"), "w"))

# A held wire is a single rectangle, so its end reads as a line end where the via pad
# widens it in the real layout, and the router reports spacing faults there that the
# spliced database does not have. Faults and antennas are counted here and judged there.
violations = 0
if os.path.exists(os.path.join(work, "route_drc.rpt")):
    violations = sum(1 for line in open(os.path.join(work, "route_drc.rpt")) if line.startswith("violation type"))
antennas = [line.split()[1] for line in open(os.path.join(work, "antennas.rpt")) if line.startswith("Net:")]
print(f"held_route: {len(wiring) - len(kept)} nets routed, {len(kept)} kept, {violations} router faults against held shapes, "
      f"{len(antennas)} nets over an antenna ratio")
