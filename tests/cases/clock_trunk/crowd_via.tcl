#!/bin/sh
# Pin via pad crowded by another wire \
exec env CASE_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Edge to edge, between the layer's own 0.21 um and the clock rule's 0.42 um
set gap_um 0.30
set length_um 1.0
set stub_um 2.0
set rule_spacing_um 0.42

# Read the arguments
set options [dict create layer Metal4]
foreach arg $::env(CASE_ARGS) {
  lassign [split $arg =] key value
  dict set options $key $value
}
foreach key {db net out} {
  if {![dict exists $options $key]} {
    puts "crowd_via: usage: crowd_via.tcl db=ROUTED.odb net=NAME out=BAD.odb \[layer=Metal4\]"
    exit 1
  }
}
read_db [dict get $options db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer [dict get $options layer]]
set net [$block findNet [dict get $options net]]
if {$net == "NULL" || [$net getWire] == "NULL"} {
  puts "crowd_via: no routed net [dict get $options net]"
  exit 1
}

# Grow the pin boxes by the stub length
set grow [expr {round($stub_um * $dbu)}]
set pins {}
foreach term [concat [$net getITerms] [$net getBTerms]] {
  set box [$term getBBox]
  lappend pins [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# Collect the net's wire on the layer and the via pads on it that lie near a pin
set wires {}
set pads {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
$iterator begin [$net getWire]
while {[$iterator getNextPath $path]} {
  while {[$iterator getNextShape $shape]} {
    set box [$shape cget -shape]
    if {![$box isVia]} {
      if {[$box getTechLayer] eq $layer} {
        lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getVia]
    }
    lassign [$box getViaXY] x y
    foreach part [$via getBoxes] {
      if {[$part getTechLayer] ne $layer} {
        continue
      }
      set pad [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        lassign $pad x0 y0 x1 y1
        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
          lappend pads $pad
          break
        }
      }
    }
  }
}

# Add the router's patches, which the path iterator skips, from the wire codes
set decoder [odb::dbWireDecoder]
set wire [$net getWire]
$decoder begin $wire
while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  if {$code == $odb::dbWireDecoder_POINT} {
    lassign [$decoder getPoint] x y
  } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
    lassign [$decoder getPoint_ext] x y
  } elseif {$code == $odb::dbWireDecoder_RECT && [$decoder getLayer] eq $layer} {
    set index [$decoder getJunctionId]
    lappend wires [lmap offset {0 1 2 3} base [list $x $y $x $y] {expr {$base + [$wire getData [expr {$index + $offset}]]}}]
  }
}
puts "crowd_via: [dict get $options net] has [llength $pads] pin via pads and [llength $wires] wire segments and patches on [$layer getName]"

proc distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {hypot(max(0, $bx0 - $ax1, $ax0 - $bx1), max(0, $by0 - $ay1, $ay0 - $by1))}]
}

# Find a pad side where a short wire fits the gap and keeps the rule's spacing from the net's wire and patches,
# so that only via metal is crowded
set half [expr {[$layer getWidth] / 2}]
set gap [expr {round($gap_um * $dbu)}]
set half_length [expr {round($length_um * $dbu) / 2}]
set clear [expr {round($rule_spacing_um * $dbu)}]
set found ""
foreach pad $pads {
  lassign $pad x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set sides [list \
    [list [expr {$x1 + $gap}] [expr {$cy - $half_length}] [expr {$x1 + $gap + 2 * $half}] [expr {$cy + $half_length}]] \
    [list [expr {$x0 - $gap - 2 * $half}] [expr {$cy - $half_length}] [expr {$x0 - $gap}] [expr {$cy + $half_length}]] \
    [list [expr {$cx - $half_length}] [expr {$y1 + $gap}] [expr {$cx + $half_length}] [expr {$y1 + $gap + 2 * $half}]] \
    [list [expr {$cx - $half_length}] [expr {$y0 - $gap - 2 * $half}] [expr {$cx + $half_length}] [expr {$y0 - $gap}]]]
  foreach candidate $sides {
    set fits 1
    foreach wire $wires {
      if {[distance $candidate $wire] < $clear} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set found [list $pad $candidate]
      break
    }
  }
  if {$found ne ""} {
    break
  }
}
if {$found eq ""} {
  puts "crowd_via: no pin via pad of [dict get $options net] on [$layer getName] leaves room beside its wire"
  exit 1
}
lassign $found pad candidate
lassign $candidate x0 y0 x1 y1

# Draw the new wire along the middle of the candidate box
# The wire path adds half the width at each end, so the points stop half a width short of the box.
if {$x1 - $x0 >= $y1 - $y0} {
  set y [expr {($y0 + $y1) / 2}]
  set points [list [expr {$x0 + $half}] $y [expr {$x1 - $half}] $y]
} else {
  set x [expr {($x0 + $x1) / 2}]
  set points [list $x [expr {$y0 + $half}] $x [expr {$y1 - $half}]]
}
set crowd [odb::dbNet_create $block crowd_via]
if {$crowd == "NULL"} {
  puts "crowd_via: the block already holds a net crowd_via"
  exit 1
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $crowd]
$encoder newPath $layer ROUTED
$encoder addPoint [lindex $points 0] [lindex $points 1]
$encoder addPoint [lindex $points 2] [lindex $points 3]
$encoder end
puts [format "crowd_via: crowd_via on %s from (%.3f, %.3f) to (%.3f, %.3f), %.2f um from the pad (%.3f, %.3f) (%.3f, %.3f) of %s" \
        [$layer getName] {*}[lmap value $points {expr {double($value) / $dbu}}] $gap_um \
        {*}[lmap value $pad {expr {double($value) / $dbu}}] [dict get $options net]]

write_db [dict get $options out]
puts "crowd_via: wrote [dict get $options out]"
