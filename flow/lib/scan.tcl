# Scan chains by location
source flow/akita_cca/clock.tcl

source flow/lib/scan_procs.tcl

# Collect scan flops by clock domain, with their locations
set domain_flops [dict create]
foreach inst [$block getInsts] {
    set scan_in_pin [$inst findITerm SCD]
    if {$scan_in_pin eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set port [clock_port $clock_net]
    if {![dict exists $clock_domains $port]} {
        error "scan: [$inst getName] is clocked from '$port', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domain_flops $port [list $inst $x $y]
}

# Split each domain into bands of equal count from north to south
set chains [dict create]
dict for {port chain_ids} $clock_domains {
    set flops [lsort -real -decreasing -index 2 [dict get $domain_flops $port]]
    set count [llength $chain_ids]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        dict set chains [lindex $chain_ids $band] [list $port [serpentine [lrange $flops $first $last]]]
    }
}

# Move a synchronizer's first stage away from the end of its chain
dict for {id chain} $chains {
    lassign $chain port flops
    set end [expr {[llength $flops] - 1}]
    set swap $end
    while {$swap >= 0 && [first_stage [lindex $flops $swap 0]]} {
        incr swap -1
    }
    if {$swap < 0} {
        error "scan: chain $id holds only synchronizer first stages"
    }
    if {$swap != $end} {
        set tail [lindex $flops $end]
        lset flops $end [lindex $flops $swap]
        lset flops $swap $tail
        dict set chains $id [list $port $flops]
    }
}

# Connect scan enable, scan data and the chain ends
set scan_enable [[$block findBTerm scan_en] getNet]
set file [open $build_dir/scan_chains.txt w]
puts $file "# Scan chains of akita_cca in shift order, written by flow/lib/scan.tcl"
dict for {id chain} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $chain port flops
    set previous [[$block findBTerm "scan_in\[$id\]"] getNet]
    puts $file "chain $id $port scan_in\[$id\] scan_out\[$id\] [llength $flops]"
    foreach flop $flops {
        set inst [lindex $flop 0]
        foreach pin {SCE SCD} net [list $scan_enable $previous] {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_$id\_[$inst getName]"]
            $output connect $previous
        }
        puts $file [$inst getName]
    }
    set scan_out [$block findBTerm "scan_out\[$id\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[llength [$old_net getITerms]] == 1 && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
    }
    puts [format "scan: chain %d on %-8s %5d flops" $id $port [llength $flops]]
}
close $file
