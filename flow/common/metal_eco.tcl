# Metal-only change on a routed base. The change script moves pins onto the
# spare cells with eco_connect. No cell is added, removed, moved or resized,
# so only the touched nets lose their wires and are routed again.
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(BASE_DB)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set eco_touched {}
set eco_cells {}

# Moves one pin onto a net. Kept cells and nets are released for the edit and
# kept again afterwards.
proc eco_connect {inst_name pin_name net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 100 "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 101 "no pin $pin_name on $inst_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 102 "no net $net_name"
    }
    set old [$iterm getNet]
    set kept [list $inst $net]
    if {$old ne "NULL"} { lappend kept $old }
    set restore {}
    foreach object $kept {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend restore $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::eco_touched [$old getName] 1
    }
    $iterm connect $net
    dict set ::eco_touched $net_name 1
    dict set ::eco_cells $inst_name [[$inst getMaster] getName]
    foreach object $restore {
        $object setDoNotTouch 1
    }
    utl::info FLW 103 "$inst_name/$pin_name: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

# Leaves a pin open, as the old driver of a net that moved to a spare
proc eco_disconnect {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 112 "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        utl::error FLW 113 "$inst_name/$pin_name is open already"
    }
    set restore {}
    foreach object [list $inst $old] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend restore $object
        }
    }
    $iterm disconnect
    foreach object $restore {
        $object setDoNotTouch 1
    }
    dict set ::eco_touched [$old getName] 1
    dict set ::eco_cells $inst_name [[$inst getMaster] getName]
    utl::info FLW 114 "$inst_name/$pin_name: [$old getName] -> open"
}

# A new net for wiring between spare cells
proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 109 "net $name exists already"
    }
    return $name
}

# Names the net on a pin, for change scripts that follow a register's wiring.
proc eco_net_of {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 104 "no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 105 "$inst_name/$pin_name is open"
    }
    return [$net getName]
}

# CHANGE
set cells_before [llength [$block getInsts]]
global_route -start_incremental
source $::env(METAL_ECO_CHANGE)
if {![dict size $eco_touched]} {
    utl::error FLW 106 "the change touched no net"
}
if {[llength [$block getInsts]] != $cells_before} {
    utl::error FLW 107 "the change added or removed cells, which a metal-only change must not"
}

# ROUTING
foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set drc_report $::env(ECO_DIR)/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 108 "the router left violations after the change: $drc_report"
}

# RECORD
set record [open $::env(ECO_DIR)/change.txt w]
puts $record "cells [join [lmap {name master} $eco_cells {string cat $name " " $master}] {, }]"
puts $record "nets [join [lsort [dict keys $eco_touched]] {, }]"
close $record
write_db $::env(ECO_DB)
