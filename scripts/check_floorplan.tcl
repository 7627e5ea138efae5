# Floorplan and scan check
source flow/akita_cca/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan_chains.txt"}]
puts "check: reading $database and $chain_file"
read_db $database
source flow/akita_cca/clock.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "check: pass  $message"
    } else {
        puts "check: FAIL  $message"
        incr ::failures
    }
}

# Utilization: cells after scan insertion and macros over the core, on the floorplan database, as the
# floorplan stage and the own floorplan_figures judge it. The placed figure grows with the placement's
# resizing, repair buffers and port buffers, and is printed apart.
proc utilization_of {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
    set sized_area 0.0
    set repair_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {^(place|fanout|rebuffer|split|wire|max_cap|max_length|clone|gate_clone|input|output)[0-9]} [$inst getName]]} {
            set repair_area [expr {$repair_area + $area}]
        } else {
            set sized_area [expr {$sized_area + $area}]
        }
    }
    return [list [expr {$sized_area / $core_area}] [expr {($sized_area + $repair_area) / $core_area}]]
}
set scan_database [odb::dbDatabase_create]
odb::read_db $scan_database [expr {[info exists ::env(CHECK_SCAN_DB)] ? $::env(CHECK_SCAN_DB) : "$build_dir/2_floorplan.odb"}]
lassign [utilization_of [[$scan_database getChip] getBlock]] utilization
lassign [utilization_of $block] placed_sized placed_utilization
check {abs($utilization - $target_utilization) <= $utilization_tolerance} \
    [format "utilization %.4f after scan insertion, target %.2f +/- %.2f" $utilization $target_utilization $utilization_tolerance]
puts [format "check: placed utilization %.3f, %.3f with repair and port buffers (not judged)" $placed_sized $placed_utilization]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Outline: 1.4 to 1, long side east-west
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - $die_aspect) <= 0.005} [format "die %.2f x %.2f um, ratio %.4f, target %.2f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $ratio $die_aspect]

# Macros: stacked from the south in the planned order, upper N and lower FS, pin edges facing a channel
set expected {}
foreach pair $sram_pairs {
    lappend expected [lindex $pair 0] R0 [lindex $pair 1] MX
}
set stack {}
foreach inst $macros {
    lappend stack [list [[$inst getBBox] yMin] $inst]
}
set found {}
foreach entry [lsort -integer -decreasing -index 0 $stack] {
    set inst [lindex $entry 1]
    lappend found [string map {.u_macro ""} [$inst getName]] [$inst getOrient]
}
check {$found eq $expected} "macro order and orientation north to south: $found"
set previous ""
foreach entry [lsort -integer -index 0 $stack] {
    set box [[lindex $entry 1] getBBox]
    if {$previous ne ""} {
        set gap [expr {([$box yMin] - [$previous yMax]) / $dbu}]
        set name [[lindex $entry 1] getName]
        if {[[lindex $entry 1] getOrient] eq "R0"} {
            check {abs($gap - $sram_channel) < 0.01} [format "%s faces a %.2f um channel, planned %.2f" $name $gap $sram_channel]
        } else {
            check {abs($gap - $sram_back_gap) < 0.01} [format "%s stands %.2f um above the SRAM below it, planned %.2f" $name $gap $sram_back_gap]
        }
    }
    set previous $box
}

# Keep-outs: no cell inside a macro halo
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $sram_halo_x * $dbu && [$cell xMin] < [$box xMax] + $sram_halo_x * $dbu &&
                [$cell yMax] > [$box yMin] - $sram_halo_y * $dbu + 1 && [$cell yMin] < [$box yMax] + $sram_halo_y * $dbu - 1} {
            incr intruders
            if {$intruders <= 5} {
                puts "check: [$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
}
check {$intruders == 0} "no cell inside a macro halo of $sram_halo_x x $sram_halo_y um ($intruders found)"

# Pins: side by interface, order along each edge
proc pin_center {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}
set sides {
    west {apb_* scan_* test_mode clk_apb clk_core rst_apb_n rst_core_n carrier_sync smp_* ref_*}
    east {gate_cmd*}
    north {hall_in_*}
    south {hall_out_*}
}
set wrong 0
set high_layer 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_center $bterm] x y layer
    set side [expr {$x <= [$die xMin] + $dbu ? "west" : $x >= [$die xMax] - $dbu ? "east" : $y >= [$die yMax] - $dbu ? "north" : "south"}]
    set planned ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $edge
            }
        }
    }
    if {$side ne $planned} {
        incr wrong
        puts "check: $name is on the $side edge, planned $planned"
    }
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        incr high_layer
    }
    set pin_x($name) $x
    set pin_y($name) $y
}
check {$wrong == 0} "every signal pin on its planned edge ($wrong misplaced)"
check {$high_layer == 0} "every signal pin on Metal1 to Metal5 ($high_layer above)"
set groups {apb_p* scan_* clk_* rst_* carrier_sync smp_* ref_*}
set order_ok 1
set previous_low ""
foreach group $groups {
    set ys [lmap name [array names pin_y $group] {set pin_y($name)}]
    set high [tcl::mathfunc::max {*}$ys]
    set low [tcl::mathfunc::min {*}$ys]
    if {$previous_low ne "" && $high >= $previous_low} {
        set order_ok 0
        puts "check: west group $group starts above the group before it"
    }
    set previous_low $low
}
check $order_ok "west pins run from APB in the north through clocks, resets and samples to references"
set descending 1
for {set bit 1} {$bit < 256} {incr bit} {
    if {$pin_y(gate_cmd\[$bit\]) >= $pin_y(gate_cmd\[[expr {$bit - 1}]\])} {
        set descending 0
    }
}
check $descending "gate_cmd bits run north to south on the east edge"
set aligned [expr {$pin_x(hall_in_valid) == $pin_x(hall_out_valid)}]
for {set bit 0} {$bit < 128} {incr bit} {
    if {$pin_x(hall_in_data\[$bit\]) != $pin_x(hall_out_data\[$bit\])} {
        set aligned 0
    }
}
set hall_xs [lmap name [array names pin_x hall_*] {set pin_x($name)}]
set column_x1 [[[lindex $macros 0] getBBox] xMax]
check {$aligned && [tcl::mathfunc::min {*}$hall_xs] > $column_x1} "Hall pins share their x on the north and south edges, east of the SRAM column"

