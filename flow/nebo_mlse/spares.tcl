# SPARE GROUPS
# Groups at an even pitch along the west and east strips, and two in the rows
# above tile 0 beside the register port (doc/plan.rst, Spare cells).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

set tile_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} continue
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax] / double($dbu))}]
}
if {$tile_top == 0} {
    utl::error FLW 91 "no tiles placed"
}

set spare_targets {}
set strip_groups $::env(SPARE_STRIP_GROUPS)
foreach x [list [expr {$::env(WEST_STRIP_WIDTH) / 2.0}] [expr {$die_w - $::env(EAST_STRIP_WIDTH) / 2.0}]] {
    for {set index 0} {$index < $strip_groups} {incr index} {
        lappend spare_targets [list $x [expr {$die_h * ($index + 0.5) / $strip_groups}]]
    }
}

# The register pins span the north edge's west end.
set pin_east 0
foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]]} continue
    set pin_east [expr {max($pin_east, [[[lindex [$bterm getBPins] 0] getBBox] xMax] / double($dbu))}]
}
set port_y [expr {($tile_top + $die_h) / 2}]
set port_groups $::env(SPARE_PORT_GROUPS)
for {set index 0} {$index < $port_groups} {incr index} {
    set x [expr {$::env(WEST_STRIP_WIDTH) + ($pin_east - $::env(WEST_STRIP_WIDTH)) * ($index + 0.5) / $port_groups}]
    lappend spare_targets [list $x $port_y]
}

# REVISION
# The revision's tie cells stand at the centre of the register port's core half.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {![string match "u_reg_port_core.*" [string map {\\ ""} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {!$count} {
    utl::error FLW 92 "no cells of the register port's core half"
}
set spare_revision_point [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]]
set spare_revision_bits 8
source $::env(SPARE_CELLS_TCL)
