# INPUT PORT BUFFERS
# Every input port but the clocks and scan_en gets a buffer of its own
# before global placement. The timing-driven placement can take one of them
# out again and leave the port on logic, so each input port whose net reaches
# a cell other than a buffer gets its buffer back here, placed at the pin.
# Setup repair after the clock tree removes buffers too, so each port's own
# buffer is then kept from later repairs (dont_touch). Repairs may still
# buffer the nets on either side of it.
set block [ord::get_db_block]
set port_buffer_master BUFx2_ASAP7_75t_L
set port_buffer_skip {scan_en}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend port_buffer_skip [get_name $source]
    }
}
set rebuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in $port_buffer_skip} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set bare 0
    foreach iterm $loads {
        if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_master \
        -location [list $x $y] -buffer_name port_buffer -net_name port_net
    lappend rebuffered [$bterm getName]
}
utl::info FLW 60 "gave [llength $rebuffered] input ports their buffer back: $rebuffered"
set kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in $port_buffer_skip} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match {BUF*} [[$buffer getMaster] getName]]} continue
    $buffer setDoNotTouch 1
    incr kept
}
utl::info FLW 61 "kept $kept input port buffers from later repairs"
