# Akita-CCA floorplan
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Split the core into bands, west to east
set column_width [expr {$sram_width + 2 * $sram_side_gap}]
set free_width [expr {$core_width - $column_width - $corridor_width}]
set control_width [expr {round($free_width * $control_share / $site_width) * $site_width}]
set column_x0 [expr {$core_x0 + $control_width}]
set corridor_x0 [expr {$column_x0 + $column_width}]
set pwm_x0 [expr {$corridor_x0 + $corridor_width}]
set file [open $build_dir/reports/floorplan_bands.txt w]
foreach {band x0 x1} [list control $core_x0 $column_x0 sram_column $column_x0 $corridor_x0 \
        corridor $corridor_x0 $pwm_x0 pwm $pwm_x0 $core_x1] {
    puts $file [format "%-12s %9.2f %9.2f %8.2f" $band $x0 $x1 [expr {$x1 - $x0}]]
    puts [format "floorplan: band %-12s x %9.2f to %9.2f, %7.2f um wide" $band $x0 $x1 [expr {$x1 - $x0}]]
}
close $file

# Stack the SRAM pairs from the south edge, each pair's pin edges facing its shared channel, one row apart
set sram_x [expr {round(($column_x0 + $sram_side_gap) / $site_width) * $site_width}]
set y $core_y0
foreach pair [lreverse $sram_pairs] {
    lassign $pair upper lower
    if {$y > $core_y0} {
        set y [expr {$y + $sram_back_gap}]
    }
    foreach wrapper $pair {
        set found [get_cells -filter "ref_name == $sram_master" $wrapper.*]
        if {[llength $found] != 1} {
            error "floorplan: expected one $sram_master under $wrapper, found [llength $found]"
        }
    }
    place_macro -macro_name [get_full_name [get_cells -filter "ref_name == $sram_master" $lower.*]] \
        -location [list $sram_x $y] -orientation MX -exact
    set y [expr {$y + $sram_height + $sram_channel}]
    place_macro -macro_name [get_full_name [get_cells -filter "ref_name == $sram_master" $upper.*]] \
        -location [list $sram_x $y] -orientation R0 -exact
    set y [expr {$y + $sram_height}]
}
set stack_top $y

# Keep cells off the macro edges
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Order the pins along each edge
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports $pattern]
        if {![llength $found]} {
            error "floorplan: no port matches $pattern"
        }
        set bits {}
        foreach port $found {
            set name [get_full_name $port]
            set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
            lappend bits [list $index $name]
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}
set west_ports [ports_in_order {
    apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*
    apb_pready apb_prdata* apb_pslverr apb_irq
    scan_en test_mode scan_in* scan_out*
    clk_apb clk_core rst_apb_n rst_core_n carrier_sync
    smp_valid smp_ready smp_last smp_data*
    ref_valid ref_ready ref_last ref_data*
}]
set east_ports [ports_in_order {gate_cmd*}]
set north_ports [ports_in_order {hall_in_valid hall_in_data*}]
set south_ports [ports_in_order {hall_out_valid hall_out_data*}]
set placed [expr {[llength $west_ports] + [llength $east_ports] + [llength $north_ports] + [llength $south_ports]}]
if {$placed != [llength [get_ports *]]} {
    error "floorplan: $placed of [llength [get_ports *]] ports have a side"
}

# Spread the west and east pins over the core height, first pin in the north
foreach {side ports x} [list west $west_ports 0.5 east $east_ports [expr {$die_x1 - 0.5}]] {
    set pitch [expr {($core_y1 - $core_y0) / [llength $ports]}]
    set index 0
    foreach name $ports {
        set y [expr {round(($core_y1 - ($index + 0.5) * $pitch) / 0.42) * 0.42}]
        place_pin -pin_name $name -layer $pin_layer_side -location [list $x $y] -pin_size {1.0 0.2} \
            -force_to_die_boundary
        incr index
    }
}

# Put the Hall pins at the same x in the corridor, alternating between two layers
set hall_x0 [expr {round(($corridor_x0 + $corridor_width / 2 - 0.48 * [llength $north_ports] / 2) / 0.48) * 0.48}]
foreach {ports y} [list $north_ports [expr {$die_y1 - 0.5}] $south_ports 0.5] {
    set index 0
    foreach name $ports {
        set layer [lindex $pin_layers_top [expr {$index % 2}]]
        place_pin -pin_name $name -layer $layer -location [list [expr {$hall_x0 + 0.96 * $index}] $y] \
            -pin_size {0.2 1.0} -force_to_die_boundary
        incr index
    }
}

# Fix a cell on the row at y, flush against x from the given side
proc place_on_row {inst x y side} {
    upvar dbu dbu block block
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] > round($y * $dbu) || [$box yMax] <= round($y * $dbu)} continue
        if {[$box xMin] > round($x * $dbu) || [$box xMax] < round($x * $dbu)} continue
        set site [[$row getSite] getWidth]
        set left [expr {$side eq "west" ? round($x * $dbu) : round($x * $dbu) - $width}]
        set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    error "floorplan: no row at ($x, $y) for [$inst getName]"
}

# Fix each gate command flop on the row of its east pin
set gate_flops 0
foreach bterm [$block getBTerms] {
    if {![string match gate_cmd* [$bterm getName]]} continue
    set pin_y [expr {[lindex [$bterm getFirstPinLocation] 2] / double($dbu)}]
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        place_on_row [$iterm getInst] $core_x1 [expr {min($pin_y, $core_y1 - $row_height / 2)}] east
        incr gate_flops
    }
}
puts "floorplan: $gate_flops gate command flops fixed at the east edge"

# Fix the Hall stages in pin order, the first below the north pins and the second above the south pins
foreach {stage y_start step} [list stage1 [expr {$core_y1 - $row_height / 2}] -$row_height \
        stage2 [expr {$core_y0 + $row_height / 2}] $row_height] {
    set flops [get_cells -filter "ref_name =~ sg13g2_*df*" u_hall.${stage}_*]
    if {[llength $flops] != [llength $north_ports]} {
        error "floorplan: [llength $flops] Hall $stage flops for [llength $north_ports] pins"
    }
    set ordered {}
    set pitch 0.0
    foreach flop $flops {
        set bit -1
        regexp {_data\\?\[(\d+)\\?\]} [get_full_name $flop] -> bit
        set inst [sta::sta_to_db_inst $flop]
        set pitch [expr {max($pitch, [[$inst getMaster] getWidth] / double($dbu))}]
        lappend ordered [list $bit $inst]
    }
    set columns [expr {int($corridor_width / $pitch)}]
    set index 0
    foreach entry [lsort -integer -index 0 $ordered] {
        set x [expr {$corridor_x0 + $pitch * ($index % $columns)}]
        place_on_row [lindex $entry 1] $x [expr {$y_start + $step * ($index / $columns)}] west
        incr index
    }
    puts "floorplan: [llength $flops] Hall $stage flops fixed by their pins, $columns to a row"
}
