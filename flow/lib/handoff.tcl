# Hand-off views of one corner
# Run once per corner (HANDOFF_CORNER slow, typ or fast), each in a session of its own,
# because with several corners loaded the fast view takes the slow clock-to-output.
source flow/akita_cca/setup.tcl
set_thread_count $thread_count
set corner $::env(HANDOFF_CORNER)
set out_dir $build_dir/handoff
file mkdir $out_dir

# Pick the corner's graded views
set names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $names $corner] cell_corner sram_corner
read_db $build_dir/6_final.odb
read_liberty $grade_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $grade_dir/lib/${sram_master}_$sram_corner.lib

# Annotate the final stage's extraction of this corner
file copy -force $build_dir/6_final_$corner.spef $out_dir/akita_cca_$cell_corner.spef
read_spef $out_dir/akita_cca_$cell_corner.spef

# Read the functional constraints without the input drivers, so the model carries no port driver delay
set ::handoff_views 1
set ::clock_tree_built 1
read_sdc constraints/akita_cca_func.sdc
write_timing_model -library_name akita_cca_$cell_corner $out_dir/akita_cca_$cell_corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/akita_cca.lef
    write_verilog $out_dir/akita_cca.v
    file copy -force constraints/akita_cca_func.sdc $out_dir/akita_cca_func.sdc
    file copy -force constraints/akita_cca_shift.sdc $out_dir/akita_cca_shift.sdc
    file copy -force $build_dir/6_final.gds $out_dir/akita_cca.gds
}
puts "handoff: $corner views written to $out_dir"
