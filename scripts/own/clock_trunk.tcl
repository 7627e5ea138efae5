#!/bin/sh
# Clock trunk layers and widths \
exec env OWN_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Wire on a clock net above the leaf level may leave Metal4 and Metal5 only this close to a pin.
set stub_um 2.0
set trunk_layers {Metal4 Metal5}
set width_factor 2.0
set spacing_factor 2.0

# Read the arguments
set options {}
foreach arg $::env(OWN_ARGS) {
  lassign [split $arg =] key value
  dict lappend options $key $value
}
foreach key {db sdc lib} {
  if {![dict exists $options $key]} {
    puts "clock_trunk: usage: clock_trunk.tcl db=ROUTED.odb sdc=MODE.sdc lib=CELLS.lib \[lib=...\]"
    puts "clock_trunk: FAIL, no $key given"
    exit 1
  }
}

# Load the routed database
read_db [dict get $options db]
foreach lib [dict get $options lib] {
  read_liberty $lib
}
read_sdc [dict get $options sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![$block designIsRouted 0]} {
  puts "clock_trunk: FAIL, [dict get $options db] is not routed"
  exit 1
}

# Walk each clock from its port through every cell whose output carries the clock
set leaf_nets {}
set trunk_nets {}
set db_nets [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    lappend queue [get_nets [[$port getNet] getName]]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set name [get_full_name $net]
  if {$name in $leaf_nets || $name in $trunk_nets} {
    continue
  }
  set next {}
  set sinks 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set outputs {}
    set connected 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_nets -of_objects $output] == "NULL"} {
        continue
      }
      incr connected
      if {[llength [get_property $output clocks]]} {
        lappend outputs $output
      }
    }

    # Skip the dummy loads that clock tree synthesis adds for balance
    set lib_cell [get_lib_cells -of_objects $cell]
    if {!$connected && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      continue
    }
    if {[llength $outputs]} {
      foreach output $outputs {
        lappend next [get_nets -of_objects $output]
      }
    } else {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaf_nets $name
  } else {
    lappend trunk_nets $name
    # STA may name a net by a hierarchical alias that the flat database does not hold, so keep its own net
    dict set db_nets $name [sta::sta_to_db_net $net]
  }
  lappend queue {*}$next
}
puts "clock_trunk: [llength $trunk_nets] nets above the leaf level, [llength $leaf_nets] leaf nets"
if {![llength $trunk_nets]} {
  puts "clock_trunk: FAIL, no clock net above the leaf level found"
  exit 1
}

# The wire path iterator skips the router's patches (RECT), so they are read from the wire codes.
# The code index of a patch is its junction id, and its four offsets from the last point follow it.
proc wire_patches {wire} {
  set decoder [odb::dbWireDecoder]
  set patches {}
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lappend patches [list [[$decoder getLayer] getName] \
                         [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                         [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    }
  }
  return $patches
}

# Measure every wire segment of the trunk nets
set tech [ord::get_db_tech]
set violations {}
set lengths [dict create]
set trunk_segments {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach name $trunk_nets {
  set net [dict get $db_nets $name]
  if {$net == "NULL" || $net eq ""} {
    lappend violations "$name is not in the database"
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    lappend violations "$name has no routed wire"
    continue
  }

  # Gather the pin boxes, grown by the stub length
  set pins {}
  set grow [expr {round($stub_um * $dbu)}]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                       [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }

  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia]} {
        continue
      }
      set layer [[$segment getTechLayer] getName]
      set width [expr {min([$segment getDX], [$segment getDY])}]
      set length [expr {max([$segment getDX], [$segment getDY]) - $width}]
      dict incr lengths [list $name $layer $width] $length
      if {$layer in $trunk_layers} {
        lappend trunk_segments [list $name [$net getName] $layer [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]]
      }

      # Allow anything that lies within a pin's stub box
      set near_pin 0
      foreach box $pins {
        lassign $box x0 y0 x1 y1
        if {[$segment xMin] >= $x0 && [$segment yMin] >= $y0 && [$segment xMax] <= $x1 && [$segment yMax] <= $y1} {
          set near_pin 1
        }
      }
      if {$near_pin} {
        continue
      }
      set where [format "(%.2f, %.2f)" [expr {double([$segment xMin]) / $dbu}] [expr {double([$segment yMin]) / $dbu}]]
      if {$layer ni $trunk_layers} {
        lappend violations [format "%s: %.2f um of %s at %s" $name [expr {double($length) / $dbu}] $layer $where]
      } elseif {$width < $width_factor * [[$tech findLayer $layer] getWidth]} {
        lappend violations [format "%s: %s %.3f um wide at %s" $name $layer [expr {double($width) / $dbu}] $where]
      }
    }
  }

  # Add the patches on the trunk layers, for the spacing check only
  foreach patch [wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    if {$layer in $trunk_layers} {
      lappend trunk_segments [list $name [$net getName] $layer $x0 $y0 $x1 $y1]
    }
  }
}

