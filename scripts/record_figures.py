"""Writes a level's main sign-off figures into runs/signoff.csv.

Reads build/signoff/LEVEL/report.json of a whole run and replaces that level's
rows, keeping the other levels' rows. The sign-off's record check compares a
later run's figures with this file.
"""
import csv
import json
import sys

level = sys.argv[1]
report_path = f"build/signoff/{level}/report.json"
table_path = "runs/signoff.csv"

with open(report_path) as file:
    report = json.load(file)
if report.get("name") != level:
    sys.exit(f"{report_path} is a run of {report.get('name')}, not {level}")
if report.get("not_run"):
    sys.exit(f"{report_path} is not a whole run: {report['not_run']} not run")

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

rows.sort(key=lambda row: (row["name"], row["figure"]))
with open(table_path, "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"{table_path}: {sum(1 for row in rows if row['name'] == level)} figures of {level}")
