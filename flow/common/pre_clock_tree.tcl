# CLOCK WIRE ESTIMATE
# The tree is routed on M5 at most, which has 19 ohm/um against the
# platform's clock estimate of 51, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own,
# clocked well ahead of the flops, and hold repair would then pad every
# macro input. Their clock pins leave the clock net here and join the
# nearest leaf of the register tree once it is built.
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
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(CLOCK_DETACHED_MACROS)} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $clock_nets} continue
            set ::clock_root_net [$net getName]
            lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
    utl::info FLW 50 "detached [llength $::detached_clock_pins] macro clock pins from $::clock_root_net"
}