# Read the spacing of each trunk net's clock rule
# A rule is held to twice the layer's LEF spacing, because a smaller value in the database would loosen this check.
set problems {}
set limits [dict create]
set rules_read [dict create]
foreach name $trunk_nets {
  set net [dict get $db_nets $name]
  if {$net == "NULL" || $net eq ""} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule == "NULL"} {
    lappend problems "$name carries no non-default rule, so its spacing cannot be judged"
    continue
  }
  foreach layer $trunk_layers {
    set tech_layer [$tech findLayer $layer]
    set layer_rule [$rule getLayerRule $tech_layer]
    set spacing [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
    dict set limits $name $layer $spacing
    if {[dict exists $rules_read [$rule getName] $layer]} {
      continue
    }
    dict set rules_read [$rule getName] $layer $spacing
    puts [format "clock_trunk: rule %s keeps %.3f um on %s" [$rule getName] [expr {double($spacing) / $dbu}] $layer]
    if {$spacing < $spacing_factor * [$tech_layer getSpacing]} {
      lappend problems [format "rule %s keeps %.3f um on %s, less than twice the layer spacing of %.3f um" \
                          [$rule getName] [expr {double($spacing) / $dbu}] $layer [expr {double([$tech_layer getSpacing]) / $dbu}]]
    }
  }
}
if {![llength $trunk_segments]} {
  lappend problems "no wire segment of a net above the leaf level is on [join $trunk_layers { or }]"
}

# Bin the other shapes into square tiles, keeping only the tiles within reach of a trunk segment
set tile_um 4.0
set reach_um 2.0
set tile [expr {round($tile_um * $dbu)}]
set reach [expr {round($reach_um * $dbu)}]

proc tiles_of {layer x0 y0 x1 y1} {
  global tile
  set keys {}
  for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
    for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
      lappend keys $layer,$ix,$iy
    }
  }
  return $keys
}

proc keep_shape {kind layer x0 y0 x1 y1 owner} {
  global trunk_layers wanted tiles shapes_read
  if {$layer ni $trunk_layers} {
    return
  }
  dict incr shapes_read $layer
  dict incr shapes_read $kind
  foreach key [tiles_of $layer $x0 $y0 $x1 $y1] {
    if {[info exists wanted($key)]} {
      lappend tiles($key) [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}

proc via_boxes {via} {
  global via_cache trunk_layers
  if {![info exists via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $trunk_layers} {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}

proc keep_via {kind via x y owner} {
  foreach part [via_boxes $via] {
    lassign $part layer x0 y0 x1 y1
    keep_shape $kind $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $owner
  }
}

# Mark the tiles around the trunk segments
array set wanted {}
array set tiles {}
array set via_cache {}
set shapes_read [dict create]
foreach segment $trunk_segments {
  lassign $segment name db_name layer x0 y0 x1 y1
  foreach key [tiles_of $layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
    set wanted($key) 1
  }
}
puts "clock_trunk: [llength $trunk_segments] trunk segments on [join $trunk_layers { and }] touch [array size wanted] tiles of $tile_um um"

# Bin the routed and special wires of every net
set nets [$block getNets]
set done 0
set iterator [odb::dbWirePathItr]
foreach net $nets {
  set owner [$net getName]
  set wire [$net getWire]
  if {$wire != "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          keep_via wire $via {*}[$box getViaXY] $owner
        } else {
          keep_shape wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
        }
      }
    }
    foreach patch [wire_patches $wire] {
      keep_shape wire {*}$patch $owner
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        keep_via special $via {*}[$box getViaXY] $owner
      } else {
        keep_shape special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
      }
    }
  }
  incr done
  if {$done % 10000 == 0} {
    puts "clock_trunk: read the wires of $done of [llength $nets] nets"
  }
}

# Bin the block pins
foreach bterm [$block getBTerms] {
  set owner [expr {[$bterm getNet] eq "NULL" ? [$bterm getName] : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      keep_shape pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
    }
  }
}

# Bin the block obstructions
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  keep_shape obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "block obstruction"
}

