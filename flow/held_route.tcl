# Routes every signal net of an ECO or fix round around held wires, in a session of its own read
# from the round's DEF (flow/eco.tcl writes it, and copies the wires of this session's result back).
# The held nets, the clock trunk's, become special nets here, so that the router routes round their
# shapes and never rips them up: routed as ordinary nets, even kept out of the route, their wires
# were moved by the router (pass 11c in the project's runs).
source flow/settings.tcl
source $::env(KIT)
source flow/stage_reports.tcl
source flow/route_repair.tcl

set level $::env(LEVEL)
set plan [dict get $floorplan_levels $level]
set signal_layers [dict get $plan signal_layers]

foreach lef $kit_lefs {
    read_lef $lef
}
if {[dict exists $plan blocks]} {
    foreach name [dict get $plan blocks] {
        read_lef [file join [file dirname $::env(LEVEL_DIR)] $name $name.lef]
    }
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

set channel [open $::env(HELD_NETS)]
set held [split [string trim [read $channel]] \n]
close $channel
set boxes 0
foreach name $held {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "held net $name is not in $::env(HELD_DEF)"
    }
    incr boxes [hold_as_special $net]
}
puts "[llength $held] nets held as special nets, $boxes shapes"

set_routing_layers -signal [join $signal_layers -] \
    -clock [join [dict get $plan clock_layers] -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $::env(HELD_CONGESTION)
stage_time "global route"
# The route stops after a few rounds (pass 13a: 1 violation left after the eighth, a short between
# two signal nets), and the round's own route repairs what remains with the trunk as ordinary nets.
# A functional ECO holds every other net and has no route in place after this one, so its route
# runs to the end and frees the nets left in violation.
if {$::env(HELD_END_ITERATION) ne ""} {
    set route_end_iteration $::env(HELD_END_ITERATION)
    route_freeing_pins $::env(HELD_DRC)
} else {
    route_until_clean $::env(HELD_DRC)
}
stage_time "detailed route"
write_db $::env(HELD_OUTPUT)
