"""Prints the tile's power from its sign-off report and the top's drop limit."""
import json
import sys
import tomllib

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

print(f"export TILE_POWER_MW={float(figures['power_mw'])}")
print(f"export IR_LIMIT_PCT={float(limit)}")
