# python3 flow/splice_faults.py WORK
# Reads flow/splice_check.tcl's reports once its session has ended, adds a blockage for
# each design-rule fault of the round to blockages.json, and exits 1 on any such fault.
import glob
import json
import os
import re
import sys

work = sys.argv[1]
boxes = [line.split() for line in open(os.path.join(work, "boxes.txt")) if line.strip()]
reports = glob.glob(os.path.join(work, "check_drc_*.rpt"))
if len(reports) != len(boxes):
    sys.exit(f"splice_faults: FAIL: {len(reports)} design-rule reports for {len(boxes)} boxes")
antenna_report = os.path.join(work, "check_antennas.rpt")
if not os.path.exists(antenna_report):
    sys.exit("splice_faults: FAIL: no antenna report")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# A fault is the round's when it names a net that the round routed or a cell that it
# placed or connected anew. The check also reports a few faults of held nets alone (a trunk's
# wide wires), which the design-rule deck passes, and those are printed and left.
touched = set()
for name in ("touched.txt", "neighbours.txt"):
    touched |= {plain(line.strip()) for line in open(os.path.join(work, name)) if line.strip()}
changed_cells = {plain(line.split()[0]) for line in open(os.path.join(work, "changed_cells.txt")) if line.strip()}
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
            sys.exit(f"splice_faults: FAIL: cannot read the fault after line {number + 1} of {report}")
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups()[:4])
        nets = {plain(name) for name in re.findall(r"net:(\S+)", sources)}
        cells = {plain(name) for name in re.findall(r"inst:(\S+)", sources)}
        target = faults if nets & touched or cells & changed_cells else others
        target[(match.group(5), x1, y1, x2, y2)] = f"{line.split(':')[1].strip()}, {sources}"
antennas = [plain(line.split()[1]) for line in open(antenna_report) if line.startswith("Net:")]
round_antennas = [name for name in antennas if name in touched]

for (layer, x1, y1, x2, y2), what in sorted(faults.items()):
    print(f"splice_faults: {what} at ({x1 / 1000:.3f}, {y1 / 1000:.3f}) - ({x2 / 1000:.3f}, {y2 / 1000:.3f}) on {layer}")
for (layer, x1, y1, x2, y2), what in sorted(others.items()):
    print(f"splice_faults: not the round's: {what} at ({x1 / 1000:.3f}, {y1 / 1000:.3f}) on {layer}")
for name in antennas:
    owner = "" if name in touched else ", not the round's"
    print(f"splice_faults: antenna ratio exceeded on {name}{owner}")
print(f"splice_faults: {len(faults)} design-rule faults around the spliced nets, "
      f"{len(round_antennas)} changed nets over an antenna ratio")
if faults:
    blockage_file = os.path.join(work, "blockages.json")
    blockages = json.load(open(blockage_file)) if os.path.exists(blockage_file) else []
    for layer, x1, y1, x2, y2 in sorted(faults):
        blockages.append([layer, x1 - 600, y1 - 600, x2 + 600, y2 + 600])
    json.dump(blockages, open(blockage_file, "w"))
sys.exit(1 if faults or round_antennas else 0)
