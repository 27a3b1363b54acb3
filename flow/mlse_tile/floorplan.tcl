set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# ENGINE BANDS
# Engine e takes band e from the north. Its four macros stand in one row as two
# facing pairs: A0 and B0 (bits 63:0) across one channel, A1 and B1
# (bits 127:64) across the other. The macro pins are on its west edge, so the
# west macro of a pair is mirrored.
set engines 4
set band_h [expr {($core_yh - $core_yl) / $engines}]
set macro_master [[ord::get_db] findMaster fakeregfile_64x64]
set macro_w [expr {[$macro_master getWidth] / double($dbu)}]
set macro_h [expr {[$macro_master getHeight] / double($dbu)}]
set channel 8.208
set gap [expr {(($core_xh - $core_xl) - 4 * $macro_w - 2 * $channel) / 4.0}]
set slot_x [dict create \
    A0 [expr {$core_xl + $gap}] \
    B0 [expr {$core_xl + $gap + $macro_w + $channel}] \
    A1 [expr {$core_xl + 3 * $gap + 2 * $macro_w + $channel}] \
    B1 [expr {$core_xl + 3 * $gap + 3 * $macro_w + 2 * $channel}]]
set slot_orient [dict create A0 MY B0 R0 A1 MY B1 R0]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if {![regexp $::env(MACRO_ENGINE_REGEX) $plain -> engine]} {
        utl::error FLW 1 "no engine index in macro $name"
    }
    set slot ""
    foreach {candidate pattern} $::env(MACRO_SLOTS) {
        if {[string match $pattern $plain]} { set slot $candidate }
    }
    if {$slot eq ""} {
        utl::error FLW 2 "macro $name matches no slot of MACRO_SLOTS"
    }
    set band_top [expr {$core_yh - $engine * $band_h}]
    set y [snap [expr {$band_top - ($band_h + $macro_h) / 2.0}] 2.16]
    set x [snap [dict get $slot_x $slot] 0.432]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $slot_orient $slot]
    incr placed
}
if {$placed != 16} {
    utl::error FLW 3 "placed $placed register-file macros, expected 16"
}

# CHAIN PINS
# Every chain input on the west edge has its output on the east edge at the
# same height, so neighbouring tiles connect straight across the channel.
# Each group is spread over the whole height.
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}
set west_groups [list \
    [port_names tile_id*] [port_names scan_en] [port_names scan_in*] \
    [port_names sample_in_valid] [port_names sample_in_frame] [port_names sample_in_data*] \
    [port_names level_in*] [port_names reset_in] [port_names llr_in_*]]
set ranked {}
foreach group $west_groups {
    set count [llength $group]
    set index 0
    foreach name $group {
        lappend ranked [list [expr {($index + 0.5) / $count}] $name]
        incr index
    }
}
set west_order [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
set slots [llength $west_order]
set pitch [expr {($core_yh - $core_yl) / $slots}]
set outputs {sample_in_ sample_out_ level_in level_out reset_in reset_out llr_in_ llr_out_ scan_in scan_out}
set index 0
foreach name $west_order {
    set y [expr {$core_yl + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.024 0.024} -force_to_die_boundary
    set twin [string map $outputs $name]
    if {$twin ne $name && [llength [get_ports -quiet $twin]]} {
        place_pin -pin_name $twin -layer M4 -location [list $die_w $y] -pin_size {0.024 0.024} -force_to_die_boundary
    }
    incr index
}

# CLOCK
place_pin -pin_name clk -layer M5 -location [list [expr {$die_w / 2}] $die_h] -pin_size {0.024 0.024} -force_to_die_boundary

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 4 "port [$bterm getName] has no place on the edge"
    }
}
