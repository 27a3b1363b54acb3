# Top chain i runs through the top's west flops, the scan_in[i] and
# scan_out[i] pins of tiles 0 to 5, and the top's east flops to scan_out[i].
# Chain 16 holds the reg_clk flops. The top's flops of the west half come
# before the tiles and those of the east half after them, each half cut by
# height into the chains and run west to east inside a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chains $::env(SCAN_CHAINS)
lassign $::env(SCAN_SEPARATE_CLOCK) separate_pattern separate_chain
set tile_chains [expr {$chains - 1}]

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        utl::error FLW 40 "net $name exists already"
    }
    return $net
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $block $name]
        $iterm connect $net
    }
    return $net
}

proc drive_pin {block iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# TILES
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} continue
    regexp $::env(TILE_INSTANCE_REGEX) [string map {\\ ""} [$inst getName]] -> index
    dict set tiles $index $inst
}
set tile_order [lmap index [lsort -integer [dict keys $tiles]] {dict get $tiles $index}]
set middle [expr {([[[lindex $tile_order 0] getBBox] xMin] + [[[lindex $tile_order end] getBBox] xMax]) / 2}]

# MEMBERS
set west {}
set east {}
set separate {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [string match $separate_pattern [$clock_net getName]]} {
        lappend separate [list $y $x $inst]
    } elseif {$x < $middle} {
        lappend west [list $y $x $inst]
    } else {
        lappend east [list $y $x $inst]
    }
}

proc cut {members count} {
    set by_height [lsort -integer -index 0 $members]
    set total [llength $by_height]
    set groups {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set part [lrange $by_height [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        lappend groups [lmap member [lsort -integer -index 1 $part] {lindex $member 2}]
    }
    return $groups
}

# Keeps each synchronizer's first stage right before its second stage.
proc first_stage_order {order} {
    foreach flop $order {
        if {![regexp {^(.*)\.meta(\$.*)?$} [string map {\\ ""} [$flop getName]] -> prefix]} continue
        set at [lsearch -exact $order $flop]
        set order [lreplace $order $at $at]
        set second [llength $order]
        set index 0
        foreach other $order {
            if {[string match "$prefix.sync_out*" [string map {\\ ""} [$other getName]]]} { set second $index }
            incr index
        }
        if {$second == [llength $order]} {
            set second [expr {max(0, $second - 1)}]
        }
        set order [linsert $order $second $flop]
    }
    return $order
}

set west_groups [cut $west $tile_chains]
set east_groups [cut $east $tile_chains]

# STITCH
proc stitch {block buffer_master chain members tiles} {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        utl::error FLW 42 "no scan pins for chain $chain"
    }
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [new_net $block "scan_in_$chain"]
        $in_bterm connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous [new_net $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    set anchor [expr {[llength $members] ? [lindex $members 0] : ""}]

    set count 0
    foreach element $members {
        if {$element in $tiles} {
            drive_pin $block [$element findITerm "scan_in\[$chain\]"] $previous
            set previous [output_net $block [$element findITerm "scan_out\[$chain\]"] "[$element getName]_scan_out_$chain"]
        } else {
            [$element findITerm SI] connect $previous
            set previous [output_net $block [$element findITerm QN] "[$element getName]_scan"]
            incr count
        }
    }

    if {[$out_bterm getNet] ne "NULL"} {
        $out_bterm disconnect
    }
    set out_net [new_net $block "scan_out_$chain"]
    $out_bterm connect $out_net
    set buffer_out [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer_out findITerm A] connect $previous
    [$buffer_out findITerm Y] connect $out_net
    foreach {cell element} [list $buffer [lindex $members 0] $buffer_out [lindex $members end]] {
        $cell setLocation {*}[[$element getBBox] xMin] [[$element getBBox] yMin]
        $cell setPlacementStatus PLACED
    }
    utl::info FLW 43 "scan chain $chain: $count top flops"
}

for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set members [concat [first_stage_order [lindex $west_groups $chain]] $tile_order [lindex $east_groups $chain]]
    stitch $block $buffer_master $chain $members $tile_order
}
stitch $block $buffer_master $separate_chain [first_stage_order [lmap member [lsort -integer -index 1 $separate] {lindex $member 2}]] $tile_order

# Ties and buffers left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
if {[info exists ::env(PORT_BUFFERS_TCL)]} {
    source $::env(PORT_BUFFERS_TCL)
}

# SPARES
source $::env(SPARES_TCL)
global_connect
