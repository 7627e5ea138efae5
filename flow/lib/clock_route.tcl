# Clock-rule net routing

# Nets that carry the clock rule
proc clock_rule_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Turn nets into special nets whose shapes are fixed, so that the detailed router routes around them and leaves
# them in place. Each wire and the net's route guides are kept aside and come back with release_nets, because the
# router stops on guides of a special net (DRT-0218). Shapes on the bloated layers get a second copy grown by the
# bloat, which keeps other nets' wires that much further away than the layer's spacing.
proc hold_nets {nets bloat_layers bloat} {
    set block [ord::get_db_block]
    set grow [expr {round($bloat * [$block getDbUnitsPerMicron])}]
    set held {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            $net setSpecial
            lappend held [list $net NULL $guides]
            continue
        }
        set boxes {}
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [$shape getBox]
                if {![$shape isVia]} {
                    lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin_x [expr {[$box xMin] - [[$via getBBox] xMin]}]
                set origin_y [expr {[$box yMin] - [[$via getBBox] yMin]}]
                lappend boxes [list $via $origin_x $origin_y]
                foreach via_box [$via getBoxes] {
                    lappend boxes [list [$via_box getTechLayer] [expr {$origin_x + [$via_box xMin]}] \
                        [expr {$origin_y + [$via_box yMin]}] [expr {$origin_x + [$via_box xMax]}] \
                        [expr {$origin_y + [$via_box yMax]}] bloat_only]
                }
            }
        }
        foreach patch [wire_patches $wire] {
            lappend boxes $patch
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach entry $boxes {
            if {[llength $entry] == 3} {
                lassign $entry via x y
                odb::dbSBox_create $swire $via $x $y NONE
                continue
            }
            lassign $entry layer x0 y0 x1 y1 only
            if {$only eq ""} {
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
            if {[$layer getName] in $bloat_layers} {
                odb::dbSBox_create $swire $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] \
                    [expr {$y1 + $grow}] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $guides]
    }
    return $held
}

# Read the router's patches of a wire, which the path iterator skips. The decoder gives each patch's layer and
# reference point, and the patch's offsets are the four words of its opcode in the raw wire data.
proc wire_patches {wire} {
    set anchors {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode == 8} {
            lappend anchors [list [$decoder getLayer] {*}[$decoder getPoint]]
        }
    }
    if {![llength $anchors]} {
        return {}
    }
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    if {[llength $offsets] != [llength $anchors]} {
        error "clock route: [llength $anchors] patches decoded but [llength $offsets] found in the wire of [[$wire getNet] getName]"
    }
    set patches {}
    foreach anchor $anchors offset $offsets {
        lassign $anchor layer x y
        lassign $offset dx0 dy0 dx1 dy1
        lappend patches [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
    return $patches
}

# Give held nets their wires and guides back
proc release_nets {held} {
    foreach entry $held {
        lassign $entry net wire guides
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 connected
            set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
            if {$connected} {
                $new setIsConnectedToTerm 1
            }
        }
    }
}

# Count wire segments of the given nets that leave the trunk layers beyond a distance from every pin
proc count_off_layer_segments {nets layers stub} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grow [expr {round($stub * $dbu)}]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set segments 0
    set length 0
    set unrouted 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted
            continue
        }
        set pins {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend pins [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] in $layers} continue
                set box [$shape getBox]
                set near 0
                foreach pin $pins {
                    lassign $pin x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    incr segments
                    incr length [expr {max([$shape getDX], [$shape getDY])}]
                }
            }
        }
    }
    return [list $segments [expr {double($length) / $dbu}] $unrouted]
}

# Lift every guide below Metal4 onto Metal4 and Metal5 over the same routing cells
proc lift_guides {nets} {
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer Metal4] getRoutingLevel]
    set lifted 0
    foreach net $nets {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] >= $lowest} continue
            set box [$guide getBox]
            odb::dbGuide_destroy $guide
            foreach name {Metal4 Metal5} {
                odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer Metal5] \
                    [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
            }
            incr lifted
        }
    }
    return $lifted
}

# Count the markers of a router report
proc router_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    return $markers
}

# Hold every net that is neither special nor in the list
proc hold_other_nets {nets} {
    set listed [dict create]
    foreach net $nets {
        dict set listed $net 1
    }
    set others {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $listed $net]} {
            lappend others $net
        }
    }
    return [hold_nets $others {} 0]
}

# Route clock-rule nets with every other net held, on Metal4 and Metal5 only. With the bottom routing layer at
# Metal4 and Metal1 as the via access layer, the router reaches each pin by a via stack and cannot route on Metal2
# or Metal3 (run trunk-2).
proc route_clock_nets {nets report} {
    set lifted [lift_guides $nets]
    set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
    file delete -force $report
    detailed_route -output_drc $report -via_access_layer Metal1 -verbose 1
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    lassign [count_off_layer_segments $nets {Metal4 Metal5} 2.0] segments length unrouted
    set markers [router_markers $report]
    puts "clock route: [llength $nets] clock-rule nets, $lifted guides lifted, $markers markers,\
        $segments segments off Metal4 and Metal5 beyond 2 um of a pin, $unrouted nets without wire"
    if {$unrouted} {
        error "clock route: $unrouted clock-rule nets have no wire"
    }
    return [list $markers $segments]
}

# Protect the routed clock-rule nets with diodes, while every other net is held, and route the nets that gained
# one again. The via stack at each pin joins the gate to the whole Metal4 and Metal5 route, so the spines' long
# wires break the antenna rule (four nets on rebuild-6's tree in run trunk-2).
proc repair_clock_antennas {report rounds} {
    set block [ord::get_db_block]
    set added 0
    set markers 0
    for {set round 0} {$round < $rounds} {incr round} {
        check_antennas -report_file $report
        set violations [ant::antenna_violation_count]
        if {!$violations} {
            break
        }
        remove_fillers
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
        set locked {}
        set nets [dict create]
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
                continue
            }
            incr added
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
                    dict set nets $net 1
                }
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        puts "clock route: antenna round $round, $violations violations, [dict size $nets] clock-rule nets given diodes"
        if {![dict size $nets]} {
            error "clock route: antenna repair gave no clock-rule net a diode"
        }
        foreach net [dict keys $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set markers [lindex [route_clock_nets [dict keys $nets] [file rootname $report]_drc.rpt] 0]
    }
    check_antennas -report_file $report
    return [list $added [ant::antenna_violation_count] $markers]
}

# Take the router's access points out of the database before a route with other nets held. The signal route on
# the clock pass's database stopped in the router's write-back (signal 11 in dbITerm::setAccessPoint, run
# trunk-3) and went through with them cleared.
proc clear_access_points {} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
        dict set masters [$inst getMaster] 1
    }
    foreach master [dict keys $masters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                set lists [llength [$mpin getPinAccess]]
                for {set index 0} {$index < $lists} {incr index} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

# Route the signal nets with the clock-rule nets held in place. Their Metal4 and Metal5 shapes are held grown by
# the clock rule's spacing (0.42 um) less the layer's (0.21 um), so that other wires keep the rule's spacing.
# The router keeps what it read of the design from one call to the next in a session, so the nets held must stay
# the same between calls: a signal route after a clock route in one session stopped with DRT-0218 (run trunk-3).
set clock_hold_bloat 0.21
proc hold_clock_nets {} {
    return [hold_nets [clock_rule_nets] {Metal4 Metal5} $::clock_hold_bloat]
}
