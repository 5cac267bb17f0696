# Rows at the mouth of the middle column channel, in the north edge channel above the two middle
# lanes, for the buffers of the burst map's inputs. The map's pins sit on the north edge over that
# channel, about 108 um from the spine's first row: placed in the spine, a map input's buffer left
# that wire to the port's outside driver (BUFx2), which took 80 to 119 ps at SS over it. Standing
# by the pins, the buffer drives the wire itself. The rows span the plan's mouth_width, centred on
# the channel, from the lanes' halo to one row below the die's edge.
set mouth_block [ord::get_db_block]
set mouth_dbu [$mouth_block getDbUnitsPerMicron]
set mouth_plan [dict get $floorplan_levels neq_top]

set mouth_spine_row {}
foreach row [$mouth_block getRows] {
    if {![string match corner_row_* [$row getName]] && ![string match mouth_row_* [$row getName]]} {
        set mouth_spine_row $row
        break
    }
}
set mouth_site [$mouth_spine_row getSite]
set mouth_site_width [$mouth_site getWidth]
set mouth_row_height [$mouth_site getHeight]

# the middle channel, between the north lanes of the two middle columns, as in flow/neq_top/pins.tcl
set mouth_lanes {}
foreach instance [$mouth_block getInsts] {
    if {![[$instance getMaster] isBlock] || [[$instance getMaster] getName] ne "neq_lane"} continue
    regexp {(\d+)$} [$instance getName] -> index
    dict set mouth_lanes $index $instance
}
set mouth_columns [expr {[dict size $mouth_lanes] / 2}]
set mouth_west [[dict get $mouth_lanes [expr {2 * ($mouth_columns / 2 - 1) + 1}]] getBBox]
set mouth_east [[dict get $mouth_lanes [expr {2 * ($mouth_columns / 2) + 1}]] getBBox]
set mouth_centre [expr {([$mouth_west xMax] + [$mouth_east xMin]) / 2}]

set mouth_sites [expr {int([dict get $mouth_plan mouth_width] * $mouth_dbu / $mouth_site_width)}]
set mouth_x [expr {($mouth_centre - $mouth_sites * $mouth_site_width / 2) / $mouth_site_width * $mouth_site_width}]
set mouth_halo [expr {round([dict get $mouth_plan macro_halo] * $mouth_dbu)}]
set mouth_first [expr {([$mouth_west yMax] + $mouth_halo + $mouth_row_height - 1) / $mouth_row_height}]
set mouth_last [expr {[[$mouth_block getDieArea] yMax] / $mouth_row_height - 2}]

# Orientations follow the spine's rows, counted on the same grid from the die's edge.
set mouth_spine_index [expr {[[$mouth_spine_row getBBox] yMin] / $mouth_row_height}]
set mouth_flipped [expr {[$mouth_spine_row getOrient] eq "R0" ? "MX" : "R0"}]
for {set index $mouth_first} {$index <= $mouth_last} {incr index} {
    set orient [expr {($mouth_spine_index - $index) % 2 ? $mouth_flipped : [$mouth_spine_row getOrient]}]
    odb::dbRow_create $mouth_block mouth_row_[expr {$index - $mouth_first}] $mouth_site $mouth_x \
        [expr {$index * $mouth_row_height}] $orient HORIZONTAL $mouth_sites $mouth_site_width
}
puts [format "mouth rows %d of %d sites from x %.3f, y %.3f to %.3f" [expr {$mouth_last - $mouth_first + 1}] \
    $mouth_sites [expr {double($mouth_x) / $mouth_dbu}] [expr {double($mouth_first * $mouth_row_height) / $mouth_dbu}] \
    [expr {double(($mouth_last + 1) * $mouth_row_height) / $mouth_dbu}]]
