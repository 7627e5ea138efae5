# Power grid
source flow/akita_cca/setup.tcl
set stage_input $build_dir/2_floorplan.odb
source flow/lib/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/akita_cca/power.tcl

# Check that every supply pin reaches the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.rpt
}

write_db $build_dir/3_pdn.odb
