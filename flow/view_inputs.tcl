# The timing views that write_timing_model gives are scalar: each check at an input is taken at one
# transition. A view is written with its data inputs at the level's view slew for setup and at none
# for hold, and each data input of the written view then carries that slew as its limit, so that the
# level above holds every pin to the slew that its checks assume (flow/settings.tcl).

proc view_data_inputs {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend data_inputs $port
        }
    }
    return $data_inputs
}

proc view_input_transition {slew} {
    set_input_transition -max $slew [view_data_inputs]
    set_input_transition -min 0 [all_inputs]
}

# Each data input, and each bus of them, takes the slew as its limit. A clock input is marked by
# 'clock : true' after its direction and keeps none.
proc limit_view_inputs {path slew} {
    set channel [open $path]
    set view [read $channel]
    close $channel
    set limited [regsub -all {(\n( *)direction : input;)(\n *capacitance)} $view \
        "\\1\n\\2max_transition : [format %.1f $slew];\\3" view]
    if {$limited == 0} {
        error "no input of $path took a slew limit"
    }
    set channel [open $path w]
    puts -nonewline $channel $view
    close $channel
    puts "slew limit of $slew ps on $limited inputs and buses"
}

# The shift constraints hold scan_en at 1 on the scan flops' SE pins. A shift view leaves it free,
# so that it gives the setup and hold of scan_en at the scan flops and clock gates, taken at the
# shift clock.
proc free_scan_enable {} {
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
        unset_case_analysis [get_pins [get_full_name $flop]/SE]
    }
}
