# Synthesis
yosys -import
source flow/akita_cca/setup.tcl
set top $::env(DESIGN_TOP)
set sources $::env(DESIGN_FILES)
file mkdir $build_dir/reports

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $kit_slow_lib
read_liberty -overwrite -setattr liberty_cell -lib $kit_sram_slow_lib

# Read the RTL with its hierarchy
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$sources
hierarchy -check -top $top

# Run the coarse passes per module, so that cells keep their instance prefixes
synth -top $top -noabc -run :fine
select -assert-none {t:$dlatch} {t:$adlatch} {t:$dlatchsr}
flatten
synth -top $top -noabc -run fine:check
yosys rename -wire
opt -purge

# Map flops without latches
dfflibmap -liberty $kit_slow_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt
select -assert-none {t:$_DLATCH*} {t:sg13g2_dl*}

# Map logic for delay at the core period
set abc_script $build_dir/abc.script
set abc_constraints $build_dir/abc.constr
set file [open $abc_script w]
puts $file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $file
set file [open $abc_constraints w]
puts $file "set_driving_cell $abc_driver\nset_load $abc_load_ff"
close $file
setundef -zero
abc -script $abc_script -liberty $kit_slow_lib -constr $abc_constraints -D $abc_period_ps \
    {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# Tie constants and buffer feedthroughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# Report cells, flops and area, with and without ABC buffers
tee -o $build_dir/reports/synth_stat.txt stat -liberty $kit_slow_lib -liberty $kit_sram_slow_lib
set cells [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_*df*]] "\n"]]
set buffers [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_buf_*]] "\n"]]
set file [open $build_dir/reports/synth_stat.txt r]
set stat [read $file]
close $file
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat -> chip_area
set buffer_area 0.0
foreach line [split $stat "\n"] {
    if {[regexp {^\s*([0-9]+)\s+([0-9.eE+-]+)\s+(sg13g2_buf_\S+)} $line -> count area cell]} {
        set buffer_area [expr {$buffer_area + $area}]
    }
}
set file [open $build_dir/reports/synth_summary.txt w]
foreach {label value} [list cells $cells flops $flops area_um2 $chip_area abc_buffers $buffers \
        cells_without_buffers [expr {$cells - $buffers}] area_without_buffers_um2 [expr {$chip_area - $buffer_area}]] {
    puts $file [format "%-26s %s" $label $value]
    puts [format "synth: %-26s %s" $label $value]
}
close $file

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
