foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYERS
set layers {M1 M2 M3 M4 M5}
if {[info exists ::env(PICTURE_LAYERS)]} {
    set layers $::env(PICTURE_LAYERS)
}
puts "picture: layers drawn: $layers (cells, macros and pins; no wires, no power straps)"

# SPARE GROUPS
set marks ""
if {[info exists ::env(PICTURE_MARKS)]} {
    set marks $::env(PICTURE_MARKS)
}
set groups [dict create]
if {$marks ne "" && [file exists $marks]} {
    set stream [open $marks]
    gets $stream header
    if {[lrange [split $header ,] 0 2] ne {group role instance}} {
        error "picture: $marks does not begin with group,role,instance"
    }
    while {[gets $stream line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign [split $line ,] group role name
        if {[$block findInst $name] eq "NULL"} {
            error "picture: $marks lists $name, which is not in $::env(DEF_FILE)"
        }
        dict lappend groups $group $name
    }
    close $stream
    puts "picture: spare groups from $marks"
    dict for {group names} $groups {
        puts "picture:   $group [llength $names] instances"
    }
} else {
    puts "picture: spare list '$marks' not found, drawn without marks"
}

# DRAWING
# Outside the GUI the gui commands do nothing (GUI-0001), so the drawing runs
# in a GUI session that closes again at the end of the block.
gui::show {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Regions" visible true

    # Each group gets a region 2 um around its cells as its frame. The regions
    # exist only in this session, since nothing is written back. A group spread
    # wider than 20 um (the revision ties) is left unframed, to avoid a frame
    # over cells of no group.
    set margin [expr {2 * $dbu}]
    set spread [expr {20 * $dbu}]
    set index 0
    dict for {group names} $groups {
        set box [[$block findInst [lindex $names 0]] getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach name $names {
            gui::highlight_inst $name [expr {$index % 8}]
            set box [[$block findInst $name] getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        if {$x1 - $x0 > $spread || $y1 - $y0 > $spread} {
            puts "picture: $group spread over [expr {($x1 - $x0) / $dbu}] x [expr {($y1 - $y0) / $dbu}] um, highlighted without a frame"
            set box [[$block findInst [lindex $names 0]] getBBox]
            set x0 [$box xMin]
            set y1 [$box yMax]
        } else {
            set region [odb::dbRegion_create $block "spare_$group"]
            odb::dbBox_create $region [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
        }
        add_label -position [list [expr {double($x0) / $dbu - 2}] [expr {double($y1) / $dbu + 2.5}]] \
            -anchor "bottom left" -color white -size 24 $group
        incr index
    }

    # Scale bar, 50 um below the middle of the south edge
    set middle [expr {double([[$block getDieArea] xCenter]) / $dbu}]
    gui::add_ruler [expr {$middle - 25}] -3 [expr {$middle + 25}] -3 "" scale 0

    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
} false
