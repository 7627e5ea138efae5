# Repeaters for long routed nets whose driver is already at its largest size, for the ECO on the routed layout.
#
# Resizing cannot mend a pin whose slew comes from the wire itself: in run rebuild-4, net38135 ran 2,900 um from a
# sg13g2_buf_16 down the east side of the SRAM column, west through the channel between two SRAMs and up again to
# its loads (1.239 ns at the slow corner), and the flop u_sram_param.rdata[36], at its largest size, drove
# mem_rdata[164] at 0.856 ns. A wire's own slew grows with the square of its length, so one repeater at the middle
# of its routed path, where the placement allows a cell, takes it to about a quarter. The path is read from the
# routed wire, since around the SRAM column it is up to twice the length that the pins' places suggest.

# Find a pin by its name as a report prints it or as the database holds it. A flat instance name carries
# brackets, bare in a report and escaped in the database, and a bus pin's brackets must stay bare: escaped, an
# SRAM's A_DIN[62] matched nothing (run trunk-3).
proc report_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return $pin
    }
    set slash [string last / $name]
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    return [get_pins -quiet "$instance/[string range $name [expr {$slash + 1}] end]"]
}

# The routed wire of a net as a graph: a dict from each point "x y" (database units, layers merged) to a list of
# neighbours and distances. Segments are split at every point that lies on them, so that a branch that meets
# another segment in its middle joins it there.
proc wire_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set segments {}
    set points [dict create]
    while {[$iterator getNextPath $path]} {
        set start [$path cget -point]
        set from [list [$start getX] [$start getY]]
        dict set points $from 1
        while {[$iterator getNextShape $shape]} {
            set end [$shape cget -point]
            set to [list [$end getX] [$end getY]]
            dict set points $to 1
            if {$from ne $to} {
                lappend segments [list $from $to]
            }
            set from $to
        }
    }
    set graph [dict create]
    foreach point [dict keys $points] {
        dict set graph $point {}
    }
    foreach segment $segments {
        lassign $segment from to
        lassign $from x1 y1
        lassign $to x2 y2
        # Points on the segment, ordered along it
        set on {}
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                lappend on [list [expr {abs($y - $y1)}] $point]
            } elseif {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
                lappend on [list [expr {abs($x - $x1)}] $point]
            }
        }
        set previous {}
        foreach entry [lsort -integer -index 0 $on] {
            set point [lindex $entry 1]
            if {$previous ne {} && $previous ne $point} {
                lassign $previous xa ya
                lassign $point xb yb
                set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
                dict lappend graph $previous [list $point $length]
                dict lappend graph $point [list $previous $length]
            }
            set previous $point
        }
    }
    # Points on one pin are joined through the pin's own shape: the router may reach a load through the pin of an
    # antenna diode on the same net (mem_rdata[156] in run rebuild-4)
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set on {}
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend on $point
            }
        }
        for {set index 1} {$index < [llength $on]} {incr index} {
            lassign [lindex $on 0] xa ya
            lassign [lindex $on $index] xb yb
            set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
            dict lappend graph [lindex $on 0] [list [lindex $on $index] $length]
            dict lappend graph [lindex $on $index] [list [lindex $on 0] $length]
        }
    }
    return $graph
}

