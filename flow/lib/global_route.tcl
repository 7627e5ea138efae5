# Global routing, antenna repair and fill
source flow/akita_cca/setup.tcl
set stage global_route
set stage_input $build_dir/5_cts.odb
source flow/lib/open_corners.tcl
source flow/lib/buffer_chains.tcl
set ::clock_tree_built 1
source flow/lib/constraints.tcl
source flow/akita_cca/clock.tcl
set_propagated_clock [all_clocks]

# Keep signals off Metal1, and clock nets above the leaf level on Metal4 and Metal5.
# The global router applies the clock range only to clock nets that drive no register or SRAM.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Reserve routing resources per layer, most on the crowded lower layers.
# Metal3 and Metal5 keep less, because about 270 nets leave each SRAM channel on them at its west mouth, where
# the reserve of 0.3 and 0.15 left about 35 overflow units per channel.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# Route globally and count what overflows. The router writes no report without overflow, so an old one goes first.
file delete -force $build_dir/reports/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion -verbose
progress "global route"
set overflow 0
if {[file exists $build_dir/reports/congestion.rpt]} {
    set file [open $build_dir/reports/congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
}
set stage_figures [dict create overflow_markers $overflow]

# Stop on overflow, so that detailed routing never starts on it, and keep the routes for inspection
if {$overflow} {
    write_db $build_dir/6_1_global_route_congested.odb
    estimate_parasitics -global_routing
    source flow/lib/stage_report.tcl
    error "global route: $overflow congestion markers, see $build_dir/reports/congestion.rpt"
}

# Print the worst slack of both corners on the global routes
proc report_slack {step} {
    estimate_parasitics -global_routing
    set figures {}
    foreach corner {slow fast} {
        lappend figures [format "%s setup %.3f hold %.3f" $corner [sta::worst_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min]]
    }
    puts "global route: after $step, [join $figures {, }]"
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_slack "global routing"

# Measure the clock groups on the global routes, since the tree was balanced on a Metal5 estimate.
# Delay cells put in front of the early groups here, by odb in an incremental routing session, stopped the
# repair below with EST-0104, so the groups are only reported.
source flow/lib/clock_latency.tcl
file rename -force $build_dir/reports/clock_latency.txt $build_dir/reports/clock_latency_routed.txt

# Repair slew and capacitance with the test controls free, since design repair passes over nets that case
# analysis holds constant: the scan-enable tree, built of sg13g2_buf_1 fanout buffers on the placement estimate,
# reached 2.2 ns of slew on the routed layout of run rebuild-3, where sign-off's electrical check counts it in
# every mode. Then repair timing in the functional state as after the tree, and route the changed nets again.
proc repair_design_free {} {
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
estimate_parasitics -global_routing
lift_clock_rules
global_route -start_incremental
repair_design_free
detailed_placement
global_route -end_incremental
restore_clock_rules
progress "design repair on the global routes"
report_slack "design repair"
# Setup is repaired with a margin for what the estimate misses against extraction. Run rebuild-2 lost 0.68 ns from
# here to the routed extraction on its worst path: its wires there carried up to 38% more capacitance than
# estimated (Metal5 was estimated at half its extracted value), and its capture clock came 0.1 ns earlier than on
# the global routes.
# Setup repair takes out no buffers here. Inside the incremental session, taking a buffer out of a large net
# reroutes the merged net, and each such move that the resizer rejects undoes the router's guides one at a time:
# with the gated loop datapath one endpoint held setup repair for over 40 minutes (runs g-1 and g-4), while without
# buffer removal it took about two minutes (g-5).
set grt_setup_margin 0.1
estimate_parasitics -global_routing
lift_clock_rules
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
restore_clock_rules

# Take out any chain of rebuffer cells that setup repair strung on a side path, and repair again.
# Removed inside the incremental session, the chain's routes broke the router's usage counts (GRT-0229).
if {[remove_buffer_chains 6]} {
    estimate_parasitics -global_routing
    lift_clock_rules
    global_route -start_incremental
    repair_design_free
    repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
    restore_clock_rules
    if {[remove_buffer_chains 6 0]} {
        error "global route: setup repair strung a rebuffer chain again"
    }
}
progress "timing repair on the global routes"
report_slack "timing repair"

# Protect long nets with diodes, then fill the rows without decap cells
lift_clock_rules
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
restore_clock_rules
progress "antenna repair"
report_slack "antenna repair"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $build_dir/6_1_global_route.odb
progress "fill"

# Report timing on the global routes
estimate_parasitics -global_routing
source flow/lib/stage_report.tcl
