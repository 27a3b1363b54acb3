# RELEASE 1.4: REVISION 0x03 AND THE REGISTER PORT'S CUT FLAG
# Every net and spare is found by query on release 1.3's routed top. The
# change follows eco/release_1_4/rtl.patch.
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
        utl::error FLW 140 "no instance $name"
    }
    return [dict get $::eco_insts $name]
}

proc net_on {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 141 "[$inst getName]/$pin is open"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 142 "net [$net getName] has no cell driver"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centre_of {nets} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [inst_centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# FREE SPARES
# A spare gate or flop is free while its output is open. Release 1.3's
# change left 70 spares driving nets.
proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 143 "[$inst getName] has no output"
}

set spare_free {}
foreach name [lsort [dict keys $eco_insts]] {
    if {![regexp {^spare_g\d+_(inv|nand|nor|aoi|oai|flop)} $name]} continue
    set inst [dict get $eco_insts $name]
    if {[[spare_output $inst] getNet] eq "NULL"} {
        dict lappend spare_free [[$inst getMaster] getName] $name
    }
}
set spare_used {}

# Takes the free spare of a type nearest to a point, in Manhattan distance
proc spare_take {master point role} {
    lassign $point x y
    set best ""
    set best_distance 1e9
    foreach name [dict get $::spare_free $master] {
        if {[dict exists $::spare_used $name]} continue
        lassign [inst_centre [inst_named $name]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 144 "no free $master left"
    }
    dict set ::spare_used $best $role
    utl::info FLW 145 "$role: $best ($master)"
    return $best
}

# REVISION 0x03
# Bit 0 goes back from release 1.3's spare TIELO to its own TIEHI.
set tie [inst_named "u_config.g_revision\[0\].u_bit.g_tie.u_tie"]
if {[$tie findITerm H] eq "NULL" || [[$tie findITerm H] getNet] ne "NULL"} {
    utl::error FLW 146 "revision bit 0's TIEHI is not the open one"
}
set revision_0 [eco_net_of spare_rev0_tielo L]
eco_disconnect spare_rev0_tielo L
eco_connect [$tie getName] H $revision_0

# REQUEST GUARD
# reg_req_q's D is an OA211: (reg_req_q | ~ack_sync) & reg_req & ~reg_reset.
# Its A2 takes the acknowledge synchronizer's QN.
set request [inst_named "u_reg_port_bus.reg_req_q\$_SDFF_PP0_"]
set guard [driver_of [net_on $request D]]
if {![string match OA211* [[$guard getMaster] getName]]} {
    utl::error FLW 147 "reg_req_q's D is not driven by an OA211"
}
set ack_sync_n [net_on [inst_named "u_reg_port_bus.u_ack_sync.sync_out\$_DFF_P_"] QN]
if {[net_on $guard A2] ne $ack_sync_n} {
    utl::error FLW 148 "the request guard's A2 is not the synchronized acknowledge"
}
set request_q [net_on $guard A1]
set reset [net_on [inst_named "u_reg_reset.u_sync.sync_out\$_DFF_P_"] QN]
if {[net_on [driver_of [net_on $guard C]] A] ne $reset} {
    utl::error FLW 149 "the request guard's C is not the inverted register-port reset"
}

# The inverter that the reg_ack logic already takes ack_sync from
set ack_sync ""
foreach iterm [$ack_sync_n getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set ack_sync [net_on [$iterm getInst] Y]
    }
}
if {$ack_sync eq ""} {
    utl::error FLW 150 "no inverter on the synchronized acknowledge"
}

# CUT FLAG
# The flop takes NAND(reg_reset, reg_req_q), so its QN is cut_q. It takes
# reg_req_q's clock leaf and goes into the chain just ahead of it.
set nand [spare_take NAND2x1_ASAP7_75t_L [centre_of [list $reset $request_q]] cut_next_n]
eco_connect $nand A [$reset getName]
eco_connect $nand B [$request_q getName]
set cut_next_n [eco_new_net eco_14_1_cut_next_n]
eco_connect $nand Y $cut_next_n

set flop [spare_take SDFHx1_ASAP7_75t_L [inst_centre $request] cut_q]
set cut [eco_new_net eco_14_2_cut]
eco_connect $flop D $cut_next_n
eco_connect $flop CLK [[net_on $request CLK] getName]
eco_connect $flop SE [[net_on $request SE] getName]
eco_connect $flop SI [[net_on $request SI] getName]
eco_connect $flop QN $cut
eco_connect [$request getName] SI $cut
utl::info FLW 151 "cut_q: $flop, ahead of [$request getName] on [[net_on $request CLK] getName]"

# The guard's A2 becomes ~ack_sync & ~cut_q
set nor [spare_take NOR2x1_ASAP7_75t_L [inst_centre $guard] request_open]
eco_connect $nor A [$ack_sync getName]
eco_connect $nor B $cut
set open [eco_new_net eco_14_3_request_open]
eco_connect $nor Y $open
eco_connect [$guard getName] A2 $open

# RECORD
# Every spare that drives a net after the change, with this change's role or
# as release 1.3's
set record [open $::env(ECO_DIR)/spares_used.txt w]
foreach name [lsort [dict keys $eco_insts]] {
    if {![regexp {^spare_(g\d+_(inv|nand|nor|aoi|oai|xor|buf|flop)|rev\d)} $name]} continue
    set inst [inst_named $name]
    if {[[spare_output $inst] getNet] eq "NULL"} continue
    set role [expr {[dict exists $spare_used $name] ? [dict get $spare_used $name] : "release_1_3"}]
    lassign [inst_centre $inst] x y
    puts $record [format "%-20s %-22s %7.1f %7.1f  %s" $name [[$inst getMaster] getName] $x $y $role]
}
close $record
set record [open $::env(ECO_DIR)/chained_spares.txt w]
foreach name [lsort [dict keys $eco_insts]] {
    if {[regexp {^spare_g\d+_flop$} $name] && [[spare_output [inst_named $name]] getNet] ne "NULL"} {
        puts $record $name
    }
}
close $record
