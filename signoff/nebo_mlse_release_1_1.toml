# The new base against release 1.1's routed layout, rebuilt from its commit
# into build/release_1_1. The chip's floorplan takes the block only if the
# outline, the pins and their order are unchanged.
include = "signoff/nebo_mlse.toml"
name = "nebo_mlse-against-1.1"

[frozen]
start = "build/release_1_1/nebo_mlse.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 keeps release 1.1's outline and every pin's place and order"
