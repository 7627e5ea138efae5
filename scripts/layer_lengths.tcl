# Write each routed net's wire length per layer (um), its via count and whether it carries a non-default rule.
# Usage: LAYER_DB=routed.odb LAYER_OUT=lengths.txt openroad -exit -no_init scripts/layer_lengths.tcl
foreach key {LAYER_DB LAYER_OUT} {
    if {![info exists ::env($key)]} {
        puts "layer_lengths: FAIL, $key is not set"
        exit 1
    }
}
read_db $::env(LAYER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYER_OUT) w]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set written 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths [dict create Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0]
    set vias 0
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set segment [$shape cget -shape]
            if {[$segment isVia]} {
                incr vias
                continue
            }
            set width [expr {min([$segment getDX], [$segment getDY])}]
            dict incr lengths [[$segment getTechLayer] getName] [expr {max([$segment getDX], [$segment getDY]) - $width}]
        }
    }
    set row [list [$net getName]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        lappend row [format %.3f [expr {double([dict get $lengths $layer]) / $dbu}]]
    }
    lappend row $vias [expr {[$net getNonDefaultRule] ne "NULL"}]
    puts $out [join $row]
    incr written
}
close $out
puts "layer_lengths: $written routed nets written to $::env(LAYER_OUT)"
if {!$written} {
    puts "layer_lengths: FAIL, no routed net"
    exit 1
}
