# Timing, electrical and antenna ECO on the routed layout
source flow/akita_cca/setup.tcl
set eco_round $::env(ECO_ROUND)
set eco_input [dict get {1 6_2_route 2 6_3_eco_1 3 6_3_eco_2} $eco_round]
set eco_output [dict get {1 6_3_eco_1 2 6_3_eco_2 3 6_3_eco} $eco_round]
set stage eco_$eco_round
set stage_input $build_dir/$eco_input.odb
set session_corners {slow typ fast}
source flow/lib/open_corners.tcl

# The later rounds route only a few nets, and run on the session's threads
if {$eco_round == 1} {
    set_thread_count $route_thread_count
}

# Annotate each corner with the input layout's parasitics
foreach corner $session_corners {
    read_spef -corner $corner $build_dir/${eco_input}_$corner.spef
}

# Read the constraints once the tree is extracted, so that the port budgets follow its mean arrival
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
source flow/lib/clock_route.tcl
source flow/akita_cca/clock.tcl
source flow/lib/eco_repeaters.tcl
source flow/lib/eco_antenna.tcl

# Hold the test controls as each sign-off mode does
proc set_mode {mode} {
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    set value [expr {$mode eq "shift" ? 1 : 0}]
    set_case_analysis $value [get_ports test_mode]
    set_case_analysis $value [get_ports scan_en]
}

# Print the worst slack of every corner in both modes
proc report_slack {step} {
    set figures {}
    foreach mode {func shift} {
        set_mode $mode
        foreach corner $::session_corners {
            lappend figures [format "%s %s setup %.3f hold %.3f" $mode $corner [sta::worst_slack -scene $corner -max] \
                [sta::worst_slack -scene $corner -min]]
        }
    }
    set_mode func
    puts "eco: $step, [join $figures {, }]"
}
report_slack "on the routed layout"

# Note each instance's master and place
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Legalize only new and resized cells, take every wire off their nets, and route those nets again from scratch.
# The clock-rule nets stay in place, held as fixed shapes from the first routing call of the session to the
# last: the router's partial reroute of such a net left 91 of them open (runs route-2 and eco-1), and routing all
# 568 whole took about 20 minutes a round (run rebuild-6). No repair step may change a clock-rule net.
set held_clocks {}
proc route_changes {before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                if {[dict exists $::clock_rules [$net getName]]} {
                    error "eco: [$inst getName] changed on the clock-rule net [$net getName]"
                }
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $changed cells new or changed, [dict size $nets] nets to route again"
    global_route -end_incremental
    restore_clock_rules
    if {!$changed} {
        puts "eco: no cell changed, nothing to route"
        return {0 0}
    }
    if {![llength $::held_clocks]} {
        clear_access_points
        set ::held_clocks [hold_clock_nets]
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    file delete -force $::build_dir/reports/eco_drc.rpt
    detailed_route -output_drc $::build_dir/reports/eco_drc.rpt -save_guide_updates -verbose 1
    return [list $changed [dict size $nets]]
}

# Electrical repair by resizing only: the driver of each net with a pin over the slew limit less a margin, or over
# its capacitance limit, takes the next size of its family, for a few rounds. Design repair here inserted buffers
# whose new nets it saw without parasitics, and put sg13g2_buf_1 cells on nets that came out at 0.2 to 0.33 pF
# (runs rebuild-2 and rebuild-3); a resized driver keeps its net and that net's extracted parasitics. Pins are
# judged with the test controls free, since sign-off counts the scan-enable tree in every mode and case analysis
# would hide it. The report lists each round's pins.
proc upsize_slow_drivers {slew_limit margin rounds report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    set_max_transition [expr {$slew_limit * (1.0 - $margin)}] [current_design]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        report_check_types -max_slew -max_capacitance -violators > $report
        set file [open $report]
        set lines [split [read $file] \n]
        close $file
        set drivers [dict create]
        set pins 0
        foreach line $lines {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
            incr pins
            set pin [report_pin $name]
            if {![llength $pin]} {
                set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
                if {[llength $port]} continue
                error "eco: no pin $name in the slew report"
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
        set resized 0
        dict for {name inst} $drivers {
            set clock_pins [lmap iterm [$inst getITerms] {
                expr {[$iterm getNet] ne "NULL" && [dict exists $::clock_rules [[$iterm getNet] getName]]}
            }]
            if {1 in $clock_pins} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} continue
            set next {}
            foreach candidate {2 4 8 16} {
                set candidate_name ${family}_$candidate
                if {$candidate > $size && [$db findMaster $candidate_name] ne "NULL" && $candidate_name ni $::dont_use} {
                    set next $candidate_name
                    break
                }
            }
            if {$next ne {}} {
                $inst swapMaster [$db findMaster $next]
                incr resized
            }
        }
        puts "eco: electrical round $round, $pins pins over [format %.2f [expr {$slew_limit * (1.0 - $margin)}]] ns or their capacitance, [dict size $drivers] drivers, $resized resized"
        incr total $resized
        if {!$resized} break
    }
    set_max_transition $slew_limit [current_design]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    return $total
}

# Each round resizes for slew and capacitance, then repairs setup in the functional mode, and hold in both modes
# at every corner. Hold repair in the functional mode alone left the scan data pins at -0.087 ns at the fast corner
# (run full-1), because the scan enable held low turns off their checks.
# Each later round repairs on the round before's extraction, which sees that round's changes with their wires.
# The third round exists because the second one judges its own new nets without parasitics (EST-0027): in
# rebuild-16 its repeater on net21045 read +0.251 ns of setup before routing and -0.015 ns on the extraction.
remove_fillers
set before [snapshot]
lift_clock_rules

# Keep the resizer and the legalizer off every cell on a clock-rule net, which the held clock wires cannot follow.
# The ECO moved a delay cell in front of a loop gate copy on the control1 spine (trial on g-5's routed layout).
set clock_cells [dict create]
dict for {name entry} $::clock_rules {
    foreach iterm [[lindex $entry 0] getITerms] {
        dict set clock_cells [[$iterm getInst] getName] [$iterm getInst]
    }
}
set locked_clock_cells {}
dict for {name inst} $clock_cells {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_clock_cells $inst
    }
}
puts "eco: [dict size $clock_cells] cells on clock-rule nets kept from the resizer, [llength $locked_clock_cells] locked"

