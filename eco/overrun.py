"""Search overrun as a stream break, on spare cells (openroad -python eco/overrun.py).

Maps the change of eco/10-rtl.patch onto the spare groups of release 1.1's sign-off
database: the search's busy flag and the overrun term near the search, the break and the
SEARCH_OVERRUN bit near the sequencer, and bit 6 of the STATUS read near the read mux.
No cell is added, removed, moved or resized. Writes the edited database with the wiring
of every touched net removed, a DEF of it for the routing session, the touched nets with
their reasons, and a change record.

    ECO_START_DB  release 1.1's 6_final.odb
    ECO_WORK      output folder
"""
import json
import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"eco: FAIL: {message}")
    sys.exit(1)


start_db = os.environ["ECO_START_DB"]
work = os.environ["ECO_WORK"]
os.makedirs(work, exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(start_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def inst(name):
    found = block.findInst(name) or block.findInst(escaped(name))
    if found is None:
        fail(f"no instance {name}")
    return found


def net(name):
    found = block.findNet(name) or block.findNet(escaped(name))
    if found is None:
        fail(f"no net {name}")
    return found


def centre(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver(wire_net):
    for term in wire_net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def pin_net(instance_name, pin):
    term = inst(instance_name).findITerm(pin)
    if term is None or term.getNet() is None:
        fail(f"{instance_name}/{pin} is not connected")
    return term.getNet().getName().replace("\\[", "[").replace("\\]", "]")


def expect(condition, what):
    if not condition:
        fail(f"the database is not release 1.1's: {what}")


# taps on release 1.1's netlist
# Each tapped net is checked against the logic that release 1.1's synthesis built, so the
# script stops on any other database.
stream_break = net("_131775_")
stream_break_driver = driver(stream_break)
expect(stream_break_driver is not None and stream_break_driver.getInst().getName() == "_207399_",
       "_131775_ (stream_break) is driven by the inverter _207399_")
stream_break_n = pin_net("_207399_", "A")
expect(stream_break_n == "_131773_", "_207399_ inverts _131773_")
expect(pin_net("_207397_", "A1") == "rx_in_reset" and pin_net("_207397_", "C1") == "sample_dropped"
       and pin_net("_207397_", "B2") == "u_sequencer.stream_live", "_131773_ = ~stream_break (a221oi _207397_)")
expect(pin_net("_321635_", "A1") == "_131773_", "stream_live's next state reads ~stream_break at _321635_/A1")
expect(pin_net("_207401_", "B") == "_131775_" and pin_net("_207585_", "A") == "_131775_",
       "stream_break loads _207401_/B and _207585_/A")
expect(pin_net("_319860_", "A") == "u_sequencer.region_clocked[0]" and pin_net("_319860_", "Y") == "_076591_",
       "_076591_ = ~region_clocked[SEARCH]")
expect(pin_net("u_sequencer.sticky[5]$_DFF_PN0_", "D") == "_140311_"
       and pin_net("_216413_", "A2") == "_131990_", "_131990_ = clear_status, read by the sticky bits")
expect(pin_net("_207610_", "A") == "u_sequencer.u_clear_status.toggle_sync", "clear_status compares the toggle copies")
expect(pin_net("_200735_", "A") == "flush" and pin_net("_200733_", "A") == "dec_valid"
       and pin_net("_200735_", "B") == "_125383_", "_125385_ = dec_valid & ~flush (search_valid)")
expect(pin_net("u_search.level_start$_DFF_PN0_", "D") == "_125392_", "_125392_ = evaluate, level_start's data")
expect(pin_net("u_search.u_divider.done$_DFF_PN0_", "Q") == "u_search.decide", "u_search.decide is the divider's done")
expect(pin_net("_227771_", "Y") == "_150457_" and pin_net("place29519", "A") == "_150457_"
       and pin_net("_228107_", "B1") == "core_status[5]" and pin_net("_228107_", "B2") == "net29519",
       "net29519 selects STATUS (read_word 8) for core_status[5]")
expect(pin_net("_228083_", "A2") == "_150758_" and len(net("_150758_").getITerms()) == 2,
       "_150758_ is the OR of part of read_data[6]'s terms, read only by _228083_/A2")
expect(pin_net("_228085_", "Y") == pin_net("u_axi_slave.s_axi_rdata[6]$_DFFE_PN0P_", "D"),
       "_228083_ and _228085_ load s_axi_rdata[6]")


# spare cells
def spare(group, kind):
    name = f"spare_{group}_{kind}"
    cell = inst(name)
    for term in cell.getITerms():
        if term.isOutputSignal() and term.getNet() is not None and len(term.getNet().getITerms()) > 1:
            fail(f"{name} is already used")
        if term.isInputSignal() and term.getMTerm().getName() != "CLK":
            tie = driver(term.getNet()) if term.getNet() is not None else None
            if tie is None or not tie.getInst().getMaster().getName().startswith("sg13g2_tie"):
                fail(f"{name}/{term.getMTerm().getName()} is not tied")
    return cell


# nearest copy of a signal on its buffer tree
# A buffered signal has several nets of one value. The load goes on the copy whose pins,
# with the new one, span the smallest bounding box, because the whole net is routed
# again: the copy with the nearest pin can be a trunk of the tree over 1 mm long. A copy
# that already drives 8 loads, the kit's fanout limit, is passed over.
def tree_nets(root):
    found = []
    pending = [net(root)]
    while pending:
        current = pending.pop()
        found.append(current)
        for term in current.getITerms():
            master = term.getInst().getMaster().getName()
            if term.isInputSignal() and master.startswith("sg13g2_buf_"):
                for out in term.getInst().getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        pending.append(out.getNet())
    return found


def nearest_copy(root, cell):
    x, y = centre(cell)
    best = None
    for candidate in tree_nets(root):
        if sum(1 for term in candidate.getITerms() if term.isInputSignal()) >= 8:
            continue
        points = [centre(term.getInst()) for term in candidate.getITerms()]
        xs = [px for px, _ in points]
        ys = [py for _, py in points]
        span = max(xs + [x]) - min(xs + [x]) + max(ys + [y]) - min(ys + [y])
        key = (span, len(points), candidate.getName())
        if best is None or key < best[0]:
            best = (key, candidate.getName())
    return best[1]


# reset of the nearest register of a unit with an asynchronous reset, on a net below the
# fanout limit
def nearest_reset(prefix, cell):
    x, y = centre(cell)
    best = None
    for other in block.getInsts():
        name = other.getName()
        if not name.startswith(prefix) or "$_DFF" not in name or "_PN" not in name.split("$_DFF")[1]:
            continue
        term = other.findITerm("RESET_B")
        if term is None or term.getNet() is None:
            continue
        tie = driver(term.getNet())
        if tie is not None and tie.getInst().getMaster().getName().startswith("sg13g2_tie"):
            continue
        if sum(1 for load in term.getNet().getITerms() if load.isInputSignal()) >= 8:
            continue
        px, py = centre(other)
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, term.getNet().getName())
    return best[1]


# groups
# 48 is on the search's gated tree, between evaluate, decide and flush, and holds busy.
# search_valid arrives late, at its nor2 beside group 34, so busy, an early register
# output, crosses to 34 and meets it there before any of search_valid's buffers: from
# the deepest copy near group 48 the break path missed setup by 1.75 ns (run 030). The
# buffer of group 34 drives the run of about 280 um to group 35, on the ungated branch
# beside the sequencer's break logic, where the inverter of size 4 drives the break.
# Group 36 lies beside clear_status and the STATUS read mux. The new term joins the read
# mux's second OR (_150758_): the first one's driver has held Metal2 over its output pin,
# and three routing rounds on it ended in shorts. Both flip-flops of group 35
# have their clock net's Metal2 over Q, so the SEARCH_OVERRUN flip-flop comes from 36.
SEARCH_GROUP = "48"
TURN_GROUP = "34"
SEQUENCER_GROUP = "35"
READ_GROUP = "36"

busy = spare(SEARCH_GROUP, "dfrbpq_0")
busy_hold = spare(SEARCH_GROUP, "nor2_0")
busy_next = spare(SEARCH_GROUP, "a21o_0")
overrun_n = spare(TURN_GROUP, "nand2_0")
overrun_drive = spare(TURN_GROUP, "buf_0")
overrun = spare(SEQUENCER_GROUP, "nor2_0")
break_n = spare(SEQUENCER_GROUP, "nor2_1")
break_gate = spare(SEQUENCER_GROUP, "inv_2")
overrun_seen_n = spare(SEQUENCER_GROUP, "inv_1")
status = spare(READ_GROUP, "dfrbpq_1")
status_n = spare(READ_GROUP, "inv_0")
status_next = spare(READ_GROUP, "o21ai_0")
status_read = spare(READ_GROUP, "a21o_0")

for flop, tree in ((busy, "clk_search_tree"), (status, "clock_ungated")):
    clock = flop.findITerm("CLK").getNet()
    if clock is None or tree not in clock.getName():
        fail(f"{flop.getName()} is not on the {tree} tree")

# connections: (cell, pin, net, reason)
# A net named here that does not exist is a new net of the change.
plan = [
    (busy_hold, "A", nearest_copy("flush", busy_hold), "flush clears busy"),
    (busy_hold, "B", nearest_copy("u_search.decide", busy_hold), "decide clears busy"),
    (busy_hold, "Y", "eco_busy_hold", "busy kept unless flush or decide"),
    (busy_next, "A1", "eco_busy", "busy kept"),
    (busy_next, "A2", "eco_busy_hold", "busy kept"),
    (busy_next, "B1", nearest_copy("_125392_", busy_next), "evaluate sets busy"),
    (busy_next, "X", "eco_busy_next", "busy next state"),
    (busy, "D", "eco_busy_next", "busy next state"),
    (busy, "RESET_B", nearest_reset("u_search.", busy), "rst_core_n clears busy"),
    (busy, "Q", "eco_busy", "busy flag"),
    (overrun_n, "A", "eco_busy", "overrun while busy"),
    (overrun_n, "B", "_125385_", "search_valid while busy, at its source"),
    (overrun_n, "Y", "eco_overrun_n", "search overrun, inverted"),
    (overrun_drive, "A", "eco_overrun_n", "search overrun, first half"),
    (overrun_drive, "X", "eco_overrun_n_far", "search overrun, second half"),
    (overrun, "A", "eco_overrun_n_far", "search overrun"),
    (overrun, "B", "_076591_", "taken after a gated edge of the search region"),
    (overrun, "Y", "eco_overrun_seen", "overrun_seen"),
    (break_n, "A", "_131775_", "release 1.1 stream_break"),
    (break_n, "B", "eco_overrun_seen", "overrun breaks the stream"),
    (break_n, "Y", "eco_stream_break_n", "new ~stream_break"),
    (break_gate, "A", "eco_stream_break_n", "new stream_break"),
    (break_gate, "Y", "eco_stream_break", "new stream_break"),
    (inst("_321635_"), "A1", "eco_stream_break_n", "stream_live reads the new ~stream_break"),
    (inst("_207401_"), "B", "eco_stream_break", "abort and accept read the new stream_break"),
    (inst("_207585_"), "A", "eco_stream_break", "flush_pending reads the new stream_break"),
    (overrun_seen_n, "A", "eco_overrun_seen", "overrun_seen"),
    (overrun_seen_n, "Y", "eco_overrun_seen_n", "~overrun_seen"),
    (status_n, "A", "eco_search_overrun", "SEARCH_OVERRUN"),
    (status_n, "Y", "eco_search_overrun_n", "~SEARCH_OVERRUN"),
    (status_next, "A1", "eco_search_overrun_n", "SEARCH_OVERRUN kept"),
    (status_next, "A2", "_131990_", "kept unless clear_status"),
    (status_next, "B1", "eco_overrun_seen_n", "overrun sets SEARCH_OVERRUN"),
    (status_next, "Y", "eco_search_overrun_next", "SEARCH_OVERRUN next state"),
    (status, "D", "eco_search_overrun_next", "SEARCH_OVERRUN next state"),
    (status, "RESET_B", nearest_reset("u_sequencer.", status), "rst_core_n clears SEARCH_OVERRUN"),
    (status, "Q", "eco_search_overrun", "STATUS[6] SEARCH_OVERRUN"),
    (status_read, "A1", nearest_copy("_150457_", status_read), "STATUS selected"),
    (status_read, "A2", "eco_search_overrun", "STATUS[6] read"),
    (status_read, "B1", "_150758_", "release 1.1 terms of read_data[6]"),
    (status_read, "X", "eco_read_data_6", "read_data[6] with STATUS[6]"),
    (inst("_228083_"), "A2", "eco_read_data_6", "s_axi_rdata[6] reads STATUS[6]"),
]

# edit
touched = {}
changes = {"start": start_db, "cells": [], "connections": []}


def touch(name, reason):
    if reason not in touched.setdefault(name, []):
        touched[name].append(reason)


for cell, pin, name, reason in plan:
    term = cell.findITerm(pin)
    if term is None:
        fail(f"{cell.getName()} has no pin {pin}")
    old = term.getNet()
    target = block.findNet(name) or block.findNet(escaped(name))
    if target is None:
        target = odb.dbNet_create(block, name)
        touch(name, "new net: " + reason)
    else:
        touch(name, "pin added: " + reason)
    held = cell.isDoNotTouch()
    cell.setDoNotTouch(False)
    if old is not None:
        old_held = old.isDoNotTouch()
        old.setDoNotTouch(False)
        term.disconnect()
        old.setDoNotTouch(old_held)
        what = "spare tie cut" if old.getName().startswith("spare_") else "pin removed"
        touch(old.getName(), f"{what}: {cell.getName()}/{pin}")
    term.connect(target)
    cell.setDoNotTouch(held)
    changes["connections"].append({"instance": cell.getName(), "pin": pin,
                                   "from": old.getName() if old is not None else None,
                                   "to": name, "reason": reason})

# reference register names
# The two flip-flops take the names of the resynthesised netlist's registers, so that
# equivalence pairs them; the name is no mask change. spare_origin keeps the spare's name.
renames = {busy: "u_search.busy$_DFFE_PN0P_", status: escaped("u_sequencer.sticky[6]$_DFF_PN0_")}
used = [busy, busy_hold, busy_next, overrun_n, overrun_drive, overrun, break_n, break_gate, status, status_n, overrun_seen_n,
        status_next, status_read]
for cell in used:
    origin = cell.getName()
    odb.dbStringProperty_create(cell, "spare_origin", origin)
    x, y = cell.getLocation()
    changes["cells"].append({"spare": origin, "master": cell.getMaster().getName(),
                             "group": origin.split("_")[1], "x_um": x / dbu, "y_um": y / dbu,
                             "name": renames.get(cell, origin)})
for cell, name in renames.items():
    if block.findInst(name) is not None:
        fail(f"an instance {name} exists already")
    cell.rename(name)

# checks
for name in touched:
    wire_net = net(name)
    if wire_net.getSigType() in ("CLOCK", "POWER", "GROUND") or wire_net.isSpecial():
        fail(f"{name} is a clock or supply net")
    for term in wire_net.getITerms():
        if term.getMTerm().getName() in ("CLK", "GATE") or term.getInst().isBlock():
            fail(f"{name} reaches a clock pin or an SRAM at {term.getInst().getName()}")
    drivers = [term for term in wire_net.getITerms() if term.isOutputSignal()]
    loads = [term for term in wire_net.getITerms() if term.isInputSignal()]
    if len(drivers) > 1 or (not drivers and loads):
        fail(f"{name} has {len(drivers)} drivers and {len(loads)} loads")

# wiring of the touched nets goes
for name in sorted(touched):
    wire = net(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    net(name).clearGuides()

changes["touched"] = [{"net": name, "reasons": reasons} for name, reasons in sorted(touched.items())]
json.dump(changes, open(os.path.join(work, "changes.json"), "w"), indent=2)
with open(os.path.join(work, "touched.txt"), "w") as out:
    for name in sorted(touched):
        out.write(name + "\n")
odb.write_db(design.getDb(), os.path.join(work, "edited.odb"))
design.evalTclString(f"write_def {os.path.join(work, 'edited.def')}")
print(f"eco: {len(used)} spare cells used, {len(plan)} pins connected, {len(touched)} nets touched")
for name, reasons in sorted(touched.items()):
    print(f"eco:   {name}: {'; '.join(reasons)}")
