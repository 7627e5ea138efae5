#!/bin/sh
# Clock trunk layers and widths \
exec env OWN_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Wire on a clock net above the leaf level may leave Metal4 and Metal5, or narrow, only this close to a pin.
# The stub allowance is for the layer and width rules only. Every shape's spacing is held to the clock rule,
# via pads of a pin's via stack included: the signal route keeps other nets that far from them, so they need
# no relief down to the layers' own 0.21 um. They are counted apart as pin vias.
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

# Walk each clock from its port through every cell whose output carries the clock.
# A net is above the leaf level when it drives at least one such cell, whatever else it drives (registers, antenna
# diodes, SRAM clock pins). STA may name a net by a hierarchical alias that the flat database does not hold, so
# each net is kept by its database name.
set trunk_nets {}
set leaf_nets {}
set mixed_nets {}
set db_nets [dict create]
set visited [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
      puts "clock_trunk: FAIL, clock source [get_full_name $source] is not a connected block port"
      exit 1
    }
    lappend queue [get_nets [[$port getNet] getName]]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net == "NULL" || $db_net eq ""} {
    puts "clock_trunk: FAIL, clock net [get_full_name $net] has no net in the database"
    exit 1
  }
  set name [$db_net getName]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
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
  if {[llength $next]} {
    lappend trunk_nets $name
    dict set db_nets $name $db_net
    if {$sinks} {
      lappend mixed_nets $name
    }
  } else {
    lappend leaf_nets $name
  }
  lappend queue {*}$next
}
puts "clock_trunk: walk finds [llength $trunk_nets] nets above the leaf level\
  ([llength $mixed_nets] of them also drive registers, diodes or macro pins), [llength $leaf_nets] leaf nets"
foreach name [lsort $mixed_nets] {
  puts "clock_trunk: above the leaf level with other loads: $name"
}
if {![llength $trunk_nets]} {
  puts "clock_trunk: FAIL, no clock net above the leaf level found"
  exit 1
}

# Gather the nets that carry the clock rule
set rule_name clock_trunk
set rule [$block findNonDefaultRule $rule_name]
if {$rule == "NULL"} {
  puts "clock_trunk: FAIL, the database holds no non-default rule $rule_name"
  exit 1
}
set rule_nets {}
foreach net [$block getNets] {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule != "NULL" && [$net_rule getName] eq $rule_name} {
    lappend rule_nets [$net getName]
    dict set db_nets [$net getName] $net
  }
}
puts "clock_trunk: [llength $rule_nets] nets carry the rule $rule_name in the database"

# Compare the two sets by database name
set set_mismatches {}
foreach name [lsort $trunk_nets] {
  if {$name ni $rule_nets} {
    set net_rule [[dict get $db_nets $name] getNonDefaultRule]
    set held [expr {$net_rule == "NULL" ? "no rule" : "rule [$net_rule getName]"}]
    lappend set_mismatches "$name is above the leaf level but carries $held"
  }
}
foreach name [lsort $rule_nets] {
  if {$name ni $trunk_nets} {
    lappend set_mismatches "$name carries the rule $rule_name but is not above the leaf level"
  }
}
puts "clock_trunk: [llength $set_mismatches] nets in one set and not the other"

# Measure both sets, so that a net in only one of them is measured too
set measured_nets [lsort -unique [concat $trunk_nets $rule_nets]]
puts "clock_trunk: measuring [llength $measured_nets] nets"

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

