# INPUTS
proc fail {message} {
    puts "INSERTION FAIL: $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    foreach path $::env($name) {
        if {[string match */* $path] && ![file exists $path]} {
            fail "$name names $path, which does not exist"
        }
    }
    return $::env($name)
}

set corner [need CLOCK_CORNER]
set folder [need FLAT_DIR]
set kit [need KIT_DIR]
set top_db [need TOP_DB]
set tile_pattern [expr {[info exists ::env(TILE_PATTERN)] ? $::env(TILE_PATTERN) : {g_tile_*_u_tile}}]
set top_netlist $folder/nebo_mlse.v
set top_spef $folder/nebo_mlse.spef
set tile_netlist $folder/mlse_tile.v
set tile_spef $folder/mlse_tile.spef
foreach path [list $top_netlist $top_spef $top_spef.source $tile_netlist $tile_spef $tile_spef.source] {
    if {![file exists $path]} {
        fail "no $path"
    }
}
foreach spef [list $top_spef $tile_spef] {
    if {[string trim [read [open $spef.source]]] ne "extracted"} {
        fail "$spef holds estimated parasitics, so its level has no routed clock tree"
    }
}

# PLACES
# The flat view has no placement, so the tiles' and the top flops' places are
# read from the top's database first, and the session is cleared before the
# netlists are read.
read_db $top_db
set block [ord::get_db_block]
set die [$block getDieArea]
set die_east [ord::dbu_to_microns [$die xMax]]

set tile_west {}
set tile_east {}
set flop_x {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master isBlock]} {
        # Named as flat_level.tcl renames the tile copies in the netlist
        set name [string trim [regsub -all {[^A-Za-z0-9_]+} $name _] _]
        set box [$inst getBBox]
        dict set tile_west $name [ord::dbu_to_microns [$box xMin]]
        dict set tile_east $name [ord::dbu_to_microns [$box xMax]]
    } elseif {[$master isSequential]} {
        # West edge of the cell
        dict set flop_x $name [ord::dbu_to_microns [[$inst getBBox] xMin]]
    }
}
ord::clear

set tiles [lsort -dictionary [lmap name [dict keys $tile_west] {
    if {![string match $tile_pattern $name]} continue
    set name
}]]
if {![llength $tiles] || [llength $tiles] != [dict size $tile_west]} {
    fail "$tile_pattern matches [llength $tiles] of the [dict size $tile_west] tiles in $top_db"
}
set order [lsort -real -index 1 [lmap tile $tiles { list $tile [dict get $tile_west $tile] }]]
set first [lindex $order 0 0]
set last [lindex $order end 0]
set west_limit [dict get $tile_west $first]
set east_limit [dict get $tile_east $last]
if {$east_limit >= $die_east} {
    fail "no room east of the tiles: the last tile ends at $east_limit um, the die at $die_east um"
}
puts [format "INSERTION limits: west below %.3f um (%s), east above %.3f um (%s), die to %.3f um" \
    $west_limit $first $east_limit $last $die_east]

# LIBRARIES
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeregfile_64x64.lef
foreach lib [need CORNER_LIBS] {
    read_liberty $lib
}
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# NETLISTS AND PARASITICS
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier nebo_mlse
foreach tile $tiles {
    if {![llength [get_cells -quiet $tile]]} {
        fail "$tile of $top_db is not in $top_netlist"
    }
    read_spef -path $tile $tile_spef
}
read_spef $top_spef

# CONSTRAINTS
# As in flat_timing.tcl, the SDC's port budgets count from the top's own
# registers, so all_registers leaves the tiles' registers out while it is read.
proc in_tile {object} {
    expr {[lindex [split [get_full_name $object] /] 0] in $::tiles}
}

set ::clock_tree_built 1
rename all_registers all_registers_of_design
proc all_registers {args} {
    lmap pin [all_registers_of_design {*}$args] {
        if {[in_tile $pin]} continue
        set pin
    }
}
set ::env(SIGNOFF_MODE) func
read_sdc [need TOP_SDC]
rename all_registers ""
rename all_registers_of_design all_registers
set_propagated_clock [all_clocks]
report_parasitic_annotation

# ARRIVALS
# A group gives the earliest early and the latest late arrival of the rising
# clock edge, and the mean over its pins of the midway between the two.
proc measure {pins what} {
    if {![llength $pins]} {
        fail "no $what"
    }
    set earliest Inf
    set latest -Inf
    set sum 0.0
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            fail "no clock arrival at [get_full_name $pin] ($what)"
        }
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    list [llength $pins] $earliest $latest [expr {$sum / [llength $pins]}]
}

# The tile copies must give the same count. The range runs over them all, and
# the means are given from the lowest tile's to the highest.
proc over_tiles {groups what} {
    set counts [lsort -unique [lmap {tile result} $groups { lindex $result 0 }]]
    if {[llength $counts] != 1} {
        fail "the tiles differ in their count of $what: $counts"
    }
    set early [tcl::mathfunc::min {*}[lmap {tile result} $groups { lindex $result 1 }]]
    set late [tcl::mathfunc::max {*}[lmap {tile result} $groups { lindex $result 2 }]]
    set means [lmap {tile result} $groups { lindex $result 3 }]
    list [lindex $counts 0] $early $late [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]
}

# TILE CLOCK PINS
set roots {}
foreach tile $tiles {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $tile/clk] -filter "direction == input"]
    set loads [lmap pin $loads { if {[get_property $pin is_hierarchical]} continue; set pin }]
    if {[llength $loads] != 1} {
        fail "$tile/clk drives [llength $loads] cell inputs inside the tile, not one root buffer"
    }
    lappend roots {*}$loads
}
lassign [measure $roots "tile clock pins"] - root_early root_late

# REGISTERS
set tile_flops {}
set macro_pins {}
foreach tile $tiles {
    dict set tile_flops $tile {}
    dict set macro_pins $tile {}
}
set west {}
set east {}
set middle {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell ref_name] in $macro_masters} continue
    if {[in_tile $pin]} {
        dict lappend tile_flops [lindex [split [get_full_name $pin] /] 0] $pin
        continue
    }
    set name [get_full_name $cell]
    if {![dict exists $flop_x $name]} {
        fail "$name is not placed in $top_db"
    }
    set x [dict get $flop_x $name]
    if {$x < $west_limit} {
        lappend west $pin
    } elseif {$x > $east_limit} {
        lappend east $pin
    } else {
        lappend middle $pin
    }
}
set register_flops [lmap pin [all_registers -rise_clock reg_clk -edge_triggered -clock_pins] {
    if {[in_tile $pin]} continue
    set pin
}]

# Every clocked register of the top must fall into one of the groups. Spare
# flops have their clock pin tied, so no clock reaches them.
set top_registers {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {[in_tile $pin]} continue
    if {[sta::is_clock $pin]} {
        lappend top_registers $pin
    } else {
        incr unclocked
    }
}
set sorted [expr {[llength $west] + [llength $east] + [llength $middle] + [llength $register_flops]}]
if {$sorted != [llength $top_registers]} {
    fail "$sorted of the top's [llength $top_registers] clocked registers take a rising edge of clk or reg_clk"
}
puts "INSERTION unclocked: $unclocked registers of the top have no clock"

# The register files' clock pins are those that their view marks as clocks.
set macros [lmap cell [all_registers -cells] {
    if {[get_property $cell ref_name] ni $macro_masters} continue
    set cell
}]
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict lappend macro_pins [lindex [split [get_full_name $pin] /] 0] $pin
        }
    }
}

set flop_groups {}
set macro_groups {}
foreach tile $tiles {
    dict set flop_groups $tile [measure [dict get $tile_flops $tile] "flops in $tile"]
    dict set macro_groups $tile [measure [dict get $macro_pins $tile] "register file clock pins in $tile"]
}
lassign [over_tiles $flop_groups flops] flop_count flop_early flop_late flop_mean_low flop_mean_high
lassign [over_tiles $macro_groups "register file clock pins"] pin_count macro_early macro_late macro_mean_low macro_mean_high
set macro_count [expr {[llength $macros] / [llength $tiles]}]

lassign [measure $west "top flops west of $first"] west_count west_early west_late
lassign [measure $east "top flops east of the last tile"] east_count east_early east_late
lassign [measure $middle "other top flops"] middle_count middle_early middle_late
lassign [measure [concat $west $east $middle] "top flops"] top_count - - top_mean
lassign [measure $register_flops "reg_clk flops"] register_count register_early register_late

# TABLE
proc count {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc span {from to} {
    format "%.1f to %.1f" $from $to
}

proc row {label text} {
    puts "INSERTION\t$label\t$text"
}

row "clk to the [llength $tiles] tile clock pins" [span $root_early $root_late]
row "clk to the [count $flop_count] flops of each tile" [span $flop_early $flop_late]
row "clk to the $macro_count register files of each tile" [span $macro_early $macro_late]
row "clk to the top's [count $west_count] flops west of tile 0" [span $west_early $west_late]
row "clk to the top's [count $east_count] flops east of tile [expr {[llength $tiles] - 1}]" [span $east_early $east_late]
row "clk to the top's other [count $middle_count] flops" [span $middle_early $middle_late]
row "reg_clk to its [count $register_count] flops" [span $register_early $register_late]
row "mean at the flops of each tile" [span $flop_mean_low $flop_mean_high]
row "mean at the register files of each tile" [span $macro_mean_low $macro_mean_high]
row "mean at the top's [count $top_count] clk flops" [format %.1f $top_mean]
puts "INSERTION PASS: $corner, [llength $tiles] tiles, $pin_count register file clock pins a tile"
