# Akita-CCA power grid

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the rails and the TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset [expr {$tm1_strap_pitch / 4}] -spacing [expr {$tm1_strap_pitch / 2 - $tm1_strap_width}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross every SRAM's Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $sram_halo_x $sram_halo_y] \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Draw the east-west Metal5 straps between rails, broken around each SRAM and its halo.
# pdngen drops the rails' via stacks near a Metal5 strap in the same grid, so they are drawn here and joined afterwards.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $sram_halo_x}] [expr {[$box yMin] / double($dbu) - $sram_halo_y}] \
        [expr {[$box xMax] / double($dbu) + $sram_halo_x}] [expr {[$box yMax] / double($dbu) + $sram_halo_y}]]
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set nets [list VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set y [expr {[$core yMin] / double($dbu) + 3.5 * $row_height}]
set index 0
while {$y + $m5_strap_width / 2 < $core_y1} {
    set swire [lindex $nets [expr {2 * ($index % 2) + 1}]]
    set y0 [expr {$y - $m5_strap_width / 2}]
    set y1 [expr {$y + $m5_strap_width / 2}]
    set cuts {}
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$y1 > $by0 && $y0 < $by1} {
            lappend cuts [list $bx0 $bx1]
        }
    }
    set x $core_x0
    foreach cut [lsort -real -index 0 $cuts] {
        lassign $cut cx0 cx1
        if {$cx0 > $x} {
            odb::dbSBox_create $swire $metal5 [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($cx0 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
        }
        set x [expr {max($x, $cx1)}]
    }
    if {$x < $core_x1} {
        odb::dbSBox_create $swire $metal5 [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($core_x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
    }
    set y [expr {$y + $m5_strap_pitch / 2}]
    incr index
}

# Join the Metal5 straps to TopMetal1
pdngen -reset
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
pdngen
