#!/bin/sh
# Power breakdown \
exec env OWN_ARGS="$*" openroad -no_init -no_splash -exit "$0"

set start [clock seconds]
proc progress {message} {
  puts [format "power_breakdown: %4d s  %s" [expr {[clock seconds] - $::start}] $message]
}
proc fail {message} {
  puts "power_breakdown: FAIL, $message"
  exit 1
}

# Read the arguments
set usage {
  "power_breakdown.tcl db=LAYOUT.odb lib=CELLS.lib lib=SRAM.lib sdc=MODE.sdc activity=ACTIVITY.tcl out=REPORT.txt"
  "                    spef=TYPICAL.spef signoff=report.json   (routed layout)"
  "                    estimate=placement|global_route          (before routing)"
}
set known {db lib sdc spef estimate activity signoff out}
set options {}
foreach arg $::env(OWN_ARGS) {
  set split [string first = $arg]
  set key [string range $arg 0 [expr {$split - 1}]]
  if {$split < 1 || $key ni $known} {
    fail "unread argument $arg"
  }
  dict lappend options $key [string range $arg [expr {$split + 1}] end]
}
foreach key {db lib sdc activity out} {
  if {![dict exists $options $key]} {
    foreach line $usage {
      puts "power_breakdown: usage: $line"
    }
    fail "no $key given"
  }
}
if {[dict exists $options spef] == [dict exists $options estimate]} {
  fail "give exactly one of spef= and estimate="
}
set estimate [expr {[dict exists $options estimate] ? [dict get $options estimate] : ""}]
if {$estimate ni {"" placement global_route}} {
  fail "estimate=$estimate is neither placement nor global_route"
}
foreach key {db lib sdc spef activity signoff} {
  if {[dict exists $options $key]} {
    foreach file [dict get $options $key] {
      if {![file readable $file]} {
        fail "cannot read $key=$file"
      }
    }
  }
}
set out [dict get $options out]
set tables [file rootname $out]_tables
file mkdir $tables

# Load the layout at the typical corner
# Estimated wires come from the flow's own fit, which is written for named corners.
if {$estimate ne ""} {
  define_corners typ
}
foreach lib [dict get $options lib] {
  read_liberty $lib
}
read_db [dict get $options db]
read_sdc [dict get $options sdc]
set_propagated_clock [all_clocks]
if {$estimate eq ""} {
  set spef [dict get $options spef]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  progress "read $spef"
} else {
  source flow/akita_cca/setup.tcl
  set session_corners typ
  source flow/lib/parasitics.tcl
  estimate_parasitics -[dict get {placement placement global_route global_routing} $estimate]
  progress "estimated parasitics from $estimate"
}

# Annotate the activity
namespace eval ::so {}
array unset ::so::activity
source [dict get $options activity]
set annotated [array size ::so::activity]
progress "read [dict get $options activity], $annotated named pins and ports"
if {$annotated == 0} {
  fail "the activity file names no pin"
}

# Sort the leaf cells
set block [ord::get_db_block]
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [string map {\\ {}} [get_full_name $cell]] 1
}
set clocked [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clocked [string map {\\ {}} [get_full_name [$pin instance]]] 1
  }
}

# Check the annotation, clock pins first
# A pin counts as annotated only when the file names it, because the timer's own default would
# otherwise pass for a simulated figure.
set pin_count 0
set missing {}
set clock_missing {}
set clock_pins 0
set kinds [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    set kind none
  } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_slgcp* $cell]} {
    set kind gate
  } elseif {[dict exists $registers $name]} {
    set kind register
  } elseif {[dict exists $clocked $name]} {
    set kind clock
  } else {
    set kind cell
  }
  dict set kinds $name $kind
  if {$kind eq "none"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    set port [get_property $pin lib_pin_name]
    set is_clock [expr {($kind in {register gate} && $port eq "CLK") || ($kind eq "macro" && $port eq "A_CLK")
      || ($kind eq "clock" && [get_property $pin direction] eq "input")}]
    incr clock_pins $is_clock
    if {![info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
      lappend missing $name/$port
      if {$is_clock} {
        lappend clock_missing $name/$port
      }
    }
  }
}
progress "$pin_count pins, [llength $missing] not annotated, $clock_pins clock pins, [llength $clock_missing] of them not annotated"
if {[llength $clock_missing]} {
  foreach pin [lrange $clock_missing 0 9] {
    puts "power_breakdown: clock pin not annotated $pin"
  }
  fail "refused, [llength $clock_missing] of $clock_pins clock pins keep the default activity"
}
if {[llength $missing] > 0.05 * $pin_count} {
  foreach pin [lrange $missing 0 9] {
    puts "power_breakdown: pin not annotated $pin"
  }
  fail "refused, [llength $missing] of $pin_count pins keep the default activity, over 5%"
}

# Write each cell's power
set scene [sta::cmd_scene]
set table [open $tables/instances.tsv w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set kind [dict get $kinds $name]
  if {$kind eq "none"} {
    continue
  }
  puts $table [join [list $name [get_property $inst ref_name] $kind {*}[sta::instance_power $inst $scene]] \t]
}
close $table
progress "wrote $tables/instances.tsv"

# Write the nets
set table [open $tables/nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver {- -}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads {*}$pin
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set driver [list PORT [$port getName]]
    } else {
      lappend loads PORT [$port getName]
    }
  }
  puts $table [join [list [$net getName] {*}$driver {*}$loads] \t]
}
close $table
progress "wrote $tables/nets.tsv"

# Split register internal power at the clock pin
# Each register is computed a second time with every pin but CLK at zero toggle rate and its duty
# kept, so that the state-dependent tables still see the same state. What remains is the clock part.
set table [open $tables/registers.tsv w]
puts $table "instance\tclock_density\tq_density\td_density\tclock_internal_w"
set register_pins {}
set quiet_pins {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[dict get $kinds $name] ne "register"} {
    continue
  }
  set density [dict create CLK 0 Q 0 D 0]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set port [get_property $pin lib_pin_name]
    lassign [get_property $pin activity] rate duty
    dict set density $port $rate
    if {$port ne "CLK"} {
      lappend quiet_pins $pin $duty
    }
  }
  lappend register_pins [list $inst $name [dict get $density CLK] [dict get $density Q] [dict get $density D]]
}

# Set the quiet pins only after every rate is read, because each change makes the timer propagate again
foreach {pin duty} $quiet_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach entry $register_pins {
  lassign $entry inst name clock_rate q_rate d_rate
  puts $table [join [list $name $clock_rate $q_rate $d_rate [lindex [sta::instance_power $inst $scene] 0]] \t]
}
close $table
progress "wrote $tables/registers.tsv, [llength $register_pins] registers"

# Group, compare and judge
set command [list python3 [file join [file dirname [info script]] power_breakdown.py] --tables $tables --out $out]
if {[dict exists $options signoff]} {
  lappend command --signoff [dict get $options signoff]
}
set grouping [open |[concat $command [list 2>@1]] r]
set last ""
while {[gets $grouping line] >= 0} {
  puts $line
  set last $line
}
if {[catch {close $grouping} message]} {
  if {![string match "power_breakdown: FAIL*" $last]} {
    fail "the grouping step stopped: $message"
  }
  exit 1
}
exit 0
