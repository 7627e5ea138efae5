# Timing report

# Judge the functional mode, as sign-off does, since the flow leaves the test pins free
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set report $build_dir/reports/place_timing.rpt
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set file [open $build_dir/reports/place_summary.txt w]
foreach {label value} [list wns_ns [format %.3f [expr {min(0.0, $worst * 1e9)}]] worst_slack_ns [format %.3f [expr {$worst * 1e9}]] \
        tns_ns [format %.3f [expr {$total * 1e9}]] cells [llength [get_cells *]] \
        utilization [format %.4f [rsz::utilization]]] {
    puts $file [format "%-16s %s" $label $value]
    puts [format "place: %-16s %s" $label $value]
}
close $file
sta::redirect_file_begin $report
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
sta::redirect_file_end
