# The chains stitched after global placement link flops that the tree puts on
# different leaves, and each such link needs hold buffers in shift mode. Once
# the tree is built, every chain is stitched again leaf by leaf: the leaves are
# cut by height into as many groups as there are chains, and a chain runs west
# to east through the leaves of its group, each leaf's flops in turn.
set block [ord::get_db_block]

proc clock_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 60 "scan flop [$flop getName] has no clock"
    }
    return [$net getName]
}

proc output_net {block flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
    }
    return $net
}

# LEAVES
set flops_of {}
# The spare flops stay off the chains.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend flops_of [clock_leaf $inst] [list $x $y $inst]
}

set leaves {}
dict for {leaf members} $flops_of {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    set count [llength $members]
    lappend leaves [list [expr {$sum_y / $count}] [expr {$sum_x / $count}] $count \
        [lsort -integer -index 0 $members]]
}

# GROUPS
# A leaf joins the group in which the middle of its flops falls, so chain
# lengths differ by at most about one leaf.
set chains $::env(SCAN_CHAINS)
set total 0
foreach leaf $leaves {
    incr total [lindex $leaf 2]
}
set groups [lrepeat $chains {}]
set before 0
foreach leaf [lsort -integer -index 0 $leaves] {
    set count [lindex $leaf 2]
    set group [expr {min($chains - 1, (2 * $before + $count) * $chains / (2 * $total))}]
    lset groups $group [concat [lindex $groups $group] [list $leaf]]
    incr before $count
}

# Chains keep the order of their scan_in pins by height.
set ranked {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ranked [list [expr {([$box yMin] + [$box yMax]) / 2}] $chain]
}
set chain_of_group [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]

# SYNCHRONIZERS
# A first stage goes right before its second stage, so no chain ends on one.
proc first_stage_order {order} {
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
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        [$inst findITerm SI] disconnect
    }
}

set links 0
set cross_leaf 0
foreach group $groups chain $chain_of_group {
    set order {}
    foreach leaf [lsort -integer -index 1 $group] {
        foreach member [lindex $leaf 3] {
            lappend order [lindex $member 2]
        }
    }
    set order [first_stage_order $order]
    if {![llength $order]} {
        utl::error FLW 61 "scan chain $chain has no flops"
    }

    set in_buffer [$block findInst "scan_in_buffer_$chain"]
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
        utl::error FLW 62 "scan chain $chain has no port buffers"
    }
    $in_buffer setLocation {*}[[lindex $order 0] getLocation]
    $out_buffer setLocation {*}[[lindex $order end] getLocation]

    set previous [[$in_buffer findITerm Y] getNet]
    set previous_leaf ""
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set leaf [clock_leaf $flop]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr cross_leaf }
        set previous_leaf $leaf
        set previous [output_net $block $flop]
        incr links
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    utl::info FLW 63 "scan chain $chain: [llength $order] flops in [llength $group] leaves"
}

# Scan-only nets that lost their load
foreach net [$block getNets] {
    if {![string match *_scan [$net getName]]} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
utl::info FLW 64 "stitched $links flops again by clock leaf; $cross_leaf links cross leaves"
