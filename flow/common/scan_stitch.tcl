# Chains are cut from the placed scan flops by height into equal groups, the
# lowest group on the lowest scan_in pin, and run west to east inside a group.
# Each synchronizer's first stage is put right before its second stage, so no
# chain ends on a first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc port_point {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 20 "no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc beside {flop} {
    $flop getLocation
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        utl::error FLW 21 "net $name exists already"
    }
    return $net
}

proc port_buffer {block master name x y} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# CHAIN MEMBERS
# A chain ends on its own scan_out pins, and an own clock may be kept apart
# (SCAN_SEPARATE_CLOCK names its net and the chain that takes its flops).
set separate_clock [expr {[info exists ::env(SCAN_SEPARATE_CLOCK)] ? $::env(SCAN_SEPARATE_CLOCK) : ""}]
set flops {}
set separate {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list $y $x $inst]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$separate_clock ne "" && $clock_net ne "NULL" && [string match [lindex $separate_clock 0] [$clock_net getName]]} {
        lappend separate $entry
    } else {
        lappend flops $entry
    }
}

set chains $::env(SCAN_CHAINS)
set main_chains [expr {$separate_clock eq "" ? $chains : $chains - 1}]
set by_height [lsort -integer -index 0 $flops]
set count [llength $by_height]
set groups {}
for {set chain 0} {$chain < $main_chains} {incr chain} {
    set first [expr {$chain * $count / $main_chains}]
    set last [expr {($chain + 1) * $count / $main_chains - 1}]
    lappend groups [lsort -integer -index 1 [lrange $by_height $first $last]]
}
if {$separate_clock ne ""} {
    lappend groups [lsort -integer -index 1 $separate]
}

# Pins ranked by height take the groups in the same order; a separate chain
# keeps its own number.
set ranked {}
for {set chain 0} {$chain < $main_chains} {incr chain} {
    lassign [port_point $block "scan_in\[$chain\]"] bterm x y
    lappend ranked [list $y $chain]
}
set chain_of_group [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
if {$separate_clock ne ""} {
    lappend chain_of_group [lindex $separate_clock 1]
}

proc first_stage_order {members} {
    set order [lmap member $members {lindex $member 2}]
    foreach flop $order {
        if {![regexp {^(.*)\.meta(\$.*)?$} [$flop getName] -> prefix]} continue
        set at [lsearch -exact $order $flop]
        set order [lreplace $order $at $at]
        set second -1
        set index 0
        foreach other $order {
            if {[string match "$prefix.sync_out*" [$other getName]]} { set second $index }
            incr index
        }
        if {$second < 0} {
            set second [expr {max(0, [llength $order] - 1)}]
        }
        set order [linsert $order $second $flop]
    }
    return $order
}

# STITCH
set stitched 0
foreach group $groups chain $chain_of_group {
    set members [first_stage_order $group]
    if {![llength $members]} {
        utl::error FLW 22 "scan chain $chain has no flops"
    }

    lassign [port_point $block "scan_in\[$chain\]"] in_bterm
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [new_net $block "scan_in_$chain"]
        $in_bterm connect $in_net
    }
    set buffer [port_buffer $block $buffer_master "scan_in_buffer_$chain" {*}[beside [lindex $members 0]]]
    [$buffer findITerm A] connect $in_net
    set previous [new_net $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous

    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [new_net $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
        incr stitched
    }

    # The RTL ties scan_out low. The pin leaves that net, whose tie and
    # buffers go below, and a fresh buffer drives it from the last flop.
    lassign [port_point $block "scan_out\[$chain\]"] out_bterm
    if {[$out_bterm getNet] ne "NULL"} {
        $out_bterm disconnect
    }
    set out_net [new_net $block "scan_out_$chain"]
    $out_bterm connect $out_net
    set buffer [port_buffer $block $buffer_master "scan_out_buffer_$chain" {*}[beside [lindex $members end]]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    utl::info FLW 23 "scan chain $chain: [llength $members] flops"
}
utl::info FLW 24 "stitched $stitched flops into [llength $groups] chains"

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