global_route -start_incremental
set_mode func
upsize_slow_drivers 0.8 0.1 4 $build_dir/reports/eco_${eco_round}_electrical.rpt
# A pin that resizing leaves over the limit sits on a long wire: put a repeater at the middle of its routed path
repeat_long_nets 0.8 0.1 400 sg13g2_buf_8 eco_${eco_round}_repeater $build_dir/reports/eco_${eco_round}_repeaters.rpt
# Route the resized drivers' nets globally before timing repair, which builds its buffer trees from the global
# routes: without it, a trial on rebuild-3's routed layout stopped with RSZ-0074 on a resized driver's net
global_route -end_incremental
global_route -start_incremental
# Setup repair takes out no buffers, as at global route, because a rejected removal inside the incremental session
# undoes the router's guides one at a time.
# The nets that repair makes have no parasitics until they are routed and extracted: in run eco-3, setup read
# +0.050 ns before routing and -0.222 ns on the extraction, so setup is repaired with that much to spare.
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.08
set_mode shift
repair_timing -hold -hold_margin 0.08
set_mode func
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering -skip_buffer_removal
report_slack "after repair, before routing"
dict for {name inst} $clock_cells {
    $inst setDoNotTouch 0
}
check_antennas
if {[ant::antenna_violation_count]} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
}
lassign [route_changes $before] changed rerouted
progress "timing, electrical and antenna repair routed"

# Repair what the new wires break, at most twice
set rounds 0
check_antennas -report_file $build_dir/reports/eco_antenna.rpt
set antennas [ant::antenna_violation_count]
while {$antennas && $rounds < 2} {
    incr rounds
    set before [snapshot]
    lift_clock_rules
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    lassign [route_changes $before] more more_nets
    incr changed $more
    incr rerouted $more_nets
    check_antennas -report_file $build_dir/reports/eco_antenna.rpt
    set antennas [ant::antenna_violation_count]
}
# A gate that the diodes leave over the rule gets a buffer beside it (flow/lib/eco_antenna.tcl)
if {$antennas} {
    set before [snapshot]
    lift_clock_rules
    global_route -start_incremental
    set buffered [buffer_antenna_gates $build_dir/reports/eco_antenna.rpt sg13g2_buf_8 eco_${eco_round}_antenna]
    lassign [route_changes $before] more more_nets
    incr changed $more
    incr rerouted $more_nets
    check_antennas -report_file $build_dir/reports/eco_antenna.rpt
    set antennas [ant::antenna_violation_count]
    puts "eco: $buffered antenna buffers, $antennas antenna violations left"
}
release_nets $held_clocks
foreach inst $locked_clock_cells {
    $inst setPlacementStatus PLACED
}
check_antennas -report_file $build_dir/reports/eco_antenna.rpt
set antennas [ant::antenna_violation_count]
progress "antenna repair"

# Fill the rows again and save
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $build_dir/$eco_output.odb
progress "fill"

# Count the router's markers, extract the corners for the next round, and report timing on them
set markers [expr {$rerouted ? [router_markers $build_dir/reports/eco_drc.rpt] : 0}]
source flow/lib/extract.tcl
extract_corners $build_dir/$eco_output
foreach corner $session_corners {
    read_spef -corner $corner $build_dir/${eco_output}_$corner.spef
}
report_slack "on the repaired layout's extraction"
set stage_figures [dict create changed_cells $changed rerouted_nets $rerouted router_violations $markers \
    antenna_violations $antennas]
source flow/lib/stage_report.tcl
