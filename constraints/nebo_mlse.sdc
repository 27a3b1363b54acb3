# MODE
# The layout flow times the functional mode. Shift hold is repaired after
# the clock tree with SIGNOFF_MODE set to shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
set core_period [expr {$mode eq "shift" ? 10000.0 : 847.0}]
set register_period [expr {$mode eq "shift" ? 10000.0 : 20000.0}]

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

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

# DRIVERS AND LOADS
# The top's timing views are written without the driver, which would
# otherwise be counted into every arc of the view, through the clock port too.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports out_*]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# SAMPLES AND LLRS
set sample_delay [expr {$mode eq "shift" ? 4000.0 : 380.0}]
set llr_delay [expr {$mode eq "shift" ? 4000.0 : 425.0}]
set_input_delay {*}$core_side -max $sample_delay [get_ports in_*]
set_input_delay {*}$core_side -min 0 [get_ports in_*]
set_output_delay {*}$core_side -max $llr_delay [get_ports out_*]
set_output_delay {*}$core_side -min 0 [get_ports out_*]

# REGISTER PORT
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set register_delay [expr {$mode eq "shift" ? 4000.0 : 8000.0}]
set_input_delay {*}$register_side -max $register_delay $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max $register_delay $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# SCAN
# Chain 16 holds the reg_clk flops, so its ends count against reg_clk.
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [concat scan_en [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set core_scan_delay [expr {0.4 * $core_period}]
set register_scan_delay [expr {0.4 * $register_period}]
set_input_delay {*}$core_side -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$register_side -max $register_scan_delay [get_ports {scan_in[16]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_side -max $register_scan_delay [get_ports {scan_out[16]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[16]}]

# CORE RESET
# rst_n is asynchronous to clk and only feeds the two-flop reset synchronizer,
# so it is bounded by one core period and has no hold relation.
set_max_delay 847 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# REGISTER PORT CROSSINGS
# clk and reg_clk are asynchronous. The request and acknowledge cross through
# two-flop synchronizers and the held address, data and read data are
# qualified by them, so every crossing is bounded by one core period.
set_max_delay 847 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 847 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
