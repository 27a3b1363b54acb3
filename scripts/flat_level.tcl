foreach name {DB_FILE NETLIST_FILE SPEF_FILE KIT_DIR TIMING_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 61 "$name is not set"
    }
}
if {![file exists $::env(DB_FILE)]} {
    utl::error FLW 62 "no layout database $::env(DB_FILE)"
}
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]

# The timer finds no instance by a name with brackets when it reads a SPEF
# under it (read_spef -path), so each tile copy is renamed here, before the
# netlist and the parasitics are written, from g_tile[K].u_tile to g_tile_K_u_tile.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} continue
    set name [string map {\\ ""} [$inst getName]]
    $inst rename [string trim [regsub -all {[^A-Za-z0-9_]+} $name _] _]
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)

# PARASITICS
# A routed level is extracted, a placed one is estimated from its placement
# with the kit's wire RC.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF_FILE)
    set source extracted
} else {
    source $::env(KIT_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
    set source estimated
}
set marker [open $::env(SPEF_FILE).source w]
puts $marker $source
close $marker
utl::info FLW 63 "wrote $::env(NETLIST_FILE) and $source parasitics $::env(SPEF_FILE)"
