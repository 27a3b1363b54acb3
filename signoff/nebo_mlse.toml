include = "signoff/nebo_mlse.limits.toml"
design = "designs/nebo_mlse.json"
patience = 3

# A placed layout is judged with -D stage=place.
[vars]
stage = "final"

[files]
synth = "build/nebo_mlse/synth/nebo_mlse.v"
def = "build/nebo_mlse/$stage/nebo_mlse.def"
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

# REGISTER PORT
[[allow]]
what = "unread_input"
names = ["reg_wdata[15]", "reg_wdata[23]", "reg_wdata[31]"]
reason = "no register holds these bits: the level registers take four 7-bit fields at bits 8i+6:8i, COEF bits 7:0 and CTRL bit 0, and bit 7 is read only by COEF"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin passes a two-flop synchronizer of its own clock and then acts synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_bus.reg_req_q", "u_reg_port_core.reg_ack_core"]
reason = "four-phase handshake: request and acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_bus.reg_we_q", "u_reg_port_bus.reg_addr_q", "u_reg_port_bus.reg_wdata_q", "u_reg_port_core.reg_rdata_core"]
reason = "address, write data and read data are held while the request or acknowledge stands, and captured after its synchronizer"

# POWER
# Bumps on M9 at a pitch of 50 um for each rail, VSS rows half a pitch from
# the VDD rows. A bump is three points along its strap, over the 16 um of
# its pad.
[power]
sources.VDD = [
    ["M9", 17.5, 6.0], ["M9", 17.5, 12.0], ["M9", 17.5, 18.0],
    ["M9", 17.5, 56.0], ["M9", 17.5, 62.0], ["M9", 17.5, 68.0],
    ["M9", 17.5, 106.0], ["M9", 17.5, 112.0], ["M9", 17.5, 118.0],
    ["M9", 17.5, 156.0], ["M9", 17.5, 162.0], ["M9", 17.5, 168.0],
    ["M9", 17.5, 206.0], ["M9", 17.5, 212.0], ["M9", 17.5, 218.0],
    ["M9", 67.5, 6.0], ["M9", 67.5, 12.0], ["M9", 67.5, 18.0],
    ["M9", 67.5, 56.0], ["M9", 67.5, 62.0], ["M9", 67.5, 68.0],
    ["M9", 67.5, 106.0], ["M9", 67.5, 112.0], ["M9", 67.5, 118.0],
    ["M9", 67.5, 156.0], ["M9", 67.5, 162.0], ["M9", 67.5, 168.0],
    ["M9", 67.5, 206.0], ["M9", 67.5, 212.0], ["M9", 67.5, 218.0],
    ["M9", 117.5, 6.0], ["M9", 117.5, 12.0], ["M9", 117.5, 18.0],
    ["M9", 117.5, 56.0], ["M9", 117.5, 62.0], ["M9", 117.5, 68.0],
    ["M9", 117.5, 106.0], ["M9", 117.5, 112.0], ["M9", 117.5, 118.0],
    ["M9", 117.5, 156.0], ["M9", 117.5, 162.0], ["M9", 117.5, 168.0],
    ["M9", 117.5, 206.0], ["M9", 117.5, 212.0], ["M9", 117.5, 218.0],
    ["M9", 167.5, 6.0], ["M9", 167.5, 12.0], ["M9", 167.5, 18.0],
    ["M9", 167.5, 56.0], ["M9", 167.5, 62.0], ["M9", 167.5, 68.0],
    ["M9", 167.5, 106.0], ["M9", 167.5, 112.0], ["M9", 167.5, 118.0],
    ["M9", 167.5, 156.0], ["M9", 167.5, 162.0], ["M9", 167.5, 168.0],
    ["M9", 167.5, 206.0], ["M9", 167.5, 212.0], ["M9", 167.5, 218.0],
    ["M9", 217.5, 6.0], ["M9", 217.5, 12.0], ["M9", 217.5, 18.0],
    ["M9", 217.5, 56.0], ["M9", 217.5, 62.0], ["M9", 217.5, 68.0],
    ["M9", 217.5, 106.0], ["M9", 217.5, 112.0], ["M9", 217.5, 118.0],
    ["M9", 217.5, 156.0], ["M9", 217.5, 162.0], ["M9", 217.5, 168.0],
    ["M9", 217.5, 206.0], ["M9", 217.5, 212.0], ["M9", 217.5, 218.0],
    ["M9", 267.5, 6.0], ["M9", 267.5, 12.0], ["M9", 267.5, 18.0],
    ["M9", 267.5, 56.0], ["M9", 267.5, 62.0], ["M9", 267.5, 68.0],
    ["M9", 267.5, 106.0], ["M9", 267.5, 112.0], ["M9", 267.5, 118.0],
    ["M9", 267.5, 156.0], ["M9", 267.5, 162.0], ["M9", 267.5, 168.0],
    ["M9", 267.5, 206.0], ["M9", 267.5, 212.0], ["M9", 267.5, 218.0],
    ["M9", 317.5, 6.0], ["M9", 317.5, 12.0], ["M9", 317.5, 18.0],
    ["M9", 317.5, 56.0], ["M9", 317.5, 62.0], ["M9", 317.5, 68.0],
    ["M9", 317.5, 106.0], ["M9", 317.5, 112.0], ["M9", 317.5, 118.0],
    ["M9", 317.5, 156.0], ["M9", 317.5, 162.0], ["M9", 317.5, 168.0],
    ["M9", 317.5, 206.0], ["M9", 317.5, 212.0], ["M9", 317.5, 218.0],
    ["M9", 367.5, 6.0], ["M9", 367.5, 12.0], ["M9", 367.5, 18.0],
    ["M9", 367.5, 56.0], ["M9", 367.5, 62.0], ["M9", 367.5, 68.0],
    ["M9", 367.5, 106.0], ["M9", 367.5, 112.0], ["M9", 367.5, 118.0],
    ["M9", 367.5, 156.0], ["M9", 367.5, 162.0], ["M9", 367.5, 168.0],
    ["M9", 367.5, 206.0], ["M9", 367.5, 212.0], ["M9", 367.5, 218.0],
    ["M9", 417.5, 6.0], ["M9", 417.5, 12.0], ["M9", 417.5, 18.0],
    ["M9", 417.5, 56.0], ["M9", 417.5, 62.0], ["M9", 417.5, 68.0],
    ["M9", 417.5, 106.0], ["M9", 417.5, 112.0], ["M9", 417.5, 118.0],
    ["M9", 417.5, 156.0], ["M9", 417.5, 162.0], ["M9", 417.5, 168.0],
    ["M9", 417.5, 206.0], ["M9", 417.5, 212.0], ["M9", 417.5, 218.0],
    ["M9", 467.5, 6.0], ["M9", 467.5, 12.0], ["M9", 467.5, 18.0],
    ["M9", 467.5, 56.0], ["M9", 467.5, 62.0], ["M9", 467.5, 68.0],
    ["M9", 467.5, 106.0], ["M9", 467.5, 112.0], ["M9", 467.5, 118.0],
    ["M9", 467.5, 156.0], ["M9", 467.5, 162.0], ["M9", 467.5, 168.0],
    ["M9", 467.5, 206.0], ["M9", 467.5, 212.0], ["M9", 467.5, 218.0],
]
sources.VSS = [
    ["M9", 30.0, 31.0], ["M9", 30.0, 37.0], ["M9", 30.0, 43.0],
    ["M9", 30.0, 81.0], ["M9", 30.0, 87.0], ["M9", 30.0, 93.0],
    ["M9", 30.0, 131.0], ["M9", 30.0, 137.0], ["M9", 30.0, 143.0],
    ["M9", 30.0, 181.0], ["M9", 30.0, 187.0], ["M9", 30.0, 193.0],
    ["M9", 80.0, 31.0], ["M9", 80.0, 37.0], ["M9", 80.0, 43.0],
    ["M9", 80.0, 81.0], ["M9", 80.0, 87.0], ["M9", 80.0, 93.0],
    ["M9", 80.0, 131.0], ["M9", 80.0, 137.0], ["M9", 80.0, 143.0],
    ["M9", 80.0, 181.0], ["M9", 80.0, 187.0], ["M9", 80.0, 193.0],
    ["M9", 130.0, 31.0], ["M9", 130.0, 37.0], ["M9", 130.0, 43.0],
    ["M9", 130.0, 81.0], ["M9", 130.0, 87.0], ["M9", 130.0, 93.0],
    ["M9", 130.0, 131.0], ["M9", 130.0, 137.0], ["M9", 130.0, 143.0],
    ["M9", 130.0, 181.0], ["M9", 130.0, 187.0], ["M9", 130.0, 193.0],
    ["M9", 180.0, 31.0], ["M9", 180.0, 37.0], ["M9", 180.0, 43.0],
    ["M9", 180.0, 81.0], ["M9", 180.0, 87.0], ["M9", 180.0, 93.0],
    ["M9", 180.0, 131.0], ["M9", 180.0, 137.0], ["M9", 180.0, 143.0],
    ["M9", 180.0, 181.0], ["M9", 180.0, 187.0], ["M9", 180.0, 193.0],
    ["M9", 230.0, 31.0], ["M9", 230.0, 37.0], ["M9", 230.0, 43.0],
    ["M9", 230.0, 81.0], ["M9", 230.0, 87.0], ["M9", 230.0, 93.0],
    ["M9", 230.0, 131.0], ["M9", 230.0, 137.0], ["M9", 230.0, 143.0],
    ["M9", 230.0, 181.0], ["M9", 230.0, 187.0], ["M9", 230.0, 193.0],
    ["M9", 280.0, 31.0], ["M9", 280.0, 37.0], ["M9", 280.0, 43.0],
    ["M9", 280.0, 81.0], ["M9", 280.0, 87.0], ["M9", 280.0, 93.0],
    ["M9", 280.0, 131.0], ["M9", 280.0, 137.0], ["M9", 280.0, 143.0],
    ["M9", 280.0, 181.0], ["M9", 280.0, 187.0], ["M9", 280.0, 193.0],
    ["M9", 330.0, 31.0], ["M9", 330.0, 37.0], ["M9", 330.0, 43.0],
    ["M9", 330.0, 81.0], ["M9", 330.0, 87.0], ["M9", 330.0, 93.0],
    ["M9", 330.0, 131.0], ["M9", 330.0, 137.0], ["M9", 330.0, 143.0],
    ["M9", 330.0, 181.0], ["M9", 330.0, 187.0], ["M9", 330.0, 193.0],
    ["M9", 380.0, 31.0], ["M9", 380.0, 37.0], ["M9", 380.0, 43.0],
    ["M9", 380.0, 81.0], ["M9", 380.0, 87.0], ["M9", 380.0, 93.0],
    ["M9", 380.0, 131.0], ["M9", 380.0, 137.0], ["M9", 380.0, 143.0],
    ["M9", 380.0, 181.0], ["M9", 380.0, 187.0], ["M9", 380.0, 193.0],
    ["M9", 430.0, 31.0], ["M9", 430.0, 37.0], ["M9", 430.0, 43.0],
    ["M9", 430.0, 81.0], ["M9", 430.0, 87.0], ["M9", 430.0, 93.0],
    ["M9", 430.0, 131.0], ["M9", 430.0, 137.0], ["M9", 430.0, 143.0],
    ["M9", 430.0, 181.0], ["M9", 430.0, 187.0], ["M9", 430.0, 193.0],
]

# SCAN
# The RTL ties the tiles' scan inputs low and the layout chains them. A tile
# ignores them while scan_en is low, which the tile's own equivalence proves,
# so they are held low here too.
[[inserted]]
hold = { scan_en = 0, "mlse_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, through the tiles' own chains"
