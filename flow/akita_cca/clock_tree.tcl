# Akita-CCA clock trunk, spines and taps

# Tree cells and limits
set clock_root_cell sg13g2_buf_16
set clock_spine_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_8
set clock_gate_buffer_cell sg13g2_buf_8
set clock_delay_cell sg13g2_buf_2
set clock_delay_step 0.12
set clock_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout 8
set clock_sinks_per_tap 250
set clock_leaf_slew 0.2
set clock_leaf_span 200.0
set clock_repeater_cell sg13g2_buf_16
set clock_trunk_segment 450.0
set clock_spine_segment 450.0

# Clock gates that hang on the band spines in place of taps, one copy for each group of their registers.
# The trunk has no free load for another gate driver.
set clock_spine_gates {u_loop.u_clock_gate.u_cell}

# SRAM clock pins hang either on the column spine, one buffer ahead of the channel registers' taps (early),
# or among the channel registers below the taps (leaf)
set sram_clock_source early

# Move an instance onto the row nearest (x, y), centred on x
proc place_near {inst x y} {
    upvar #0 block block dbu dbu
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {round($x * $dbu) < [$box xMin] || round($x * $dbu) > [$box xMax] - $width} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - round($y * $dbu))}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + ((round($x * $dbu) - $width / 2 - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {max($left, [$box xMin])}] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Place a new clock buffer near (x, y) and return it
proc clock_buffer {name cell x y} {
    upvar #0 block block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    place_near $inst $x $y
    return $inst
}

# Create a clock net driven by the output of a clock buffer
proc clock_net {name driver} {
    upvar #0 block block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    return $net
}

# Move clock pins onto a net
proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Location of an instance's pin, in um
proc pin_xy {iterm} {
    upvar #0 dbu dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split pins into at most count groups of equal size from south to north
proc split_by_y {iterms count} {
    set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm {*}[lrange [pin_xy $iterm] 1 1]}]]
    set total [llength $sorted]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        if {$last >= $first} {
            lappend groups [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
        }
    }
    return $groups
}

# Median y of a group of pins
proc median_y {iterms} {
    set ys [lsort -real [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]]
    return [lindex $ys [expr {[llength $ys] / 2}]]
}

# Find the spine driver or gate driver above a tap's input, past repeaters and delay cells
proc clock_branch_of {input} {
    while {1} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match *_repeater* $name] || [string match *_delay* $name]} {
            set input [$inst findITerm A]
            continue
        }
        if {[regexp {^clock_(spine_(control[0-9]+|corridor|pwm)|gate_driver[0-9]+)$} $name]} {
            return $inst
        }
        return ""
    }
}

# Put count delay cells in front of an input pin
proc insert_clock_delays {input count prefix} {
    upvar #0 block block clock_delay_cell cell
    set rule [$block findNonDefaultRule clock_trunk]
    lassign [pin_xy $input] x y
    for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_$index
        set delay [clock_buffer $name $cell $x $y]
        set source [$input getNet]
        $input disconnect
        [$delay findITerm A] connect $source
        set net [clock_net $name $delay]
        $input connect $net
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
    }
}

