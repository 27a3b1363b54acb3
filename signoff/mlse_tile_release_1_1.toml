# The new base against release 1.1's routed layout, rebuilt from its commit
# into build/release_1_1. The chip's floorplan takes the block only if the
# outline, the pins and their order are unchanged.
include = "signoff/mlse_tile.toml"
name = "mlse_tile-against-1.1"

[frozen]
start = "build/release_1_1/mlse_tile.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 keeps release 1.1's outline and every pin's place and order"