# The graph's point nearest to a pin of the net
proc nearest_point {graph iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach point [dict keys $graph] {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Distances and parents along the wire from one point (a shortest-path search; the wire is close to a tree)
proc wire_distances {graph root} {
    set distance [dict create $root 0]
    set parent [dict create $root {}]
    set open [list $root]
    while {[llength $open]} {
        set best_index 0
        set best_distance [dict get $distance [lindex $open 0]]
        for {set index 1} {$index < [llength $open]} {incr index} {
            set candidate [dict get $distance [lindex $open $index]]
            if {$candidate < $best_distance} {
                set best_index $index
                set best_distance $candidate
            }
        }
        set point [lindex $open $best_index]
        set open [lreplace $open $best_index $best_index]
        foreach edge [dict get $graph $point] {
            lassign $edge next length
            set through [expr {$best_distance + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $through
                dict set parent $next $point
            }
        }
    }
    return [list $distance $parent]
}

# Whether a cell may be placed at a point: inside the core, outside every macro with its halo and every
# placement blockage
proc repeater_site_free {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set margin [expr {20 * [$block getDbUnitsPerMicron]}]
    if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin
            || $y > [$core yMax] - $margin} {
        return 0
    }
    foreach box $::repeater_keepouts {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 0
        }
    }
    return 1
}

# The boxes where no repeater goes: macros widened by 10 um and hard placement blockages
proc repeater_keepouts {} {
    set block [ord::get_db_block]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Put a repeater at the middle of the routed path from the driver to the farthest load over the limit, at the free
# place nearest to that middle along the path, driving every load behind that place. Returns the repeater's name,
# or {} with the reason written to the log.
proc insert_wire_repeater {net over_pins master repeater_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "eco: [$net getName] has no driver, no repeater"
        return {}
    }
    set graph [wire_graph $net]
    if {![dict size $graph]} {
        puts "eco: [$net getName] has no routed wire, no repeater"
        return {}
    }
    set root [nearest_point $graph $driver]
    lassign [wire_distances $graph $root] distance parent
    # The farthest load over the limit sets the path
    set target {}
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        set point [nearest_point $graph $iterm]
        if {![dict exists $distance $point]} {
            puts "eco: [$net getName] is not connected on its wire from the driver to [[$iterm getInst] getName], no repeater"
            return {}
        }
        dict set loads $iterm $point
    }
    # The database escapes the brackets of instance names (u_hall.stage2_data\[10\]$_DFF_PN0_), and the timing
    # report that names the pins over the limit does not: compare the names without the escapes. With the escapes,
    # rebuild-16's ECO found no load over the limit on net28325 and left u_hall.stage2_data[10]$_DFF_PN0_/D at
    # 0.81 ns on 0.438 pF of wire, which sign-off failed at 0.811 ns against 0.8.
    set far 0
    dict for {iterm point} $loads {
        set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set driver_name [string map {\\ {}} [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$name ni $over_pins && $driver_name ni $over_pins} continue
        if {[dict get $distance $point] > $far} {
            set far [dict get $distance $point]
            set target $point
        }
    }
    if {$target eq {}} {
        puts "eco: [$net getName] has no load over the limit on its wire, no repeater"
        return {}
    }
    # The path from the driver to that load, as a list of points from the driver
    set route [list $target]
    while {[dict get $parent [lindex $route 0]] ne {}} {
        set route [linsert $route 0 [dict get $parent [lindex $route 0]]]
    }
    # Walk the path in steps of 5 um and take the free place nearest to its middle
    set half [expr {$far / 2.0}]
    set step [expr {5 * $dbu}]
    set best {}
    set best_offset {}
    for {set index 1} {$index < [llength $route]} {incr index} {
        lassign [lindex $route [expr {$index - 1}]] xa ya
        lassign [lindex $route $index] xb yb
        set start [dict get $distance [lindex $route [expr {$index - 1}]]]
        set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        for {set along 0} {$along <= $length} {incr along $step} {
            set fraction [expr {$length ? double($along) / $length : 0.0}]
            set x [expr {round($xa + ($xb - $xa) * $fraction)}]
            set y [expr {round($ya + ($yb - $ya) * $fraction)}]
            set offset [expr {abs($start + $along - $half)}]
            if {($best eq {} || $offset < $best_offset) && [repeater_site_free $x $y]} {
                set best [list $x $y [lindex $route [expr {$index - 1}]] [lindex $route $index] [expr {$start + $along}]]
                set best_offset $offset
            }
        }
    }
    if {$best eq {}} {
        puts "eco: [$net getName] has no free place along its wire, no repeater"
        return {}
    }
    lassign $best x y point_a point_b at
    # The loads behind the place: those whose path from the driver runs through the segment's far end, or whose
    # point lies past the place on that segment
    set moved {}
    dict for {iterm point} $loads {
        set behind 0
        set walk $point
        while {$walk ne {}} {
            if {$walk eq $point_b} {
                set behind 1
                break
            }
            set walk [dict get $parent $walk]
        }
        if {$behind && [dict get $distance $point] >= $at} {
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin [report_pin $pin_name]
            if {![llength $pin]} {
                error "eco: no pin $pin_name for the repeater on [$net getName]"
            }
            lappend moved $pin
        }
    }
    if {![llength $moved]} {
        puts "eco: [$net getName] has no load behind the place at [expr {$x / $dbu}] [expr {$y / $dbu}], no repeater"
        return {}
    }
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins $moved \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $repeater_name \
        -net_name ${repeater_name}_net
    puts [format "eco: repeater %s (%s) on %s at %.1f %.1f um, %.0f of %.0f um along the wire, driving %d of %d loads" \
        $repeater_name $master [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($at) / $dbu}] \
        [expr {double($far) / $dbu}] [llength $moved] [dict size $loads]]
    return $repeater_name
}

# Put a repeater on each net that still has a pin over the slew limit less the margin, with the test controls free,
# once its driver is at its largest size; only nets with a routed path of at least min_length um are taken, and the
# others are written to the log. Repeaters are named prefix_1, prefix_2 and so on. Returns the number of repeaters.
proc repeat_long_nets {slew_limit margin min_length master prefix report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::repeater_keepouts [repeater_keepouts]
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    set_max_transition [expr {$slew_limit * (1.0 - $margin)}] [current_design]
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set nets [dict create]
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [report_pin $name]
        if {![llength $pin]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [dict exists $::clock_rules [$net getName]]} continue
        dict lappend nets [$net getName] $name
    }
    set inserted 0
    dict for {net_name pins} $nets {
        set net [$block findNet $net_name]
        set graph [wire_graph $net]
        set length 0
        dict for {point edges} $graph {
            foreach edge $edges {
                set length [expr {$length + [lindex $edge 1]}]
            }
        }
        set length [expr {$length / 2.0 / $dbu}]
        if {$length < $min_length} {
            puts [format "eco: %s has pins over the limit (%s) on %.0f um of wire, shorter than %d um: no repeater" \
                $net_name [join $pins {, }] $length $min_length]
            continue
        }
        if {[insert_wire_repeater $net $pins $master ${prefix}_[expr {$inserted + 1}]] ne {}} {
            incr inserted
        }
    }
    set_max_transition $slew_limit [current_design]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    puts "eco: [dict size $nets] nets with pins over [format %.2f [expr {$slew_limit * (1.0 - $margin)}]] ns, $inserted repeaters"
    return $inserted
}