# Delay the early taps and gate buffers towards the latest group, one delay cell for each step it lies early.
# A tap is delayed at its input, a gated group ahead of its clock gate. The delay that every group below one
# spine or gate driver needs goes in front of that driver, so that it is shared: per-tap delay lies below the
# branch point of paths between taps, where the derate is charged on it (0.31 ns on one such path in run ck-1).
proc balance_clock_groups {label} {
    upvar #0 block block groups groups clock_delay_step step
    set means [dict create]
    dict for {tap values} $groups {
        if {[string match clock_tap_* $tap] || [string match clock_gate_buffer* $tap]} {
            dict set means $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set counts [dict create]
    set inputs [dict create]
    set branches [dict create]
    dict for {tap mean} $means {
        dict set counts $tap [expr {max(0, int(($target - $mean) / $step))}]
        set input [[$block findInst $tap] findITerm A]
        if {[string match clock_gate_buffer* $tap]} {
            set input [[[[$input getNet] getFirstOutput] getInst] findITerm CLK]
        }
        dict set inputs $tap $input
        set branch [clock_branch_of $input]
        if {$branch ne ""} {
            dict lappend branches [$branch getName] $tap
        }
    }
    set added 0
    set shared_added 0
    dict for {branch taps} $branches {
        set shared [tcl::mathfunc::min {*}[lmap tap $taps {dict get $counts $tap}]]
        if {$shared < 1} continue
        insert_clock_delays [[$block findInst $branch] findITerm A] $shared ${branch}_delay$label
        foreach tap $taps {
            dict set counts $tap [expr {[dict get $counts $tap] - $shared}]
        }
        incr added $shared
        incr shared_added $shared
    }
    dict for {tap count} $counts {
        if {$count < 1} continue
        insert_clock_delays [dict get $inputs $tap] $count ${tap}_delay$label
        incr added $count
    }
    puts "clock: $label, latest group [format %.3f $target] ns, $added delay buffers added, $shared_added of them\
        in front of spine and gate drivers"
    return $added
}

# Repeat a clock net along one axis, one repeater for every segment of wire beyond its driver.
# Each load moves onto the repeater of its own segment, so no driver sees more than one segment, on either side.
proc repeat_clock_net {net axis segment cell} {
    upvar #0 block block
    set driver [$net getFirstOutput]
    lassign [pin_xy $driver] driver_x driver_y
    set index [expr {$axis eq "x" ? 0 : 1}]
    set origin [expr {$axis eq "x" ? $driver_x : $driver_y}]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set offset [expr {[lindex [pin_xy $iterm] $index] - $origin}]
        set step [expr {int(abs($offset) / $segment) * ($offset < 0 ? -1 : 1)}]
        if {$step != 0} {
            dict lappend groups $step $iterm
        }
    }
    set rule [$net getNonDefaultRule]
    set added 0
    foreach sign {1 -1} {
        set last 0
        foreach step [dict keys $groups] {
            set last [expr {max($last, $step * $sign)}]
        }
        set source $net
        for {set step 1} {$step <= $last} {incr step} {
            set position [expr {$origin + $sign * $step * $segment}]
            set name [$net getName]_repeater[expr {$sign > 0 ? "" : "_minus"}]$step
            set repeater [clock_buffer $name $cell {*}[expr {$axis eq "x" ? [list $position $driver_y] : [list $driver_x $position]}]]
            [$repeater findITerm A] connect $source
            set source [clock_net $name $repeater]
            if {$rule ne "NULL"} {
                $source setNonDefaultRule $rule
            }
            if {[dict exists $groups [expr {$sign * $step}]]} {
                move_sinks [dict get $groups [expr {$sign * $step}]] $source
            }
            incr added
        }
    }
    puts "clock: [$net getName] repeated along $axis every $segment um, $added repeaters"
    return $added
}

# Split every clock net that drives more than the fanout limit: its loads are grouped along the longer side of
# their spread, and each group gets a buffer of the driver's own kind at its centre, until no net is over.
# The tree builder left three leaf-tree roots in the corridor driving 32 buffers (run final-1).
proc split_clock_fanout {limit} {
    upvar #0 block block
    set added 0
    set pending 1
    while {$pending} {
        set pending 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
            if {[llength $loads] <= $limit} continue
            set xs [lmap iterm $loads {lindex [pin_xy $iterm] 0}]
            set ys [lmap iterm $loads {lindex [pin_xy $iterm] 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [pin_xy $iterm] $axis]}]]
            set count [expr {int(ceil([llength $loads] / double($limit)))}]
            set cell [[[$driver getInst] getMaster] getName]
            for {set group 0} {$group < $count} {incr group} {
                set first [expr {$group * [llength $sorted] / $count}]
                set last [expr {($group + 1) * [llength $sorted] / $count - 1}]
                set members [lmap entry [lrange $sorted $first $last] {lindex $entry 0}]
                set x [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [pin_xy $iterm] 0}]] / [llength $members]}]
                set y [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [pin_xy $iterm] 1}]] / [llength $members]}]
                set name clksplit_[$net getName]_$group
                set buffer [clock_buffer $name $cell $x $y]
                [$buffer findITerm A] connect $net
                move_sinks $members [clock_net $name $buffer]
                incr added
            }
            if {$count > $limit} {
                set pending 1
            }
        }
    }
    puts "clock: $added buffers added to keep every clock net within $limit loads"
    return $added
}

