# RELEASE 1.3: REVISION 0x02 AND STATUS.saturated
# Every net and spare is found by query on release 1.2's routed base. The
# change follows eco/release_1_3/rtl.patch register for register, and
# doc/plan.rst (Release 1.3) gives its gates by type.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSTANCES BY NAME
# The database escapes the brackets of bus names.
set eco_insts {}
foreach inst [$block getInsts] {
    dict set eco_insts [string map {\\ ""} [$inst getName]] $inst
}

proc inst_named {name} {
    if {![dict exists $::eco_insts $name]} {
        utl::error FLW 120 "no instance $name"
    }
    return [dict get $::eco_insts $name]
}

proc net_on {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 121 "[$inst getName]/$pin is open"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 122 "net [$net getName] has no cell driver"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_centre {net} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        utl::error FLW 129 "net [$net getName] has no pins to place a gate by"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc centre_of {nets} {
    set sum_x 0.0
    set sum_y 0.0
    foreach net $nets {
        lassign [net_centre $net] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]]
}

# SPARES
# Free spares of each type, from the strips' and the register port's groups.
# The tie cells and the revision's spares stay out of this pool.
set spare_pool {}
foreach name [lsort [dict keys $eco_insts]] {
    if {![regexp {^spare_g\d+_(inv|nand|nor|aoi|oai|xor|buf|flop)} $name]} continue
    dict lappend spare_pool [[[dict get $eco_insts $name] getMaster] getName] $name
}
set spare_used {}

# Takes the free spare of any of the given types nearest to a point, in
# Manhattan distance
proc spare_take {masters point} {
    lassign $point x y
    set best ""
    set best_distance 1e9
    foreach master $masters {
        foreach name [dict get $::spare_pool $master] {
            if {[dict exists $::spare_used $name]} continue
            lassign [inst_centre [inst_named $name]] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 123 "no free [join $masters { or }] left"
    }
    dict set ::spare_used $best ""
    return $best
}

set eco_net_count 0

# A spare gate near its inputs, with its output on a new net. NOR2 and NAND2
# may also be built from an AOI22 with A2 and B2 left high, or an OAI22 with
# them left low, as their ties stand.
set gate_pins {
    NAND2x1_ASAP7_75t_L {A B}   OAI22x1_ASAP7_75t_L {A1 B1}
    NOR2x1_ASAP7_75t_L  {A B}   AOI22x1_ASAP7_75t_L {A1 B1}
    INVx2_ASAP7_75t_L   {A}
}

# AOI21 from an AOI22 whose A2 stays tied high: Y = !(A1 | B1 & B2)
proc spare_aoi21 {role a1 b1 b2} {
    set name [spare_take $::aoi22 [centre_of [list $a1 $b1 $b2]]]
    dict set ::spare_used $name $role
    foreach pin {A1 B1 B2} net [list $a1 $b1 $b2] {
        eco_connect $name $pin [$net getName]
    }
    set output [eco_new_net "eco_[incr ::eco_net_count]_$role"]
    eco_connect $name Y $output
    utl::info FLW 124 "$role: $name (AOI22 as AOI21)"
    return [[ord::get_db_block] findNet $output]
}

proc spare_gate {masters role inputs} {
    set name [spare_take $masters [centre_of $inputs]]
    dict set ::spare_used $name $role
    set master [[[inst_named $name] getMaster] getName]
    foreach pin [dict get $::gate_pins $master] net $inputs {
        eco_connect $name $pin [$net getName]
    }
    set output [eco_new_net "eco_[incr ::eco_net_count]_$role"]
    eco_connect $name Y $output
    utl::info FLW 124 "$role: $name ($master)"
    return [[ord::get_db_block] findNet $output]
}

# REVISION 0x02
# Bit 0 moves from its TIEHI to the spare TIELO beside it, and bit 1 from
# its TIELO to the spare TIEHI beside it.
proc revision_tie {bit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq "u_config.g_revision\[$bit\].u_bit.g_tie.u_tie"} {
            return [$inst getName]
        }
    }
    utl::error FLW 111 "no tie cell for revision bit $bit"
}

