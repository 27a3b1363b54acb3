foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_FILE)

# The routed level has its clock tree, so the port budgets count from the
# registers' mean clock arrival and the written file names that reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -digits 3 $::env(MODE_SDC)