# Give the far sinks of a leaf net a buffer of their own at their centre. The tree builder left two loop registers
# 490 and 590 um north of their leaf buffer in the corridor's sparse gated group, and their clock reached 272 ps of
# slew at the typical corner on the routed layout (trial g-6), against sign-off's 150 ps.
# The new buffer is a sibling of the leaf buffer, fed from the leaf buffer's own input net, so that the sinks keep
# their level and every clock net still drives either clock-passing cells only or none: a leaf net that also fed a
# buffer would be above the leaf level for the trunk check without carrying the clock rule. Where the leaf net's
# driver is not a buffer, or its input net is at the fanout limit, the near sinks get a buffer of their own as well,
# so that the leaf net then drives the two buffers only.
proc split_clock_span {limit cell fanout} {
    upvar #0 block block
    set added 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [pin_xy $driver] x0 y0
        set far {}
        set near {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
                set leaf 0
                break
            }
            lassign [pin_xy $iterm] x y
            if {abs($x - $x0) + abs($y - $y0) > $limit} {
                lappend far $iterm
            } else {
                lappend near $iterm
            }
        }
        if {!$leaf || ![llength $far]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [pin_xy $iterm] 0}]] / [llength $far]}]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [pin_xy $iterm] 1}]] / [llength $far]}]
        set driver_inst [$driver getInst]

        # Move a leaf buffer whose sinks are all far, since a sibling would leave it without a load
        if {![llength $near] && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
            place_near $driver_inst $x $y
            puts [format "clock: %s has all %d sinks beyond %.0f um of its driver, %s moved to (%.1f, %.1f)" \
                [$net getName] [llength $far] $limit [$driver_inst getName] $x $y]
            incr moved
            continue
        }
        set name clkspan_[$net getName]
        set buffer [clock_buffer $name $cell $x $y]
        set parent NULL
        if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
            set parent [[$driver_inst findITerm A] getNet]
        }
        if {$parent ne "NULL" && [llength [$parent getITerms]] - 1 < $fanout} {
            [$buffer findITerm A] connect $parent
            set how "a sibling of [$driver_inst getName] on [$parent getName]"
        } else {
            [$buffer findITerm A] connect $net
            set how "fed from the net, with its [llength $near] near sinks on a buffer of their own"
            if {[llength $near]} {
                set nx [expr {[tcl::mathop::+ {*}[lmap iterm $near {lindex [pin_xy $iterm] 0}]] / [llength $near]}]
                set ny [expr {[tcl::mathop::+ {*}[lmap iterm $near {lindex [pin_xy $iterm] 1}]] / [llength $near]}]
                set near_name clkspan_near_[$net getName]
                set near_buffer [clock_buffer $near_name $cell $nx $ny]
                [$near_buffer findITerm A] connect $net
                move_sinks $near [clock_net $near_name $near_buffer]
                incr added
            }
        }
        move_sinks $far [clock_net $name $buffer]
        incr added
        puts [format "clock: %s has %d sinks beyond %.0f um of its driver, moved onto %s at (%.1f, %.1f), %s" \
            [$net getName] [llength $far] $limit $name $x $y $how]
    }
    puts "clock: $added buffers added and $moved leaf buffers moved for far leaf sinks"
    return $added
}

# Print the worst slew over every input pin of the clock tree, at the slow corner of the loaded parasitics
proc report_clock_tree_slew {label target} {
    upvar #0 block block
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
            if {$slew > $target} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [$iterm getName]
            }
        }
    }
    puts [format "clock: %s, worst clock tree pin %s at %.3f ns, %d pins above %.2f ns" $label $worst_pin $worst $over $target]
}