foreach {bit spare pin} {0 spare_rev0_tielo L 1 spare_rev1_tiehi H} {
    set tie [revision_tie $bit]
    set tie_pin [expr {$pin eq "L" ? "H" : "L"}]
    set net [eco_net_of $tie $tie_pin]
    eco_disconnect $tie $tie_pin
    eco_connect $spare $pin $net
    dict set spare_used $spare revision_$bit
}

set nand2 NAND2x1_ASAP7_75t_L
set nor2  NOR2x1_ASAP7_75t_L
set inv   INVx2_ASAP7_75t_L
set aoi22 AOI22x1_ASAP7_75t_L
set flop  SDFHx1_ASAP7_75t_L
set nand  [list $nand2 OAI22x1_ASAP7_75t_L]
set nor   [list $nor2 $aoi22]

# LANE SELECTS
# Each lane's output register takes bits 0 to 5 through clamp multiplexers
# that share two selects: an AO21 that is 0 when the sum lies above 63, and
# an OA21 that is 1 when it lies below -64. Bit 6 is the sum's sign alone.
proc lane_selects {lane} {
    set shared {}
    for {set bit 0} {$bit < 6} {incr bit} {
        set register [inst_named "u_filter.y_data\[[expr {7 * $lane + $bit}]\]\$_DFF_P_"]
        set mux [driver_of [net_on $register D]]
        set inputs {}
        foreach iterm [$mux getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$bit == 0} {
            set shared $inputs
            continue
        }
        set kept {}
        foreach net $shared {
            if {$net in $inputs} { lappend kept $net }
        }
        set shared $kept
    }
    set none_above ""
    set below ""
    foreach net $shared {
        set master [[[driver_of $net] getMaster] getName]
        if {[string match AO21* $master]} { set none_above $net }
        if {[string match OA21* $master]} { set below $net }
    }
    if {[llength $shared] != 2 || $none_above eq "" || $below eq ""} {
        utl::error FLW 125 "lane $lane: no AO21 and OA21 pair of clamp selects"
    }
    return [list $none_above $below]
}

# SCAN AND CLOCK
# A new flop takes the clock leaf, the scan enable and the chain position of
# the register it stands beside: it goes into the chain just ahead of it.
proc chain_flop {role d_net name neighbour} {
    set register [inst_named $neighbour]
    eco_connect $name D [$d_net getName]
    eco_connect $name CLK [[net_on $register CLK] getName]
    eco_connect $name SE [[net_on $register SE] getName]
    eco_connect $name SI [[net_on $register SI] getName]
    set output [eco_new_net "eco_[incr ::eco_net_count]_$role"]
    eco_connect $name QN $output
    eco_connect [$register getName] SI $output
    lappend ::eco_chained $name
    utl::info FLW 126 "$role: $name, ahead of $neighbour on [[net_on $register CLK] getName]"
    return [[ord::get_db_block] findNet $output]
}
set eco_chained {}

