source flow/settings.tcl
source $::env(KIT)
source flow/view_inputs.tcl

set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

read_db $::env(INPUT)
foreach lib [concat $kit_libs($corner) [list $kit_macro_lib]] {
    read_liberty $lib
}

# parasitics as far as the database has them: extracted, estimated from placement, or none
set placed 0
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getType] eq "CORE" && [$instance isPlaced]} {
        set placed 1
        break
    }
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {$placed} {
    source $rc_script
    estimate_parasitics -placement
}

# Once the tree is built the clock propagates, so the view carries the lane's insertion delay,
# and the port budgets count from the mean arrival.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# write_timing_model counts an input's driving cell into every arc from that pin, and the top
# drives the pins itself, so the lane's constraints are read with set_driving_cell ignored.
rename set_driving_cell set_driving_cell_of_sta
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sta set_driving_cell

if {$mode eq "shift"} {
    free_scan_enable
}

# Setup at the inputs is taken at the slew that the top may deliver, hold at none.
view_input_transition $lane_input_slew

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set library neq_lane_$corner
if {$mode eq "shift"} {
    set library neq_lane_shift_$corner
}
write_timing_model -library_name $library -cell_name neq_lane $::env(OUTPUT)

limit_view_inputs $::env(OUTPUT) $lane_input_slew

# The top balances its registers to the mean clock arrival at the lane's registers, which the view's
# shortest and longest clock paths don't give, so it is written beside the functional view. The
# shift view's tree is the same.
if {$::clock_tree_built && $mode eq "func"} {
    set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
    set channel [open [file rootname $::env(OUTPUT)].insertion w]
    puts $channel [format "mean_register_insertion_ps %.2f" \
        [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]]
    puts $channel "registers [llength $arrivals]"
    close $channel
}
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