# Hang every register on a leaf net. The tree builder leaves a few registers on nets that also drive its buffers,
# where they arrive up to 0.25 ns before their group and the clock rule cannot apply (24 registers on 19 nets).
proc lower_register_sinks {limit cell} {
    upvar #0 block block
    set added 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffers 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                incr buffers
            } elseif {[$master getName] ne "sg13g2_slgcp_1"} {
                lappend sinks $iterm
            }
        }
        if {!$buffers || ![llength $sinks]} continue
        set sorted [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [pin_xy $iterm] 0]}]]
        set count [expr {int(ceil([llength $sorted] / double($limit)))}]
        for {set group 0} {$group < $count} {incr group} {
            set members [lmap entry [lrange $sorted [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]] {lindex $entry 0}]
            set x [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [pin_xy $iterm] 0}]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [pin_xy $iterm] 1}]] / [llength $members]}]
            set name clkleaf_[$net getName]_$group
            set buffer [clock_buffer $name $cell $x $y]
            [$buffer findITerm A] connect $net
            move_sinks $members [clock_net $name $buffer]
            incr added
            incr moved [llength $members]
        }
    }
    puts "clock: $moved registers moved from upper tree nets onto $added new leaf buffers"
}

# Put back the clock cells that this script placed. The tree builder moves each tap to the middle of its sinks,
# which took the channel taps from the column's west mouth back to the channels' middle.
proc restore_clock_cells {locations} {
    upvar #0 block block
    set moved 0
    dict for {name location} $locations {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne $location} {
            $inst setLocation {*}$location
            incr moved
        }
    }
    puts "clock: $moved clock cells put back where the trunk script placed them"
}

# Name the band of a pin by its x: control, column, corridor or pwm
proc band_of {iterm} {
    upvar #0 column_x0 column_x0 column_x1 column_x1 corridor_x1 corridor_x1
    set x [lindex [pin_xy $iterm] 0]
    if {$x < $column_x0} {
        return control
    } elseif {$x < $column_x1} {
        return column
    } elseif {$x < $corridor_x1} {
        return corridor
    }
    return pwm
}

# Hang a copy of a clock gate on a spine net for one group of its registers, with a gate buffer below it.
# The first group takes the gate itself. Copies share the enable and test enable, so they switch together.
proc hang_gate_group {gate group spine_net name x} {
    upvar #0 block block clock_gate_buffer_cell buffer_cell
    set y [median_y $group]
    if {[dict exists $::hung_gates [$gate getName]]} {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$name]
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        place_near $copy $x $y
        [$copy findITerm CLK] connect $spine_net
        set gated_net [odb::dbNet_create $block clock_gate_$name]
        $gated_net setSigType CLOCK
        [$copy findITerm GCLK] connect $gated_net
    } else {
        dict set ::hung_gates [$gate getName] 1
        set copy $gate
        place_near $copy $x $y
        [$copy findITerm CLK] disconnect
        [$copy findITerm CLK] connect $spine_net
        set gated_net [[$copy findITerm GCLK] getNet]
        $gated_net setSigType CLOCK
    }
    set buffer [clock_buffer clock_gate_buffer_$name $buffer_cell [expr {$x + 3.0}] $y]
    [$buffer findITerm A] connect $gated_net
    set leaf_net [clock_net clock_gate_buffer_$name $buffer]
    move_sinks $group $leaf_net
    return $leaf_net
}

# Find the SRAM column, its channels and the bands
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set die [$block getDieArea]
set srams [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
set column_x0 [expr {[tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]] / double($dbu) - $sram_side_gap}]
set column_x1 [expr {[tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]] / double($dbu) + $sram_side_gap}]
set column_x [expr {($column_x0 + $column_x1) / 2}]
set stack_top [expr {[tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] yMax}]] / double($dbu)}]
set corridor_x1 [expr {$column_x1 + $corridor_width}]
set channels {}
foreach upper $srams {
    if {[$upper getOrient] ne "R0"} continue
    foreach lower $srams {
        set gap [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / double($dbu)}]
        if {[$lower getOrient] eq "MX" && $gap > 0 && $gap <= $sram_channel + 1.0} {
            set y [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2.0 / $dbu}]
            lappend channels [list $y [list $upper $lower]]
        }
    }
}
set channels [lsort -real -index 0 $channels]
puts [format "clock: SRAM column x %.2f to %.2f, stack top %.2f, %d channels, corridor to %.2f" \
    $column_x0 $column_x1 $stack_top [llength $channels] $corridor_x1]

