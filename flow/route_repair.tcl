# Detailed routing of the ECO and the fix round, and the wires that the router is not to change.

# A pin that the router finds without access point gets its own net routed again, up to five
# times. Routed again around the kept wires of other nets, the router stopped on pins of kept nets
# (DRT-1231): the lane of a rebuild of commit 781c9d1 stopped at a flop's SE pin with no new or moved
# cell within 3 um of it, and so did the same database with no cell changed and only the ECO's
# 102 nets freed. With that pin's own net freed as well, the same route went past it.
proc route_or_pin {drc_report} {
    set options {}
    if {[info exists ::route_end_iteration]} {
        set options [list -droute_end_iter $::route_end_iteration]
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 {*}$options} \
        message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return ""
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
        error $message
    }
    return $pin_name
}

proc route_freeing_pins {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        set pin_name [route_or_pin $drc_report]
        if {$pin_name eq ""} {
            return
        }
        set instance [$block findInst [file dirname $pin_name]]
        if {$instance eq "NULL"} {
            set instance [$block findInst [string map {\\ {}} [file dirname $pin_name]]]
        }
        if {$instance eq "NULL"} {
            error "no cell for the pin without access point $pin_name"
        }
        set net [[$instance findITerm [file tail $pin_name]] getNet]
        if {[$net getNonDefaultRule] ne "NULL"} {
            error "$pin_name of the clock trunk has no access point"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "$pin_name has no access point: its net [$net getName] is routed again"
    }
    error "pins without access point after five routes"
}

# the violations of the router's report, and the nets named in them
proc router_violations {report} {
    if {![file isfile $report]} {
        error "the router wrote no violation report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict set nets $name 1
                }
            }
        }
    }
    return [list [regexp -all -line {^violation type:} $text] [dict keys $nets]]
}

# Nets that the router leaves in violation lose their wires and are routed again, up to twice;
# special nets and the clock trunk's are never freed. What remains fails the stage's gate.
proc route_until_clean {drc_report} {
    set block [ord::get_db_block]
    route_freeing_pins $drc_report
    for {set attempt 1} {$attempt <= 2} {incr attempt} {
        lassign [router_violations $drc_report] count names
        if {$count == 0} break
        set freed 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
                    || [$net getNonDefaultRule] ne "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr freed
            }
        }
        puts "$count router violations: $freed nets to route again"
        if {$freed == 0} break
        route_freeing_pins $drc_report
    }
}

# every path shape and via of the nets' wires, in order, to hold them against a route's result; the
# path iterator gives no patches (the router's RECT entries), which wire_raw holds
proc wire_print {nets} {
    set print {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        lappend print [$net getName]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
                lappend print $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    return $print
}

# A wire's patches (the router's RECT entries), each as {layer x0 y0 x1 y1}. The decoder gives each
# patch's layer and the point it is drawn from, but its offsets only in the raw stream, where the
# k-th patch is the k-th RECT opcode (14) with its three operands after it.
proc wire_patches {wire} {
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set x ""
    set y ""
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == 8} {
            if {$x eq "" || [llength $offsets] == [llength $patches]} {
                error "patch of [[$wire getNet] getName] without a point or offsets"
            }
            lassign [lindex $offsets [llength $patches]] dx0 dy0 dx1 dy1
            lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
    }
    if {[llength $patches] != [llength $offsets]} {
        error "[[$wire getNet] getName]: [llength $offsets] patches in the raw wire, [llength $patches] decoded"
    }
    return $patches
}

# A held net becomes a special net whose shapes are special wires, so that the router routes
# round them and never rips them up. Its patches are held as boxes of their own. Only in a session
# read from DEF: made so in a database read from .odb, 30 of the lane's nets stopped the router
# on DRT-0053.
# The router reads a special wire of shape type NONE as a path that runs on by half its width past
# each end of its box, and stops on a box with both sides odd. Held so, the trunk's M6 ends reached
# 80 nm past their true ends, and the held route stopped at 106 violations that sign-off did not see
# (pass 13a in the project's runs). A held box is therefore a stripe, whose ends the router reads
# as drawn, and one with both sides odd is held as two that overlap by all but one unit.
proc hold_box {special layer x0 y0 x1 y1} {
    if {($x1 - $x0) % 2 == 1 && ($y1 - $y0) % 2 == 1} {
        odb::dbSBox_create $special $layer $x0 $y0 [expr {$x1 - 1}] $y1 STRIPE
        odb::dbSBox_create $special $layer [expr {$x0 + 1}] $y0 $x1 $y1 STRIPE
    } else {
        odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 STRIPE
    }
}

proc hold_as_special {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "held net [$net getName] has no wire"
    }
    set special [odb::dbSWire_create $net ROUTED]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set boxes 0
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
            } else {
                hold_box $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax]
            }
            incr boxes
        }
    }
    foreach patch [wire_patches $wire] {
        hold_box $special {*}$patch
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    return $boxes
}

# Copies each signal net's wire from a block of another database onto the net of the same name in
# this one (its raw path, layers and vias by their technology numbers). Nets in skip keep their
# wires. Each copied wire's raw path and shapes are then compared with the source's, and any
# difference stops the stage.
# A wire's raw stream, opcode and operand, with its patches, which the shape print leaves out. The
# stream has length entries; count is a smaller number, and up to release 1.1 the trunk check read
# only the first count of them.
proc wire_raw {wire} {
    set raw {}
    if {$wire ne "NULL"} {
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend raw [$wire getOpcode $index] [$wire getData $index]
        }
    }
    return $raw
}

# a net's wire as the trunk check holds it: raw path and shapes
proc wire_record {net} {
    return [list [wire_raw [$net getWire]] [wire_print [list $net]]]
}

proc same_wire {source target} {
    return [expr {[wire_record [$source getNet]] eq [wire_record [$target getNet]]}]
}

proc copy_routes {source_block skip} {
    set block [ord::get_db_block]
    set copied 0
    foreach net [$source_block getNets] {
        set name [$net getName]
        if {[dict exists $skip $name] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net isSpecial]} {
            error "special net $name of the route is not a held net"
        }
        set into [$block findNet $name]
        if {$into eq "NULL"} {
            error "net $name of the route is not in the database"
        }
        if {[$into getWire] ne "NULL"} {
            odb::dbWire_destroy [$into getWire]
        }
        if {[$net getWire] eq "NULL"} continue
        set wire [odb::dbWire_create $into]
        $wire append [$net getWire]
        if {![same_wire [$net getWire] $wire]} {
            error "the copied wire of $name differs from the route's"
        }
        incr copied
    }
    puts "$copied routed nets copied, each equal to the route's"
    return $copied
}
