# Placement and wiring helpers of the functional ECO on a finished level, where every free site of
# the rows holds a filler or decap cell. A new cell takes a run of such sites next to its pins, only
# the fill it covers is removed, and no other cell moves.

proc fill_masters {} {
    set masters {}
    foreach cell [concat $::kit_decap_cells $::kit_filler_cells] {
        lappend masters $cell [string map {_ASAP7_75t_L _ASAP7_75t_SL} $cell]
    }
    return $masters
}

# cells of each row by origin, sorted by x, as {x0 x1 instance fill}
proc index_rows {} {
    global row_cells row_of
    set block [ord::get_db_block]
    set fill [dict create]
    foreach name [fill_masters] {
        dict set fill $name 1
    }
    array unset row_cells
    array unset row_of
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_of([$box yMin]) $row
        set row_cells([$box yMin]) {}
    }
    set heights [lsort -integer [array names row_of]]
    foreach instance [$block getInsts] {
        if {[$instance getPlacementStatus] eq "NONE"} continue
        set box [$instance getBBox]
        set is_fill [dict exists $fill [[$instance getMaster] getName]]
        foreach y $heights {
            if {$y >= [$box yMax]} break
            set top [[$row_of($y) getBBox] yMax]
            if {$top > [$box yMin]} {
                lappend row_cells($y) [list [$box xMin] [$box xMax] $instance $is_fill]
            }
        }
    }
    foreach y $heights {
        set row_cells($y) [lsort -integer -index 0 $row_cells($y)]
    }
}

# The centre of the pins that a cell's nets join it to, its own pins left out. Cells not placed yet
# count at their spot in relaxed, if any.
proc pin_centre {instance {relaxed {}}} {
    set xs {}
    set ys {}
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $instance} continue
            if {[dict exists $relaxed [$owner getName]]} {
                lassign [dict get $relaxed [$owner getName]] x y
            } elseif {[$owner getPlacementStatus] eq "NONE"} {
                continue
            } else {
                lassign [$other getAvgXY] found x y
                if {!$found} continue
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Spots for new cells where each sits at the centre of its pins, found by relaxation, so that a
# chain of new cells spreads between its far ends instead of piling at one.
proc relax_spots {instances} {
    set relaxed [dict create]
    for {set round 0} {$round < 50} {incr round} {
        foreach instance $instances {
            set centre [pin_centre $instance $relaxed]
            if {$centre ne ""} {
                dict set relaxed [$instance getName] $centre
            }
        }
    }
    foreach instance $instances {
        if {![dict exists $relaxed [$instance getName]]} {
            error "[$instance getName] is joined to no placed pin"
        }
    }
    return $relaxed
}

# The nearest site-aligned span of width in row y that overlaps only fill and keeps margin sites
# from every other cell, or {} if none. Packed against their neighbours, the first patch's 17 cells
# left the held route 10 to 27 shorts that no iteration removed, since the pins of a dense row
# have no free track above them once every other wire is held.
proc best_in_row {y width target {margin 4}} {
    global row_cells row_of
    set row $row_of($y)
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set origin [$box xMin]
    set best {}
    set start $origin
    foreach entry [concat $row_cells($y) [list [list [$box xMax] [$box xMax] NULL 0]]] {
        lassign $entry x0 x1 instance is_fill
        if {$is_fill} continue
        # free span from start to x0
        set low [expr {$origin + (($start - $origin + $step - 1) / $step) * $step}]
        set high [expr {$x0 - $width}]
        if {$start > $origin} {
            incr low [expr {$margin * $step}]
        }
        if {$x0 < [$box xMax]} {
            incr high [expr {-$margin * $step}]
        }
        if {$high >= $low} {
            set want [expr {$target - $width / 2}]
            set x [expr {min(max($want, $low), $high)}]
            set x [expr {$origin + (($x - $origin) / $step) * $step}]
            if {$x < $low} {
                set x $low
            }
            set cost [expr {abs($x - $want)}]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $x $cost]
            }
        }
        set start [expr {max($start, $x1)}]
    }
    return $best
}

proc place_in_fill {instance target} {
    global row_cells row_of
    lassign $target target_x target_y
    set width [[$instance getMaster] getWidth]
    set height [[$instance getMaster] getHeight]
    set rows {}
    foreach y [array names row_of] {
        if {[[$row_of($y) getBBox] dy] == $height} {
            lappend rows [list [expr {abs($y + $height / 2 - $target_y)}] $y]
        }
    }
    set best {}
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry distance_y y
        if {$best ne "" && $distance_y >= [lindex $best 2]} break
        set found [best_in_row $y $width $target_x]
        if {$found eq ""} continue
        set cost [expr {[lindex $found 1] + $distance_y}]
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $y [lindex $found 0] $cost]
        }
    }
    if {$best eq ""} {
        error "no free run of sites for [$instance getName]"
    }
    lassign $best y x
    set removed 0
    set kept {}
    foreach entry $row_cells($y) {
        lassign $entry x0 x1 other is_fill
        if {$is_fill && $x0 < $x + $width && $x1 > $x} {
            odb::dbInst_destroy $other
            incr removed
        } else {
            lappend kept $entry
        }
    }
    lappend kept [list $x [expr {$x + $width}] $instance 0]
    set row_cells($y) [lsort -integer -index 0 $kept]
    $instance setOrient [$row_of($y) getOrient]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    return $removed
}

# wire length of a net by layer in database units, and its via count
proc wire_length_by_layer {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                dict incr lengths via 1
            } else {
                dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    return $lengths
}

# signal nets that the round must route: pins on at least two terms and no wire
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# the largest distance in um from a cell of the list to one of the loads that it drives
proc farthest_load {instances} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach 0.0
    foreach instance $instances {
        lassign [$instance getLocation] x0 y0
        foreach iterm [$instance getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                lassign [$load getAvgXY] found x y
                if {$found} {
                    set reach [expr {max($reach, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
                }
            }
        }
    }
    return $reach
}