# Sort the core clock's pins into gates, SRAMs and registers by band
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set gates {}
set spine_gates {}
set sram_pins {}
set bands [dict create control {} column {} corridor {} pwm {}]
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        if {[[$iterm getInst] getName] in $clock_spine_gates} {
            lappend spine_gates [$iterm getInst]
        } else {
            lappend gates [$iterm getInst]
        }
        continue
    }
    if {[$master isBlock]} {
        lappend sram_pins $iterm
        continue
    }
    lassign [pin_xy $iterm] x y
    if {$x < $column_x0} {
        dict lappend bands control $iterm
    } elseif {$x < $column_x1} {
        dict lappend bands column $iterm
    } elseif {$x < $corridor_x1} {
        dict lappend bands corridor $iterm
    } else {
        dict lappend bands pwm $iterm
    }
}
dict for {band iterms} $bands {
    puts "clock: [llength $iterms] register clock pins in the $band band"
}
puts "clock: [llength $gates] clock gates, [llength $sram_pins] SRAM clock pins"

# Sort the registers of the spine gates by band, keeping the area north of the SRAMs apart.
# The SRAM channels have no free tap, so a spine gate may have no register there.
set gated_pins [dict create]
foreach gate $spine_gates {
    set gated_clock [$gate findITerm GCLK]
    foreach iterm [[$gated_clock getNet] getITerms] {
        if {$iterm eq $gated_clock} continue
        set band [band_of $iterm]
        if {$band eq "column"} {
            if {[lindex [pin_xy $iterm] 1] <= $stack_top + $sram_halo_y} {
                error "clock: [$gate getName] clocks [$iterm getName] in an SRAM channel, where no tap is free"
            }
            set band north
        }
        dict lappend gated_pins $band [list $gate $iterm]
    }
}
dict for {band entries} $gated_pins {
    puts "clock: [llength $entries] registers behind spine gates in the $band band"
}

# Split the column registers between the channels and the area north of the SRAMs
set column_pins [dict get $bands column]
set north_pins {}
set channel_pins [lrepeat [llength $channels] {}]
foreach iterm $column_pins {
    set y [lindex [pin_xy $iterm] 1]
    if {$y > $stack_top + $sram_halo_y} {
        lappend north_pins $iterm
        continue
    }
    set nearest 0
    for {set index 1} {$index < [llength $channels]} {incr index} {
        if {abs($y - [lindex $channels $index 0]) < abs($y - [lindex $channels $nearest 0])} {
            set nearest $index
        }
    }
    lset channel_pins $nearest [concat [lindex $channel_pins $nearest] [list $iterm]]
}

# Buffer the root beside the clock port
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set root [clock_buffer clock_root $clock_root_cell [expr {$core_x0 + 2.0}] $port_y]
[$root findITerm A] connect $port_net
set trunk [clock_net clock_trunk $root]

# Run the trunk east along the middle of the die, with a spine driver for each band
set trunk_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set control_pins [llength [dict get $bands control]]
if {[dict exists $gated_pins control]} {
    incr control_pins [llength [dict get $gated_pins control]]
}
set control_count [expr {int(ceil($control_pins / double($clock_fanout * $clock_sinks_per_tap)))}]
set control_width [expr {$column_x0 - $core_x0}]
set spines {}
for {set index 0} {$index < $control_count} {incr index} {
    set x [expr {$core_x0 + ($index + 0.5) * $control_width / $control_count}]
    set x1 [expr {$core_x0 + ($index + 1) * $control_width / $control_count}]
    set iterms {}
    foreach iterm [dict get $bands control] {
        set pin_x [lindex [pin_xy $iterm] 0]
        if {$pin_x >= $x1 - $control_width / $control_count && ($pin_x < $x1 || $index == $control_count - 1)} {
            lappend iterms $iterm
        }
    }
    set gated {}
    if {[dict exists $gated_pins control]} {
        foreach entry [dict get $gated_pins control] {
            set pin_x [lindex [pin_xy [lindex $entry 1]] 0]
            if {$pin_x >= $x1 - $control_width / $control_count && ($pin_x < $x1 || $index == $control_count - 1)} {
                lappend gated $entry
            }
        }
    }
    lappend spines [list control$index $x $iterms {} $gated {}]
}
set gated_of [dict create corridor {} north {} pwm {}]
dict for {band entries} $gated_pins {
    dict set gated_of $band $entries
}
lappend spines [list corridor [expr {$column_x1 + $corridor_width / 2}] [dict get $bands corridor] $north_pins \
    [dict get $gated_of corridor] [dict get $gated_of north]]
