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
}
