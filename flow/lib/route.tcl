# Detailed routing
source flow/akita_cca/setup.tcl
set stage route
set stage_input $build_dir/6_1_global_route.odb
source flow/lib/open_corners.tcl
set_thread_count $route_thread_count
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]

# Route on the global guides, on the layers that global routing used
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -save_guide_updates -verbose 1
progress "detailed route"

# Keep the routed database before any repair
write_db $build_dir/6_2_route_unrepaired.odb

# Repair antennas left by the router once, and route the changed nets again.
# The fill comes out first, since the diodes need free sites, and goes back before routing.
check_antennas -report_file $build_dir/reports/antenna.rpt
set antennas [ant::antenna_violation_count]
if {$antennas} {
    puts "route: $antennas nets break the antenna rule, repairing"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route -output_drc $build_dir/reports/route_drc.rpt \
        -save_guide_updates -verbose 1
    check_antennas -report_file $build_dir/reports/antenna.rpt
    set antennas [ant::antenna_violation_count]
    progress "antenna repair"
}
global_connect
write_db $build_dir/6_2_route.odb

# Count the router's markers; the router's log gives the wire length
set markers 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
    set file [open $build_dir/reports/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
set stage_figures [dict create router_violations $markers antenna_violations $antennas]

# Report timing on parasitics extracted at the slow corner's rules
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.max.magic.rules
source flow/lib/stage_report.tcl
