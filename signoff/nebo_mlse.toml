include = "signoff/nebo_mlse.limits.toml"
design = "designs/nebo_mlse.json"
patience = 3

[files]
synth = "build/nebo_mlse/synth/nebo_mlse.v"
def = "build/nebo_mlse/final/nebo_mlse.def"
gds = "build/nebo_mlse/final/nebo_mlse.gds"

[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/nebo_mlse.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/nebo_mlse.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/views/mlse_tile.lef"
gds = "build/mlse_tile/final/mlse_tile.gds"
lib = { slow = "build/mlse_tile/views/mlse_tile_slow.lib", typical = "build/mlse_tile/views/mlse_tile_typ.lib", fast = "build/mlse_tile/views/mlse_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin passes a two-flop synchronizer of its own clock and then acts synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are plain scan flops fed from their pins"

[[crossing]]
scheme = "synchroniser"
from = ["*reg_req*", "*reg_ack*"]
reason = "four-phase handshake: request and acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*reg_addr*", "*reg_we*", "*reg_wdata*", "*reg_rdata*"]
reason = "address, write data and read data are held while the request or acknowledge stands, and captured after its synchronizer"

# POWER
[power]
macro_mw.fakeregfile_64x64 = 1.5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
