source flow/settings.tcl
source $::env(KIT)
source flow/view_inputs.tcl

# The top's hand-off views for chip integration, one corner a session as for the lane: with several
# corners loaded, a view takes the slow corner's clock-to-output. The lanes enter by their own views
# of the same corner and mode, and the routed top by its extracted parasitics.
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
set view_name $corner
if {$mode eq "shift"} {
    set view_name shift_$corner
}
set level neq_top

read_db $::env(INPUT)
foreach lib [concat $kit_libs($corner) [list $kit_macro_lib]] {
    read_liberty $lib
}
foreach name [dict get [dict get $floorplan_levels $level] blocks] {
    read_liberty [file join [file dirname $::env(LEVEL_DIR)] $name ${name}_$view_name.lib]
}
read_spef $::env(SPEF)

# The tree is built, so the view carries the top's insertion delay. write_timing_model counts an
# input's driving cell into every arc from that pin, so set_driving_cell is left out here too.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_sta
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sta set_driving_cell

if {$mode eq "shift"} {
    free_scan_enable
}

# Setup at the inputs is taken at the slew that the chip may deliver, hold at none.
view_input_transition $top_input_slew

write_timing_model -library_name ${level}_$view_name -cell_name $level $::env(OUTPUT)

# write_timing_model leaves the lanes' own trees out of the clock tree path arcs. The routed top's
# slow view gave line_clk a max_clock_tree_path of 358 ps under a min of 442 ps, its latest sink
# being a lane pin without the lane's 158 ps inside. The arcs are set again from the totals of
# report_clock_latency, which include each block's internal latency.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set latency_report [sta::redirect_string_end]
set latencies {}
foreach line [split $latency_report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge end]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
        if {$edge ne $end} {
            error "$clock reaches a sink inverted, which the view's arcs do not model"
        }
        dict set latencies $clock $edge [list $early $late]
    }
}

set channel [open $::env(OUTPUT)]
set liberty [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $liberty]} {
    error "$::env(OUTPUT) is not in ps"
}
foreach clock [dict keys $latencies] {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set start [string first "    pin(\"$port\") \{" $liberty]
    set end [string first "\n    \}\n" $liberty $start]
    if {$start < 0 || $end < 0} {
        error "no pin $port in $::env(OUTPUT)"
    }
    set pin [string range $liberty $start $end]
    foreach {type index} {min 0 max 1} {
        set rise [lindex [dict get $latencies $clock rise] $index]
        set fall [lindex [dict get $latencies $clock fall] $index]
        set pattern [string map [list TYPE $type] \
            {(TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}]
        if {[regsub -all $pattern $pin "\\1$rise\\2$fall" pin] != 1} {
            error "$port has no single ${type}_clock_tree_path arc in $::env(OUTPUT)"
        }
    }
    set liberty [string replace $liberty $start $end $pin]
    puts [format "%s clock tree path at %s: rise %.1f to %.1f ps, fall %.1f to %.1f ps" $port $view_name \
        {*}[dict get $latencies $clock rise] {*}[dict get $latencies $clock fall]]
}
set channel [open $::env(OUTPUT) w]
puts -nonewline $channel $liberty
close $channel
limit_view_inputs $::env(OUTPUT) $top_input_slew

# The supply pins of the abstract hold only the shapes that pdngen made pins of: the M9 straps and
# stubs where M1, M2, M7 and M8 meet the edge. The M8 straps over the spine and the lanes are added
# as ports, so that integration sees every strap it can reach on M8 and M9.
if {[info exists ::env(ABSTRACT)]} {
    set supply_layers {M8 M9}
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm eq ""} continue
        set drawn {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set added 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getName] ni $supply_layers} continue
                set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$shape in $drawn} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
                $bpin setPlacementStatus FIRM
                lappend drawn $shape
                incr added
            }
        }
        puts "[$net getName]: $added straps on [join $supply_layers { and }] added to the abstract"
    }
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
