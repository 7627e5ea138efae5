# Clock tree and timing repair
source flow/akita_cca/setup.tcl
set stage cts
set stage_input $build_dir/4_place.odb
source flow/lib/open_corners.tcl
source flow/lib/buffer_chains.tcl
source flow/lib/clock_levels.tcl
source flow/lib/constraints.tcl
source flow/akita_cca/clock.tcl

# Build the trunk, spines and taps
source flow/akita_cca/clock_tree.tcl
progress "clock trunk"

# Note where the upper levels stand
set upper_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        dict set upper_cells [$inst getName] [$inst getLocation]
    }
}

# Build the leaf trees below the taps, gate buffers and the APB root.
# Clusters hold at most 8 sinks, which is the Liberty fanout limit on clocks too.
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] -buf_list $clock_leaf_cells \
    -root_buf $clock_tap_cell -sink_clustering_enable -sink_clustering_size $clock_fanout \
    -sink_clustering_max_diameter 60 -distance_between_buffers 200 -balance_levels -apply_ndr none \
    -dont_use_dummy_load
progress "leaf trees"
restore_clock_cells $upper_cells
lower_register_sinks $clock_fanout sg13g2_buf_4
split_clock_fanout $clock_fanout
# The far-sink sibling is an sg13g2_buf_8 for its gate area (0.7254 um2 against 0.3146 um2 for sg13g2_buf_4): it
# sits under a spine's Metal4 column, and on rebuild-16's clock pass the buf_4 sibling
# clkspan_clknet_5_26__leaf_clock_gate_buffer_corridor_0 kept a Metal4 ratio of 260.97 (rule 200) under a 204 um
# column through three diode rounds, because the router joined each diode to the column through a Metal5 jog.
split_clock_span $clock_leaf_span sg13g2_buf_8 $clock_fanout
check_clock_levels

# Upsize the drivers of register clock pins that are slower than the leaf target at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $clock_leaf_slew} {
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set drivers [$driver getInst] 1
            }
        }
    }
    set resized 0
    foreach inst [dict keys $drivers] {
        set next [lsearch -exact $clock_leaf_cells [[$inst getMaster] getName]]
        if {$next >= 0 && $next < [llength $clock_leaf_cells] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $clock_leaf_cells [expr {$next + 1}]]]
            incr resized
        }
    }
    puts "clock: [dict size $drivers] drivers of register clock pins above $clock_leaf_slew ns, $resized upsized"
    if {!$resized} break
    estimate_parasitics -placement
}

# Delay the early groups towards the latest, so that the skew across the die is spent in a few buffers at the
# taps rather than in hold buffers on every path that crosses between bands
for {set round 0} {$round < 3} {incr round} {
    source flow/lib/clock_latency.tcl
    if {![balance_clock_groups tree$round]} break
    estimate_parasitics -placement
}

check_clock_levels

# Apply the grade's clock rule to every clock net that drives no register or SRAM clock pin.
# The grade writes the widths as a per-layer list, which create_ndr takes for a layer range and ignores (ODB-1009),
# so the rule is made here from its values.
set file [open $grade_dir/clock_ndr.tcl]
set grade_rule [read $file]
close $file
regexp {\-width \{Metal4:([0-9.]+)} $grade_rule -> rule_width
regexp {\-spacing \{Metal4:([0-9.]+)} $grade_rule -> rule_spacing
create_ndr -name clock_trunk -width "Metal4:Metal5 $rule_width" -spacing "Metal4:Metal5 $rule_spacing"
set rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || (![string match {sg13g2_buf_*} [$master getName]] && [$master getName] ne "sg13g2_slgcp_1")} {
            set leaf 1
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule $rule
        incr trunk_nets
    }
}
puts "clock: rule clock_trunk ($rule_width um wide, $rule_spacing um apart) on $trunk_nets nets above the leaf level"

# Legalize the tree and the moved clock gates
detailed_placement
progress "tree legalized"
write_db $build_dir/5_1_tree.odb

# Report the insertion delay below each tap at the slow corner
source flow/lib/clock_latency.tcl
report_clock_tree_slew "tree on placement estimate" 0.35
progress "tree report"

# Read the constraints again, so that port budgets count from the built tree, and keep the clock wire estimate
set ::clock_tree_built 1
source flow/lib/constraints.tcl
source flow/akita_cca/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a small margin, at both corners and in the functional state.
# Sign-off holds the test pins constant in every mode, so no path from them is ever timed there, while a free
# scan enable timed at 7.5 ns would draw repair onto every scan flop and clock gate. The scan inputs keep their
# hold checks in this state, so the shift paths are repaired too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.0 -repair_tns 100
if {[remove_buffer_chains 6]} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering
}
progress "setup repair"
repair_timing -hold -hold_margin 0.05
progress "hold repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/5_cts.odb
progress "timing repair legalized"
source flow/lib/clock_latency.tcl

source flow/lib/stage_report.tcl
