# Static IR drop of the top with each tile's current spread along its M5
# supply pins. Every strap of a tile gets a row of current sinks, one at each
# crossing with the top's M6 straps, which share the tile's power equally.
# With IR_SINKS set to centre, each strap gets one sink at the tile's middle
# height instead, which is where sign-off's analysis puts a block's current.
# The rest is the sign-off's set-up: the kit's sheet and via resistances,
# ideal supplies at the [power] sources and the cells' power from the
# sign-off's power report.

# SINK CELLS
# One cell for each rail, whose pin is a square of the tile's strap width on
# M5. They are read as a library so that the timer knows them.
set sink_lef $::env(OUT_DIR)/ir_sinks.lef
set file [open $sink_lef w]
foreach net_name {VDD VSS} {
    set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    puts $file "MACRO ir_sink_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
    puts $file "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 0.12 0.12 ;\n    END\n  END $net_name"
    puts $file "END ir_sink_$net_name\n"
}
puts $file "END LIBRARY"
close $file

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_lef $sink_lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set volts 0.7

# RESISTANCES
# Ohms a square for wires and ohms a cut for vias
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

# CELL POWER
set watts {}
set file [open $::env(POWER_TSV)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    utl::error FLW 80 "unexpected header in $::env(POWER_TSV): $header"
}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        utl::error FLW 81 "unparsed line in $::env(POWER_TSV): $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file

# SINKS
set m5 [$tech findLayer M5]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 6} {
    utl::error FLW 82 "found [llength $tiles] tiles, not 6"
}

proc strap_boxes {tile net_name layer} {
    if {[$tile getOrient] ne "R0"} {
        utl::error FLW 85 "[$tile getName] is not placed R0"
    }
    lassign [$tile getLocation] origin_x origin_y
    set boxes {}
    foreach mpin [[[$tile getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            if {[$box getDY] > 10 * [$box getDX]} {
                lappend boxes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                    [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
            }
        }
    }
    return $boxes
}

proc crossings {block net_name layer x_min x_max y_min y_max} {
    set heights {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$box xMax] < $x_min || [$box xMin] > $x_max} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y > $y_min && $y < $y_max} {
                lappend heights $y
            }
        }
    }
    lsort -integer -unique $heights
}

set m6 [$tech findLayer M6]
set sinks {}
foreach net_name {VDD VSS} {
    set width [expr {int(0.12 * $dbu)}]
    set master [[ord::get_db] findMaster ir_sink_$net_name]

    foreach tile $tiles {
        set count 0
        set placed {}
        foreach box [strap_boxes $tile $net_name $m5] {
            lassign $box x_min y_min x_max y_max
            if {$::env(IR_SINKS) eq "centre"} {
                set rows [list [expr {([[$tile getBBox] yMin] + [[$tile getBBox] yMax]) / 2}]]
            } else {
                set rows [crossings $block $net_name $m6 $x_min $x_max $y_min $y_max]
            }
            foreach y $rows {
                set sink [odb::dbInst_create $block $master "ir_sink_[$tile getName]_${net_name}_$count"]
                $sink setLocation $x_min [expr {$y - $width / 2}]
                $sink setPlacementStatus FIRM
                [$sink findITerm $net_name] connect [$block findNet $net_name]
                lappend placed $sink
                incr count
            }
        }
        if {$count == 0} {
            utl::error FLW 83 "no $net_name strap of [$tile getName] meets an M6 strap"
        }
        foreach sink $placed {
            dict set sinks [string map {\\ {}} [$sink getName]] [expr {$::env(TILE_POWER_MW) * 1e-3 / $count}]
        }
        utl::info FLW 84 "[$tile getName] $net_name: $count sinks"
    }
}

# SOURCES
# The supply pins become plain wires, and a new pin on each rail holds the
# [power] sources.
source $::env(SOURCES_TCL)
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net ir_source_$net_name]
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach point [dict get $sources $net_name] {
        lassign $point layer x y
        set half [expr {int(0.5 * $dbu)}]
        set x [expr {int($x * $dbu)}]
        set y [expr {int($y * $dbu)}]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $bpin setPlacementStatus FIRM
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $sinks $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sinks $name]
    } elseif {[dict exists $watts $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    }
}

set failed 0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $::env(OUT_DIR)/$net_name.voltage.csv
    set worst 0.0
    set where ""
    set file [open $::env(OUT_DIR)/$net_name.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst $layer ($x, $y)"
        }
    }
    close $file
    set percent [expr {100.0 * $worst / $volts}]
    set verdict [expr {$percent <= $::env(IR_LIMIT_PCT) ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "IR SPREAD %s %s: %.3f%% (%.1f mV) at %s, limit %s%%" $verdict $net_name $percent [expr {1e3 * $worst}] $where $::env(IR_LIMIT_PCT)]
}
if {$failed} {
    exit 1
}
