"""Writes a level's main sign-off figures into runs/signoff.csv.

Reads build/signoff/LEVEL/report.json of a whole run and replaces that level's
rows, keeping the other levels' rows. The sign-off's record check compares a
later run's figures with this file. --allow-not-run names checks that the run
may have left out, such as drc, which give no recorded figure; the main
figures must then all be in the report.
"""
import csv
import json
import sys

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--report", help="report.json of the run (default build/signoff/LEVEL/report.json)")
parser.add_argument("--allow-not-run", default="",
                    help="checks, with commas between them, that the run may have left out; "
                         "none of them gives a recorded figure")
args = parser.parse_args()
level = args.level
report_path = args.report or f"build/signoff/{level}/report.json"
allowed = {name for name in args.allow_not_run.split(",") if name}
table_path = "runs/signoff.csv"

with open(report_path) as file:
    report = json.load(file)
if report.get("name") != level:
    sys.exit(f"{report_path} is a run of {report.get('name')}, not {level}")
left_out = set(report.get("not_run") or [])
if left_out - allowed:
    sys.exit(f"{report_path} is not a whole run: {sorted(left_out - allowed)} not run")
if left_out:
    print(f"{report_path} left out {', '.join(sorted(left_out))}, which give no recorded figure")

with open(table_path) as file:
    rows = [row for row in csv.DictReader(file) if row["name"] != level]

recorded = ("bench_latency_cycles", "bench_symbols_per_cycle", "cell_area_um2", "core_area_um2",
            "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "latency_spread_cycles",
            "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
            "timed_endpoints", "wire_length_um")
figures = report["figures"]
for figure in recorded:
    if figure in figures:
        rows.append({"name": level, "figure": figure, "value": f"{float(figures[figure]):.6g}"})
if left_out:
    missing = [figure for figure in ("power_mw", "setup_slack_ns", "hold_slack_ns", "cell_area_um2",
                                     "wire_length_um", "synth_cells") if figure not in figures]
    if missing:
        sys.exit(f"{report_path} lacks {', '.join(missing)}, so it cannot stand for a whole run")

rows.sort(key=lambda row: (row["name"], row["figure"]))
with open(table_path, "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"{table_path}: {sum(1 for row in rows if row['name'] == level)} figures of {level}")
