# supplies of cells and lanes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the technology LEF, which stops any drop analysis, so they
# take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Spine rows: M1 and M2 rails, joined straight up to the M7 straps. Without M5 and M6 straps in
# the spine, those layers stay free for the east-west buses.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078

# M7 straps cross the lanes' M6 supply straps, and M8 and M9 carry the supply from the bumps. The
# core holds only the spine's rows, so the core grid's M8 straps stay in the spine, and the lanes'
# grid lays its own M8 straps over each lane: fed from the spine alone, a lane drew its 53 mA
# along 90 um of M7 and dropped 22% of the supply. M8 and M9 read 0.4 ohm a square, so both are
# drawn at the deck's widest, 2 um, and as dense as the bumps allow. Each rail has an M7 strap
# every 5.4 um and an M8 strap every 6.25 um. On M9 each bump of a rail, every 50 um with the
# other rail halfway between, sits on three straps 6 um apart, which its 16 um pad covers. The
# bump columns are centred on the die. pdngen drops a strap that stands 4 um from another.
set bump_pitch 50.0
set m8_width 2.0
set m8_pitch 6.25
set m9_width 2.0
set m9_group {-6.0 0.0 6.0}
set die_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set bump_columns [expr {int(($die_width - 16.0) / ($bump_pitch / 2)) + 1}]
set m9_centre [expr {($die_width - ($bump_columns - 1) * $bump_pitch / 2) / 2}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset 1.0 -extend_to_boundary
foreach shift $m9_group {
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
        -pitch $bump_pitch -offset [expr {$m9_centre + $shift}] -starts_with POWER -extend_to_boundary
}
add_pdn_connect -grid top -layers {M7 M8}

# The deck's via spacing needs wider cut pitches than pdngen picks on V6 and V8.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 straps are their supply pins, joined to the M7 straps, which the lanes' own M8
# straps cross
define_pdn_grid -name lanes -macro -cells neq_lane -voltage_domains CORE -halo {0 0 0 0} \
    -grid_over_boundary
add_pdn_stripe -grid lanes -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset 1.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

pdngen

# The corner rows of the clock's entry buffer and the mouth rows of the map's input buffers have
# their rails, and leave with their taps until the clock tree.
foreach row [[ord::get_db_block] getRows] {
    if {![string match corner_row_* [$row getName]] && ![string match mouth_row_* [$row getName]]} continue
    set box [$row getBBox]
    foreach instance [[ord::get_db_block] getInsts] {
        lassign [$instance getLocation] x y
        if {[$instance isPlaced] && $y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
            odb::dbInst_destroy $instance
        }
    }
    odb::dbRow_destroy $row
}
