# Session setup
source flow/akita_cca/setup.tcl
set_thread_count $thread_count
set session_start [clock milliseconds]

# Print a step with the session's elapsed time
proc progress {message} {
    puts [format "flow: %7.1f s  %s" [expr {([clock milliseconds] - $::session_start) / 1000.0}] $message]
}

# Read the layout and the slow corner
if {[info exists stage_input]} {
    read_db $stage_input
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
