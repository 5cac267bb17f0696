# The ECO's region, with its new cells and routed nets highlighted. Highlighting needs the GUI, so
# this runs under openroad -gui with an offscreen display.
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and nets of the ECO's report
set channel [open $::env(REPORT)]
set cells {}
set nets {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+added (\S+) } $line -> name]} {
        lappend cells $name
    } elseif {[regexp {^\s+routed (\S+)$} $line -> name]} {
        lappend nets $name
    }
}
close $channel
if {[llength $cells] + [llength $nets] == 0} {
    error "no cell or net of the ECO in $::env(REPORT)"
}

set boxes {}
foreach name $cells {
    gui::highlight_inst $name 1
    lappend boxes [[$block findInst $name] getBBox]
}
foreach name $nets {
    gui::highlight_net $name 0
    foreach iterm [[$block findNet $name] getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [expr {5 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}]] {expr {$value / double($dbu)}}]
puts "ECO region [lmap value $area {format %.1f $value}] um"
save_image -area $area -resolution 0.03 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
    $::env(OUTPUT)
exit
