foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_FILE)

# A routed layout is timed with its clock tree and extracted wires, and the
# port budgets then count from the registers' mean clock arrival.
set routed [expr {[info exists ::env(TIMING_ROUTED)] && $::env(TIMING_ROUTED)}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
if {$routed} {
    report_clock_skew -digits 1
    report_clock_latency -digits 1
}
report_design_area

# PATHS OF NAMED REGISTERS
# A metal-only change names the spare flops that it used, whose own paths
# may lie far from the worst.
if {[info exists ::env(TIMING_REGISTERS)]} {
    foreach name $::env(TIMING_REGISTERS) {
        if {[get_cells -quiet $name] eq ""} {
            utl::error FLW 120 "no register $name"
        }
        foreach delay {max min} {
            report_checks -path_delay $delay -to [get_pins $name/D] -fields {fanout cap slew} -digits 1
            report_checks -path_delay $delay -from [get_pins $name/CLK] -fields {fanout cap slew} -digits 1
        }
    }
}
