#!/bin/sh
# Clock group latency on a routed layout \
exec env GROUP_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Read the arguments
set options {}
foreach arg $::env(GROUP_ARGS) {
    lassign [split $arg =] key value
    dict set options $key $value
}
foreach key {db spef out} {
    if {![dict exists $options $key]} {
        puts "clock_groups: usage: clock_groups.tcl db=FINAL.odb spef=SLOW.spef out=REPORT"
        exit 1
    }
}

# Load the layout at the slow corner with its extraction
source flow/akita_cca/setup.tcl
set stage_input [dict get $options db]
set session_corners slow
source flow/lib/open_corners.tcl
read_spef -corner slow [dict get $options spef]
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Write the register latencies by group, and the spread of the group means
set build_dir [file rootname [dict get $options out]]_work
file mkdir $build_dir/reports
source flow/lib/clock_latency.tcl
file rename -force $build_dir/reports/clock_latency.txt [dict get $options out]
set means {}
dict for {tap values} $groups {
    if {[string match clock_tap_* $tap] || [string match clock_gate_buffer* $tap]} {
        lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}
if {![llength $means]} {
    puts "clock_groups: FAIL, no tap or gate group found"
    exit 1
}
puts [format "clock_groups: %d groups, means %.3f to %.3f ns at the slow corner, written to %s" [llength $means] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [dict get $options out]]
