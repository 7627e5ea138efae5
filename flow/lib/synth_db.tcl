# Netlist database
source flow/lib/open.tcl

# Link the synthesized netlist
read_verilog $build_dir/1_synth.v
link_design $design
write_db $build_dir/1_synth.odb
