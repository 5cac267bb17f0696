set line_period 10000.0

# the tester drives and strobes scan pins 40% of the shift cycle from the clock
set scan_budget 4000

# shift mode: scan_mode at 1 throughout test
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] neq_lane.sdc]

# Shift mode: scan_en at 1 makes every scan flop take SI and holds every clock gate open. The timer
# passes no clock edge through a gate whose SE is a constant 1, which would leave every register
# behind a gate untimed, so the constant goes on the scan flops' SE pins instead of the port. The
# gates' SE and enable pins keep their setup and hold checks. A netlist before scan insertion has
# no scan flops and takes no constant.
set scan_enables {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend scan_enables [get_full_name $flop]/SE
}
if {[llength $scan_enables] > 0} {
    # scan_en at 1 on every scan flop's SE pin, the gates' SE pins left to the port
    set_case_analysis 1 [get_pins $scan_enables]
}
