# MODE
# The layout flow times the functional mode. Shift hold is repaired after
# the clock tree with SIGNOFF_MODE set to shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
set core_period [expr {$mode eq "shift" ? 10000.0 : 847.0}]

# CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
if {$mode eq "func"} {
    # Functional mode holds scan_en low, so the scan flops take D.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode holds scan_en high, so every flop takes SI.
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has a typical view only, so it carries 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
# The tile's timing views are written without the driver, which would
# otherwise be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# A chain output drives the neighbour's input across the channel, where the
# top sees its slew. The bound makes repair keep each output buffer near
# its pin.
set_max_transition 200 [all_outputs]

# CHAIN BUDGETS
# Each chain output leaves a flop and each chain input ends on one, across a
# channel to the neighbour. 450 ps either side leaves the tile 397 ps for each
# half of that path.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set chain_inputs [get_ports {tile_id* sample_in_* level_in* reset_in llr_in_*}]
set chain_outputs [get_ports {sample_out_* level_out* reset_out llr_out_*}]
set chain_delay [expr {$mode eq "shift" ? 4000.0 : 450.0}]
set_input_delay {*}$outside -max $chain_delay $chain_inputs
# The hold side is split as well. A chain output must stay 40 ps past the
# mean clock arrival, which its flop's clock-to-output gives, and a chain
# input counts on that 40 ps from the neighbour.
set_input_delay {*}$outside -min 40 $chain_inputs
set_output_delay {*}$outside -max $chain_delay $chain_outputs
set_output_delay {*}$outside -min -40 $chain_outputs

# SCAN
set scan_delay [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
