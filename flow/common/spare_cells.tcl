# Spare groups and the revision's tie cells, placed after global placement.
# Each cell goes on free sites of a row by query, is fixed there and kept from
# every later repair. The level's own script gives the group centres in
# spare_targets and the register block's centre in spare_revision_point.
set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set block $::spare_block
set dbu $::spare_dbu

# GROUP
# The mix serves the usual late fixes of control logic. NAND and AOI inputs
# tie high and the rest low, so that both tie cells have loads.
set ::spare_mix {
    inv_0  INVx2_ASAP7_75t_L   lo
    inv_1  INVx2_ASAP7_75t_L   lo
    nand_0 NAND2x1_ASAP7_75t_L hi
    nand_1 NAND2x1_ASAP7_75t_L hi
    nor_0  NOR2x1_ASAP7_75t_L  lo
    nor_1  NOR2x1_ASAP7_75t_L  lo
    aoi    AOI22x1_ASAP7_75t_L hi
    oai    OAI22x1_ASAP7_75t_L lo
    xor    XOR2x1_ASAP7_75t_L  lo
    buf    BUFx4_ASAP7_75t_L   lo
    flop   SDFHx1_ASAP7_75t_L  lo
    tielo  TIELOx1_ASAP7_75t_L -
    tiehi  TIEHIx1_ASAP7_75t_L -
}
set ::spare_row_width 1.8   ;# um of a row that one group takes before the next row

# FREE SITES
# Rows come cut around the macros and their halos, so only fixed cells
# (taps, and the spares as they are placed) block sites within a row.
set ::spare_rows {}
foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set site_w [$site getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $site_w}]
    lappend ::spare_rows [list $row $row_x $row_y $row_end $site_w [$site getHeight]]
}
set ::spare_rows [lsort -integer -index 2 $::spare_rows]

set ::spare_taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_free {row_y x0 x1} {
    if {![dict exists $::spare_taken $row_y]} { return 1 }
    foreach span [dict get $::spare_taken $row_y] {
        lassign $span left right
        if {$x0 < $right && $x1 > $left} { return 0 }
    }
    return 1
}

# Nearest rows to y first, alternating below and above
proc rows_near {y} {
    set ranked {}
    foreach entry $::spare_rows {
        set centre [expr {[lindex $entry 2] + [lindex $entry 5] / 2}]
        lappend ranked [list [expr {abs($centre - $y)}] $entry]
    }
    set nearest {}
    foreach pair [lsort -integer -index 0 $ranked] {
        lappend nearest [lindex $pair 1]
    }
    return $nearest
}

# Puts the cells on free sites from x eastwards, a row at a time, moving to the
# next nearest row once a row's share is used. Rows cut by a macro count only
# where they span the group's width around x.
proc place_cells {insts x y} {
    set dbu $::spare_dbu
    set limit [expr {round($::spare_row_width * $dbu)}]
    set candidates [rows_near $y]
    set index 0
    set pending $insts
    set rows_used {}
    while {[llength $pending]} {
        if {$index >= [llength $candidates] || [llength $rows_used] > 8} {
            utl::error FLW 80 "no free sites near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) for [llength $pending] cells"
        }
        lassign [lindex $candidates $index] row row_x row_y row_end site_w
        incr index
        if {$row_x > $x - $limit / 2 || $row_end < $x + $limit / 2} continue
        set start [expr {$row_x + max(0, round(double($x - $limit / 2 - $row_x) / $site_w)) * $site_w}]
        if {$start >= $row_end} continue
        set cursor $start
        set next {}
        foreach inst $pending {
            set width [[$inst getMaster] getWidth]
            set placed 0
            while {$cursor + $width <= min($row_end, $start + $limit)} {
                if {[site_free $row_y $cursor [expr {$cursor + $width}]]} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $cursor $row_y
                    $inst setPlacementStatus FIRM
                    dict lappend ::spare_taken $row_y [list $cursor [expr {$cursor + $width}]]
                    set cursor [expr {$cursor + $width}]
                    set placed 1
                    break
                }
                incr cursor $site_w
            }
            if {!$placed} { lappend next $inst }
        }
        if {[llength $next] < [llength $pending]} { lappend rows_used $row_y }
        set pending $next
    }
}

