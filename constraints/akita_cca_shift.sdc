# Akita-CCA scan shift mode

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test controls in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Grade derates and transition limits
source build/flow/grade/grade.tcl
set_max_fanout 8 [current_design]

# Drivers and loads
# Hand-off timing models leave the driver out, because the integrating level adds its own
if {![info exists ::handoff_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival clk_apb]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr apb_irq}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# ADC samples
set sample_inputs [get_ports {smp_valid smp_data[*] smp_last}]
set_input_delay {*}$core_clock -max 3.0 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 3.0 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# References
set reference_inputs [get_ports {ref_valid ref_data[*] ref_last}]
set_input_delay {*}$core_clock -max 3.4 $reference_inputs
set_input_delay {*}$core_clock -min 0.0 $reference_inputs
set_output_delay {*}$core_clock -max 3.4 [get_ports ref_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ref_ready]

# Carrier sync
set_input_delay {*}$core_clock -max 3.0 [get_ports carrier_sync]
set_input_delay {*}$core_clock -min 0.0 [get_ports carrier_sync]

# Gate commands
set_output_delay {*}$core_clock -max 2.7 [get_ports {gate_cmd[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {gate_cmd[*]}]

# Hall pass-through
set hall_inputs [get_ports {hall_in_valid hall_in_data[*]}]
set hall_outputs [get_ports {hall_out_valid hall_out_data[*]}]
set_input_delay {*}$core_clock -max 3.8 $hall_inputs
set_input_delay {*}$core_clock -min 0.0 $hall_inputs
set_output_delay {*}$core_clock -max 3.8 $hall_outputs
set_output_delay {*}$core_clock -min 0.0 $hall_outputs

# Scan, a quarter of each chain's clock period
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# Clock domain crossings
# The APB bridge passes requests through synchronizers and holding registers, so bound the path to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The clocks are asynchronous, so drop the hold check that a common edge would imply.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Acknowledges, read data and the interrupt return through synchronizers and held words, so bound them the same way.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Drop the hold check on the return path for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Asynchronous resets
# Resets assert asynchronously and release through the reset synchronizers, so only bound the path delay.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# The reset pins have no clock, so drop their hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
