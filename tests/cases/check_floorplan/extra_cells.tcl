#!/bin/sh
# Bad input of the CI floorplan check: a floorplan database with 6,000 more flops than the netlist \
exec env CASE_ARGS="$*" openroad -no_init -no_splash -exit "$0"

source [file join [file dirname [info script]] .. case_args.tcl]
set options [case_options extra_cells \
  "extra_cells.tcl db=2_floorplan.odb out=BAD.odb, then run scripts/check_floorplan.tcl with CHECK_SCAN_DB=BAD.odb" {db out}]
read_db [dict get $options db]
set block [ord::get_db_block]

# Add unplaced flops, about 14% of the core, which the utilization check must fail
set master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
for {set i 0} {$i < 6000} {incr i} {
  odb::dbInst_create $block $master extra_cell_$i
}
write_db [dict get $options out]
puts "extra_cells: wrote [dict get $options out] with 6000 extra sg13g2_sdfrbp_1"
