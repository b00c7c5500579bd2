# ECO_WORK=DIR ECO_RESULTS=DIR openroad -python -exit -no_init flow/splice.py
import json
import os
import shutil
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wiring import decode, encode, place_diode  # noqa: E402


def fail(message):
    print(f"splice: FAIL: {message}")
    sys.exit(1)


work = os.environ["ECO_WORK"]
results = os.environ["ECO_RESULTS"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(work, "edited.odb"))
block = design.getBlock()
wiring = json.load(open(os.path.join(work, "wiring.json")))
neighbours = {line.strip() for line in open(os.path.join(work, "neighbours.txt")) if line.strip()}

# diodes of the routing session, placed and connected as there
for diode in json.load(open(os.path.join(work, "diodes.json"))):
    try:
        place_diode(design.getDb(), block, diode)
    except ValueError as error:
        fail(str(error))

# wiring of the changed nets and of the nets over changed cells, each read back
calls_total = 0
for name, calls in sorted(wiring.items()):
    wire_net = block.findNet(name)
    if wire_net is None:
        fail(f"no net {name} in the edited database")
    if wire_net.getWire() is not None:
        if name not in neighbours:
            fail(f"{name} is still wired in the edited database")
        odb.dbWire_destroy(wire_net.getWire())
    if not calls:
        continue
    try:
        wire = encode(block, wire_net, calls)
    except ValueError as error:
        fail(f"{name}: {error}")
    if decode(wire) != calls:
        fail(f"{name}: the spliced wiring reads back differently")
    calls_total += len(calls)
print(f"splice: {len(wiring)} nets wired ({len(neighbours)} of them over changed cells) with {calls_total} encoder calls, "
      "each read back unchanged")

# plain fill, and supplies for every new cell
# global_connect skips a cell marked do not touch, so those cells are freed for it.
fill_cells = open(os.path.join(work, "fill_cells.txt")).read().split()
design.evalTclString(f"filler_placement {{{' '.join(fill_cells)}}}")
kept = [cell for cell in block.getInsts() if cell.isDoNotTouch()]
for cell in kept:
    cell.setDoNotTouch(False)
design.evalTclString("global_connect")
for cell in kept:
    cell.setDoNotTouch(True)
design.evalTclString("check_placement -verbose")

odb.write_db(design.getDb(), os.path.join(results, "6_1_fill.odb"))
shutil.copyfile(os.path.join(work, "edited.sdc"), os.path.join(results, "6_1_fill.sdc"))
