source flow/settings.tcl
source $::env(KIT)
source flow/stage_reports.tcl
source flow/route_repair.tcl
source flow/eco_place.tcl

set level $::env(LEVEL)
set plan [dict get $floorplan_levels $level]
set reports $::env(LEVEL_DIR)
set prefix $::env(ECO_NAME)
set final [file rootname $::env(OUTPUT)]

read_corners {SS FF} $plan
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
check_placement -verbose
global_connect

# final database, DEF and netlist
write_db $::env(OUTPUT)
write_def $final.def
write_verilog -remove_cells [concat [fill_masters] [list $kit_tap_cell]] $final.v

# The ECO against its base: cells, nets and wire by layer. Extraction encodes the wires afresh in
# memory, so they are compared before it.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base_block [[$base_db getChip] getBlock]
set fill [dict create]
foreach name [fill_masters] {
    dict set fill $name 1
}
proc cell_table {block} {
    set table [dict create]
    foreach instance [$block getInsts] {
        dict set table [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation] \
            [$instance getOrient]]
    }
    return $table
}
set before [cell_table $base_block]
set after [cell_table $block]
set added {}
set removed {}
set resized {}
set moved {}
set fill_added 0
set fill_removed 0
set fill_changed {}
dict for {name cell} $after {
    if {[dict exists $before $name] && [dict exists $fill [lindex $cell 0]]
            && [dict get $before $name] ne $cell} {
        lappend fill_changed "$name [dict get $before $name] to $cell"
        continue
    }
    if {![dict exists $before $name]} {
        if {[dict exists $fill [lindex $cell 0]]} {
            incr fill_added
        } else {
            lappend added "$name [lindex $cell 0]"
        }
        continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
        lappend resized "$name [lindex $old 0] to [lindex $cell 0]"
    }
    if {[lrange $old 1 2] ne [lrange $cell 1 2]} {
        lappend moved $name
    }
}
dict for {name cell} $before {
    if {![dict exists $after $name]} {
        if {[dict exists $fill [lindex $cell 0]]} {
            incr fill_removed
        } else {
            lappend removed "$name [lindex $cell 0]"
        }
    }
}

proc add_lengths {total lengths} {
    dict for {layer length} $lengths {
        dict incr total $layer $length
    }
    return $total
}
set rerouted {}
set new_nets {}
set removed_nets {}
set layer_before [dict create]
set layer_after [dict create]
set changed_before [dict create]
set changed_after [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set lengths [wire_length_by_layer $net]
    set layer_after [add_lengths $layer_after $lengths]
    set old [$base_block findNet $name]
    if {$old eq "NULL"} {
        lappend new_nets $name
        set changed_after [add_lengths $changed_after $lengths]
    } elseif {[wire_record $old] ne [wire_record $net]} {
        lappend rerouted $name
        set changed_after [add_lengths $changed_after $lengths]
        set changed_before [add_lengths $changed_before [wire_length_by_layer $old]]
    }
}
foreach net [$base_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set lengths [wire_length_by_layer $net]
    set layer_before [add_lengths $layer_before $lengths]
    if {[$block findNet [$net getName]] eq "NULL"} {
        lappend removed_nets [$net getName]
        set changed_before [add_lengths $changed_before $lengths]
    }
}

# the farthest load of a new cell
set dbu [$block getDbUnitsPerMicron]
set reach [farthest_load [lmap entry $added {$block findInst [lindex $entry 0]}]]

set channel [open ${final}_${prefix}.rpt w]
puts $channel "cells added [llength $added], removed [llength $removed], resized [llength $resized],\
 moved [llength $moved]"
puts $channel "fill cells added $fill_added, removed $fill_removed, changed [llength $fill_changed]"
foreach line $added { puts $channel "  added $line" }
foreach line $removed { puts $channel "  removed $line" }
foreach line $resized { puts $channel "  resized $line" }
foreach line $moved { puts $channel "  moved $line" }
foreach line $fill_changed { puts $channel "  fill $line" }
puts $channel [format "largest distance from a new cell to its loads %.2f um" $reach]
puts $channel "nets new [llength $new_nets], removed [llength $removed_nets], with other wires\
 [llength $rerouted], of [llength [$block getNets]]"
foreach name [concat $new_nets $rerouted] { puts $channel "  routed $name" }
foreach name $removed_nets { puts $channel "  removed $name" }
puts $channel "layer   base um      final um     changed nets before um  after um"
foreach layer [lsort -dictionary [dict keys [dict merge $layer_before $layer_after]]] {
    set scale [expr {$layer eq "via" ? 1.0 : double($dbu)}]
    set values {}
    foreach table [list $layer_before $layer_after $changed_before $changed_after] {
        lappend values [expr {[dict exists $table $layer] ? [dict get $table $layer] / $scale : 0.0}]
    }
    puts $channel [format "%-6s %12.2f %12.2f %12.2f %12.2f" $layer {*}$values]
}
close $channel
puts "ECO against its base: [llength $added] cells added, [llength $removed] removed, [llength $resized]\
 resized, [llength $moved] moved; [expr {[llength $new_nets] + [llength $rerouted]}] nets routed,\
 [llength $removed_nets] removed"
odb::dbDatabase_destroy $base_db

# extracted timing
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final.spef
foreach corner [lsort [array names loaded_corners]] {
    read_spef -corner $corner $final.spef
}
timing_summary "final, extracted"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin net fanout} -digits 1 > ${final}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin net fanout} -digits 1 > ${final}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${final}_electrical.rpt
stage_summary final 0 ${final}_summary.rpt
stage_gate finish $::env(ECO_PREVIOUS) ""
clock_report ${final}_clock.rpt

# layout picture, drawn offscreen; the ECO's region has its own (flow/eco_picture.tcl)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Layers/M1} false} -display_option {{Layers/M2} false} \
    $final.png
