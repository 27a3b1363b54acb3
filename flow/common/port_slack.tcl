# INPUTS
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "PORTS FAIL: $name is not set"
        exit 1
    }
    foreach path $::env($name) {
        if {[string match */* $path] && ![file exists $path]} {
            puts "PORTS FAIL: $name names $path, which does not exist"
            exit 1
        }
    }
    return $::env($name)
}

set view [need PORT_VIEW]
set corner [need PORT_CORNER]
set folder [need PORT_DIR]
set kit [need KIT_DIR]
set groups [need PORT_GROUPS]

foreach lib [need TIMING_LIBS] {
    read_liberty $lib
}

# DESIGN
# The model is timed as the one cell of a wrapper with the level's own
# ports, taken from the header of its routed netlist.
if {$view eq "model"} {
    set netlist [open [need NETLIST_FILE]]
    set level ""
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {$level eq "" && [regexp {^module\s+(\S+)} $line -> level]} continue
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
            lappend declarations [string trim "$direction $range"] $port
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $netlist
    if {$level eq "" || ![llength $declarations]} {
        puts "PORTS FAIL: no module header in $::env(NETLIST_FILE)"
        exit 1
    }

    set wrapper $folder/model_$corner.v
    set out [open $wrapper w]
    set ports [lmap {declaration port} $declarations { set port }]
    puts $out "module ${level}_model ([join $ports {, }]);"
    foreach {declaration port} $declarations {
        puts $out "  $declaration $port;"
    }
    puts $out "  $level u_model ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
    puts $out "endmodule"
    close $out

    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef [need VIEW_LEF]
    read_liberty [need VIEW_LIB]
    read_verilog $wrapper
    link_design ${level}_model
    read_sdc [need SDC_FILE]
    set_propagated_clock [all_clocks]
} elseif {$view eq "routed" || $view eq "routed_edge"} {
    read_db [need DB_FILE]

    # Sign-off counts the port budgets from the registers' mean clock
    # arrival. The edge run counts them from the clock edge at the port, as
    # the model was written.
    set ::clock_tree_built [expr {$view eq "routed"}]
    read_sdc [need SDC_FILE]
    source $kit/setRC.tcl
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
} else {
    puts "PORTS FAIL: PORT_VIEW is model, routed_edge or routed, not $view"
    exit 1
}

# WORST PATH OF EACH GROUP
# A port group's slack is that of its worst path from an input or to an
# output. The routed run notes whether that path runs through a tile, whose
# view carries the register files' typical-only model.
proc through_macro {end} {
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] && [get_property $cell is_macro]} {
            return 1
        }
    }
    return 0
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set table $folder/${view}_$corner.slacks
set report $folder/${view}_$corner.rpt
file delete $table $report
set found {}
foreach pattern $groups {
    set ports [lmap port [get_ports -quiet $pattern] {
        if {[get_full_name $port] in $clock_ports} continue
        set port
    }]
    set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
    set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
    foreach delay {max min} {
        set ends {}
        if {[llength $inputs]} {
            lappend ends {*}[find_timing_paths -from $inputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $outputs]} {
            lappend ends {*}[find_timing_paths -to $outputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        set worst ""
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack eq "" || $slack eq "INF"} continue
            if {$worst eq "" || $slack < [get_property $worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} continue
        set from [get_full_name [get_property $worst startpoint]]
        set to [get_full_name [get_property $worst endpoint]]
        dict set found [list $pattern $delay] \
            [list [get_property $worst slack] [expr {$view ne "model" && [through_macro $worst]}] $from $to]
        report_checks -path_delay $delay -from [get_property $worst startpoint] \
            -to [get_property $worst endpoint] -digits 1 >> $report
    }
}

set out [open $table w]
dict for {key row} $found {
    puts $out [concat $key $row]
}
close $out

# Each group must have its setup and hold figures in every run.
set missing 0
foreach pattern $groups {
    foreach delay {max min} {
        if {![dict exists $found [list $pattern $delay]]} {
            puts "PORTS FAIL: $view $corner has no timed path for $pattern ($delay)"
            incr missing
        }
    }
}
if {$missing} {
    exit 1
}
if {$view ne "routed"} {
    puts "PORTS PASS: $view $corner, [dict size $found] figures"
    exit 0
}

# COMPARISON
# The routed run comes last and puts the model beside both routed runs of
# its corner. The gap is the model's figure less the signed-off one, and the
# model's own error is its figure less that of the edge run.
set earlier {}
foreach run {model routed_edge} {
    set path $folder/${run}_$corner.slacks
    if {![file exists $path]} {
        puts "PORTS FAIL: no $path to compare with"
        exit 1
    }
    foreach line [split [string trim [read [open $path]]] \n] {
        dict set earlier $run [lrange $line 0 1] [lindex $line 2]
    }
}
puts [format "PORTS %-6s %-8s %-5s %8s %8s %8s %8s %8s  %s" \
          corner group check model edge routed gap error path]
set largest {0.0 0.0}
foreach pattern $groups {
    foreach delay {max min} {
        set key [list $pattern $delay]
        foreach run {model routed_edge} {
            if {![dict exists $earlier $run $key]} {
                puts "PORTS FAIL: the $run run has no figure for $pattern ($delay)"
                exit 1
            }
        }
        lassign [dict get $found $key] routed macro from to
        set modelled [dict get $earlier model $key]
        set edge [dict get $earlier routed_edge $key]
        set gaps [list [expr {$modelled - $routed}] [expr {$modelled - $edge}]]
        set largest [lmap gap $gaps most $largest { expr {abs($gap) > abs($most) ? $gap : $most} }]
        puts [format "PORTS %-6s %-8s %-5s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $corner $pattern \
                  [expr {$delay eq "max" ? "setup" : "hold"}] $modelled $edge $routed {*}$gaps \
                  "[expr {$macro ? "tile " : ""}]$from -> $to"]
    }
}
puts [format "PORTS PASS: %s, largest gap %.1f ps, largest model error %.1f ps" $corner {*}$largest]
