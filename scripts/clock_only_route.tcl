#!/bin/sh
# Clock-rule nets routed alone \
exec env TRIAL_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Routes only the clock-rule nets of a global-route database, with every other net held, and counts their
# segments off Metal4 and Metal5 beyond 2 um of a pin. method=stacks is the flow's route_clock_nets; method=windows
# keeps Metal2 and Metal3 open only in windows around the clock-rule pins.
set options [dict create method stacks margin 1.2 threads 6]
foreach arg $::env(TRIAL_ARGS) {
    lassign [split $arg =] key value
    dict set options $key $value
}
foreach key {db out} {
    if {![dict exists $options $key]} {
        puts "clock_only_route: usage: clock_only_route.tcl db=GLOBAL_ROUTE.odb out=FOLDER \[method=stacks|windows\] \[margin=UM\]"
        exit 1
    }
}
set out [dict get $options out]
file mkdir $out
read_db [dict get $options db]
set_thread_count [dict get $options threads]
source flow/lib/clock_route.tcl
set block [ord::get_db_block]
set clocks [clock_rule_nets]

# Cover the die on the given layers with obstructions, except inside the windows
proc block_outside_windows {layer_names windows} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set events {}
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        lappend events [list $y0 1 [expr {max($x0, [$die xMin])}] [expr {min($x1, [$die xMax])}]]
        lappend events [list $y1 0 [expr {max($x0, [$die xMin])}] [expr {min($x1, [$die xMax])}]]
    }
    lappend events [list [$die yMax] 0 0 0]
    set events [lsort -integer -index 0 $events]
    set active [dict create]
    set open [dict create]
    set rects {}
    set y [$die yMin]
    set index 0
    set count [llength $events]
    while {$index < $count} {
        set next [lindex $events $index 0]
        if {$next > $y} {
            set spans {}
            set left [$die xMin]
            foreach interval [lsort -integer -index 0 [dict keys $active]] {
                lassign $interval x0 x1
                if {$x0 > $left} {
                    lappend spans [list $left $x0]
                }
                set left [expr {max($left, $x1)}]
            }
            if {$left < [$die xMax]} {
                lappend spans [list $left [$die xMax]]
            }
            set still [dict create]
            foreach span $spans {
                dict set still $span [expr {[dict exists $open $span] ? [dict get $open $span] : $y}]
            }
            dict for {span start} $open {
                if {![dict exists $still $span]} {
                    lappend rects [list [lindex $span 0] $start [lindex $span 1] $y]
                }
            }
            set open $still
            set y $next
        }
        while {$index < $count && [lindex $events $index 0] == $next} {
            lassign [lindex $events $index] -> kind x0 x1
            set key [list $x0 $x1]
            if {$x1 > $x0 && $kind} {
                dict incr active $key
            } elseif {$x1 > $x0 && [dict exists $active $key]} {
                if {[dict get $active $key] > 1} {
                    dict incr active $key -1
                } else {
                    dict unset active $key
                }
            }
            incr index
        }
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $y]
    }
    set obstructions {}
    foreach name $layer_names {
        set layer [[ord::get_db_tech] findLayer $name]
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x1 > $x0 && $y1 > $y0} {
                lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
            }
        }
    }
    puts "clock_only_route: [llength $rects] obstructions on each of [join $layer_names {, }] outside [llength $windows] windows"
    return $obstructions
}

# Route by the chosen method
set start [clock seconds]
if {[dict get $options method] eq "stacks"} {
    set held [hold_other_nets $clocks]
    set markers [lindex [route_clock_nets $clocks $out/clock_route_drc.rpt] 0]
    release_nets $held
} else {
    set others {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
            lappend others $net
        }
    }
    set held [hold_nets $others {} 0]
    set grow [expr {round([dict get $options margin] * [$block getDbUnitsPerMicron])}]
    set windows {}
    foreach net $clocks {
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    set obstructions [block_outside_windows {Metal2 Metal3} $windows]
    set tech [ord::get_db_tech]
    lift_guides $clocks
    foreach net $clocks {
        foreach term [$net getITerms] {
            set box [$term getBBox]
            foreach {name via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4} {
                set guide [odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] \
                    [odb::new_Rect [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] \
                    [expr {[$box yMax] + 1000}]] 0]
                $guide setIsConnectedToTerm 1
            }
        }
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    detailed_route -output_drc $out/clock_route_drc.rpt -verbose 1
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    release_nets $held
    set markers [router_markers $out/clock_route_drc.rpt]
}
lassign [count_off_layer_segments $clocks {Metal4 Metal5} 2.0] segments length unrouted
puts [format "clock_only_route: %s, %d clock-rule nets in %d s, %d markers, %d segments (%.1f um) off Metal4 and Metal5\
    beyond 2 um of a pin, %d nets without wire" [dict get $options method] [llength $clocks] [expr {[clock seconds] - $start}] \
    $markers $segments $length $unrouted]
write_db $out/clock.odb
write_def $out/clock.def
