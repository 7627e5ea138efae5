# Flow constraints
read_sdc constraints/akita_cca_func.sdc

# Free the test controls, so that repair buffers scan enable and sees the shift paths too.
# Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source flow/lib/parasitics.tcl