# Bin the pins and obstructions of masters that reach the trunk layers
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $masters [$master getName]]} {
    set upper_pins 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $trunk_layers} {
            set upper_pins 1
          }
        }
      }
    }
    set obstructions {}
    foreach box [$master getObstructions] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        foreach part [via_boxes [$box getTechVia]] {
          lassign $part layer x0 y0 x1 y1
          lappend obstructions [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
      } elseif {[[$box getTechLayer] getName] in $trunk_layers} {
        lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set masters [$master getName] [list $upper_pins $obstructions]
  }
  lassign [dict get $masters [$master getName]] upper_pins obstructions

  # Bin the instance pins, which ODB places itself
  if {$upper_pins} {
    foreach iterm [$inst getITerms] {
      set owner [expr {[$iterm getNet] eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [[$iterm getNet] getName]}]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        keep_shape pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
      }
    }
  }

  # Place the obstructions by the instance orientation
  if {[llength $obstructions]} {
    set orient [$inst getOrient]
    lassign [[$inst getTransform] getOffset] dx dy
    foreach part $obstructions {
      lassign $part layer x0 y0 x1 y1
      switch $orient {
        R0 {set corners [list $x0 $y0 $x1 $y1]}
        R90 {set corners [list [expr {-$y0}] $x0 [expr {-$y1}] $x1]}
        R180 {set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]]}
        R270 {set corners [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]]}
        MY {set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1]}
        MYR90 {set corners [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]]}
        MX {set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]]}
        MXR90 {set corners [list $y0 $x0 $y1 $x1]}
      }
      lassign $corners ax ay bx by
      keep_shape obstruction $layer [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] \
        [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}] "[$inst getName] obstruction"
    }
  }
}
set counts {}
foreach kind {wire special pin obstruction} {
  lappend counts "[expr {[dict exists $shapes_read $kind] ? [dict get $shapes_read $kind] : 0}] $kind"
}
puts "clock_trunk: read [join $counts {, }] shapes on [join $trunk_layers { and }]"
foreach layer $trunk_layers {
  if {![dict exists $shapes_read $layer]} {
    lappend problems "no shape read on $layer"
  }
}

