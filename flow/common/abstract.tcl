# One corner a session: with several corners loaded the fast view would take
# the slow clock-to-output.
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_FILE)

# A macro without a timing view would drop its paths from the model without
# a word, so every macro master must have a cell in the libraries read.
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {![[[ord::get_db] findMaster $master] isBlock]} continue
    if {![llength [get_lib_cells -quiet */$master]]} {
        utl::error FLW 81 "no timing view of the macro $master in TIMING_LIBS"
    }
}

read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl

# The routed level is extracted and timed with its clock tree.
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
