# Parasitic extraction of a routed layout

# Extract with the kit's pattern rules, which are nominal, and write the typical, slow and fast SPEF.
# The slow corner takes the capacitance times 1.12 and the fast one times 0.88, as sign-off does, and the cut layers
# get their resistance, which the technology LEF leaves out. Extraction drops the router's patches from the database
# in memory, so save the database first.
proc extract_corners {prefix} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef ${prefix}_typ.spef
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef ${prefix}_slow.spef
    adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
    write_spef ${prefix}_fast.spef
}
