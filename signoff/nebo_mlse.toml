include = "signoff/nebo_mlse.limits.toml"
design = "designs/nebo_mlse.json"
patience = 3

# Release 1.4 is release 1.2's routed base after the metal-only changes of
# releases 1.3 and 1.4, in build/nebo_mlse/metal_eco_1_4. The base alone is
# judged with -D stage=final, a placed layout with -D stage=place.
# Equivalence takes release 1.4's RTL, synthesized on its own.
[vars]
stage = "metal_eco_1_4"

[files]
synth = "build/nebo_mlse/synth_1_4/nebo_mlse.v"
def = "build/nebo_mlse/$stage/nebo_mlse.def"
gds = "build/nebo_mlse/$stage/nebo_mlse.gds"

# RELEASE 1.3 TOP
# Only wiring may differ from release 1.3's routed top: every cell, filler
# and tap stays where it was. The change routes on M1 to M7, so the supply
# layers above them and their vias are held too.
[frozen]
start = "build/nebo_mlse/metal_eco/nebo_mlse.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4 is a metal-only change of release 1.3: base layers, pins, outline and the supply layers are kept"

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
# Join points of the chip's grid on the top's M9 straps: every other strap of
# each rail, each 25 um along it, so a join point every 12.5 um across and
# 25 um along the die for each rail, VSS half a pitch from VDD. The chip's
# grid must hold the supply at these points within its own share of the drop
# (doc/integration.rst, Power).
[power]
sources.VDD = [
    ["M9", 8.0, 6.25], ["M9", 8.0, 31.25], ["M9", 8.0, 56.25], ["M9", 8.0, 81.25], ["M9", 8.0, 106.25], ["M9", 8.0, 131.25],
    ["M9", 8.0, 156.25], ["M9", 8.0, 181.25], ["M9", 8.0, 206.25], ["M9", 20.5, 6.25], ["M9", 20.5, 31.25], ["M9", 20.5, 56.25],
    ["M9", 20.5, 81.25], ["M9", 20.5, 106.25], ["M9", 20.5, 131.25], ["M9", 20.5, 156.25], ["M9", 20.5, 181.25], ["M9", 20.5, 206.25],
    ["M9", 33.0, 6.25], ["M9", 33.0, 31.25], ["M9", 33.0, 56.25], ["M9", 33.0, 81.25], ["M9", 33.0, 106.25], ["M9", 33.0, 131.25],
    ["M9", 33.0, 156.25], ["M9", 33.0, 181.25], ["M9", 33.0, 206.25], ["M9", 45.5, 6.25], ["M9", 45.5, 31.25], ["M9", 45.5, 56.25],
    ["M9", 45.5, 81.25], ["M9", 45.5, 106.25], ["M9", 45.5, 131.25], ["M9", 45.5, 156.25], ["M9", 45.5, 181.25], ["M9", 45.5, 206.25],
    ["M9", 58.0, 6.25], ["M9", 58.0, 31.25], ["M9", 58.0, 56.25], ["M9", 58.0, 81.25], ["M9", 58.0, 106.25], ["M9", 58.0, 131.25],
    ["M9", 58.0, 156.25], ["M9", 58.0, 181.25], ["M9", 58.0, 206.25], ["M9", 70.5, 6.25], ["M9", 70.5, 31.25], ["M9", 70.5, 56.25],
    ["M9", 70.5, 81.25], ["M9", 70.5, 106.25], ["M9", 70.5, 131.25], ["M9", 70.5, 156.25], ["M9", 70.5, 181.25], ["M9", 70.5, 206.25],
    ["M9", 83.0, 6.25], ["M9", 83.0, 31.25], ["M9", 83.0, 56.25], ["M9", 83.0, 81.25], ["M9", 83.0, 106.25], ["M9", 83.0, 131.25],
    ["M9", 83.0, 156.25], ["M9", 83.0, 181.25], ["M9", 83.0, 206.25], ["M9", 95.5, 6.25], ["M9", 95.5, 31.25], ["M9", 95.5, 56.25],
    ["M9", 95.5, 81.25], ["M9", 95.5, 106.25], ["M9", 95.5, 131.25], ["M9", 95.5, 156.25], ["M9", 95.5, 181.25], ["M9", 95.5, 206.25],
    ["M9", 108.0, 6.25], ["M9", 108.0, 31.25], ["M9", 108.0, 56.25], ["M9", 108.0, 81.25], ["M9", 108.0, 106.25], ["M9", 108.0, 131.25],
    ["M9", 108.0, 156.25], ["M9", 108.0, 181.25], ["M9", 108.0, 206.25], ["M9", 120.5, 6.25], ["M9", 120.5, 31.25], ["M9", 120.5, 56.25],
    ["M9", 120.5, 81.25], ["M9", 120.5, 106.25], ["M9", 120.5, 131.25], ["M9", 120.5, 156.25], ["M9", 120.5, 181.25], ["M9", 120.5, 206.25],
    ["M9", 133.0, 6.25], ["M9", 133.0, 31.25], ["M9", 133.0, 56.25], ["M9", 133.0, 81.25], ["M9", 133.0, 106.25], ["M9", 133.0, 131.25],
    ["M9", 133.0, 156.25], ["M9", 133.0, 181.25], ["M9", 133.0, 206.25], ["M9", 145.5, 6.25], ["M9", 145.5, 31.25], ["M9", 145.5, 56.25],
    ["M9", 145.5, 81.25], ["M9", 145.5, 106.25], ["M9", 145.5, 131.25], ["M9", 145.5, 156.25], ["M9", 145.5, 181.25], ["M9", 145.5, 206.25],
    ["M9", 158.0, 6.25], ["M9", 158.0, 31.25], ["M9", 158.0, 56.25], ["M9", 158.0, 81.25], ["M9", 158.0, 106.25], ["M9", 158.0, 131.25],
    ["M9", 158.0, 156.25], ["M9", 158.0, 181.25], ["M9", 158.0, 206.25], ["M9", 170.5, 6.25], ["M9", 170.5, 31.25], ["M9", 170.5, 56.25],
    ["M9", 170.5, 81.25], ["M9", 170.5, 106.25], ["M9", 170.5, 131.25], ["M9", 170.5, 156.25], ["M9", 170.5, 181.25], ["M9", 170.5, 206.25],
    ["M9", 183.0, 6.25], ["M9", 183.0, 31.25], ["M9", 183.0, 56.25], ["M9", 183.0, 81.25], ["M9", 183.0, 106.25], ["M9", 183.0, 131.25],
    ["M9", 183.0, 156.25], ["M9", 183.0, 181.25], ["M9", 183.0, 206.25], ["M9", 195.5, 6.25], ["M9", 195.5, 31.25], ["M9", 195.5, 56.25],
    ["M9", 195.5, 81.25], ["M9", 195.5, 106.25], ["M9", 195.5, 131.25], ["M9", 195.5, 156.25], ["M9", 195.5, 181.25], ["M9", 195.5, 206.25],
    ["M9", 208.0, 6.25], ["M9", 208.0, 31.25], ["M9", 208.0, 56.25], ["M9", 208.0, 81.25], ["M9", 208.0, 106.25], ["M9", 208.0, 131.25],
    ["M9", 208.0, 156.25], ["M9", 208.0, 181.25], ["M9", 208.0, 206.25], ["M9", 220.5, 6.25], ["M9", 220.5, 31.25], ["M9", 220.5, 56.25],
    ["M9", 220.5, 81.25], ["M9", 220.5, 106.25], ["M9", 220.5, 131.25], ["M9", 220.5, 156.25], ["M9", 220.5, 181.25], ["M9", 220.5, 206.25],
    ["M9", 233.0, 6.25], ["M9", 233.0, 31.25], ["M9", 233.0, 56.25], ["M9", 233.0, 81.25], ["M9", 233.0, 106.25], ["M9", 233.0, 131.25],
    ["M9", 233.0, 156.25], ["M9", 233.0, 181.25], ["M9", 233.0, 206.25], ["M9", 245.5, 6.25], ["M9", 245.5, 31.25], ["M9", 245.5, 56.25],
    ["M9", 245.5, 81.25], ["M9", 245.5, 106.25], ["M9", 245.5, 131.25], ["M9", 245.5, 156.25], ["M9", 245.5, 181.25], ["M9", 245.5, 206.25],
    ["M9", 258.0, 6.25], ["M9", 258.0, 31.25], ["M9", 258.0, 56.25], ["M9", 258.0, 81.25], ["M9", 258.0, 106.25], ["M9", 258.0, 131.25],
    ["M9", 258.0, 156.25], ["M9", 258.0, 181.25], ["M9", 258.0, 206.25], ["M9", 270.5, 6.25], ["M9", 270.5, 31.25], ["M9", 270.5, 56.25],
    ["M9", 270.5, 81.25], ["M9", 270.5, 106.25], ["M9", 270.5, 131.25], ["M9", 270.5, 156.25], ["M9", 270.5, 181.25], ["M9", 270.5, 206.25],
    ["M9", 283.0, 6.25], ["M9", 283.0, 31.25], ["M9", 283.0, 56.25], ["M9", 283.0, 81.25], ["M9", 283.0, 106.25], ["M9", 283.0, 131.25],
    ["M9", 283.0, 156.25], ["M9", 283.0, 181.25], ["M9", 283.0, 206.25], ["M9", 295.5, 6.25], ["M9", 295.5, 31.25], ["M9", 295.5, 56.25],
    ["M9", 295.5, 81.25], ["M9", 295.5, 106.25], ["M9", 295.5, 131.25], ["M9", 295.5, 156.25], ["M9", 295.5, 181.25], ["M9", 295.5, 206.25],
    ["M9", 308.0, 6.25], ["M9", 308.0, 31.25], ["M9", 308.0, 56.25], ["M9", 308.0, 81.25], ["M9", 308.0, 106.25], ["M9", 308.0, 131.25],
    ["M9", 308.0, 156.25], ["M9", 308.0, 181.25], ["M9", 308.0, 206.25], ["M9", 320.5, 6.25], ["M9", 320.5, 31.25], ["M9", 320.5, 56.25],
    ["M9", 320.5, 81.25], ["M9", 320.5, 106.25], ["M9", 320.5, 131.25], ["M9", 320.5, 156.25], ["M9", 320.5, 181.25], ["M9", 320.5, 206.25],
    ["M9", 333.0, 6.25], ["M9", 333.0, 31.25], ["M9", 333.0, 56.25], ["M9", 333.0, 81.25], ["M9", 333.0, 106.25], ["M9", 333.0, 131.25],
    ["M9", 333.0, 156.25], ["M9", 333.0, 181.25], ["M9", 333.0, 206.25], ["M9", 345.5, 6.25], ["M9", 345.5, 31.25], ["M9", 345.5, 56.25],
    ["M9", 345.5, 81.25], ["M9", 345.5, 106.25], ["M9", 345.5, 131.25], ["M9", 345.5, 156.25], ["M9", 345.5, 181.25], ["M9", 345.5, 206.25],
    ["M9", 358.0, 6.25], ["M9", 358.0, 31.25], ["M9", 358.0, 56.25], ["M9", 358.0, 81.25], ["M9", 358.0, 106.25], ["M9", 358.0, 131.25],
    ["M9", 358.0, 156.25], ["M9", 358.0, 181.25], ["M9", 358.0, 206.25], ["M9", 370.5, 6.25], ["M9", 370.5, 31.25], ["M9", 370.5, 56.25],
    ["M9", 370.5, 81.25], ["M9", 370.5, 106.25], ["M9", 370.5, 131.25], ["M9", 370.5, 156.25], ["M9", 370.5, 181.25], ["M9", 370.5, 206.25],
    ["M9", 383.0, 6.25], ["M9", 383.0, 31.25], ["M9", 383.0, 56.25], ["M9", 383.0, 81.25], ["M9", 383.0, 106.25], ["M9", 383.0, 131.25],
    ["M9", 383.0, 156.25], ["M9", 383.0, 181.25], ["M9", 383.0, 206.25], ["M9", 395.5, 6.25], ["M9", 395.5, 31.25], ["M9", 395.5, 56.25],
    ["M9", 395.5, 81.25], ["M9", 395.5, 106.25], ["M9", 395.5, 131.25], ["M9", 395.5, 156.25], ["M9", 395.5, 181.25], ["M9", 395.5, 206.25],
    ["M9", 408.0, 6.25], ["M9", 408.0, 31.25], ["M9", 408.0, 56.25], ["M9", 408.0, 81.25], ["M9", 408.0, 106.25], ["M9", 408.0, 131.25],
    ["M9", 408.0, 156.25], ["M9", 408.0, 181.25], ["M9", 408.0, 206.25], ["M9", 420.5, 6.25], ["M9", 420.5, 31.25], ["M9", 420.5, 56.25],
    ["M9", 420.5, 81.25], ["M9", 420.5, 106.25], ["M9", 420.5, 131.25], ["M9", 420.5, 156.25], ["M9", 420.5, 181.25], ["M9", 420.5, 206.25],
    ["M9", 433.0, 6.25], ["M9", 433.0, 31.25], ["M9", 433.0, 56.25], ["M9", 433.0, 81.25], ["M9", 433.0, 106.25], ["M9", 433.0, 131.25],
    ["M9", 433.0, 156.25], ["M9", 433.0, 181.25], ["M9", 433.0, 206.25], ["M9", 445.5, 6.25], ["M9", 445.5, 31.25], ["M9", 445.5, 56.25],
    ["M9", 445.5, 81.25], ["M9", 445.5, 106.25], ["M9", 445.5, 131.25], ["M9", 445.5, 156.25], ["M9", 445.5, 181.25], ["M9", 445.5, 206.25],
    ["M9", 458.0, 6.25], ["M9", 458.0, 31.25], ["M9", 458.0, 56.25], ["M9", 458.0, 81.25], ["M9", 458.0, 106.25], ["M9", 458.0, 131.25],
    ["M9", 458.0, 156.25], ["M9", 458.0, 181.25], ["M9", 458.0, 206.25], ["M9", 470.5, 6.25], ["M9", 470.5, 31.25], ["M9", 470.5, 56.25],
    ["M9", 470.5, 81.25], ["M9", 470.5, 106.25], ["M9", 470.5, 131.25], ["M9", 470.5, 156.25], ["M9", 470.5, 181.25], ["M9", 470.5, 206.25],
]
sources.VSS = [
    ["M9", 5.0, 18.75], ["M9", 5.0, 43.75], ["M9", 5.0, 68.75], ["M9", 5.0, 93.75], ["M9", 5.0, 118.75], ["M9", 5.0, 143.75],
    ["M9", 5.0, 168.75], ["M9", 5.0, 193.75], ["M9", 5.0, 218.75], ["M9", 17.5, 18.75], ["M9", 17.5, 43.75], ["M9", 17.5, 68.75],
    ["M9", 17.5, 93.75], ["M9", 17.5, 118.75], ["M9", 17.5, 143.75], ["M9", 17.5, 168.75], ["M9", 17.5, 193.75], ["M9", 17.5, 218.75],
    ["M9", 30.0, 18.75], ["M9", 30.0, 43.75], ["M9", 30.0, 68.75], ["M9", 30.0, 93.75], ["M9", 30.0, 118.75], ["M9", 30.0, 143.75],
    ["M9", 30.0, 168.75], ["M9", 30.0, 193.75], ["M9", 30.0, 218.75], ["M9", 42.5, 18.75], ["M9", 42.5, 43.75], ["M9", 42.5, 68.75],
    ["M9", 42.5, 93.75], ["M9", 42.5, 118.75], ["M9", 42.5, 143.75], ["M9", 42.5, 168.75], ["M9", 42.5, 193.75], ["M9", 42.5, 218.75],
    ["M9", 55.0, 18.75], ["M9", 55.0, 43.75], ["M9", 55.0, 68.75], ["M9", 55.0, 93.75], ["M9", 55.0, 118.75], ["M9", 55.0, 143.75],
    ["M9", 55.0, 168.75], ["M9", 55.0, 193.75], ["M9", 55.0, 218.75], ["M9", 67.5, 18.75], ["M9", 67.5, 43.75], ["M9", 67.5, 68.75],
    ["M9", 67.5, 93.75], ["M9", 67.5, 118.75], ["M9", 67.5, 143.75], ["M9", 67.5, 168.75], ["M9", 67.5, 193.75], ["M9", 67.5, 218.75],
    ["M9", 80.0, 18.75], ["M9", 80.0, 43.75], ["M9", 80.0, 68.75], ["M9", 80.0, 93.75], ["M9", 80.0, 118.75], ["M9", 80.0, 143.75],
    ["M9", 80.0, 168.75], ["M9", 80.0, 193.75], ["M9", 80.0, 218.75], ["M9", 92.5, 18.75], ["M9", 92.5, 43.75], ["M9", 92.5, 68.75],
    ["M9", 92.5, 93.75], ["M9", 92.5, 118.75], ["M9", 92.5, 143.75], ["M9", 92.5, 168.75], ["M9", 92.5, 193.75], ["M9", 92.5, 218.75],
    ["M9", 105.0, 18.75], ["M9", 105.0, 43.75], ["M9", 105.0, 68.75], ["M9", 105.0, 93.75], ["M9", 105.0, 118.75], ["M9", 105.0, 143.75],
    ["M9", 105.0, 168.75], ["M9", 105.0, 193.75], ["M9", 105.0, 218.75], ["M9", 117.5, 18.75], ["M9", 117.5, 43.75], ["M9", 117.5, 68.75],
    ["M9", 117.5, 93.75], ["M9", 117.5, 118.75], ["M9", 117.5, 143.75], ["M9", 117.5, 168.75], ["M9", 117.5, 193.75], ["M9", 117.5, 218.75],
    ["M9", 130.0, 18.75], ["M9", 130.0, 43.75], ["M9", 130.0, 68.75], ["M9", 130.0, 93.75], ["M9", 130.0, 118.75], ["M9", 130.0, 143.75],
    ["M9", 130.0, 168.75], ["M9", 130.0, 193.75], ["M9", 130.0, 218.75], ["M9", 142.5, 18.75], ["M9", 142.5, 43.75], ["M9", 142.5, 68.75],
    ["M9", 142.5, 93.75], ["M9", 142.5, 118.75], ["M9", 142.5, 143.75], ["M9", 142.5, 168.75], ["M9", 142.5, 193.75], ["M9", 142.5, 218.75],
    ["M9", 155.0, 18.75], ["M9", 155.0, 43.75], ["M9", 155.0, 68.75], ["M9", 155.0, 93.75], ["M9", 155.0, 118.75], ["M9", 155.0, 143.75],
    ["M9", 155.0, 168.75], ["M9", 155.0, 193.75], ["M9", 155.0, 218.75], ["M9", 167.5, 18.75], ["M9", 167.5, 43.75], ["M9", 167.5, 68.75],
    ["M9", 167.5, 93.75], ["M9", 167.5, 118.75], ["M9", 167.5, 143.75], ["M9", 167.5, 168.75], ["M9", 167.5, 193.75], ["M9", 167.5, 218.75],
    ["M9", 180.0, 18.75], ["M9", 180.0, 43.75], ["M9", 180.0, 68.75], ["M9", 180.0, 93.75], ["M9", 180.0, 118.75], ["M9", 180.0, 143.75],
    ["M9", 180.0, 168.75], ["M9", 180.0, 193.75], ["M9", 180.0, 218.75], ["M9", 192.5, 18.75], ["M9", 192.5, 43.75], ["M9", 192.5, 68.75],
    ["M9", 192.5, 93.75], ["M9", 192.5, 118.75], ["M9", 192.5, 143.75], ["M9", 192.5, 168.75], ["M9", 192.5, 193.75], ["M9", 192.5, 218.75],
    ["M9", 205.0, 18.75], ["M9", 205.0, 43.75], ["M9", 205.0, 68.75], ["M9", 205.0, 93.75], ["M9", 205.0, 118.75], ["M9", 205.0, 143.75],
    ["M9", 205.0, 168.75], ["M9", 205.0, 193.75], ["M9", 205.0, 218.75], ["M9", 217.5, 18.75], ["M9", 217.5, 43.75], ["M9", 217.5, 68.75],
    ["M9", 217.5, 93.75], ["M9", 217.5, 118.75], ["M9", 217.5, 143.75], ["M9", 217.5, 168.75], ["M9", 217.5, 193.75], ["M9", 217.5, 218.75],
    ["M9", 230.0, 18.75], ["M9", 230.0, 43.75], ["M9", 230.0, 68.75], ["M9", 230.0, 93.75], ["M9", 230.0, 118.75], ["M9", 230.0, 143.75],
    ["M9", 230.0, 168.75], ["M9", 230.0, 193.75], ["M9", 230.0, 218.75], ["M9", 242.5, 18.75], ["M9", 242.5, 43.75], ["M9", 242.5, 68.75],
    ["M9", 242.5, 93.75], ["M9", 242.5, 118.75], ["M9", 242.5, 143.75], ["M9", 242.5, 168.75], ["M9", 242.5, 193.75], ["M9", 242.5, 218.75],
    ["M9", 255.0, 18.75], ["M9", 255.0, 43.75], ["M9", 255.0, 68.75], ["M9", 255.0, 93.75], ["M9", 255.0, 118.75], ["M9", 255.0, 143.75],
    ["M9", 255.0, 168.75], ["M9", 255.0, 193.75], ["M9", 255.0, 218.75], ["M9", 267.5, 18.75], ["M9", 267.5, 43.75], ["M9", 267.5, 68.75],
    ["M9", 267.5, 93.75], ["M9", 267.5, 118.75], ["M9", 267.5, 143.75], ["M9", 267.5, 168.75], ["M9", 267.5, 193.75], ["M9", 267.5, 218.75],
    ["M9", 280.0, 18.75], ["M9", 280.0, 43.75], ["M9", 280.0, 68.75], ["M9", 280.0, 93.75], ["M9", 280.0, 118.75], ["M9", 280.0, 143.75],
    ["M9", 280.0, 168.75], ["M9", 280.0, 193.75], ["M9", 280.0, 218.75], ["M9", 292.5, 18.75], ["M9", 292.5, 43.75], ["M9", 292.5, 68.75],
    ["M9", 292.5, 93.75], ["M9", 292.5, 118.75], ["M9", 292.5, 143.75], ["M9", 292.5, 168.75], ["M9", 292.5, 193.75], ["M9", 292.5, 218.75],
    ["M9", 305.0, 18.75], ["M9", 305.0, 43.75], ["M9", 305.0, 68.75], ["M9", 305.0, 93.75], ["M9", 305.0, 118.75], ["M9", 305.0, 143.75],
    ["M9", 305.0, 168.75], ["M9", 305.0, 193.75], ["M9", 305.0, 218.75], ["M9", 317.5, 18.75], ["M9", 317.5, 43.75], ["M9", 317.5, 68.75],
    ["M9", 317.5, 93.75], ["M9", 317.5, 118.75], ["M9", 317.5, 143.75], ["M9", 317.5, 168.75], ["M9", 317.5, 193.75], ["M9", 317.5, 218.75],
    ["M9", 330.0, 18.75], ["M9", 330.0, 43.75], ["M9", 330.0, 68.75], ["M9", 330.0, 93.75], ["M9", 330.0, 118.75], ["M9", 330.0, 143.75],
    ["M9", 330.0, 168.75], ["M9", 330.0, 193.75], ["M9", 330.0, 218.75], ["M9", 342.5, 18.75], ["M9", 342.5, 43.75], ["M9", 342.5, 68.75],
    ["M9", 342.5, 93.75], ["M9", 342.5, 118.75], ["M9", 342.5, 143.75], ["M9", 342.5, 168.75], ["M9", 342.5, 193.75], ["M9", 342.5, 218.75],
    ["M9", 355.0, 18.75], ["M9", 355.0, 43.75], ["M9", 355.0, 68.75], ["M9", 355.0, 93.75], ["M9", 355.0, 118.75], ["M9", 355.0, 143.75],
    ["M9", 355.0, 168.75], ["M9", 355.0, 193.75], ["M9", 355.0, 218.75], ["M9", 367.5, 18.75], ["M9", 367.5, 43.75], ["M9", 367.5, 68.75],
    ["M9", 367.5, 93.75], ["M9", 367.5, 118.75], ["M9", 367.5, 143.75], ["M9", 367.5, 168.75], ["M9", 367.5, 193.75], ["M9", 367.5, 218.75],
    ["M9", 380.0, 18.75], ["M9", 380.0, 43.75], ["M9", 380.0, 68.75], ["M9", 380.0, 93.75], ["M9", 380.0, 118.75], ["M9", 380.0, 143.75],
    ["M9", 380.0, 168.75], ["M9", 380.0, 193.75], ["M9", 380.0, 218.75], ["M9", 392.5, 18.75], ["M9", 392.5, 43.75], ["M9", 392.5, 68.75],
    ["M9", 392.5, 93.75], ["M9", 392.5, 118.75], ["M9", 392.5, 143.75], ["M9", 392.5, 168.75], ["M9", 392.5, 193.75], ["M9", 392.5, 218.75],
    ["M9", 405.0, 18.75], ["M9", 405.0, 43.75], ["M9", 405.0, 68.75], ["M9", 405.0, 93.75], ["M9", 405.0, 118.75], ["M9", 405.0, 143.75],
    ["M9", 405.0, 168.75], ["M9", 405.0, 193.75], ["M9", 405.0, 218.75], ["M9", 417.5, 18.75], ["M9", 417.5, 43.75], ["M9", 417.5, 68.75],
    ["M9", 417.5, 93.75], ["M9", 417.5, 118.75], ["M9", 417.5, 143.75], ["M9", 417.5, 168.75], ["M9", 417.5, 193.75], ["M9", 417.5, 218.75],
    ["M9", 430.0, 18.75], ["M9", 430.0, 43.75], ["M9", 430.0, 68.75], ["M9", 430.0, 93.75], ["M9", 430.0, 118.75], ["M9", 430.0, 143.75],
    ["M9", 430.0, 168.75], ["M9", 430.0, 193.75], ["M9", 430.0, 218.75], ["M9", 442.5, 18.75], ["M9", 442.5, 43.75], ["M9", 442.5, 68.75],
    ["M9", 442.5, 93.75], ["M9", 442.5, 118.75], ["M9", 442.5, 143.75], ["M9", 442.5, 168.75], ["M9", 442.5, 193.75], ["M9", 442.5, 218.75],
    ["M9", 455.0, 18.75], ["M9", 455.0, 43.75], ["M9", 455.0, 68.75], ["M9", 455.0, 93.75], ["M9", 455.0, 118.75], ["M9", 455.0, 143.75],
    ["M9", 455.0, 168.75], ["M9", 455.0, 193.75], ["M9", 455.0, 218.75], ["M9", 467.5, 18.75], ["M9", 467.5, 43.75], ["M9", 467.5, 68.75],
    ["M9", 467.5, 93.75], ["M9", 467.5, 118.75], ["M9", 467.5, 143.75], ["M9", 467.5, 168.75], ["M9", 467.5, 193.75], ["M9", 467.5, 218.75],
]

# RELEASE 1.1 GOALS
# The block's power at the bench's workload with the register files' clocks
# gated (doc/plan.rst, Power), and the latency of release 1.0 held exactly.
[[goal]]
figure = "power_mw"
max = 500

[[goal]]
figure = "bench_max_latency_cycles"
max = 140

# SCAN
# The RTL ties the tiles' scan inputs low and the layout chains them. A tile
# ignores them while scan_en is low, which the tile's own equivalence proves,
# so they are held low here too.
[[inserted]]
hold = { scan_en = 0, "mlse_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, through the tiles' own chains"
