# Design checks
source flow/akita_cca/setup.tcl
set stage_input $build_dir/4_place.odb
source flow/lib/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(CHECK_MODE)
set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "check: pass  $message"
    } else {
        puts "check: FAIL  $message"
        incr ::failures
    }
}

# Read the mode's constraints as sign-off does
read_sdc constraints/akita_cca_$mode.sdc
source flow/lib/parasitics.tcl
estimate_parasitics -placement

# Find endpoints without a timing check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set unconstrained [string trim [sta::redirect_string_end]]
check {$unconstrained eq ""} "$mode: every endpoint is constrained"
if {$unconstrained ne ""} {
    puts [join [lrange [split $unconstrained "\n"] 0 20] "\n"]
}

if {$mode eq "func"} {
    # Hold every macro to the grid, the core and its planned orientation
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    check {[llength $macros] == 2 * [llength $sram_pairs]} "[llength $macros] macros placed"
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    foreach pair $sram_pairs {
        foreach wrapper $pair orient {R0 MX} {
            set inst [$block findInst $wrapper.u_macro]
            if {$inst eq "NULL"} {
                check 0 "$wrapper.u_macro exists"
                continue
            }
            set box [$inst getBBox]
            lassign [$inst getLocation] x y
            check {$x % $grid == 0 && $y % $grid == 0} "$wrapper.u_macro lies on the manufacturing grid"
            check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
                "$wrapper.u_macro lies inside the core"
            check {[$inst getOrient] eq $orient} "$wrapper.u_macro is oriented [$inst getOrient], planned $orient"
            check {[$inst isFixed]} "$wrapper.u_macro is fixed"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                check 0 "[$first getName] overlaps [$second getName]"
            }
        }
    }

    # Find supply pins without a net
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_pins
                if {$open_pins <= 10} {
                    puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    check {$open_pins == 0} "every supply pin is on a supply net ($open_pins open)"
    foreach net {VDD VSS} {
        set broken [catch {check_power_grid -net $net} message]
        check {!$broken} "$net grid reaches every supply pin"

    }
}

if {$failures} {
    error "check: $failures failures in $mode mode"
}
