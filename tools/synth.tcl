# Synthesis of one level: gatesyn tools/synth.tcl
# Inputs come from the environment that tools.mk sets.
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sdc        $::env(SYNTH_SDC)
set rtl_files  $::env(SYNTH_FILES)
set cell_libs  $::env(SYNTH_CELL_LIBS)
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set boxes      [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]

# LIBRARIES
# Cells first so that their ps and fF set the units, macros last.
foreach lib $cell_libs {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
    read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# RULES
# Registers keep their names, polarity and count so that the RTL check and
# the equivalence checker can pair them, and scan has a flop for every bit.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files
link_design
read_sdc -read_dir /opt/signoff $sdc

# BUILD
file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt

write_netlist $out_dir/$top.v
