# SPARE GROUPS
# Three columns over the logic rows above and below each band's register
# files, which gives 24 groups (doc/plan.rst, Spare cells).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]

set macro_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set macro_rows [$box yMin] [$box yMax]
}
set bottoms [lsort -integer [dict keys $macro_rows]]
if {[llength $bottoms] != $::env(SPARE_BANDS)} {
    utl::error FLW 90 "found [llength $bottoms] rows of register files, expected $::env(SPARE_BANDS)"
}

# Band edges lie midway between neighbouring rows of register files.
set spare_targets {}
set edges [list $core_yl]
for {set index 1} {$index < [llength $bottoms]} {incr index} {
    set below_top [dict get $macro_rows [lindex $bottoms [expr {$index - 1}]]]
    lappend edges [expr {($below_top / double($dbu) + [lindex $bottoms $index] / double($dbu)) / 2}]
}
lappend edges $core_yh
set columns $::env(SPARE_COLUMNS)
foreach bottom $bottoms band_low [lrange $edges 0 end-1] band_high [lrange $edges 1 end] {
    set macro_low [expr {$bottom / double($dbu)}]
    set macro_high [expr {[dict get $macro_rows $bottom] / double($dbu)}]
    foreach y [list [expr {($band_low + $macro_low) / 2}] [expr {($macro_high + $band_high) / 2}]] {
        for {set column 0} {$column < $columns} {incr column} {
            lappend spare_targets [list [expr {$core_xl + ($core_xh - $core_xl) * (2 * $column + 1) / (2.0 * $columns)}] $y]
        }
    }
}

# The tile has no revision field.
set spare_revision_bits 0
set spare_revision_point {0 0}
source $::env(SPARE_CELLS_TCL)
