include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

# A placed layout is judged with -D stage=place.
[vars]
stage = "final"

[files]
synth = "build/mlse_tile/synth/mlse_tile.v"
def = "build/mlse_tile/$stage/mlse_tile.def"
gds = "build/mlse_tile/$stage/mlse_tile.gds"

[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# CHAIN BUDGETS
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# A chain input counts on the 40 ps that the neighbour's chain output must
# hold past the mean clock arrival (output -min of -40 ps).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.040, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.040, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# TILE BENCH
# Drives the tile's own chain ports and ends a reset in every cycle of the
# frame, so that a row left over from before a reset shows on the tile's LLR
# lanes, where the top's output stage would zero it.
[[extra_bench]]
top = "mlse_tile_tb"
files = ["tb/mlse_tile_tb.sv"]
plusargs = ["+tile=0", "+tile=1", "+tile=2", "+tile=3", "+tile=4", "+tile=5"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The top's revision bits, which the tile's bench builds around tile 0, are
# kit tie cells that the tile's own netlist lacks.
[sim]
models = ["tests/cases/tie_cell_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# RELEASE 1.1 GOALS
# The register files' clocks are gated by their port enables, which takes
# the tile's power at the bench's workload under 80 mW (doc/plan.rst, Power).
[[goal]]
figure = "power_mw"
max = 80
