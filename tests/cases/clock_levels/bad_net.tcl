#!/bin/sh
# Bad inputs of the tree stage's level check: a leaf net that also feeds a clock buffer, or one without loads \
exec env CASE_ARGS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] .. case_args.tcl]
set options [case_options bad_net "bad_net.tcl db=TREE.odb net=LEAF_NET fault=mixed|unloaded" {db net fault}]
read_db [dict get $options db]
set block [ord::get_db_block]
source flow/lib/clock_levels.tcl

# The database as the tree stage left it must pass
if {[catch check_clock_levels message]} {
  puts "bad_net: the unchanged database fails: $message"
  exit 1
}

# Spoil the named leaf net
set net [$block findNet [dict get $options net]]
if {$net == "NULL" || [$net getSigType] ne "CLOCK"} {
  puts "bad_net: no clock net [dict get $options net]"
  exit 1
}
switch [dict get $options fault] {
  mixed {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] bad_net_buffer]
    [$buffer findITerm A] connect $net
  }
  unloaded {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
  }
  default {
    puts "bad_net: unknown fault [dict get $options fault]"
    exit 1
  }
}

# Check again: this must fail, naming the net
if {[catch check_clock_levels message]} {
  puts "bad_net: $message"
  exit 0
}
puts "bad_net: FAIL, the check passed the [dict get $options fault] net"
exit 1