# Measure each trunk segment against the shapes of other nets nearby
set spacing_rows {}
set spacing_violations {}
set summary [dict create]
set done 0
foreach segment $trunk_segments {
  lassign $segment name db_name layer x0 y0 x1 y1
  incr done
  if {$done % 1000 == 0} {
    puts "clock_trunk: measured $done of [llength $trunk_segments] trunk segments"
  }
  if {![dict exists $limits $name $layer]} {
    continue
  }
  set best -1
  foreach key [tiles_of $layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
    if {![info exists tiles($key)]} {
      continue
    }
    foreach other $tiles($key) {
      lassign $other ox0 oy0 ox1 oy1 owner
      if {$owner eq $db_name} {
        continue
      }
      set distance [expr {hypot(max(0, $ox0 - $x1, $x0 - $ox1), max(0, $oy0 - $y1, $y0 - $oy1))}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $other
      }
    }
  }
  dict incr summary $layer,segments
  set where [format "(%.2f, %.2f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  if {$best < 0 || $best > $reach} {
    lappend spacing_rows [list $name $layer $where none "over $reach_um"]
    continue
  }
  lappend spacing_rows [list $name $layer $where [lindex $nearest 4] [format %.3f [expr {$best / $dbu}]]]

  # Place the report between the segment and the nearest shape
  lassign $nearest ox0 oy0 ox1 oy1 owner
  if {$ox0 <= $x1 && $x0 <= $ox1} {
    set x [expr {(max($x0, $ox0) + min($x1, $ox1)) / 2.0}]
  } else {
    set x [expr {$ox1 < $x0 ? $x0 : $x1}]
  }
  if {$oy0 <= $y1 && $y0 <= $oy1} {
    set y [expr {(max($y0, $oy0) + min($y1, $oy1)) / 2.0}]
  } else {
    set y [expr {$oy1 < $y0 ? $y0 : $y1}]
  }
  set where [format "(%.2f, %.2f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {![dict exists $summary $layer,least] || $best < [dict get $summary $layer,least]} {
    dict set summary $layer,least $best
    dict set summary $layer,at "$name at $where"
  }
  if {$best < [dict get $limits $name $layer]} {
    dict incr summary $layer,below
    lappend spacing_violations [format "%s %s %.3f um to %s at %s" $name $layer [expr {$best / $dbu}] $owner $where]
  }
}

# Print the table and the totals
puts [format "%-40s %-8s %9s %11s" net layer "width um" "length um"]
set totals [dict create]
foreach key [lsort [dict keys $lengths]] {
  lassign $key name layer width
  set length [dict get $lengths $key]
  puts [format "%-40s %-8s %9.3f %11.2f" $name $layer [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
  dict incr totals [list $layer $width] $length
}
puts "clock_trunk: totals over the nets above the leaf level"
foreach key [lsort [dict keys $totals]] {
  lassign $key layer width
  puts [format "%-40s %-8s %9.3f %11.2f" total $layer [expr {double($width) / $dbu}] [expr {double([dict get $totals $key]) / $dbu}]]
}

# Print the spacing of every trunk segment and the summary by layer
puts "clock_trunk: spacing of each trunk segment to the nearest shape of another net"
puts [format "%-40s %-8s %-22s %10s  %s" net layer segment "space um" nearest]
foreach row $spacing_rows {
  lassign $row name layer where owner space
  puts [format "%-40s %-8s %-22s %10s  %s" $name $layer $where $space $owner]
}
puts [format "%-8s %9s %9s %10s  %s" layer segments "below" "least um" where]
foreach layer $trunk_layers {
  set count [expr {[dict exists $summary $layer,segments] ? [dict get $summary $layer,segments] : 0}]
  set below [expr {[dict exists $summary $layer,below] ? [dict get $summary $layer,below] : 0}]
  if {[dict exists $summary $layer,least]} {
    set least [format %.3f [expr {[dict get $summary $layer,least] / $dbu}]]
    set where [dict get $summary $layer,at]
  } else {
    set least -
    set where "no shape within $reach_um um"
  }
  puts [format "%-8s %9d %9d %10s  %s" $layer $count $below $least $where]
}

# Judge
foreach violation $violations {
  puts "clock_trunk: violation $violation"
}
foreach violation $spacing_violations {
  puts "clock_trunk: spacing $violation"
}
foreach problem $problems {
  puts "clock_trunk: problem $problem"
}
if {[llength $violations] || [llength $spacing_violations] || [llength $problems]} {
  set verdict "clock_trunk: FAIL, [llength $violations] segments off Metal4 and Metal5 or below double width, beyond $stub_um um of a pin,\
    [llength $spacing_violations] Metal4 and Metal5 segments closer to another net than the clock rule's spacing"
  if {[llength $problems]} {
    append verdict ", [llength $problems] problems with the rule or the layout read"
  }
  puts $verdict
  exit 1
}
puts "clock_trunk: PASS, every net above the leaf level on [join $trunk_layers { and }] at double width\
  and clear of other nets by its clock rule's spacing"
exit 0
