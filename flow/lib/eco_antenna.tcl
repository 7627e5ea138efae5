# Antenna buffers for the ECO: a gate that diodes leave over the antenna rule gets a buffer of its own beside it
#
# In release run rebuild-13, mem_rdata[146] kept a Metal2 ratio of 270.59 (rule 200) at the mux input _198637_/A1
# through the ECO's three diode rounds: the net climbs from the mux on about 290 um of Metal2 before it meets
# Metal3, and the router joined each new diode to that Metal2 run through Metal3, so no diode was on the run when
# Metal2 is etched. A buffer beside the gate drives it on a short wire from its own diffusion, and the long run
# then ends at the buffer's input, whose gate area (sg13g2_buf_8: 0.7254 um2, against 0.2262 um2 for the mux
# input) takes the run's ratio below the rule.

# Read check_antennas' report: a list of {net pin} for every pin under which a ratio is VIOLATED
proc antenna_violations {report} {
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set found {}
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq ""} {
                error "eco: a VIOLATED line in $report outside a net and pin: $line"
            }
            if {[list $net $pin] ni $found} {
                lappend found [list $net $pin]
            }
        }
    }
    return $found
}

# Put a buffer of the given cell beside each violating gate pin of the report, driving that pin alone.
# Buffers are named prefix_1, prefix_2 and so on. Returns the number of buffers.
proc buffer_antenna_gates {report cell prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach entry [antenna_violations $report] {
        lassign $entry net_name pin_name
        set pin [report_pin $pin_name]
        if {[llength $pin] != 1} {
            error "eco: no pin $pin_name from the antenna report"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "eco: antenna pin $pin_name is on no net"
        }
        if {[dict exists $::clock_rules [$net getName]]} {
            error "eco: antenna pin $pin_name is on the clock-rule net [$net getName]"
        }
        if {![$iterm isInputSignal]} {
            puts "eco: antenna pin $pin_name on [$net getName] is no gate input, no buffer"
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr added
        set name ${prefix}_$added
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pin -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        puts [format "eco: antenna buffer %s (%s) on %s at %.1f %.1f um, driving %s alone" $name $cell [$net getName] $x $y \
            $pin_name]
    }
    return $added
}
