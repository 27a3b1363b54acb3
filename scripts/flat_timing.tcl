# INPUTS
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLAT FAIL: $name is not set"
        exit 1
    }
    foreach path $::env($name) {
        if {[string match */* $path] && ![file exists $path]} {
            puts "FLAT FAIL: $name names $path, which does not exist"
            exit 1
        }
    }
    return $::env($name)
}

set view [need FLAT_VIEW]
set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set folder [need FLAT_DIR]
set kit [need KIT_DIR]
set top_netlist $folder/nebo_mlse.v
set top_spef $folder/nebo_mlse.spef
foreach path [list $top_netlist $top_spef $top_spef.source] {
    if {![file exists $path]} {
        puts "FLAT FAIL: no $path"
        exit 1
    }
}

# LIBRARIES
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeregfile_64x64.lef
foreach lib [need CORNER_LIBS] {
    read_liberty $lib
}

# NETLISTS AND PARASITICS
if {$view eq "flat"} {
    set tile_netlist $folder/mlse_tile.v
    set tile_spef $folder/mlse_tile.spef
    foreach path [list $tile_netlist $tile_spef] {
        if {![file exists $path]} {
            puts "FLAT FAIL: no $path"
            exit 1
        }
    }
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design -hier nebo_mlse
    set tiles [lsort [lmap cell [get_cells g_tile_*] {
        set name [get_full_name $cell]
        if {![regexp {^g_tile_[0-9]+_u_tile$} $name]} continue
        set name
    }]]
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
} elseif {$view eq "abstract"} {
    read_lef [need TILE_LEF]
    read_liberty [need TILE_VIEW]
    read_verilog $top_netlist
    link_design nebo_mlse
    set tiles [lsort [lmap cell [get_cells -filter "ref_name == mlse_tile" *] { get_full_name $cell }]]
} else {
    puts "FLAT FAIL: FLAT_VIEW is flat or abstract, not $view"
    exit 1
}
read_spef $top_spef
if {[llength $tiles] != 6} {
    puts "FLAT FAIL: [llength $tiles] tiles in the $view netlist"
    exit 1
}

# CONSTRAINTS
# A routed top has its clock tree, so clocks are propagated and the port
# budgets count from the mean clock arrival, as at sign-off. A placed top
# is timed with ideal clocks.
set top_source [string trim [read [open $top_spef.source]]]
if {$top_source eq "extracted"} {
    set ::clock_tree_built 1
}

# Sign-off times the top with the tiles as macros, so its port budgets count
# from the mean clock arrival at the top's own registers. In the flat view
# all_registers would also give the tiles' registers, which arrive later, so
# it leaves them out while the SDC is read.
if {$view eq "flat"} {
    rename all_registers all_registers_of_design
    proc all_registers {args} {
        lmap pin [all_registers_of_design {*}$args] {
            if {[string match g_tile_*_u_tile/* [get_full_name $pin]]} continue
            set pin
        }
    }
}
set ::env(SIGNOFF_MODE) $mode
read_sdc [need TOP_SDC]
if {$view eq "flat"} {
    rename all_registers ""
    rename all_registers_of_design all_registers
}
if {$top_source eq "extracted"} {
    set_propagated_clock [all_clocks]
}
report_parasitic_annotation

# PATHS
proc owner {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(g_tile_[0-9]+)_u_tile/} $name -> tile]} {
        return $tile
    }
    if {[string first / $name] < 0} {
        return port
    }
    return top
}

proc pin_or_port {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        return $pins
    }
    return [get_ports $name]
}

set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        if {[get_full_name $pin] eq "$tile/clk"} continue
        if {[get_property $pin direction] eq "input"} {
            lappend tile_inputs $pin
        } else {
            lappend tile_outputs $pin
        }
    }
}
set clock_ports [get_ports {clk reg_clk}]
set inputs [lmap port [all_inputs] { if {$port in $clock_ports} continue; set port }]

# A tile's pins are start and end points in the abstract view.
set leave [expr {$view eq "flat" ? "-through" : "-from"}]
set enter [expr {$view eq "flat" ? "-through" : "-to"}]

set report $folder/${view}_${mode}_${corner}.rpt
set table $folder/${view}_${mode}_${corner}.classes
file delete $report
set worst {}
set counts {}
foreach delay {max min} {
    set ends {}
    foreach selection [list [list $leave $tile_outputs] [list $enter $tile_inputs] \
                           [list -from $inputs] [list -to [all_outputs]]] {
        lappend ends {*}[find_timing_paths -path_delay $delay {*}$selection \
                             -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    set counted {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack eq "INF"} continue
        set from [get_property $end startpoint]
        set to [get_property $end endpoint]
        set path [list [get_full_name $from] [get_full_name $to]]
        if {[dict exists $counted $path]} continue
        dict set counted $path 1
        set class "[owner $from]->[owner $to]"
        set key [list $delay $class]
        dict incr counts $key
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack [get_full_name $from] [get_full_name $to]]
        }
    }
}

# REPORT
set out [open $table w]
foreach key [lsort [dict keys $worst]] {
    lassign $key delay class
    lassign [dict get $worst $key] slack from to
    puts $out [format "%s %s %.1f %d %s %s" $delay $class $slack [dict get $counts $key] $from $to]
    report_checks -path_delay $delay -from [pin_or_port $from] -to [pin_or_port $to] \
        -fields {fanout cap slew} -digits 1 >> $report
}
close $out

# Worst path of the whole design, inside the tiles too
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
        set slack [get_property $end slack]
        set class "[owner [get_property $end startpoint]]->[owner [get_property $end endpoint]]"
        set key [list $delay worst]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $class]
        }
    }
}

# COMPARISON
# The flat view runs after the abstract one of the same mode and corner and
# puts the two side by side. Any negative slack of the flat view fails.
if {$view eq "flat"} {
    set abstract_table $folder/abstract_${mode}_${corner}.classes
    if {![file exists $abstract_table]} {
        puts "FLAT FAIL: no $abstract_table to compare with"
        exit 1
    }
    set seen {}
    foreach line [split [string trim [read [open $abstract_table]]] \n] {
        lassign $line delay class slack
        dict set seen [list $delay $class] $slack
    }

    puts [format "FLAT %-5s %-6s %-5s %-26s %9s %9s %8s" mode corner check "from->to" flat abstract change]
    set negative 0
    foreach key [lsort [dict keys $worst]] {
        lassign $key delay class
        lassign [dict get $worst $key] flat worst_class
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$flat < 0} {
            incr negative
        }
        if {$class eq "worst"} {
            puts [format "FLAT %-5s %-6s %-5s %-26s %9.1f %9s %8s" $mode $corner $check "worst $worst_class" $flat - -]
        } elseif {[dict exists $seen $key]} {
            set abstract [dict get $seen $key]
            puts [format "FLAT %-5s %-6s %-5s %-26s %9.1f %9.1f %8.1f" $mode $corner $check $class $flat $abstract [expr {$flat - $abstract}]]
        } else {
            puts [format "FLAT %-5s %-6s %-5s %-26s %9.1f %9s %8s" $mode $corner $check $class $flat - -]
        }
    }

    # Every chain signal crosses from each tile to the next, so those groups
    # must exist, and so must every group that the view timed.
    set missing 0
    for {set tile 0} {$tile < 5} {incr tile} {
        foreach delay {max min} {
            set key [list $delay "g_tile_$tile->g_tile_[expr {$tile + 1}]"]
            if {![dict exists $worst $key]} {
                puts "FLAT $mode $corner: no timed path from tile $tile to tile [expr {$tile + 1}] ($delay)"
                incr missing
            }
        }
    }
    foreach key [dict keys $seen] {
        if {![dict exists $worst $key]} {
            puts "FLAT $mode $corner: [lindex $key 1] ([lindex $key 0]) is timed in the view only"
            incr missing
        }
    }
    if {$negative || $missing} {
        puts "FLAT FAIL: $mode $corner, $negative groups with negative slack, $missing groups missing"
        exit 1
    }
    puts "FLAT PASS: $mode $corner, $top_source parasitics"
}
