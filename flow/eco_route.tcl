source flow/settings.tcl
source $::env(KIT)
source flow/stage_reports.tcl
source flow/route_repair.tcl
source flow/eco_place.tcl

set level $::env(LEVEL)
set plan [dict get $floorplan_levels $level]
set reports $::env(LEVEL_DIR)
set round $::env(ECO_ROUND)

read_corners {SS FF} $plan
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# The nets without wires are the round's. Every other wire is held as drawn, the clock trunk's
# with its patches, and is compared after the route.
set routed {}
foreach net [unrouted_nets] {
    dict set routed [$net getName] 1
}
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    lappend held [$net getName]
    set held_record([$net getName]) [wire_record $net]
}
puts "[dict size $routed] nets to route, [llength $held] nets held"

if {[dict size $routed] == 0} {
    puts "no net to route: the layout passes through"
    set channel [open $reports/${round}_drc.rpt w]
    close $channel
} else {
    # After a pass that leaves violations, the held signal nets that the router names in them lose
    # their wires and are routed again with the round's nets in the next pass; clock nets and the
    # trunk stay held. The first two passes stop after a few iterations, as a route that the held
    # wires block keeps its violations to the end (ECO 2's first route: 9 at the 15th iteration, 7
    # after the 57th); the last runs to the end and frees the round's nets left in violation.
    set freed {}
    set last_iterations {10 20 ""}
    for {set pass 1} {1} {incr pass} {
        write_def $reports/${round}_held.def
        set channel [open $reports/${round}_held.txt w]
        puts $channel [join $held \n]
        close $channel
        set ::env(HELD_DEF) $reports/${round}_held.def
        set ::env(HELD_NETS) $reports/${round}_held.txt
        set ::env(HELD_OUTPUT) $reports/${round}_held_route.odb
        set ::env(HELD_DRC) $reports/${round}_drc.rpt
        set ::env(HELD_CONGESTION) $reports/${round}_congestion.rpt
        set ::env(HELD_END_ITERATION) [lindex $last_iterations [expr {$pass - 1}]]
        set log $reports/${round}_route[expr {$pass > 1 ? $pass : ""}].log
        exec openroad -threads $::env(THREADS) -exit -no_init -log $log flow/held_route.tcl > /dev/null 2>@ stderr
        stage_time "held route"

        # the round's wires back into the layout
        set route_db [odb::dbDatabase_create]
        odb::read_db $route_db $reports/${round}_held_route.odb
        set skip [dict create]
        foreach name $held {
            dict set skip $name 1
        }
        copy_routes [[$route_db getChip] getBlock] $skip
        odb::dbDatabase_destroy $route_db
        set moved [lmap name $held {
            expr {[wire_record [$block findNet $name]] eq $held_record($name) ? [continue] : $name}
        }]
        if {[llength $moved] > 0} {
            error "[llength $moved] held nets changed: [lrange $moved 0 9]"
        }

        lassign [router_violations $reports/${round}_drc.rpt] violations names
        if {$violations == 0 || $pass == [llength $last_iterations]} break
        set more {}
        foreach name $names {
            set net [$block findNet $name]
            if {![info exists held_record($name)] || [$net getSigType] ne "SIGNAL"
                    || [$net getNonDefaultRule] ne "NULL"} continue
            lappend more $name
        }
        foreach name [concat [dict keys $routed] $more] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set routed $name 1
        }
        set held [lmap name $held {expr {$name in $more ? [continue] : $name}}]
        foreach name $more {
            unset held_record($name)
        }
        lappend freed {*}$more
        puts "$violations router violations: [llength $more] held nets named in them are routed again, with the round's nets"
    }
    puts "held nets routed again: [llength $freed] [lsort $freed]"
}
lassign [router_violations $reports/${round}_drc.rpt] violations names
puts "$violations router violations left, [llength $held] held nets unchanged"
check_antennas -report_file $reports/${round}_antennas.rpt
write_db $::env(OUTPUT)
stage_time "copy"

# extracted timing after the round
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $reports/${round}.spef
foreach corner [lsort [array names loaded_corners]] {
    read_spef -corner $corner $reports/${round}.spef
}
timing_summary "after $round, extracted"
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin net fanout} -digits 1 > $reports/${round}_hold.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin net fanout} -digits 1 > $reports/${round}_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${round}_electrical.rpt
stage_summary $round $drt_setup_margin $reports/${round}_summary.rpt
stage_gate $round $::env(ECO_PREVIOUS) $reports/${round}_drc.rpt
stage_time "extraction"
