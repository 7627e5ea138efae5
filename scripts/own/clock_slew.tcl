#!/bin/sh
# Clock tree slew \
exec env OWN_ARGS="$*" openroad -no_init -no_splash -exit "$0"

set slew_limit 0.4
set register_pin_limit 0.150

# Read the arguments
set options {}
foreach arg $::env(OWN_ARGS) {
  lassign [split $arg =] key value
  dict lappend options $key $value
}
foreach key {db sdc lib parasitics mode corner} {
  if {![dict exists $options $key]} {
    puts "clock_slew: usage: clock_slew.tcl db=ROUTED.odb sdc=MODE.sdc lib=CELLS.lib \[lib=...\]"
    puts "clock_slew:        parasitics=ROUTED.spef|RCX.rules mode=NAME corner=NAME"
    puts "clock_slew: FAIL, no $key given"
    exit 1
  }
}
set label "[dict get $options mode] [dict get $options corner]"
puts "clock_slew: $label"

# Load the design and its corner
read_db [dict get $options db]
foreach lib [dict get $options lib] {
  read_liberty $lib
}
read_sdc [dict get $options sdc]
set_propagated_clock [all_clocks]

# Read or extract the parasitics
set parasitics [dict get $options parasitics]
if {![file readable $parasitics]} {
  puts "clock_slew: FAIL, cannot read $parasitics"
  exit 1
}
if {[file extension $parasitics] == ".spef"} {
  read_spef $parasitics
} else {
  extract_parasitics -ext_model_file $parasitics
  close [file tempfile spef_file clock_slew.spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
}

# Collect the clock tree pins from each clock port
set block [ord::get_db_block]
set tree_pins {}
set register_pins {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    lappend queue [get_nets [[$port getNet] getName]]
  }
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[get_full_name $net] in $seen} {
    continue
  }
  lappend seen [get_full_name $net]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lappend tree_pins $load
    set cell [get_cells -of_objects $load]
    set connected 0
    set clocked 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_nets -of_objects $output] == "NULL"} {
        continue
      }
      incr connected
      if {[llength [get_property $output clocks]]} {
        lappend tree_pins $output
        lappend queue [get_nets -of_objects $output]
        incr clocked
      }
    }

    # Count register and macro pins, leaving out the dummy loads of clock tree synthesis
    set lib_cell [get_lib_cells -of_objects $cell]
    set dummy [expr {!$connected && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
    if {!$clocked && !$dummy} {
      lappend register_pins $load
    }
  }
}
puts "clock_slew: [llength $tree_pins] clock tree pins, [llength $register_pins] of them register or macro clock pins"
if {![llength $register_pins]} {
  puts "clock_slew: FAIL, no clock tree found"
  exit 1
}

# Read the slews
set worst_pin ""
set worst 0.0
set worst_register 0.0
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$pin in $register_pins && $slew > $worst_register} {
    set worst_register $slew
  }
  if {$slew > $slew_limit} {
    puts [format "clock_slew: over %s %.3f ns" [get_full_name $pin] $slew]
    incr over
  }
}
puts [format "clock_slew: %s worst pin %s %.3f ns" $label $worst_pin $worst]
puts [format "clock_slew: %s register clock pins worst %.3f ns" $label $worst_register]
if {[string match typ* [dict get $options corner]]} {
  set verdict [expr {$worst_register <= $register_pin_limit ? "within" : "over"}]
  puts [format "clock_slew: information, register clock pins %s the %.0f ps typical limit" $verdict [expr {$register_pin_limit * 1000}]]
}

# Judge
if {$over} {
  puts "clock_slew: FAIL $label, $over clock tree pins above $slew_limit ns"
  exit 1
}
puts "clock_slew: PASS $label, every clock tree pin within $slew_limit ns"
exit 0