# Supply: TopMetal1 pins, no TopMetal2, at most a third of the Metal5 tracks over the SRAM column
set supply_pin_layers {}
set top_metal2 0
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pin_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
check {$supply_pin_layers eq "TopMetal1"} "supply pins on $supply_pin_layers"
set column_x0 [[[lindex $macros 0] getBBox] xMin]
set column_y0 [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set column_y1 [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set blocked_tracks {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] eq "TopMetal2"} {
                incr top_metal2
            }
            if {[$layer getName] ne "Metal5"} continue
            if {[$box xMax] <= $column_x0 || [$box xMin] >= $column_x1 || [$box yMax] <= $column_y0 || [$box yMin] >= $column_y1} continue
            set spacing [expr {0.24 * $dbu + 0.1 * $dbu}]
            for {set track [expr {int(([$box yMin] - $spacing) / (0.42 * $dbu)) + 1}]} {$track * 0.42 * $dbu < [$box yMax] + $spacing} {incr track} {
                dict set blocked_tracks $track 1
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
check {$top_metal2 == 0} "no TopMetal2 shape ($top_metal2 found)"
set column_tracks [expr {($column_y1 - $column_y0) / (0.42 * $dbu)}]
set share [expr {[dict size $blocked_tracks] / $column_tracks}]
check {$share <= $sram_m5_share_limit} [format "grid takes %.1f%% of the Metal5 tracks over the SRAM column, limit %.1f%%" [expr {100 * $share}] [expr {100 * $sram_m5_share_limit}]]
check {$signal_layers eq "Metal1-Metal5"} "signal and clock routing layers $signal_layers"

# Scan chains: count, balance, domains, synchronizer ends and connections
set chains [dict create]
set file [open $chain_file]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[lindex $line 0] eq "chain"} {
        set id [lindex $line 1]
        dict set chains $id [dict create clock [lindex $line 2] flops {}]
    } else {
        dict set chains $id flops [concat [dict get $chains $id flops] [list [string trim $line]]]
    }
}
close $file
set core_chains [lindex $clock_domains 1]
check {[dict size $chains] == 8} "[dict size $chains] scan chains, planned 8"
set lengths [lmap id $core_chains {llength [dict get $chains $id flops]}]
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / double([tcl::mathfunc::max {*}$lengths])}]
check {$spread <= $scan_balance_tolerance} [format "core chains %s balanced within %.1f%%, limit %.0f%%" $lengths [expr {100 * $spread}] [expr {100 * $scan_balance_tolerance}]]
source flow/lib/scan_procs.tcl
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set chained 0
dict for {id chain} $chains {
    set flops [dict get $chain flops]
    set clock [dict get $chain clock]
    set planned_clock ""
    dict for {port ids} $clock_domains {
        if {$id in $ids} {
            set planned_clock $port
        }
    }
    set mixed 0
    set broken 0
    set previous [[$block findBTerm "scan_in\[$id\]"] getNet]
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr broken
            continue
        }
        if {[clock_port [[$inst findITerm CLK] getNet]] ne $planned_clock} {
            incr mixed
        }
        if {[through_buffers [[$inst findITerm SCD] getNet]] ne $previous} {
            incr broken
        }
        set previous [[$inst findITerm Q] getNet]
    }
    if {[through_buffers [[$block findBTerm "scan_out\[$id\]"] getNet]] ne $previous} {
        incr broken
    }
    incr chained [llength $flops]
    check {$clock eq $planned_clock && $mixed == 0} "chain $id holds only $planned_clock flops ($mixed others)"
    check {$broken == 0} "chain $id runs from scan_in\[$id\] through [llength $flops] flops to scan_out\[$id\] ($broken breaks)"
    set last [$block findInst [lindex $flops end]]
    check {$last ne "NULL" && ![first_stage $last]} "chain $id ends on [lindex $flops end], not a synchronizer's first stage"
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops are on a chain"

if {$failures} {
    puts "check: $failures floorplan or scan checks failed"
    exit 1
}
puts "check: every floorplan and scan check passed"
