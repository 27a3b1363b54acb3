# Timing of the routed layout in one mode at one corner from its own
# extraction, as sign-off times it, one mode and corner a session. Where
# setup, hold, slew or capacitance still fails, the misses are mended in
# place and only the touched nets are routed again.

# LIBRARIES
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ROUTED_DB)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(KIT_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# EXTRACTION
proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
}

# MISSES
proc misses {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::info FLW 70 [format "%s mode: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
        $::env(SIGNOFF_MODE) $setup $hold $slew $cap]
    expr {$setup < 0 || $hold < $::env(ECO_HOLD_MARGIN) || $slew > 0 || $cap > 0}
}

set block [ord::get_db_block]
extract
if {![misses]} {
    utl::info FLW 71 "nothing to mend"
    write_db $::env(ECO_DB)
    exit
}

# MEND
# Cells are compared by name, master and place before and after the repair,
# and every net on a new, resized or moved cell loses its wires.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [cell_states $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
detailed_placement

set touched {}
dict for {name state} [cell_states $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 72 "[dict size $touched] nets routed again"
global_route -end_incremental
set drc_report $::env(ECO_DIR)/$::env(SIGNOFF_MODE)_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 74 "the router left violations after the ECO: $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
extract
if {[misses]} {
    utl::warn FLW 73 "misses are left after the ECO"
}
write_db $::env(ECO_DB)
