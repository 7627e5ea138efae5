#!/bin/sh
# Bad input of the tree stage's level check: a leaf net that also feeds a clock buffer \
exec env CASE_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Read the arguments
set options {}
foreach arg $::env(CASE_ARGS) {
  lassign [split $arg =] key value
  dict set options $key $value
}
foreach key {db net} {
  if {![dict exists $options $key]} {
    puts "mixed_net: usage: mixed_net.tcl db=TREE.odb net=LEAF_NET"
    exit 1
  }
}
read_db [dict get $options db]
set block [ord::get_db_block]
source flow/lib/clock_levels.tcl

# The database as the tree stage left it must pass
if {[catch check_clock_levels message]} {
  puts "mixed_net: the unchanged database fails: $message"
  exit 1
}

# Hang a buffer on the named leaf net, beside its registers, and check again: this must fail, naming the net
set net [$block findNet [dict get $options net]]
if {$net == "NULL" || [$net getSigType] ne "CLOCK"} {
  puts "mixed_net: no clock net [dict get $options net]"
  exit 1
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] mixed_net_buffer]
[$buffer findITerm A] connect $net
if {[catch check_clock_levels message]} {
  puts "mixed_net: $message"
  exit 0
}
puts "mixed_net: FAIL, the check passed a leaf net that feeds a buffer"
exit 1