proc new_inst {name master_name} {
    set master [$::spare_db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 81 "no cell $master_name"
    }
    set inst [odb::dbInst_create $::spare_block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 82 "instance $name exists already"
    }
    lappend ::spare_kept $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::spare_block $name]
    if {$net eq "NULL"} {
        utl::error FLW 83 "net $name exists already"
    }
    lappend ::spare_kept $net
    return $net
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    utl::error FLW 84 "[$inst getName] has no output"
}

set ::spare_list {}
set ::spare_kept {}
proc record {group role inst} {
    set dbu $::spare_dbu
    lassign [$inst getLocation] x y
    set orient [string map {R0 N MX FS MY FN R180 S} [$inst getOrient]]
    lappend ::spare_list [list $group $role [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] $orient]
}

# REVISION
# Each revision bit's tie cell gets a spare tie cell of the other value next
# to it, so that metal alone can move the bit's net across.
set revision_by_name {}
foreach inst [$block getInsts] {
    if {[string match "*g_revision*u_tie" [string map {\\ ""} [$inst getName]]]} {
        dict set revision_by_name [$inst getName] $inst
    }
}
set revision_ties [lmap name [lsort -dictionary [dict keys $revision_by_name]] {dict get $revision_by_name $name}]
if {[llength $revision_ties] != $spare_revision_bits} {
    utl::error FLW 85 "found [llength $revision_ties] revision tie cells, expected $spare_revision_bits"
}
lassign $spare_revision_point revision_x revision_y
set bit 0
foreach tie $revision_ties {
    set value [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "hi" : "lo"}]
    set other [expr {$value eq "hi" ? "lo" : "hi"}]
    set spare [new_inst "spare_rev${bit}_tie$other" [expr {$other eq "hi" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set point_y [expr {round(($revision_y + 0.27 * ($bit - [llength $revision_ties] / 2)) * $dbu)}]
    place_cells [list $tie $spare] [expr {round($revision_x * $dbu)}] $point_y
    lappend ::spare_kept $tie
    record rev revision $tie
    record rev revision_spare $spare
    incr bit
}

# GROUPS
set group 0
foreach target $spare_targets {
    lassign $target target_x target_y
    set tag [format g%02d $group]
    set cells {}
    foreach {kind master tie} $::spare_mix {
        dict set cells $kind [new_inst "spare_${tag}_$kind" $master]
    }
    set tie_nets [dict create lo [new_net "spare_${tag}_lo"] hi [new_net "spare_${tag}_hi"]]
    [output_iterm [dict get $cells tielo]] connect [dict get $tie_nets lo]
    [output_iterm [dict get $cells tiehi]] connect [dict get $tie_nets hi]
    foreach {kind master tie} $::spare_mix {
        if {$tie eq "-"} continue
        foreach iterm [[dict get $cells $kind] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $tie_nets $tie]
            }
        }
    }

    place_cells [dict values $cells] [expr {round($target_x * $dbu)}] [expr {round($target_y * $dbu)}]
    foreach inst [dict values $cells] {
        record $tag spare $inst
    }
    incr group
}

# Cells and nets are kept once they are wired, since a kept cell takes no new
# connection, its supply pins included.
global_connect
foreach object $::spare_kept {
    $object setDoNotTouch 1
}

# LIST
set list_file [open $::env(RESULTS_DIR)/spares.csv w]
puts $list_file "group,role,instance,master,x,y,orient"
foreach entry $::spare_list {
    puts $list_file [join $entry ,]
}
close $list_file
utl::info FLW 86 "placed $group spare groups and [llength $revision_ties] revision tie pairs"
