set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro gets a leaf buffer of its own beside the clock pins that left
# the tree (its clock gates' pins), driven from the branch of the nearest
# register leaf. A register leaf that took those pins directly would carry
# their wires too and miss the slew limit.
# Only leaves that reach the clock root through buffers alone are taken, so
# no macro is clocked behind a clock gate.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc ungated {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] eq $root} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

if {[llength $::detached_clock_pins]} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set flops 0
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
        }
        if {!$flops || ![ungated $net $::clock_root_net]} continue
        set leaf [$driver getInst]
        lassign [$leaf getLocation] leaf_x leaf_y
        lappend leaves [list $leaf $leaf_x $leaf_y]
    }
    if {![llength $leaves]} {
        utl::error FLW 51 "no ungated leaf of the clock tree to take the macro clock pins"
    }

    set pins_of {}
    foreach entry $::detached_clock_pins {
        lassign $entry macro_name inst_name pin_name
        dict lappend pins_of $macro_name [list $inst_name $pin_name]
    }
    set buffer_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)]

    # The register files need 50 ps of hold on every input at every corner,
    # while their input paths keep over 300 ps of setup slack at SS. Taking
    # their clock some tree levels above the register leaf meets part of
    # that hold with clock skew rather than with buffers on every input.
    set advance [expr {[info exists ::env(CLOCK_MACRO_ADVANCE)] ? $::env(CLOCK_MACRO_ADVANCE) : 0}]
    set index 0
    dict for {macro_name pins} $pins_of {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign $pin inst_name pin_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]

        set nearest ""
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf inst leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set nearest $inst
                set best_distance $distance
            }
        }
        set parent [[$nearest findITerm A] getNet]
        for {set level 0} {$level < $advance} {incr level} {
            if {[$parent getName] eq $::clock_root_net} break
            set driver [driver_of $parent]
            set parent [[[$driver getInst] findITerm A] getNet]
        }

        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        set net [odb::dbNet_create $block "clknet_macro_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            lassign $pin inst_name pin_name
            [[$block findInst $inst_name] findITerm $pin_name] connect $net
        }
        incr index
    }
    global_connect
    detailed_placement
    utl::info FLW 52 "gave $index macros a clock leaf of their own"
}

# SCAN CHAINS
if {[info exists ::env(SCAN_RESTITCH_TCL)]} {
    source $::env(SCAN_RESTITCH_TCL)
}

# FUNCTIONAL MODE
# The SDC is read again now that the tree stands, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper

# SHIFT MODE
# Shift holds scan_en high and runs at 10 ns, so only its hold needs repair.
set ::env(SIGNOFF_MODE) shift
source $::env(PROJECT_SDC)
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
