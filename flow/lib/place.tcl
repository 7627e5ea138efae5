# Placement
source flow/akita_cca/setup.tcl
set stage_input $build_dir/3_pdn.odb
source flow/lib/open.tcl
source flow/lib/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place globally, driven by timing
global_placement -timing_driven -density $place_density
progress "global placement"

# Give every tie load its own tie cell beside it
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]
write_db $build_dir/4_1_global.odb

# Stitch the scan chains on the placed flops
source flow/lib/scan.tcl
global_connect
progress "scan chains"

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
