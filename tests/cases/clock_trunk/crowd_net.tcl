#!/bin/sh
# Clock net crowded by another wire \
exec env CASE_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Edge to edge, between the layer's own 0.21 um and the clock rule's 0.42 um
set gap_um 0.30
set length_um 10.0

# Read the arguments
set options {}
foreach arg $::env(CASE_ARGS) {
  lassign [split $arg =] key value
  dict set options $key $value
}
foreach key {db net out} {
  if {![dict exists $options $key]} {
    puts "crowd_net: usage: crowd_net.tcl db=ROUTED.odb net=NAME out=BAD.odb"
    exit 1
  }
}
read_db [dict get $options db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet [dict get $options net]]
if {$net == "NULL" || [$net getWire] == "NULL"} {
  puts "crowd_net: no routed net [dict get $options net]"
  exit 1
}

# Find the longest Metal4 or Metal5 segment of the net
set longest ""
set longest_length 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
$iterator begin [$net getWire]
while {[$iterator getNextPath $path]} {
  while {[$iterator getNextShape $shape]} {
    set box [$shape cget -shape]
    if {[$box isVia] || [[$box getTechLayer] getName] ni {Metal4 Metal5}} {
      continue
    }
    set length [expr {max([$box getDX], [$box getDY])}]
    if {$length > $longest_length} {
      set longest [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set longest_length $length
    }
  }
}
if {$longest eq ""} {
  puts "crowd_net: [dict get $options net] has no segment on Metal4 or Metal5"
  exit 1
}
lassign $longest layer x0 y0 x1 y1

# Lay the new wire beside the segment's middle, at the layer's default width
# The wire path adds half the width at each end, so the drawn wire is one width longer than its points.
set half [expr {[$layer getWidth] / 2}]
set offset [expr {round($gap_um * $dbu) + $half}]
set half_length [expr {min(round($length_um * $dbu), $longest_length) / 2 - $half}]
if {$x1 - $x0 >= $y1 - $y0} {
  set middle [expr {($x0 + $x1) / 2}]
  set points [list [expr {$middle - $half_length}] [expr {$y1 + $offset}] [expr {$middle + $half_length}] [expr {$y1 + $offset}]]
} else {
  set middle [expr {($y0 + $y1) / 2}]
  set points [list [expr {$x1 + $offset}] [expr {$middle - $half_length}] [expr {$x1 + $offset}] [expr {$middle + $half_length}]]
}

# Draw it as a new net
set crowd [odb::dbNet_create $block crowd_net]
if {$crowd == "NULL"} {
  puts "crowd_net: the block already holds a net crowd_net"
  exit 1
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $crowd]
$encoder newPath $layer ROUTED
$encoder addPoint [lindex $points 0] [lindex $points 1]
$encoder addPoint [lindex $points 2] [lindex $points 3]
$encoder end
puts [format "crowd_net: crowd_net on %s from (%.2f, %.2f) to (%.2f, %.2f), %.2f um from %s" [$layer getName] \
        {*}[lmap value $points {expr {double($value) / $dbu}}] $gap_um [dict get $options net]]

write_db [dict get $options out]
puts "crowd_net: wrote [dict get $options out]"
