source flow/settings.tcl
source $::env(KIT)
source flow/stage_reports.tcl
source flow/eco_place.tcl

set level $::env(LEVEL)
set plan [dict get $floorplan_levels $level]
set reports $::env(LEVEL_DIR)
set prefix $::env(ECO_NAME)

# base layout and its extracted timing
read_corners {SS FF} $plan
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner [lsort [array names loaded_corners]] {
    read_spef -corner $corner $::env(BASE_SPEF)
}
timing_summary "base, extracted"
stage_summary base 0 $reports/base_summary.rpt
set block [ord::get_db_block]

# patch description from scripts/eco_cones.py
set channel [open $::env(PATCH)]
set entries [split [string trim [read $channel]] \n]
close $channel
set cells {}
set endpoints {}
set gate_options [dict create]
foreach entry $entries {
    switch [lindex $entry 0] {
        endpoint { lappend endpoints [lrange $entry 1 end] }
        cell { lappend cells [lrange $entry 1 end] }
        gate { dict lappend gate_options [lindex $entry 1] [lrange $entry 2 end] }
        new_register {
            error "the change adds register [lindex $entry 1], and this script joins no new flop to a chain or clock"
        }
        removed_register {
            error "the change removes register [lindex $entry 1], and this script keeps every register"
        }
        default { error "unknown patch entry: $entry" }
    }
}
if {[llength $endpoints] == 0 && [dict size $gate_options] == 0} {
    error "the patch in $::env(PATCH) changes no endpoint"
}

# Instance names keep the netlist's bus brackets escaped.
proc find_instance {name} {
    set instance [$::block findInst $name]
    if {$instance eq "NULL"} {
        set instance [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $instance
}

# A cone reads a register or macro output from the pin's own net, an input port behind its port
# buffer, since the port net itself drives only that buffer, and a net that the layout already has
# by its name.
proc leaf_net {reference} {
    global block prefix
    lassign $reference kind name pin
    switch $kind {
        register - macro - pin {
            set instance [find_instance $name]
            if {$instance eq "NULL"} {
                error "no instance $name in the layout"
            }
            set iterm [$instance findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "$name/$pin is not connected in the layout"
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "no connected port $name in the layout"
            }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        return [$iterm getNet]
                    }
                }
            }
            return $net
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the layout"
            }
            return $net
        }
        cone {
            set net [$block findNet $prefix$name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $prefix$name]
            }
            return $net
        }
    }
    error "unknown reference $reference"
}

# cone cells
set added {}
set touched [dict create]
foreach cell $cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    set instance [odb::dbInst_create $block $master $prefix$name]
    foreach {pin direction reference} $pins {
        set net [leaf_net $reference]
        [$instance findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend added $instance
}

# endpoints onto their new cones
set freed {}
foreach endpoint $endpoints {
    lassign $endpoint kind name pin reference
    set instance [find_instance $name]
    if {$instance eq "NULL"} {
        error "no endpoint $name in the layout"
    }
    set iterm [$instance findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [leaf_net $reference]
    $iterm connect $net
    dict set touched [$net getName] $net
    if {$old ne "NULL"} {
        lappend freed [$old getName]
    }
    puts "endpoint $name/$pin moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# Each gated endpoint takes the option whose pin has the most setup slack in the base. Its nets are
# named apart from its cells, since SPEF names a net's nodes as NET:N and a reader takes a node of a
# net named after a cell for that cell's pin.
set gated {}
foreach gate [dict keys $gate_options] {
    set best {}
    foreach option [dict get $gate_options $gate] {
        lassign [lindex $option 0] kind name pin
        set slack [get_property [get_pins [string map {[ \\[ ] \\]} $name]/$pin] slack_max]
        puts [format "gate %s at %s/%s: setup slack %.1f ps" $gate $name $pin $slack]
        if {$best eq {} || $slack > $best_slack} {
            set best $option
            set best_slack $slack
        }
    }
    lassign $best target gate_cell inverter_cell term
    set term_net [leaf_net $term]
    if {[llength $inverter_cell] > 0} {
        lassign $inverter_cell master_name input output
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $prefix${gate}inverter_]
        [$inverter findITerm $input] connect $term_net
        set term_net [leaf_net [list cone ${gate}term_ {}]]
        [$inverter findITerm $output] connect $term_net
        lappend added $inverter
    }
    lassign $gate_cell master_name first second output
    lassign $target kind name pin
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    set instance [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $prefix$gate]
    [$instance findITerm $first] connect $old
    [$instance findITerm $second] connect $term_net
    $iterm disconnect
    set net [leaf_net [list cone ${gate}out_ {}]]
    [$instance findITerm $output] connect $net
    $iterm connect $net
    lappend added $instance
    foreach changed [list $old $term_net $net] {
        dict set touched [$changed getName] $changed
    }
    lappend gated [format "%s %s at %s/%s, setup slack %.1f ps in the base" $prefix$gate $master_name $name $pin $best_slack]
    puts "gate $prefix$gate at $name/$pin"
}

# Gates that drive nothing any more go, back to registers, ports and macros. A net that keeps other
# loads has lost a pin and is routed again.
set removed {}
while {[llength $freed] > 0} {
    set net_name [lindex $freed 0]
    set freed [lrange $freed 1 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
        dict set touched $net_name $net
        continue
    }
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        set master [$instance getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set outputs_used 0
        foreach other [$instance getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                set outputs_used 1
            }
        }
        if {$outputs_used} continue
        set inputs {}
        foreach other [$instance getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [[$other getNet] getName]
            }
        }
        lappend removed [list [$instance getName] [$master getName]]
        odb::dbInst_destroy $instance
        lappend freed {*}$inputs
    }
    dict unset touched $net_name
    odb::dbNet_destroy $net
}

# new cells into the fill next to their pins
index_rows
set spots [relax_spots $added]
set fill_removed 0
foreach instance $added {
    incr fill_removed [place_in_fill $instance [dict get $spots [$instance getName]]]
}
filler_placement -prefix ${prefix}_FILL_ [fill_masters]
global_connect

# nets that the patch changed lose their wires and are routed in the next round
set rerouted {}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}

# report
set dbu [$block getDbUnitsPerMicron]
set reach [farthest_load $added]
set channel [open $reports/${prefix}_patch.rpt w]
foreach instance $added {
    puts $channel "added [$instance getName] [[$instance getMaster] getName] at [lmap v [$instance getLocation] {format %.3f [expr {$v / double($dbu)}]}]"
}
foreach entry $gated {
    puts $channel "gated $entry"
}
foreach entry $removed {
    puts $channel "removed [join $entry]"
}
foreach name [lsort $rerouted] {
    puts $channel "net to route $name"
}
puts $channel "cells added [llength $added], removed [llength $removed], resized 0"
puts $channel "fill cells taken out $fill_removed"
puts $channel "nets to route [llength $rerouted]"
puts $channel [format "largest distance from a new cell to its loads %.2f um" $reach]
close $channel
puts "patch: [llength $added] cells added, [llength $removed] removed, $fill_removed fill cells taken out,\
 [llength $rerouted] nets to route, largest reach [format %.2f $reach] um"
check_placement -verbose
write_db $::env(OUTPUT)
