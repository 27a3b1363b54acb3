# CLOCK WIRE ESTIMATE
# The tree is routed on M5 at most, which has 19 ohm/um against the
# platform's clock estimate of 51, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own,
# clocked well ahead of the flops, and hold repair would then pad every
# macro input. Each register file's clock pins are driven by its own clock
# gates, so the gates' clock pins leave the clock net here and join the
# nearest leaf of the register tree once it is built. A macro clock pin on
# the clock net itself leaves it the same way. Each entry names the macro,
# so that the pins of one macro share one leaf buffer.
set ::detached_clock_pins {}
set ::clock_root_net ""
if {[info exists ::env(CLOCK_DETACHED_MACROS)]} {
    set block [ord::get_db_block]
    set clock_nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend clock_nets [[$bterm getNet] getName]
            }
        }
    }
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(CLOCK_DETACHED_MACROS)} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getName] in $clock_nets} {
                set ::clock_root_net [$net getName]
                lappend ::detached_clock_pins [list [$inst getName] [$inst getName] [[$iterm getMTerm] getName]]
                $iterm disconnect
                continue
            }
            # A clock gate in front of the pin: its clock pin leaves instead.
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set gate [$driver getInst]
                if {![string match ICG* [[$gate getMaster] getName]]} continue
                set gate_clock [$gate findITerm CLK]
                set gate_net [$gate_clock getNet]
                if {$gate_net eq "NULL" || [$gate_net getName] ni $clock_nets} continue
                set ::clock_root_net [$gate_net getName]
                lappend ::detached_clock_pins [list [$inst getName] [$gate getName] CLK]
                $gate_clock disconnect
                incr gates
            }
        }
    }
    utl::info FLW 50 "detached [llength $::detached_clock_pins] macro clock pins ($gates of them clock gates' pins) from $::clock_root_net"
}
