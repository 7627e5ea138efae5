# Detailed routing
source flow/akita_cca/setup.tcl
source flow/lib/clock_route.tcl
set route_pass $::env(ROUTE_PASS)
set stage route
set stage_input [dict get [list clock $build_dir/6_1_global_route.odb signal $build_dir/6_2_clock_route.odb] $route_pass]
source flow/lib/open_corners.tcl
set_thread_count $route_thread_count

# Route the clock-rule nets alone, on Metal4 and Metal5 with a via stack at each pin, and protect them with diodes.
# The router keeps what it read of the design between calls, so each pass runs in a session of its own.
if {$route_pass eq "clock"} {
    set clocks [clock_rule_nets]
    set held [hold_other_nets $clocks]
    lassign [route_clock_nets $clocks $build_dir/reports/clock_route_drc.rpt] markers segments
    progress "clock-rule nets routed"
    lassign [repair_clock_antennas $build_dir/reports/clock_antenna.rpt 3] diodes antennas antenna_markers
    progress "clock-rule antenna repair"
    # The ECO holds the clock-rule wires and stops on a diode for one of them, as rebuild-16's did after this pass
    # had left one violation: stop here instead, with the report
    if {$antennas} {
        error "clock route: $antennas antenna violations left on clock-rule nets after the diode rounds\
            ($build_dir/reports/clock_antenna.rpt)"
    }
    release_nets $held
    check_placement -verbose
    write_db $build_dir/6_2_clock_route.odb
    lassign [count_off_layer_segments $clocks {Metal4 Metal5} 2.0] segments
    set file [open $build_dir/reports/route_clock_summary.txt w]
    dict for {label value} [dict create clock_nets [llength $clocks] router_violations $markers \
            segments_off_metal4_metal5 $segments diodes $diodes antenna_violations $antennas \
            antenna_reroute_violations $antenna_markers] {
        puts $file [format "%-26s %s" $label $value]
        puts [format "route_clock: %-26s %s" $label $value]
    }
    close $file
    exit
}

# Route the signals on Metal2 to Metal5 around the held clock wires.
# The router once laid a Metal1 jog 0.18 um from an SRAM's Metal1 edge, where the kit's M1.e asks 0.22 um
# beside lines over 0.15 um wide (run full-1).
clear_access_points
set held [hold_clock_nets]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
file delete -force $build_dir/reports/route_drc.rpt
detailed_route -output_drc $build_dir/reports/route_drc.rpt -save_guide_updates -verbose 1
release_nets $held
set markers [router_markers $build_dir/reports/route_drc.rpt]
progress "detailed route"

# Rename each net that shares its name with an instance, as the tree builder's delay buffers do,
# because SPEF readers then take the net's nodes for the instance's pins
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "route: renamed $renamed nets that share a name with an instance"
write_db $build_dir/6_2_route.odb

# Count the router's markers and the nets that break the antenna rule, which the ECO stage repairs.
# Repair here, with a partial reroute of the changed nets, left 91 clock nets with the double-width rule open (run route-2).
check_antennas -report_file $build_dir/reports/antenna.rpt
set stage_figures [dict create router_violations $markers antenna_violations [ant::antenna_violation_count]]

# Extract the corners for the ECO stage, and report timing on them
source flow/lib/extract.tcl
extract_corners $build_dir/6_2_route
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_2_route_$corner.spef
}
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
source flow/lib/stage_report.tcl
