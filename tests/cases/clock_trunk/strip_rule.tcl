#!/bin/sh
# Clock net stripped of its rule \
exec env CASE_ARGS="$*" openroad -no_init -no_splash -exit "$0"

# Read the arguments
set options {}
foreach arg $::env(CASE_ARGS) {
  lassign [split $arg =] key value
  dict set options $key $value
}
foreach key {db net out} {
  if {![dict exists $options $key]} {
    puts "strip_rule: usage: strip_rule.tcl db=ROUTED.odb net=NAME out=BAD.odb"
    exit 1
  }
}
read_db [dict get $options db]
set block [ord::get_db_block]
set net [$block findNet [dict get $options net]]
if {$net == "NULL"} {
  puts "strip_rule: no net [dict get $options net]"
  exit 1
}
set rule [$net getNonDefaultRule]
if {$rule == "NULL"} {
  puts "strip_rule: [dict get $options net] carries no rule"
  exit 1
}

# Drop the rule and leave the wire as routed
$net setNonDefaultRule NULL
puts "strip_rule: [dict get $options net] no longer carries the rule [$rule getName], its wire is unchanged"

write_db [dict get $options out]
puts "strip_rule: wrote [dict get $options out]"
