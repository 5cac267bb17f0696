source flow/settings.tcl
source $::env(KIT)
source flow/slvt_share.tcl
source flow/stage_reports.tcl
source flow/port_buffers.tcl
source flow/route_repair.tcl

set level $::env(LEVEL)
set plan [dict get $floorplan_levels $level]
set reports $::env(LEVEL_DIR)
set signal_layers [dict get $plan signal_layers]

# The fix round (flow/fix.tcl) runs this script again on the ECO's result, for the last hold misses
# of a level whose plan names a margin for them.
if {![info exists eco_round]} {
    set eco_round eco
}
set fixing [expr {$eco_round eq "fix"}]
if {$fixing && ![dict exists $plan fix_hold_margin]} {
    file copy -force $reports/eco.spef $reports/fix.spef
    file copy -force $reports/eco_summary.rpt $reports/fix_summary.rpt
    read_db $::env(INPUT)
    write_db $::env(OUTPUT)
    puts "no fix round for $level: the ECO's database and extraction pass through"
    exit
}

# design at the slow and fast corners, clocks as built
read_corners {SS FF} $plan
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal [join $signal_layers -] \
    -clock [join [dict get $plan clock_layers] -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set_dont_use $kit_dont_use

# the routing stage's extraction, one SPEF read into each corner
set spef $reports/[expr {$fixing ? "eco" : "route"}].spef
foreach corner [lsort [array names loaded_corners]] {
    read_spef -corner $corner $spef
}
timing_summary "routed, extracted"

# cells and nets as routed
set block [ord::get_db_block]
foreach instance [$block getInsts] {
    set routed([$instance getName]) [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set routed_pins([$net getName]) [net_pins $net]
    }
}

# Repair on the extracted parasitics. The top's incremental route stops on a usage underflow
# during repair (GRT-0228), so the top is routed afresh after it instead.
set incremental 1
if {[dict exists $plan incremental_route]} {
    set incremental [dict get $plan incremental_route]
}
if {$incremental} {
    global_route -start_incremental
}
set slew_margin $repair_slew_margin
if {!$fixing && [dict exists $plan eco_slew_margin]} {
    set slew_margin [dict get $plan eco_slew_margin]
}
repair_design -slew_margin $slew_margin

# At the top the output buffers are kept from placement on (flow/port_buffers.tcl), and hold
# repair, whose buffers on map inputs cost 31 ps of setup once routed, leaves setup a margin.
keep_port_buffers $plan
set hold_setup_margin 0
if {$fixing} {
    set hold_setup_margin $drt_setup_margin
} elseif {[dict exists $plan eco_hold_setup_margin]} {
    set hold_setup_margin [dict get $plan eco_hold_setup_margin]
}
# Setup is repaired here past the plan's eco_setup_margin. Release run 8's lane came out of the ECO 1.7 ps
# short of setup on a decoder's fanout tree, which nothing after it repaired. At the top, while every net was
# routed again, a setup repair on the extracted parasitics read +42.5 ps and then -75.7 ps once routed
# (release run 3); with only the changed nets routed again, the others keep the wires that it timed.
# Repair needs a wire estimate for the nets it makes: the level's layer fit.
if {!$fixing && [dict exists $plan eco_setup_margin]} {
    source $rc_script
    hold_slvt_cap
    repair_timing -setup -setup_margin [dict get $plan eco_setup_margin]
    timing_summary "after setup repair"
}
hold_slvt_cap
set hold_margin $eco_hold_margin
if {$fixing} {
    set hold_margin [dict get $plan fix_hold_margin]
} elseif {[dict exists $plan eco_hold_margin]} {
    set hold_margin [dict get $plan eco_hold_margin]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin

# Hold cells that earlier repairs left on a path that now misses setup give delay back. Each steps
# down the kit's hold cells (HB4 to HB1) while every path through it keeps the hold margin at FF, and
# stops once the setup margin is met. A smaller cell fits its place and keeps its nets, so the
# extraction still holds for them and the router only rejoins its pins. Release run 5 missed setup
# on one map input by 13.5 ps through two HB4xp67 that left that input 120 ps of hold at FF.
proc give_back_hold_delay {setup_margin hold_margin} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -corner SS -slack_max $setup_margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [$point pin]]
            if {[regexp {^HB[2-4]xp67_} [get_property $cell ref_name]]} {
                dict set cells [get_full_name $cell] 1
            }
        }
    }
    set swapped 0
    foreach name [dict keys $cells] {
        set cell [get_cells $name]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        regexp {^HB(\d)xp67_(.+)$} [get_property $cell ref_name] -> size suffix
        set kept HB${size}xp67_$suffix
        for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
            if {[get_property [lindex [find_timing_paths -through $output -path_delay max -corner SS] 0] \
                    slack] >= $setup_margin} break
            replace_cell $name HB${smaller}xp67_$suffix
            if {[get_property [lindex [find_timing_paths -through $output -path_delay min -corner FF] 0] \
                    slack] < $hold_margin} {
                replace_cell $name $kept
                break
            }
            set kept HB${smaller}xp67_$suffix
        }
        if {![regexp "^HB${size}xp67_" $kept]} {
            incr swapped
        }
    }
    puts "[dict size $cells] hold cells on setup misses, $swapped of them made smaller"
}
if {$fixing} {
    give_back_hold_delay $drt_setup_margin $hold_margin
    timing_summary "after hold cells gave delay back"
}

