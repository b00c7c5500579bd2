"""Faults of eco/check.tcl's reports, read after its session has ended.

Prints each design-rule fault and antenna, adds a blockage for each design-rule fault to
blockages.json for the next routing round, and exits 1 if there is any.

    python3 eco/faults.py WORK
"""
import glob
import json
import os
import re
import sys

work = sys.argv[1]
boxes = [line.split() for line in open(os.path.join(work, "boxes.txt")) if line.strip()]
reports = glob.glob(os.path.join(work, "check_drc_*.rpt"))
if len(reports) != len(boxes):
    sys.exit(f"eco_faults: FAIL: {len(reports)} design-rule reports for {len(boxes)} boxes")
antenna_report = os.path.join(work, "check_antennas.rpt")
if not os.path.exists(antenna_report):
    sys.exit("eco_faults: FAIL: no antenna report")

# Only a fault that names a touched net is the change's. The check also reports a few
# faults of untouched nets (a clock trunk's own wide wires), which the sign-off deck
# passes in release 1.1, and those are printed and left.
touched = {line.strip() for line in open(os.path.join(work, "touched.txt")) if line.strip()}
faults = {}
others = {}
for report in reports:
    lines = open(report).read().splitlines()
    for number, line in enumerate(lines):
        if not line.startswith("violation type"):
            continue
        sources = lines[number + 1].strip()
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", lines[number + 2])
        if match is None:
            sys.exit(f"eco_faults: FAIL: cannot read the fault after line {number + 1} of {report}")
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups()[:4])
        names = set(re.findall(r"net:(\S+)", sources))
        names |= {name.replace("\\[", "[").replace("\\]", "]") for name in names}
        target = faults if names & touched else others
        target[(match.group(5), x1, y1, x2, y2)] = f"{line.split(':')[1].strip()}, {sources}"
antennas = [line.split()[1] for line in open(antenna_report) if line.startswith("Net:")]

for (layer, x1, y1, x2, y2), what in sorted(faults.items()):
    print(f"eco_faults: {what} at ({x1 / 1000:.3f}, {y1 / 1000:.3f}) - ({x2 / 1000:.3f}, {y2 / 1000:.3f}) on {layer}")
for (layer, x1, y1, x2, y2), what in sorted(others.items()):
    print(f"eco_faults: not the change's: {what} at ({x1 / 1000:.3f}, {y1 / 1000:.3f}) on {layer}")
for name in antennas:
    print(f"eco_faults: antenna ratio exceeded on {name}")
print(f"eco_faults: {len(faults)} design-rule faults around the spliced nets, {len(antennas)} nets over an antenna ratio")
if faults:
    blockage_file = os.path.join(work, "blockages.json")
    blockages = json.load(open(blockage_file)) if os.path.exists(blockage_file) else []
    for layer, x1, y1, x2, y2 in sorted(faults):
        blockages.append([layer, x1 - 600, y1 - 600, x2 + 600, y2 + 600])
    json.dump(blockages, open(blockage_file, "w"))
sys.exit(1 if faults or antennas else 0)
