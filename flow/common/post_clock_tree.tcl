set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each detached pin joins the leaf net of the buffer nearest to it among
# those that reach the clock root through buffers alone, so no macro is
# clocked behind a clock gate.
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
        set box [[$driver getInst] getBBox]
        lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $leaves]} {
        utl::error FLW 51 "no ungated leaf of the clock tree to take the macro clock pins"
    }
    foreach entry $::detached_clock_pins {
        lassign $entry inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
    }
    utl::info FLW 52 "attached [llength $::detached_clock_pins] macro clock pins to [llength $leaves] leaf nets"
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
