# Floorplan
source flow/akita_cca/setup.tcl
set stage_input $build_dir/1_synth.odb
source flow/lib/open.tcl
source flow/lib/constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers that ABC inserted, placement repairs the nets it needs
remove_buffers

# Swap every flop for its scan twin, which must happen before the power grid exists
scan_replace
set plain_flops [get_cells -quiet -filter "ref_name =~ sg13g2_df*" *]
if {[llength $plain_flops]} {
    error "floorplan: [llength $plain_flops] flops have no scan twin"
}
report_cell_usage

# Measure the scan-inserted netlist on the fixed outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Size the outline that the target would give, for comparison with the fixed one
set sized_core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set offset [expr {2.0 * ($die_aspect * $margin_y - $margin_x)}]
set sized_height [expr {(-$offset + sqrt($offset ** 2 + 4.0 * $die_aspect * $sized_core_area)) / (2.0 * $die_aspect)}]
set sized_die_height [expr {round($sized_height / $row_height) * $row_height + 2 * $margin_y}]
set sized_die_width [expr {round($die_aspect * $sized_die_height / $site_width) * $site_width}]
set file [open $build_dir/reports/floorplan_size.txt w]
foreach {label value} [list cell_area_um2 $cell_area macro_area_um2 $macro_area target_utilization $target_utilization \
        core_width_um $core_width core_height_um $core_height die_width_um $die_width die_height_um $die_height \
        die_aspect [expr {$die_width / $die_height}] utilization $utilization \
        sized_die_width_um $sized_die_width sized_die_height_um $sized_die_height] {
    puts $file [format "%-20s %.4f" $label $value]
    puts [format "floorplan: %-20s %.4f" $label $value]
}
close $file
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    error [format "floorplan: utilization %.4f on the fixed outline, outside %.2f +/- %.2f" \
        $utilization $target_utilization $utilization_tolerance]
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Lay tracks on the cell grid for Metal1 to Metal5, and on the LEF pitch above
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place macros, pins, keep-outs and regions
source flow/akita_cca/floorplan.tcl

write_db $build_dir/2_floorplan.odb
