#!/bin/sh
# Clock trunk layers and widths \
exec env OWN_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Wire on a clock net above the leaf level may leave Metal4 and Metal5 only this close to a pin.
set stub_um 2.0
set trunk_layers {Metal4 Metal5}
set width_factor 2.0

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

# Measure every wire segment of the trunk nets
set tech [ord::get_db_tech]
set violations {}
set lengths [dict create]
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

# Judge
foreach violation $violations {
  puts "clock_trunk: violation $violation"
}
if {[llength $violations]} {
  puts "clock_trunk: FAIL, [llength $violations] segments off Metal4 and Metal5 or below double width, beyond $stub_um um of a pin"
  exit 1
}
puts "clock_trunk: PASS, every net above the leaf level on [join $trunk_layers { and }] at double width"
exit 0
