# Clock insertion delay by tap

# Follow a register clock pin up through the leaf tree to the tap, gate buffer or SRAM buffer that feeds it
proc clock_tap_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[string match clock_* [$inst getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set net [$input getNet]
    }
}

# Collect the register latencies by tap and write them out
set groups [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict lappend groups [clock_tap_of [sta::sta_to_db_pin $pin]] [expr {[dict get $corners slow] * 1e9}]
    }
}
set file [open $build_dir/reports/clock_latency.txt w]
puts $file [format "%-32s %6s %8s %8s %8s" tap sinks min mean max]
foreach tap [lsort [dict keys $groups]] {
    set values [dict get $groups $tap]
    puts $file [format "%-32s %6d %8.3f %8.3f %8.3f" $tap [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $file
