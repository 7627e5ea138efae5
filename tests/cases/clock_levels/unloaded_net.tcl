#!/bin/sh
# Bad input of the tree stage's level check: a leaf net whose loads are all gone \
exec env CASE_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Read the arguments
set options {}
foreach arg $::env(CASE_ARGS) {
  lassign [split $arg =] key value
  dict set options $key $value
}
foreach key {db net} {
  if {![dict exists $options $key]} {
    puts "unloaded_net: usage: unloaded_net.tcl db=TREE.odb net=LEAF_NET"
    exit 1
  }
}
read_db [dict get $options db]
set block [ord::get_db_block]
source flow/lib/clock_levels.tcl

# The database as the tree stage left it must pass
if {[catch check_clock_levels message]} {
  puts "unloaded_net: the unchanged database fails: $message"
  exit 1
}

# Take every load off the named leaf net, and check again: this must fail, naming the net
set net [$block findNet [dict get $options net]]
if {$net == "NULL" || [$net getSigType] ne "CLOCK"} {
  puts "unloaded_net: no clock net [dict get $options net]"
  exit 1
}
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
if {[catch check_clock_levels message]} {
  puts "unloaded_net: $message"
  exit 0
}
puts "unloaded_net: FAIL, the check passed a clock net without a load"
exit 1