lappend spines [list pwm [expr {($corridor_x1 + $core_x1) / 2}] [dict get $bands pwm] {} [dict get $gated_of pwm] {}]

# Hang taps on each band spine, one for each group of registers from south to north.
# The corridor spine also feeds the area north of the SRAMs through branches west on Metal5.
set leaf_nets {}
set trunk_loads 0
set ::hung_gates [dict create]
foreach spine $spines {
    lassign $spine name x iterms branch_pins gated gated_branch
    set driver [clock_buffer clock_spine_$name $clock_spine_cell $x $trunk_y]
    [$driver findITerm A] connect $trunk
    incr trunk_loads
    set spine_net [clock_net clock_spine_$name $driver]

    # Hang the spine gates first, one copy for each group of their registers
    set gate_groups 0
    foreach {pins place suffix} [list $gated $x $name $gated_branch $column_x north_$name] {
        set by_gate [dict create]
        foreach entry $pins {
            dict lappend by_gate [lindex $entry 0] [lindex $entry 1]
        }
        dict for {gate members} $by_gate {
            set count [expr {int(ceil([llength $members] / double($clock_sinks_per_tap)))}]
            foreach group [split_by_y $members $count] {
                lappend leaf_nets [hang_gate_group $gate $group $spine_net ${suffix}_$gate_groups $place]
                incr gate_groups
            }
        }
    }
    set branch_count [expr {int(ceil([llength $branch_pins] / double($clock_sinks_per_tap)))}]
    set count [expr {min($clock_fanout - $branch_count - $gate_groups,
        int(ceil([llength $iterms] / double($clock_sinks_per_tap))))}]
    set index 0
    foreach group [split_by_y $iterms $count] {
        set tap [clock_buffer clock_tap_${name}_$index $clock_tap_cell $x [median_y $group]]
        [$tap findITerm A] connect $spine_net
        set tap_net [clock_net clock_tap_${name}_$index $tap]
        move_sinks $group $tap_net
        lappend leaf_nets $tap_net
        incr index
    }
    set branch 0
    foreach group [split_by_y $branch_pins $branch_count] {
        set tap [clock_buffer clock_tap_north$branch $clock_tap_cell $column_x [median_y $group]]
        [$tap findITerm A] connect $spine_net
        set tap_net [clock_net clock_tap_north$branch $tap]
        move_sinks $group $tap_net
        lappend leaf_nets $tap_net
        incr branch
    }
    puts "clock: spine $name at x [format %.2f $x], $index taps for [llength $iterms] registers,\
        $branch branch taps for [llength $branch_pins], $gate_groups gate groups for\
        [expr {[llength $gated] + [llength $gated_branch]}]"
    if {$index + $branch + $gate_groups > $clock_fanout} {
        error "clock: spine $name drives [expr {$index + $branch + $gate_groups}] loads, more than $clock_fanout"
    }
}

# Feed the SRAM column from a spine along its west edge. The taps and SRAM buffers stand at the west end of each
# channel, so that the spine runs north and south beside the SRAMs, where Metal4 is free, and each branch runs east
# along its channel. With the taps in the channels' middle, the spine's Steiner tree crossed the SRAMs.
set mouth_x [expr {$column_x0 + 2 * $sram_side_gap}]
set driver [clock_buffer clock_spine_column $clock_spine_cell [expr {$column_x0 - $sram_halo_x}] $trunk_y]
[$driver findITerm A] connect $trunk
incr trunk_loads
set column_net [clock_net clock_spine_column $driver]
set column_loads 0
set index 0
foreach channel $channels pins $channel_pins {
    lassign $channel y pair
    set tap [clock_buffer clock_tap_channel$index $clock_tap_cell $mouth_x $y]
    [$tap findITerm A] connect $column_net
    incr column_loads
    set tap_net [clock_net clock_tap_channel$index $tap]
    move_sinks $pins $tap_net
    lappend leaf_nets $tap_net
    set sram_clocks [lmap sram $pair {$sram findITerm A_CLK}]
    if {$sram_clock_source eq "early"} {
        set buffer [clock_buffer clock_sram$index $clock_tap_cell $mouth_x [expr {$y + 2 * $row_height}]]
        [$buffer findITerm A] connect $column_net
        incr column_loads
        move_sinks $sram_clocks [clock_net clock_sram$index $buffer]
    } else {
        move_sinks $sram_clocks $tap_net
    }
    puts "clock: channel $index at y [format %.2f $y], [llength $pins] registers, SRAM clocks $sram_clock_source"
    incr index
}
puts "clock: column spine with $column_loads loads"
if {$column_loads > $clock_fanout} {
    error "clock: the column spine drives $column_loads loads, more than $clock_fanout"
}

