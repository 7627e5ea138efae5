# Placement
source flow/akita_cca/setup.tcl
set stage_input $build_dir/3_pdn.odb
source flow/lib/open.tcl
source flow/lib/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each SRAM channel and the wrapper cells of its pair
set channels {}
foreach pair $sram_pairs {
    lassign $pair upper lower
    lassign [lmap wrapper $pair {[sta::sta_to_db_inst [get_cells -filter "ref_name == $sram_master" $wrapper.*]] getBBox}] \
        upper_box lower_box
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp "^($upper|$lower)\\." [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend members $inst
        }
    }
    lappend channels [list [$upper_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin] $members]
}

# Place once by wirelength, only to find where the wrapper cells go
global_placement -density $place_density
progress "wrapper placement"

# Fix the wrapper cells inside their channel and keep every other cell out of the channels.
# Other logic left in a channel routes north and south across the SRAMs, where no vertical layer is free.
# Exclusive regions made the global placer diverge (GPL-0307), so soft blockages are used instead.
set halo_y [expr {round($sram_halo_y * $dbu)}]
set blockages {}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1 members
    foreach inst $members {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
        set y [expr {min(max($y, $y0 + $halo_y), $y1 - $halo_y - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    lappend blockages $blockage
    puts "place: [llength $members] wrapper cells fixed in the channel at y [expr {$y0 / double($dbu)}]"
}

# Place globally, driven by timing
global_placement -timing_driven -density $place_density
progress "global placement"

# Remove the channel blockages, so that later clock and repair buffers may stand in a channel
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# Give every tie load its own tie cell beside it
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]
write_db $build_dir/4_1_global.odb

# Stitch the scan chains on the placed flops
source flow/lib/scan.tcl
global_connect
progress "scan chains"

# Put a buffer between each port and the logic, which sign-off's electrical check asks of a block
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
global_connect
progress "design repair"

# Release the cells fixed by their pins, since repair may have resized them, and legalize everything
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose
progress "detailed placement"
write_db $build_dir/4_place.odb

# Report slow-corner timing with ideal clocks
estimate_parasitics -placement
source flow/lib/report.tcl
progress "timing report"
