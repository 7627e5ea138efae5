# Final database, netlist and parasitics
source flow/akita_cca/setup.tcl
set stage final
set stage_input $build_dir/6_3_eco.odb
source flow/lib/open_corners.tcl

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
progress "final database"

# Extract the typical, slow and fast corners
source flow/lib/extract.tcl
extract_corners $build_dir/6_final
progress "extraction"
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# Read the constraints on the extracted tree, so that the port budgets follow its mean arrival
set ::clock_tree_built 1
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]

# Report the routed figures
set core [$block getCoreArea]
set stage_figures [dict create core_area_um2 [format %.0f [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]]]
source flow/lib/stage_report.tcl
