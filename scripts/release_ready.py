"""Fails unless the last full sign-off run passed and runs/signoff.csv holds its level's figures.

The release bars compare their record against runs/signoff.csv, so they must follow the
recorded full run and not the run before it.
"""
import csv
import json
import math
import sys

report_path, record_path = sys.argv[1], sys.argv[2]
try:
    with open(report_path) as stream:
        report = json.load(stream)
    level = report["name"]
    with open(record_path) as stream:
        recorded = {row["figure"]: float(row["value"]) for row in csv.DictReader(stream) if row["name"] == level}
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"release_ready: cannot read the full run or its record: {error}")

if report.get("verdict") != "PASS" or report.get("early") or report.get("not_run"):
    sys.exit(f"release_ready: {report_path} is no passing full run (verdict {report.get('verdict')})")

figures = {name: value for name, value in report.get("figures", {}).items() if isinstance(value, (int, float))}
differing = []
for name, value in sorted(recorded.items()):
    if name not in figures:
        differing.append(f"{name} (not in the run)")
    elif not math.isclose(figures[name], value, rel_tol=1e-5, abs_tol=1e-9):
        differing.append(f"{name} ({value:g} recorded, {figures[name]:g} in the run)")
if not recorded or differing:
    sys.exit(f"release_ready: {record_path} does not hold the figures of {report_path}: " + ", ".join(differing[:6]))
print(f"release_ready: {record_path} holds the {len(recorded)} figures of {level}'s passing run in {report_path}")
