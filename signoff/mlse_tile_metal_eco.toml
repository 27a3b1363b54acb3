# A scratch copy of the routed base after one metal-only change with its
# spare cells, run with -D stage=metal_eco. Only wiring may differ from the
# base: every cell, filler and tap stays where it was.
include = "signoff/mlse_tile.toml"
name = "mlse_tile-metal-eco"

[frozen]
start = "build/mlse_tile/final/mlse_tile.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps the base layers, the pins and the outline"
