# Register files' clocks on a routed layout, one corner a session:
# slew and arrival at their clock pins, the clock gates' enable checks,
# hold into the register files' inputs and setup from their read data.
#   TIMING_LIBS DB_FILE SDC_FILE KIT_DIR [SIGNOFF_MODE] [MACRO_MASTER]
# The lines that start with "regfile" are the record's figures.
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
}
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules

set master [expr {[info exists ::env(MACRO_MASTER)] ? $::env(MACRO_MASTER) : "fakeregfile_64x64"}]
set macros [get_cells -hierarchical -filter "ref_name == $master"]
if {![llength $macros]} {
    puts "regfile error: no instance of $master"
    exit 1
}

# CLOCK PINS
set worst_slew 0.0
set worst_pin ""
set arrivals {}
foreach macro $macros {
    foreach pin_name {wclk rclk} {
        set pin [get_pins "[get_full_name $macro]/$pin_name"]
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} {
            puts "regfile error: no slew at [get_full_name $pin]"
            exit 1
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set arrivals [lsort -real $arrivals]
puts [format "regfile clock pins: %d, worst slew %.1f ps at %s" [llength $arrivals] $worst_slew $worst_pin]
puts [format "regfile clock arrival: %.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]

set register_arrivals {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    if {[get_property [get_property $pin instance] ref_name] eq $master} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
        lappend register_arrivals $arrival
    }
}
set sum 0.0
foreach arrival $register_arrivals { set sum [expr {$sum + $arrival}] }
puts [format "regfile register clock arrival: mean %.1f ps over %d registers" \
    [expr {$sum / [llength $register_arrivals]}] [llength $register_arrivals]]

# GATES
set gate_pins [get_pins -hierarchical -filter "name == ENA"]
set gates {}
foreach pin $gate_pins {
    if {[string match "*u_write_gate*" [get_full_name $pin]] || [string match "*u_read_gate*" [get_full_name $pin]]} {
        lappend gates $pin
    }
}
puts "regfile gates: [llength $gates] enable pins"
if {[llength $gates]} {
    report_checks -path_delay max -to $gates -format end -group_path_count 3 -endpoint_path_count 1
    report_checks -path_delay max -to $gates -digits 1
    set gate_slack [get_property [lindex [find_timing_paths -path_delay max -to $gates] 0] slack]
    puts [format "regfile gate enable setup: worst slack %.1f ps" $gate_slack]
}

# INPUTS AND READ DATA
set inputs {}
set outputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin name]
        if {$name in {wclk rclk}} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
report_checks -path_delay min -to $inputs -format end -group_path_count 10 -endpoint_path_count 1
report_checks -path_delay min -to $inputs -digits 1
set hold [get_property [lindex [find_timing_paths -path_delay min -to $inputs] 0] slack]
puts [format "regfile input hold: worst slack %.1f ps over %d input pins" $hold [llength $inputs]]
set setup [get_property [lindex [find_timing_paths -path_delay max -to $inputs] 0] slack]
puts [format "regfile input setup: worst slack %.1f ps" $setup]
set read [get_property [lindex [find_timing_paths -path_delay max -from $outputs] 0] slack]
puts [format "regfile read data setup: worst slack %.1f ps" $read]
