set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# TILES
# Six tiles west to east at one height, so that each tile's chain outputs
# face the next tile's inputs straight across the channel.
set tile_x $::env(TILE_ORIGIN_X)
set tile_y $::env(TILE_ORIGIN_Y)
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} continue
    set plain [string map {\\ ""} [$inst getName]]
    if {![regexp $::env(TILE_INSTANCE_REGEX) $plain -> index]} {
        utl::error FLW 30 "no tile index in [$inst getName]"
    }
    place_macro -macro_name [$inst getName] -location [list [lindex $tile_x $index] $tile_y] -orientation R0
    incr placed
}
if {$placed != [llength $tile_x]} {
    utl::error FLW 31 "placed $placed tiles, expected [llength $tile_x]"
}

# PINS
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

proc spread {names edge layer from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set die_w [expr {[$die xMax] / double($dbu)}]
    set die_h [expr {[$die yMax] / double($dbu)}]
    set count [llength $names]
    set index 0
    foreach name $names {
        set at [expr {$from + ($index + 0.5) * ($to - $from) / $count}]
        switch $edge {
            west  { set location [list 0 $at] }
            east  { set location [list $die_w $at] }
            north { set location [list $at $die_h] }
            south { set location [list $at 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size {0.024 0.024} -force_to_die_boundary
        incr index
    }
}

set west_strip $::env(WEST_STRIP_WIDTH)
set east_strip_start [expr {$die_w - $::env(EAST_STRIP_WIDTH)}]

# Samples on the west edge and LLRs on the east edge, over the tiles' height.
spread [concat in_valid [port_names in_data*]] west M4 $tile_y [expr {$die_h - $tile_y}]
spread [concat out_valid [port_names out_llr*]] east M4 $tile_y [expr {$die_h - $tile_y}]

# Register port on the north edge above the west strip, clock and core reset
# at the centre.
set register_pins [concat reg_clk reg_rst_n reg_req reg_we [port_names reg_addr*] [port_names reg_wdata*] \
    reg_ack [port_names reg_rdata*]]
spread $register_pins north M5 0.5 [expr {max($west_strip, 20.0)}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_w / 2}] $die_h] -pin_size {0.024 0.024} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$die_w / 2 + 2.0}] $die_h] -pin_size {0.024 0.024} -force_to_die_boundary

# Scan on the south edge, the inputs at the west end and the outputs at the east end.
spread [concat scan_en [port_names scan_in*]] south M5 0.5 [expr {max($west_strip, 20.0)}]
spread [port_names scan_out*] south M5 [expr {$die_w - max($::env(EAST_STRIP_WIDTH), 20.0)}] [expr {$die_w - 0.5}]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 32 "port [$bterm getName] has no place on the edge"
    }
}

# REVISION
# The revision's tie nets are kept whole through the tie repair below. Their
# cells are kept once the supply pins are connected, with the spares.
set revision_ties 0
foreach inst [$block getInsts] {
    if {![string match "*g_revision*u_tie" [string map {\\ ""} [$inst getName]]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    incr revision_ties
}
if {$revision_ties != 8} {
    utl::error FLW 33 "found $revision_ties revision tie cells, expected 8"
}
