# arguments as environment variables, as in the flow, with the final build as default
proc argument {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set corner [argument CORNER SS]
set mode [argument MODE func]
set kit [argument KIT build/kit/kit.tcl]
set top_netlist [argument TOP_NETLIST build/neq_top/final.v]
set top_spef [argument TOP_SPEF build/neq_top/final.spef]
set lane_netlist [argument LANE_NETLIST build/neq_lane/final.v]
set lane_spef [argument LANE_SPEF build/neq_lane/final.spef]
set sdc constraints/neq_top.$mode.sdc

proc fail {text} {
    puts "FAIL $::title $::corner $::mode: $text"
    exit 1
}

if {$corner ni $corners || $mode ni {func shift}} {
    fail "corner must be one of $corners, and mode func or shift"
}
foreach file [list $kit $sdc $top_netlist $top_spef $lane_netlist $lane_spef] {
    if {![file isfile $file]} {
        fail "$file: no such file"
    }
}

# one corner, the lane by its netlist in place of its timing view
source $kit
foreach lib [concat $kit_libs($corner) [list $kit_macro_lib]] {
    read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design neq_top

set lanes [get_cells -quiet -filter "ref_name == neq_lane" *]
if {[llength $lanes] == 0} {
    fail "$top_netlist holds no neq_lane instance"
}
foreach lane $lanes {
    if {[llength [get_cells -quiet [get_full_name $lane]/*]] == 0} {
        fail "[get_full_name $lane] is a black box, $lane_netlist does not define neq_lane"
    }
}
puts "[llength $lanes] lane copies: [join [lsort [lmap lane $lanes {get_full_name $lane}]]]"

# extracted parasitics, the top's and the lane's into each copy
read_spef $top_spef
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
}

# Only a driver with loads needs parasitics. The tree's dummy loads (clkload*) and unread
# input ports drive none and stay unannotated.
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} {
        return 0
    }
    return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[load_count $name] > 0} {
        lappend unannotated $name
        if {[llength $unannotated] == 10} break
    }
}
if {[llength $unannotated] > 0} {
    fail "nets without parasitics, driven by [join $unannotated {, }]"
}

# constraints of the mode, clocks as built
set ::clock_tree_built 1
read_sdc $sdc

# The lane's constraints give the SRAM's own arcs twice the derate, as it has only a typical
# view. The lane's SRAMs keep that here.
set sram [file rootname [file tail $kit_macro_lib]]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]

# In shift mode the constraints hold scan_en at 1 on the scan flops' SE pins, so that every
# clock gate passes its edges; a flat netlist without scan flops or clock gates is not the one
# handed over.
if {$mode eq "shift"} {
    set scan_flops [llength [get_cells -hierarchical -filter "ref_name =~ SDF*"]]
    set gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
    if {$scan_flops == 0 || $gates == 0} {
        fail "no scan flop or no clock gate found"
    }
    puts "shift: scan_en held at 1 on $scan_flops scan flops, $gates clock gates timed"
}

# every register and SRAM must see its clock; a pin that no edge reaches reads an infinite arrival
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins see no clock, such as [lindex $unclocked 0]"
}

# Port budgets count from the register nearest the mean arrival of its clock, and here that mean
# covers the lanes' registers too, so port slacks can differ from the top's sign-off.
foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

