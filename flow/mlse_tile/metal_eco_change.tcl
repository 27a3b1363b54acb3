# CLONE OF A REVERSAL-BUFFER BIT
# A spare flop clones bit 11 of engine 2's reversal entry 46 and takes the
# half of its loads nearest to it, through the group's spare buffer. The
# register sits behind the reversal buffer's clock gate, so the clone joins
# that gated leaf, found from the register's own clock pin. It also takes the
# register's scan input and enable, so that it holds the same bit in shift.
set original {g_engine\[2\].u_engine.u_reversal.entry\[46\]\[11\]$_DFFE_PP_}
set flop spare_g14_flop
set buffer spare_g14_buf

foreach pin {CLK D SE SI} {
    eco_connect $flop $pin [eco_net_of $original $pin]
}

# LOADS
set block [ord::get_db_block]
lassign [[$block findInst $flop] getLocation] flop_x flop_y
set ranked {}
foreach iterm [[$block findNet [eco_net_of $original QN]] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
set moved [lrange [lsort -integer -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
if {![llength $moved]} {
    utl::error FLW 110 "the register has too few loads to share"
}

eco_connect $flop QN [eco_new_net eco_clone_q]
eco_connect $buffer A eco_clone_q
eco_connect $buffer Y [eco_new_net eco_clone_q_buffered]
foreach entry $moved {
    lassign $entry distance name pin
    eco_connect $name $pin eco_clone_q_buffered
}
