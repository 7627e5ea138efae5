# Final database, netlist and parasitics
source flow/akita_cca/setup.tcl
set stage final
set stage_input $build_dir/6_2_route.odb
source flow/lib/open_corners.tcl
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
progress "final database"

# Extract each corner with the kit's rules, maximum RC at the slow corner and minimum at the fast one
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
define_process_corner -ext_model_index 0 rc
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/ihp-sg13g2.$rules.magic.rules
    write_spef $build_dir/6_final_$corner.spef
    progress "extraction with the $rules rules"
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# Report the routed figures
set core [$block getCoreArea]
set stage_figures [dict create core_area_um2 [format %.0f [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]]]
source flow/lib/stage_report.tcl