# STRIP GROUPS
# The west strip's groups lie left of the tiles. Each lane pair takes the
# nearest group that no earlier pair took, so that every flag's two gate
# levels and its flop share a group with one of its lane pairs.
set tile_west 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        set tile_west [expr {min($tile_west, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set strip_groups {}
foreach name [dict keys $eco_insts] {
    if {![regexp {^spare_(g\d+)_flop$} $name -> group]} continue
    lassign [inst_centre [inst_named $name]] x y
    if {$x < $tile_west} {
        dict set strip_groups $group $y
    }
}
set groups_taken {}

proc strip_group_near {y} {
    set best ""
    foreach {group group_y} $::strip_groups {
        if {$group in $::groups_taken} continue
        if {$best eq "" || abs($group_y - $y) < abs([dict get $::strip_groups $best] - $y)} {
            set best $group
        }
    }
    if {$best eq ""} {
        utl::error FLW 130 "no strip group left"
    }
    lappend ::groups_taken $best
    return $best
}

# A spare gate of a type from a given group, with its output on a new net
proc group_gate {group master role inputs} {
    set name ""
    foreach candidate [dict get $::spare_pool $master] {
        if {[string match "spare_${group}_*" $candidate] && ![dict exists $::spare_used $candidate]} {
            set name $candidate
            break
        }
    }
    if {$name eq ""} {
        utl::error FLW 131 "no free $master in group $group"
    }
    dict set ::spare_used $name $role
    if {[string match SDF* $master]} {
        return $name
    }
    foreach pin [dict get $::gate_pins $master] net $inputs {
        eco_connect $name $pin [$net getName]
    }
    set output [eco_new_net "eco_[incr ::eco_net_count]_$role"]
    eco_connect $name Y $output
    utl::info FLW 124 "$role: $name ($master)"
    return [[ord::get_db_block] findNet $output]
}

# RANGE FLAGS
# One flag for each pair of lanes, all three gate levels and the flop in the
# pair's own group: in_range = NOR2(NAND2 of the AO21 selects, INV(NOR2 of
# the OA21 selects)). The flop's QN is the pair's clamp.
set clamps {}
for {set pair 0} {$pair < 9} {incr pair} {
    set lane [expr {2 * $pair}]
    lassign [lane_selects $lane] keep_a below_a
    lassign [lane_selects [expr {$lane + 1}]] keep_b below_b
    set group [strip_group_near [lindex [centre_of [list $keep_a $keep_b $below_a $below_b]] 1]]
    set above [group_gate $group $nand2 p${pair}_above [list $keep_a $keep_b]]
    set clean_below [group_gate $group $nor2 p${pair}_clean_below [list $below_a $below_b]]
    set below [group_gate $group $inv p${pair}_below [list $clean_below]]
    set in_range [group_gate $group $nor2 p${pair}_in_range [list $above $below]]
    set pair_flop [group_gate $group $flop p${pair}_in_range {}]
    lappend clamps [chain_flop p${pair}_clamp $in_range $pair_flop "u_filter.y_data\[[expr {7 * $lane}]\]\$_DFF_P_"]
}

# CLAMPED CYCLE
# The nine clamps ORed, and qualified by stage 2 of the accepted flags,
# which lines up with the range flags. That stage's QN is 1 for a cycle
# that was not accepted.
lassign $clamps c0 c1 c2 c3 c4 c5 c6 c7 c8
set clean_01 [spare_gate $nor clean_01 [list $c0 $c1]]
set clean_23 [spare_gate $nor clean_23 [list $c2 $c3]]
set clean_45 [spare_gate $nor clean_45 [list $c4 $c5]]
set clean_67 [spare_gate $nor clean_67 [list $c6 $c7]]
set clean_8 [spare_gate $inv clean_8 [list $c8]]
set clamp_03 [spare_gate $nand clamp_03 [list $clean_01 $clean_23]]
set clamp_47 [spare_gate $nand clamp_47 [list $clean_45 $clean_67]]
set clean_07 [spare_gate $nor clean_07 [list $clamp_03 $clamp_47]]
set not_accepted [net_on [inst_named "u_accept_delay.stage\[2\]\$_SDFF_PP0_"] QN]
set set_flag [spare_aoi21 saturation_set $not_accepted $clean_07 $clean_8]

# STATUS DECODE
# The address flops' QN outputs, decoded to address 0x02
set address_n {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend address_n [net_on [inst_named "u_reg_port_bus.reg_addr_q\[$bit\]\$_DFFE_PP_"] QN]
}
lassign $address_n a0_n a1_n a2_n a3_n a4_n a5_n
set high_54 [spare_gate $nand address_54 [list $a5_n $a4_n]]
set high_32 [spare_gate $nand address_32 [list $a3_n $a2_n]]
set zero_52 [spare_gate $nor address_52_zero [list $high_54 $high_32]]
set not_10 [spare_gate $nand address_10 [list $zero_52 $a0_n]]
set status_select [spare_gate $nor status_select [list $not_10 $a1_n]]

# CLEAR
# The register gate's enable is the served write or the core reset: its AO21
# takes the write flag and the serve strobe, and the reset.
set gate [inst_named u_config.u_register_gate.g_icg.u_icg]
set enable_or [driver_of [net_on $gate ENA]]
if {![string match AO21* [[$enable_or getMaster] getName]]} {
    utl::error FLW 127 "the register gate's enable is not an AO21"
}
set write_flag [net_on $enable_or A1]
set serve [net_on $enable_or A2]
set data_1_n [net_on [inst_named "u_reg_port_bus.reg_wdata_q\[1\]\$_DFFE_PP_"] QN]
set not_write [spare_gate $nand write_served [list $write_flag $serve]]
set write_1 [spare_gate $nor write_1 [list $not_write $data_1_n]]
set clear_n [spare_gate $nand saturation_clear [list $write_1 $status_select]]

# STICKY FLAG
# The flop holds saturated_n, so its QN is the flag. The core reset clears
# the flag through D, because the spare flop has no reset pin. The reset is
# the register gate's own, near the register block.
set reset [net_on $enable_or B]
set status_register [inst_named "u_reg_port_core.reg_ack_core\$_SDFF_PP0_"]
set sticky [spare_take $flop [inst_centre $status_register]]
dict set spare_used $sticky saturated_n
set flag [eco_new_net "eco_[incr eco_net_count]_saturated"]
eco_connect $sticky QN $flag
set flag [$block findNet $flag]
set next_n [spare_aoi21 saturated_next $set_flag $flag $clear_n]
set next [spare_gate $nor saturated_kept [list $reset $next_n]]
set next_state_n [spare_gate $inv saturated_next_n [list $next]]
eco_connect $sticky D [$next_state_n getName]
eco_connect $sticky CLK [[net_on $status_register CLK] getName]
eco_connect $sticky SE [[net_on $status_register SE] getName]
eco_connect $sticky SI [[net_on $status_register SI] getName]
eco_connect [$status_register getName] SI [$flag getName]
lappend eco_chained $sticky
utl::info FLW 126 "saturated_n: $sticky, ahead of [$status_register getName] on [[net_on $status_register CLK] getName]"

# READ BIT 1
# The read data register's AO32 takes the read multiplexer's bit on the A pin
# that bit 0's AO32 does not share, and the flag joins it by AOI22 and INV.
set read_mux_1 [driver_of [net_on [inst_named "u_reg_port_core.reg_rdata_core\[1\]\$_DFFE_PP_"] D]]
set read_mux_0 [driver_of [net_on [inst_named "u_reg_port_core.reg_rdata_core\[0\]\$_DFFE_PP_"] D]]
set shared {}
foreach iterm [$read_mux_0 getITerms] {
    if {[$iterm isInputSignal]} { lappend shared [$iterm getNet] }
}
set read_pin ""
foreach pin {A1 A2 A3} {
    if {[net_on $read_mux_1 $pin] ni $shared} { set read_pin $pin }
}
if {$read_pin eq ""} {
    utl::error FLW 128 "no read data input on the AO32 of bit 1"
}
set read_bit [net_on $read_mux_1 $read_pin]
set read_n [spare_aoi21 read_1 $read_bit $status_select $flag]
set read_new [spare_gate $inv read_1_status [list $read_n]]
eco_connect [$read_mux_1 getName] $read_pin [$read_new getName]

# RECORD
set record [open $::env(ECO_DIR)/spares_used.txt w]
foreach name [lsort [dict keys $spare_used]] {
    lassign [inst_centre [inst_named $name]] x y
    puts $record [format "%-20s %-22s %7.1f %7.1f  %s" $name [[[inst_named $name] getMaster] getName] $x $y [dict get $spare_used $name]]
}
close $record
set record [open $::env(ECO_DIR)/chained_spares.txt w]
puts $record [join $eco_chained \n]
close $record
