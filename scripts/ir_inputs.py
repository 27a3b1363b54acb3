"""Prints the tile's power from its sign-off report and the top's drop limit.

With IR_MACRO_MW set, each register file of the tile is taken at that power
in place of its Liberty power and any macro_mw that the limits add to it."""
import csv
import json
import os
import sys
import tomllib
from pathlib import Path

MACRO = "fakeregfile_64x64"

with open(sys.argv[1]) as file:
    report = json.load(file)
figures = report.get("figures", {})
if "power_mw" not in figures:
    sys.exit(f"no power_mw figure in {sys.argv[1]}")

with open(sys.argv[2], "rb") as file:
    limits = tomllib.load(file)
limit = limits.get("limits", {}).get("ir_drop_pct")
if limit is None:
    sys.exit(f"no ir_drop_pct limit in {sys.argv[2]}")

tile_power = float(figures["power_mw"])

# REGISTER FILES AT A GIVEN POWER
macro_mw = os.environ.get("IR_MACRO_MW", "")
if macro_mw:
    if len(sys.argv) < 4:
        sys.exit("IR_MACRO_MW needs the tile's limits file")
    try:
        macro_mw = float(macro_mw)
    except ValueError:
        sys.exit(f"IR_MACRO_MW is not a number: {macro_mw}")
    # Limits that add nothing to the register files' Liberty power have no
    # power.macro_mw entry for them.
    with open(sys.argv[3], "rb") as file:
        added = tomllib.load(file).get("power", {}).get("macro_mw", {}).get(MACRO, 0.0)

    instances = Path(sys.argv[1]).parent / "power" / "instances.tsv"
    liberty_mw = 0.0
    count = 0
    with open(instances, newline="") as file:
        rows = csv.DictReader(file, delimiter="\t")
        if rows.fieldnames is None or not {"cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"unexpected header in {instances}")
        for row in rows:
            if row["cell"] == MACRO:
                liberty_mw += float(row["total_w"]) * 1e3
                count += 1
    if count == 0:
        sys.exit(f"no {MACRO} in {instances}")

    reported = tile_power
    tile_power = reported - liberty_mw - count * float(added) + count * macro_mw
    print(f"# {count} register files: {liberty_mw:.3f} mW from Liberty and {count * float(added):.3f} mW "
          f"from macro_mw replaced by {count * macro_mw:.3f} mW; tile {reported:.3f} -> {tile_power:.3f} mW")

print(f"export TILE_POWER_MW={tile_power}")
print(f"export IR_LIMIT_PCT={float(limit)}")
