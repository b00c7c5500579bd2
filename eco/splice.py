"""Wiring of the touched nets into the edited database (openroad -python eco/splice.py).

Replays eco/route.py's wiring of each touched net through the wire encoder, checks that
the result reads back as the same calls, and writes the database for eco/check.tcl and
the flow's final report and GDS steps.

    ECO_WORK     folder of edited.odb and wiring.json
    ECO_RESULTS  folder of the written 6_1_fill.odb and 6_1_fill.sdc
    ECO_SDC      release 1.1's 6_final.sdc
"""
import json
import os
import shutil
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wiring import decode, encode  # noqa: E402


def fail(message):
    print(f"eco_splice: FAIL: {message}")
    sys.exit(1)


work = os.environ["ECO_WORK"]
results = os.environ["ECO_RESULTS"]
os.makedirs(results, exist_ok=True)
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(work, "edited.odb"))
block = design.getBlock()
wiring = json.load(open(os.path.join(work, "wiring.json")))

calls_total = 0
for name, calls in sorted(wiring.items()):
    wire_net = block.findNet(name)
    if wire_net is None:
        fail(f"no net {name} in the edited database")
    if wire_net.getWire() is not None:
        fail(f"{name} is still wired in the edited database")
    if not calls:
        continue
    try:
        wire = encode(block, wire_net, calls)
    except ValueError as error:
        fail(f"{name}: {error}")
    if decode(wire) != calls:
        fail(f"{name}: the spliced wiring reads back differently")
    calls_total += len(calls)
print(f"eco_splice: {len(wiring)} nets wired with {calls_total} encoder calls, each read back unchanged")

# boxes around every spliced net, for eco/check.tcl
margin = 3 * block.getDbUnitsPerMicron()
with open(os.path.join(work, "boxes.txt"), "w") as boxes:
    for index, (name, calls) in enumerate(sorted(wiring.items())):
        xs = [call[1] for call in calls if call[0] in ("point", "point_ext")]
        ys = [call[2] for call in calls if call[0] in ("point", "point_ext")]
        if xs:
            boxes.write(f"{index} {min(xs) - margin} {min(ys) - margin} {max(xs) + margin} {max(ys) + margin}\n")

odb.write_db(design.getDb(), os.path.join(results, "6_1_fill.odb"))
shutil.copyfile(os.environ["ECO_SDC"], os.path.join(results, "6_1_fill.sdc"))