# Move each clock gate to the middle of its registers, and feed the gates on each side of the column from drivers
# on the trunk. Placement leaves a gate by its enable logic, up to 800 um from its registers.
set gate_groups [dict create]
foreach gate $gates {
    set gated_pins [lsearch -all -inline -not -exact [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
    set xs [lmap iterm $gated_pins {lindex [pin_xy $iterm] 0}]
    set ys [lmap iterm $gated_pins {lindex [pin_xy $iterm] 1}]
    place_near $gate [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [pin_xy [$gate findITerm CLK]] x y
    dict lappend gate_groups [expr {$x < $column_x ? "west" : "east"}] $gate
}
set index 0
dict for {band members} $gate_groups {
    set count [expr {int(ceil([llength $members] / double($clock_fanout)))}]
    foreach group [split_by_y [lmap gate $members {$gate findITerm CLK}] $count] {
        set xs [lmap iterm $group {lindex [pin_xy $iterm] 0}]
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set driver [clock_buffer clock_gate_driver$index $clock_tap_cell $x [median_y $group]]
        [$driver findITerm A] connect $trunk
        incr trunk_loads
        move_sinks $group [clock_net clock_gate_driver$index $driver]
        incr index
    }
}
set index 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    lassign [pin_xy [$gate findITerm GCLK]] x y
    set buffer [clock_buffer clock_gate_buffer$index $clock_gate_buffer_cell [expr {$x + 3.0}] $y]
    set gated_pins [$gated_net getITerms]
    set buffered_net [clock_net clock_gate_buffer$index $buffer]
    move_sinks [lsearch -all -inline -not -exact $gated_pins [$gate findITerm GCLK]] $buffered_net
    [$buffer findITerm A] connect $gated_net
    $gated_net setSigType CLOCK
    lappend leaf_nets $buffered_net
    incr index
}
puts "clock: trunk with $trunk_loads loads, $index clock gates buffered"
if {$trunk_loads > $clock_fanout} {
    error "clock: the trunk drives $trunk_loads loads, more than $clock_fanout"
}

# Repeat the trunk east of the root and each spine north and south of its driver.
# Unrepeated, the root's 2 mm of Metal5 reached its far loads at 0.54 ns at the slow corner (run final-1).
repeat_clock_net $trunk x $clock_trunk_segment $clock_repeater_cell
foreach net [$block getNets] {
    if {[string match clock_spine_* [$net getName]] && ![string match *_repeater* [$net getName]]} {
        repeat_clock_net $net y $clock_spine_segment $clock_repeater_cell
    }
}

# Buffer the APB clock at its port, for a small tree in the control band
set apb_port [$block findBTerm clk_apb]
set apb_net [$apb_port getNet]
set apb_pins [$apb_net getITerms]
set apb_box [[lindex [$apb_port getBPins] 0] getBBox]
set apb_root [clock_buffer clock_apb_root $clock_tap_cell [expr {$core_x0 + 2.0}] \
    [expr {([$apb_box yMin] + [$apb_box yMax]) / 2.0 / $dbu}]]
[$apb_root findITerm A] connect $apb_net
set apb_tree [clock_net clock_apb_root $apb_root]
move_sinks $apb_pins $apb_tree
lappend leaf_nets $apb_tree
$port_net setSigType CLOCK
$apb_net setSigType CLOCK
puts "clock: [llength $leaf_nets] nets for the leaf trees"