# A load still over the slew limit on the extraction gets a buffer halfway between its net's driver
# and itself. Electrical repair takes the nets it changes at the wire-load model here (EST-0027), so
# it missed two loads of 152 um wires that the ECO's new route had laid on M2 (373 and 370 ps at SS against
# 320 in release runs 6 and 7; with a placement estimate beneath the extraction it buffered 41 nets
# and cost 10 ps of setup).
proc split_slow_nets {buffer_cell} {
    with_output_to_variable report {report_check_types -max_slew -violators}
    set split 0
    set done {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set load [get_pins -quiet $name]
        if {$load eq "" || [get_property $load direction] ne "input"} continue
        set net [get_nets -of_objects $load]
        if {[dict exists $done [get_full_name $net]]} continue
        dict set done [get_full_name $net] 1
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} continue
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x0 y0
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x1 y1
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] \
            -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
            -buffer_name slew_split_$split -net_name slew_split_net_$split
        puts "slew split $split: [get_full_name $net] from [get_full_name $driver] to $name"
        incr split
    }
    puts "$split nets split for slew"
}
if {$fixing} {
    split_slow_nets [dict get $plan fix_slew_buffer]
    timing_summary "after slow nets were split"
}

# Hold repair puts its buffer at the driver, and here it takes the new nets at the wire-load model
# (EST-0027), so it does not see that the buffer then drives the driver's whole wire. In pass 7f the
# ECO put a HB4xp67 beside map_valid's buffer at the channel's mouth, 105 um from its load, and the
# routed path missed setup by 140.8 ps. Each new hold cell further than hold_cell_reach from the mean
# of its loads moves there, so that the stronger driver keeps the long wire.
proc hold_cells_to_loads {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach instance [$block getInsts] {
        if {[info exists ::routed([$instance getName])]} continue
        if {![regexp {^HB[1-4]xp67_} [[$instance getMaster] getName]]} continue
        set output [lindex [lmap iterm [$instance getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [$instance getLocation] x0 y0
        if {abs($x - $x0) + abs($y - $y0) > $reach * $dbu} {
            $instance setLocation $x $y
            incr moved
        }
    }
    puts "$moved hold cells moved to their loads"
}
hold_cells_to_loads $hold_cell_reach
stage_time "repair"

# Cells are legalized with the kept ones locked, each placed again afterwards.
proc legalize_keeping {kept} {
    set locked {}
    foreach instance $kept {
        if {[$instance getPlacementStatus] eq "PLACED"} {
            $instance setPlacementStatus LOCKED
            lappend locked $instance
        }
    }
    detailed_placement
    foreach instance $locked {
        $instance setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Only new and resized cells may move.
set unchanged {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[info exists routed($name)] && [lindex $routed($name) 0] eq [[$instance getMaster] getName]} {
        lappend unchanged $instance
    }
}
legalize_keeping $unchanged

# Each round routes again all signal nets (the lane, whose pins the router lost around kept wires,
# flow/route_repair.tcl) or, where the level's script says so, only those that it changed. The clock
# trunk keeps the routing stage's wires and rule. Where a level has a trunk, the route runs in a
# session of its own read from DEF with the trunk held as special nets (flow/held_route.tcl), its
# wires are copied back here, and a route here with the trunk as ordinary nets again repairs what
# remains. Routed again, the trunk's wires moved the top's register trees apart by 29 ps at SS
# (release run 11's ECO); kept out of the route as ordinary nets, they were still moved (pass 11c,
# and pass 12c with only the changed nets routed again). The held route also sees the trunk as it is
# drawn. A route here holds the neighbours of the trunk's 0.12 um M5 pieces to the spacing of thin
# wires, as if it read the trunk from the database at its layers' default width: on build c4 of
# 6f2356f its check found none of the 6 spacing violations that sign-off found there, and all of
# them once the wide pieces were added to the trunk as patches (pass 13a). The trunk check compares each trunk net's raw path, patches included.
# A net is changed where it is new, has other pins, has no wire, or has a pin on a new, resized or
# moved cell.
proc net_changed {net} {
    set name [$net getName]
    if {![info exists ::routed_pins($name)] || $::routed_pins($name) ne [net_pins $net]
            || [$net getWire] eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        if {[list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
                ne $::routed([$instance getName])} {
            return 1
        }
    }
    return 0
}
set reroute all
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}
set touched {}
set kept {}
set trunk_nets {}
set trunk_names {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets $net
        dict set trunk_names [$net getName] 1
        continue
    }
    if {$reroute eq "all" || [net_changed $net]} {
        dict set touched [$net getName] $net
    } else {
        lappend kept $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets to route again, [llength $kept] kept, [llength $trunk_nets] trunk nets kept"
foreach net $trunk_nets {
    set trunk_print([$net getName]) [wire_record $net]
}
foreach net $kept {
    set kept_print([$net getName]) [wire_print [list $net]]
}

set drc_report $reports/${eco_round}_drc.rpt
if {$incremental} {
    global_route -end_incremental -congestion_report_file $reports/${eco_round}_congestion.rpt
} else {
    global_route -congestion_report_file $reports/${eco_round}_congestion.rpt
}
stage_time "global route"
if {[llength $trunk_nets] > 0} {
    write_def $reports/${eco_round}_held.def
    set channel [open $reports/${eco_round}_held.txt w]
    puts $channel [join [dict keys $trunk_names] \n]
    close $channel
    set ::env(HELD_DEF) $reports/${eco_round}_held.def
    set ::env(HELD_NETS) $reports/${eco_round}_held.txt
    set ::env(HELD_OUTPUT) $reports/${eco_round}_held_route.odb
    set ::env(HELD_DRC) $drc_report
    set ::env(HELD_CONGESTION) $reports/${eco_round}_held_congestion.rpt
    set ::env(HELD_END_ITERATION) 8
    exec openroad -threads $::env(THREADS) -exit -no_init -log $reports/${eco_round}_route.log \
        flow/held_route.tcl > /dev/null 2>@ stderr
    stage_time "held route"
    set route_db [odb::dbDatabase_create]
    odb::read_db $route_db $reports/${eco_round}_held_route.odb
    copy_routes [[$route_db getChip] getBlock] $trunk_names
    odb::dbDatabase_destroy $route_db
}
route_until_clean $drc_report
set trunk_changed [lmap net $trunk_nets {
    expr {[wire_record $net] eq $trunk_print([$net getName]) ? [continue] : [$net getName]}
}]
if {[llength $trunk_changed] > 0} {
    error "the router changed the clock trunk's wires: $trunk_changed"
}
set rerouted 0
foreach net $kept {
    if {[wire_print [list $net]] ne $kept_print([$net getName])} {
        incr rerouted
    }
}
puts "the router laid $rerouted of the [llength $kept] kept nets again"
stage_time "detailed route"
check_antennas -report_file $reports/${eco_round}_antennas.rpt
write_db $::env(OUTPUT)

# extracted timing after the ECO
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $reports/${eco_round}.spef
foreach corner [lsort [array names loaded_corners]] {
    read_spef -corner $corner $reports/${eco_round}.spef
}
timing_summary [expr {$fixing ? "after the fix round, extracted" : "after the ECO, extracted"}]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin net fanout} -digits 1 > $reports/${eco_round}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_round}_electrical.rpt
stage_summary $eco_round $drt_setup_margin $reports/${eco_round}_summary.rpt
stage_gate $eco_round [expr {$fixing ? "eco" : "route"}] $reports/${eco_round}_drc.rpt
puts [format "slvt share %.1f%%" [slvt_share]]
stage_time "extraction"
