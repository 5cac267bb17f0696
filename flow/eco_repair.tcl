source flow/settings.tcl
source $::env(KIT)
source flow/stage_reports.tcl
source flow/eco_place.tcl

set level $::env(LEVEL)
set plan [dict get $floorplan_levels $level]
set reports $::env(LEVEL_DIR)
set prefix $::env(ECO_NAME)

read_corners {SS FF} $plan
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner [lsort [array names loaded_corners]] {
    read_spef -corner $corner $::env(SPEF)
}
timing_summary "after the patch's route, extracted"
set_dont_use $kit_dont_use
source $rc_script
set block [ord::get_db_block]

# The base's cells are kept as they are, and only the ECO's own cells may be resized or buffered
# at their pins. The margins stop at the base's own worst slack, so that no path that the base
# signed off is touched.
set before [dict create]
set masters [dict create]
foreach instance [$block getInsts] {
    dict set before [$instance getName] [$instance isDoNotTouch]
    dict set masters [$instance getName] [[$instance getMaster] getName]
    if {![string match $prefix* [$instance getName]]} {
        $instance setDoNotTouch 1
    }
}
set base_summary [open $reports/base_summary.rpt]
set base_text [read $base_summary]
close $base_summary
regexp -line {^FF_hold_wns_ps (\S+)$} $base_text -> base_hold
regexp -line {^SS_setup_wns_ps (\S+)$} $base_text -> base_setup
set hold_margin [expr {min([dict get $plan fix_hold_margin], $base_hold)}]
set setup_margin [expr {min($drt_setup_margin, $base_setup)}]
puts [format "repair margins: hold %.1f ps, setup %.1f ps" $hold_margin $setup_margin]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_timing -setup -setup_margin $setup_margin
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name]} {
        $instance setDoNotTouch [dict get $before $name]
    }
}

# New buffers, and the ECO's cells that repair resized, go into the fill next to their pins, and
# their nets are routed again.
set added [lmap instance [$block getInsts] {
    expr {[dict exists $before [$instance getName]] ? [continue] : $instance}
}]
set resized [lmap instance [$block getInsts] {
    set name [$instance getName]
    expr {[dict exists $masters $name] && [dict get $masters $name] ne [[$instance getMaster] getName] ?
          $instance : [continue]}
}]
set fill_removed 0
set moved [concat $added $resized]
if {[llength $moved] > 0} {
    foreach instance $resized {
        $instance setPlacementStatus NONE
    }
    index_rows
    set spots [relax_spots $moved]
    foreach instance $moved {
        incr fill_removed [place_in_fill $instance [dict get $spots [$instance getName]]]
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    filler_placement -prefix ${prefix}_FILL_ [fill_masters]
    global_connect
}
set channel [open $reports/${prefix}_repair.rpt w]
foreach instance $added {
    puts $channel "added [$instance getName] [[$instance getMaster] getName]"
}
foreach instance $resized {
    puts $channel "resized [$instance getName] [dict get $masters [$instance getName]] to [[$instance getMaster] getName]"
}
puts $channel "cells added [llength $added], resized [llength $resized], fill cells taken out $fill_removed"
close $channel
puts "repair: [llength $added] cells added, [llength $resized] resized, $fill_removed fill cells taken out"
check_placement -verbose
write_db $::env(OUTPUT)
