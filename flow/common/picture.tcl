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

# AREA
# The full picture takes the die with 5% of its shorter side around it, which
# is what the viewer's own fit would show. It is given explicitly so that the
# labels can be kept inside it. PICTURE_AREA ("x0 y0 x1 y1" in um) draws a
# zoomed picture instead. The labels keep their size in pixels, so in a zoom
# at a finer resolution they are placed as in a full picture of that
# resolution.
set die [$block getDieArea]
set padding [expr {0.05 * min([$die dx], [$die dy])}]
set full_area [list [expr {([$die xMin] - $padding) / $dbu}] [expr {([$die yMin] - $padding) / $dbu}] \
    [expr {([$die xMax] + $padding) / $dbu}] [expr {([$die yMax] + $padding) / $dbu}]]
set area $full_area
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area $::env(PICTURE_AREA)
    if {[llength $area] != 4 || [llength [lsearch -all -inline -not -regexp $area {^-?[0-9.]+$}]]} {
        error "picture: PICTURE_AREA '$area' is not four numbers x0 y0 x1 y1 in um"
    }
    lassign $area x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
        error "picture: PICTURE_AREA '$area' is empty"
    }
    puts "picture: area $area um"
}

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

# USED SPARES
# The first word of a line is taken as it stands, because DEF names keep
# their backslash escapes and a Tcl list read would drop them.
set show_used [expr {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""}]
set used [dict create]
if {$show_used} {
    set used_list $::env(PICTURE_USED)
    if {![file exists $used_list]} {
        error "picture: used spare list $used_list not found"
    }
    set stream [open $used_list]
    while {[gets $stream line] >= 0} {
        if {![regexp {^\s*([^\s#]\S*)} $line -> name]} {
            continue
        }
        if {[$block findInst $name] eq "NULL"} {
            error "picture: $used_list lists $name, which is not in $::env(DEF_FILE)"
        }
        dict set used $name 1
    }
    close $stream
}

# FRAMES
# Each group gets a frame 2 um around its cells. A group spread wider than
# 20 um (the revision ties) is left unframed, to avoid a frame over cells of
# no group, and its label goes by its first cell.
set margin 2.0
set spread 20.0
set frames [dict create]
set framed [dict create]
set obstacles {}
dict for {group names} $groups {
    set boxes {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
    }
    if {$x1 - $x0 > $spread || $y1 - $y0 > $spread} {
        puts "picture: $group spread over [format %.1f [expr {$x1 - $x0}]] x [format %.1f [expr {$y1 - $y0}]] um, highlighted without a frame"
        lassign [lindex $boxes 0] x0 y0 x1 y1
        dict set framed $group 0
        lappend obstacles {*}$boxes
    } else {
        dict set framed $group 1
    }
    set frame [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    dict set frames $group $frame
    if {[dict get $framed $group]} {
        lappend obstacles $frame
    }
}

# LABEL PLACES
# Labels are drawn at a fixed size in pixels, so their size in um follows the
# resolution. The box per character is a little wider than the glyphs of the
# GUI font, to keep a clear space between neighbouring labels.
proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_clear {box others} {
    foreach other $others {
        if {[boxes_overlap $box $other]} {
            return 0
        }
    }
    return 1
}

proc box_inside {box bounds} {
    lassign $box x0 y0 x1 y1
    lassign $bounds bx0 by0 bx1 by1
    expr {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1}
}

proc bloat {box distance} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]
}

# Places around a frame for a label of the given size, best first. Next to
# the frame comes first, then places further out in steps of a label height
# with a straight leader back to the frame. A label further out may be
# staggered along the frame's side as long as it still faces the frame. Among
# places of equal rank the one nearest the middle of the die wins, so labels
# at the die's edge move inwards.
proc label_places {frame width height gap} {
    global half_leader middle_x middle_y
    lassign $frame fx0 fy0 fx1 fy1
    set cx [expr {($fx0 + $fx1) / 2}]
    set cy [expr {($fy0 + $fy1) / 2}]
    set ranked {}
    for {set step 0} {$step <= 8} {incr step} {
        set offset [expr {$gap + $step * $height}]
        set east [expr {$fx1 + $offset}]
        set west [expr {$fx0 - $offset - $width}]
        set north [expr {$fy1 + $offset}]
        set south [expr {$fy0 - $offset - $height}]
        set ring {}
        if {$step == 0} {
            foreach y [list [expr {$cy - $height / 2}] [expr {$fy1 - $height}] $fy0] {
                lappend ring [list $east $y {} 0] [list $west $y {} 0]
            }
            foreach x [list [expr {$cx - $width / 2}] $fx0 [expr {$fx1 - $width}]] {
                lappend ring [list $x $north {} 0] [list $x $south {} 0]
            }
        } else {
            foreach shift {0 -1 1 -2 2} {
                set y [expr {$cy - $height / 2 + $shift * $height / 2}]
                set low [expr {max($y, $fy0)}]
                set high [expr {min($y + $height, $fy1)}]
                if {$high - $low >= 2 * $half_leader} {
                    set ly0 [expr {($low + $high) / 2 - $half_leader}]
                    set ly1 [expr {($low + $high) / 2 + $half_leader}]
                    lappend ring [list $east $y [list $fx1 $ly0 $east $ly1] [expr {abs($shift)}]] \
                        [list $west $y [list [expr {$west + $width}] $ly0 $fx0 $ly1] [expr {abs($shift)}]]
                }
                set x [expr {$cx - $width / 2 + $shift * $width / 4}]
                set low [expr {max($x, $fx0)}]
                set high [expr {min($x + $width, $fx1)}]
                if {$high - $low >= 2 * $half_leader} {
                    set lx0 [expr {($low + $high) / 2 - $half_leader}]
                    set lx1 [expr {($low + $high) / 2 + $half_leader}]
                    lappend ring [list $x $north [list $lx0 $fy1 $lx1 $north] [expr {abs($shift)}]] \
                        [list $x $south [list $lx0 [expr {$south + $height}] $lx1 $fy0] [expr {abs($shift)}]]
                }
            }
        }
        foreach place $ring {
            lassign $place x y leader shift
            set distance [expr {hypot($x + $width / 2 - $middle_x, $y + $height / 2 - $middle_y)}]
            lappend ranked [list [expr {$step + $shift / 2.0}] $distance $x $y $leader]
        }
    }
    lmap place [lsort -real -index 0 [lsort -real -index 1 $ranked]] {lrange $place 2 end}
}

set label_size 24
set resolution $::env(PICTURE_RESOLUTION)
set half_leader [expr {max($resolution, 1.0 / $dbu) / 2}]
set middle_x [expr {double([$die xCenter]) / $dbu}]
set middle_y [expr {double([$die yCenter]) / $dbu}]

# Usual place, left-aligned just above the frame
set usual [dict create]
set scale [expr {$label_size * $resolution}]
set bounds [bloat $full_area [expr {-0.25 * $scale}]]
dict for {group frame} $frames {
    lassign $frame x0 y0 x1 y1
    set width [expr {0.9 * $scale * [string length $group]}]
    dict set usual $group [list $x0 [expr {$y1 + 0.5}] [expr {$x0 + $width}] [expr {$y1 + 0.5 + 1.2 * $scale}]]
}

# A label keeps its usual place when that place is inside the picture and
# clear of every frame and every other label's usual place.
set labels [dict create]
set label_sizes [dict create]
set leaders [dict create]
set placed {}
dict for {group box} $usual {
    set clear [expr {[box_inside $box $bounds] && [box_clear $box $obstacles]}]
    dict for {other other_box} $usual {
        if {$other ne $group && [boxes_overlap $box $other_box]} {
            set clear 0
        }
    }
    if {$clear} {
        dict set labels $group $box
        dict set label_sizes $group $label_size
        lappend placed $box
    }
}

# The others take their usual place if it is still free, or else the best
# clear place around their frame. A label that finds none is tried once more
# at two thirds of the size.
dict for {group frame} $frames {
    if {[dict exists $labels $group]} {
        continue
    }
    set others [lsearch -all -inline -exact -not $obstacles $frame]
    set chosen ""
    foreach size [list $label_size [expr {$label_size * 2 / 3}]] {
        set scale [expr {$size * $resolution}]
        set width [expr {0.9 * $scale * [string length $group]}]
        set height [expr {1.2 * $scale}]
        set gap [expr {0.25 * $scale}]
        set bounds [bloat $full_area [expr {-$gap}]]
        set candidates [label_places $frame $width $height $gap]
        if {$size == $label_size} {
            set candidates [linsert $candidates 0 [list {*}[lrange [dict get $usual $group] 0 1] usual]]
        }
        foreach candidate $candidates {
            lassign $candidate x y leader
            set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            if {![box_inside $box $bounds] || ![box_clear $box $obstacles] || ![box_clear [bloat $box $gap] $placed]} {
                continue
            }
            if {$leader ni {"" usual} && (![box_clear $leader $others] || ![box_clear $leader $placed])} {
                continue
            }
            set chosen $box
            break
        }
        if {$chosen ne ""} {
            break
        }
    }
    if {$chosen eq ""} {
        puts "picture: no clear place for the label of $group, left at its usual place"
        set chosen [dict get $usual $group]
        set size $label_size
        set leader usual
    }
    dict set labels $group $chosen
    dict set label_sizes $group $size
    lappend placed $chosen
    if {$leader eq "usual"} {
        continue
    }
    set note ""
    if {$leader ne ""} {
        dict set leaders $group $leader
        lappend obstacles $leader
        set note " with a leader"
    }
    if {$size != $label_size} {
        append note " at size $size"
    }
    puts "picture: label of $group moved to ([format %.1f $x], [format %.1f $y])$note"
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

    # Highlight colours
    # The GUI numbers its highlight colours: 0 green, 1 yellow, 2 cyan,
    # 4 red and 7 blue. Used spares are yellow, which stays bright through the
    # highlight's transparency, and the rest of their groups blue. A group
    # with used spares gets a yellow label as well, since a cell is only a few
    # pixels in the full picture.
    set used_colour 1
    set unused_colour 7
    set index 0
    dict for {group names} $groups {
        set label_colour white
        foreach name $names {
            if {!$show_used} {
                gui::highlight_inst $name [expr {$index % 8}]
            } elseif {[dict exists $used $name]} {
                gui::highlight_inst $name $used_colour
                set label_colour yellow
            } else {
                gui::highlight_inst $name $unused_colour
            }
        }
        incr index

        # Frames and leaders
        # These regions exist only in this session, since nothing is written
        # back.
        if {[dict get $framed $group] || [dict exists $leaders $group]} {
            set region [odb::dbRegion_create $block "spare_$group"]
        }
        if {[dict get $framed $group]} {
            lassign [dict get $frames $group] x0 y0 x1 y1
            odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        }
        if {[dict exists $leaders $group]} {
            lassign [dict get $leaders $group] x0 y0 x1 y1
            odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        }

        lassign [dict get $labels $group] x0 y0
        add_label -position [list $x0 $y0] -anchor "bottom left" -color $label_colour -size [dict get $label_sizes $group] $group
    }

    if {$show_used} {
        set outside 0
        dict for {name flag} $used {
            set member 0
            dict for {group names} $groups {
                if {$name in $names} {
                    set member 1
                }
            }
            if {!$member} {
                gui::highlight_inst $name $used_colour
                incr outside
            }
        }
        if {$outside} {
            puts "picture: $outside used spares are in no spare group of $marks"
        }
        puts "picture: [dict size $used] used spares marked"
    }

    # Scale bar, 50 um below the middle of the south edge
    gui::add_ruler [expr {$middle_x - 25}] -3 [expr {$middle_x + 25}] -3 "" scale 0

    save_image -resolution $resolution -area $area $::env(PICTURE_FILE)
} false