# Read the spacing of the clock rule
# The rule is held to twice the layer's LEF spacing, because a smaller value in the database would loosen this check.
set tech [ord::get_db_tech]
set problems {}
set limits [dict create]
foreach layer $trunk_layers {
  set tech_layer [$tech findLayer $layer]
  set layer_rule [$rule getLayerRule $tech_layer]
  set spacing [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
  dict set limits $layer $spacing
  puts [format "clock_trunk: rule %s keeps %.3f um on %s" $rule_name [expr {double($spacing) / $dbu}] $layer]
  if {$spacing < $spacing_factor * [$tech_layer getSpacing]} {
    lappend problems [format "rule %s keeps %.3f um on %s, less than twice the layer spacing of %.3f um" \
                        $rule_name [expr {double($spacing) / $dbu}] $layer [expr {double([$tech_layer getSpacing]) / $dbu}]]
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

proc inside_any {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

# Measure every wire segment of the measured nets, and keep their Metal4 and Metal5 shapes for the spacing check
array set via_cache {}
set violations {}
set lengths [dict create]
set trunk_segments {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach name $measured_nets {
  set net [dict get $db_nets $name]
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

      # Keep the via metal, marking the pads of a pin's via stack
      if {[$segment isVia]} {
        set via [$segment getTechVia]
        if {$via eq "NULL"} {
          set via [$segment getVia]
        }
        lassign [$segment getViaXY] x y
        foreach part [via_boxes $via] {
          lassign $part layer x0 y0 x1 y1
          set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
          set kind [expr {[inside_any $pins {*}$box] ? "pin via" : "via"}]
          lappend trunk_segments [list $name $layer {*}$box $kind]
        }
        continue
      }

      set layer [[$segment getTechLayer] getName]
      set width [expr {min([$segment getDX], [$segment getDY])}]
      set length [expr {max([$segment getDX], [$segment getDY]) - $width}]
      dict incr lengths [list $name $layer $width] $length
      if {$layer in $trunk_layers} {
        lappend trunk_segments [list $name $layer [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax] wire]
      }

      # Allow anything that lies within a pin's stub box
      if {[inside_any $pins [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]]} {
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
      lappend trunk_segments [list $name $layer $x0 $y0 $x1 $y1 patch]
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

proc keep_via {kind via x y owner} {
  foreach part [via_boxes $via] {
    lassign $part layer x0 y0 x1 y1
    keep_shape $kind $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $owner
  }
}

# Mark the tiles around the trunk segments
array set wanted {}
array set tiles {}
set shapes_read [dict create]
foreach segment $trunk_segments {
  lassign $segment name layer x0 y0 x1 y1
  foreach key [tiles_of $layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
    set wanted($key) 1
  }
}
puts "clock_trunk: [llength $trunk_segments] trunk shapes on [join $trunk_layers { and }] touch [array size wanted] tiles of $tile_um um"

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

# Measure each trunk shape against the shapes of other nets nearby
set kinds {wire patch via {pin via}}
set spacing_rows {}
set spacing_violations {}
set summary [dict create]
set done 0
foreach segment $trunk_segments {
  lassign $segment name layer x0 y0 x1 y1 kind
  incr done
  if {$done % 1000 == 0} {
    puts "clock_trunk: measured $done of [llength $trunk_segments] trunk shapes"
  }
  set best -1
  foreach key [tiles_of $layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
    if {![info exists tiles($key)]} {
      continue
    }
    foreach other $tiles($key) {
      lassign $other ox0 oy0 ox1 oy1 owner
      if {$owner eq $name} {
        continue
      }
      set distance [expr {hypot(max(0, $ox0 - $x1, $x0 - $ox1), max(0, $oy0 - $y1, $y0 - $oy1))}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $other
      }
    }
  }
  dict incr summary $layer,$kind,count
  set where [format "(%.2f, %.2f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  if {$best < 0 || $best > $reach} {
    lappend spacing_rows [list $name $layer $kind $where none "over $reach_um"]
    continue
  }
  lappend spacing_rows [list $name $layer $kind $where [lindex $nearest 4] [format %.3f [expr {$best / $dbu}]]]

  # Place the report between the shape and the nearest shape of the other net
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
  if {![dict exists $summary $layer,$kind,least] || $best < [dict get $summary $layer,$kind,least]} {
    dict set summary $layer,$kind,least $best
    dict set summary $layer,$kind,at "$name at $where"
  }
  if {$best < [dict get $limits $layer]} {
    dict incr summary $layer,$kind,below
    lappend spacing_violations [format "%s %s %s %.3f um to %s at %s" $name $layer $kind [expr {$best / $dbu}] $owner $where]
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
puts "clock_trunk: totals over the measured nets"
foreach key [lsort [dict keys $totals]] {
  lassign $key layer width
  puts [format "%-40s %-8s %9.3f %11.2f" total $layer [expr {double($width) / $dbu}] [expr {double([dict get $totals $key]) / $dbu}]]
}

puts "clock_trunk: [llength $violations] segments off [join $trunk_layers { and }] or below double width\
  beyond $stub_um um of a pin"

# Print the spacing of every trunk shape
puts "clock_trunk: spacing of each trunk shape to the nearest shape of another net"
puts [format "%-40s %-8s %-8s %-22s %10s  %s" net layer kind shape "space um" nearest]
foreach row $spacing_rows {
  lassign $row name layer kind where owner space
  puts [format "%-40s %-8s %-8s %-22s %10s  %s" $name $layer $kind $where $space $owner]
}

# Print the summary by layer and kind of shape
puts [format "%-8s %-8s %8s %7s %10s  %s" layer kind shapes below "least um" where]
foreach layer $trunk_layers {
  foreach kind $kinds {
    set figures {}
    foreach figure {count below} {
      lappend figures [expr {[dict exists $summary $layer,$kind,$figure] ? [dict get $summary $layer,$kind,$figure] : 0}]
    }
    if {[dict exists $summary $layer,$kind,least]} {
      set least [format %.3f [expr {[dict get $summary $layer,$kind,least] / $dbu}]]
      set where [dict get $summary $layer,$kind,at]
    } else {
      set least -
      set where "no shape within $reach_um um"
    }
    puts [format "%-8s %-8s %8d %7d %10s  %s" $layer $kind {*}$figures $least $where]
  }
}

# Judge
foreach mismatch $set_mismatches {
  puts "clock_trunk: net set $mismatch"
}
foreach violation $violations {
  puts "clock_trunk: violation $violation"
}
foreach violation $spacing_violations {
  puts "clock_trunk: spacing $violation"
}
foreach problem $problems {
  puts "clock_trunk: problem $problem"
}
set failures [list [llength $set_mismatches] [llength $violations] [llength $spacing_violations] [llength $problems]]
if {[tcl::mathop::+ {*}$failures]} {
  lassign $failures mismatches off_rule crowded problem_count
  set verdict "clock_trunk: FAIL, $mismatches nets in only one of the walk and the rule sets,\
    $off_rule segments off [join $trunk_layers { and }] or below double width beyond $stub_um um of a pin,\
    $crowded [join $trunk_layers { and }] shapes closer to another net than the rule's spacing"
  if {$problem_count} {
    append verdict ", $problem_count problems with the rule or the layout read"
  }
  puts $verdict
  exit 1
}
puts "clock_trunk: PASS, [llength $measured_nets] nets above the leaf level carry the rule $rule_name,\
  every one on [join $trunk_layers { and }] at double width and its wire and via metal clear of other nets\
  by the rule's spacing"
exit 0
