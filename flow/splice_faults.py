# ECO_ROUND=N python3 flow/splice_faults.py WORK
# Reads flow/splice_check.tcl's reports once its session has ended and exits 1 on any
# design-rule fault of the round. The held nets named in such a fault (released.txt), and
# those near its place (fault_areas.json), are routed again in the next round, and a fault
# that names a clock or supply net is blocked for the new wiring (blockages.json), since
# neither is routed again. The round's faults, their nets and places, go to
# round_faults.json, from which the next round takes the nets of this round to route again,
# with the changed nets over an antenna ratio.
import json
import os
import re
import sys


def broken(message):
    print(f"splice_faults: FAIL: {message}")
    sys.exit(2)


work = sys.argv[1]
report = os.path.join(work, "check_drc.rpt")
if not os.path.exists(report):
    broken("no design-rule report")
antenna_report = os.path.join(work, "check_antennas.rpt")
if not os.path.exists(antenna_report):
    broken("no antenna report")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# A fault is the round's when it names a net that the round routed or a cell that it
# placed or connected anew. The check also reports a few faults of held nets alone (a trunk's
# wide wires), which the design-rule deck passes, and those are printed and left.
touched = set()
for name in ("touched.txt", "neighbours.txt"):
    touched |= {plain(line.strip()) for line in open(os.path.join(work, name)) if line.strip()}
changed_cells = {plain(line.split()[0]) for line in open(os.path.join(work, "changed_cells.txt")) if line.strip()}
changed_cells |= {diode["name"] for diode in json.load(open(os.path.join(work, "diodes.json")))}
clock_nets = {plain(line.strip()) for line in open(os.path.join(work, "clock_nets.txt")) if line.strip()}
supply_nets = {plain(line.strip()) for line in open(os.path.join(work, "supply_nets.txt")) if line.strip()}
if not supply_nets:
    broken("no supply net in supply_nets.txt")
round_number = int(os.environ.get("ECO_ROUND", "0"))
if round_number < 1:
    broken("ECO_ROUND is not set")
faults = {}
fault_nets = set()
others = {}
release = set()
blocked = set()
lines = open(report).read().splitlines()
for number, line in enumerate(lines):
    if not line.startswith("violation type"):
        continue
    sources = lines[number + 1].strip()
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", lines[number + 2])
    if match is None:
        broken(f"cannot read the fault after line {number + 1} of {report}")
    x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups()[:4])
    nets = {plain(name) for name in re.findall(r"net:(\S+)", sources)}
    cells = {plain(name) for name in re.findall(r"inst:(\S+)", sources)}
    key = (match.group(5), x1, y1, x2, y2)
    if nets & touched or cells & changed_cells:
        faults[key] = f"{line.split(':')[1].strip()}, {sources}"
        fault_nets |= set(re.findall(r"net:(\S+)", sources))
        release |= {name for name in re.findall(r"net:(\S+)", sources)
                    if plain(name) not in touched | clock_nets | supply_nets}
        if nets & (clock_nets | supply_nets):
            blocked.add(key)
    else:
        others[key] = f"{line.split(':')[1].strip()}, {sources}"
antenna_names = [line.split()[1] for line in open(antenna_report) if line.startswith("Net:")]
antennas = [plain(name) for name in antenna_names]
round_antennas = [name for name in antennas if name in touched]
# a changed net over an antenna ratio is routed again in the next round, which repairs it
fault_nets |= {name for name in antenna_names if plain(name) in touched}

for (layer, x1, y1, x2, y2), what in sorted(faults.items()):
    print(f"splice_faults: {what} at ({x1 / 1000:.3f}, {y1 / 1000:.3f}) - ({x2 / 1000:.3f}, {y2 / 1000:.3f}) on {layer}")
for (layer, x1, y1, x2, y2), what in sorted(others.items()):
    print(f"splice_faults: not the round's: {what} at ({x1 / 1000:.3f}, {y1 / 1000:.3f}) on {layer}")
for name in antennas:
    owner = "" if name in touched else ", not the round's"
    print(f"splice_faults: antenna ratio exceeded on {name}{owner}")
print(f"splice_faults: {len(faults)} design-rule faults of the round, {len(others)} of held nets alone, "
      f"{len(round_antennas)} changed nets over an antenna ratio")
json.dump({"round": round_number, "nets": sorted(fault_nets), "boxes": [list(key) for key in sorted(faults)]},
          open(os.path.join(work, "round_faults.json"), "w"))
if faults:
    area_file = os.path.join(work, "fault_areas.json")
    areas = json.load(open(area_file)) if os.path.exists(area_file) else []
    areas.extend(list(key) for key in sorted(faults))
    json.dump(areas, open(area_file, "w"))
    released_file = os.path.join(work, "released.txt")
    if os.path.exists(released_file):
        release |= {line.strip() for line in open(released_file) if line.strip()}
    with open(released_file, "w") as out:
        out.write("".join(name + "\n" for name in sorted(release)))
    blockage_file = os.path.join(work, "blockages.json")
    blockages = json.load(open(blockage_file)) if os.path.exists(blockage_file) else []
    for layer, x1, y1, x2, y2 in sorted(blocked):
        blockages.append([layer, x1 - 600, y1 - 600, x2 + 600, y2 + 600])
    json.dump(blockages, open(blockage_file, "w"))
    print(f"splice_faults: {len(release)} held nets released and {len(blocked)} faults at clock or supply nets blocked "
          "for the next round")
sys.exit(1 if faults or round_antennas else 0)
