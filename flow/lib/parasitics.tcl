# Wire parasitics for the estimates of placement and global routing

# Per-unit-length resistance (ohm/um) and capacitance (fF/um) of Metal2 to Metal5, fitted by least squares to the
# flow's own extraction (the kit's pattern rules, nominal) of run rebuild-2's routed layout: 35,444 signal nets of
# 20 um or more, each net's extracted wire capacitance and resistance against its routed length per layer and its
# via count (median error 10%). The values this replaces, taken from OpenROAD-flow-scripts, gave Metal5 0.086 fF/um
# against 0.193 extracted, so nets that cross the SRAM column on Metal5 were repaired against half their load and
# came out of the router at up to 2 ns of slew and 0.68 ns worse in setup. Metal1 carries no signal.
# scripts/fit_layer_rc.py repeats the fit on a routed database.
set layer_rc_fit {
    Metal2 {0.441 0.167}
    Metal3 {0.441 0.185}
    Metal4 {0.437 0.177}
    Metal5 {0.440 0.193}
}
# Clock-rule nets (double width and spacing), fitted on the 483 such nets of the same layout: the mean of Metal4
# (0.439 ohm/um, 0.124 fF/um) and Metal5 (0.442, 0.119), where they run
set clock_rc_fit {0.44 0.121}
set via_ohms 20.0

# Extraction scales capacitance by 1.12 at the slow corner and by 0.88 at the fast one, as sign-off does.
# A session without named corners reads the slow views only.
proc layer_rc_factor {corner} {
    return [dict get {slow 1.12 typ 1.0 fast 0.88 {} 1.12} $corner]
}
set rc_corners [expr {[info exists session_corners] ? $session_corners : [list {}]}]
foreach corner $rc_corners {
    set factor [layer_rc_factor $corner]
    set corner_args [expr {$corner eq {} ? {} : [list -corner $corner]}]
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10 {*}$corner_args
    set signal_r 0.0
    set signal_c 0.0
    dict for {layer rc} $layer_rc_fit {
        lassign $rc ohms farads
        set_layer_rc -layer $layer -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * $factor * 1e-3}] \
            {*}$corner_args
        set signal_r [expr {$signal_r + $ohms / 4.0}]
        set signal_c [expr {$signal_c + $farads / 4.0}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -via $via -resistance [expr {$via_ohms * 1e-3}] {*}$corner_args
    }
    set_wire_rc -signal -resistance [expr {$signal_r * 1e-3}] -capacitance [expr {$signal_c * $factor * 1e-3}] \
        {*}$corner_args
    lassign $clock_rc_fit ohms farads
    set_wire_rc -clock -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * $factor * 1e-3}] \
        {*}$corner_args
}

# Route signals and clocks on Metal1 to Metal5 once the tracks exist
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $signal_layers
}
