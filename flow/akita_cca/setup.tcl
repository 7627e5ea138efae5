# Akita-CCA block settings

# Design
set design akita_cca
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set grade_dir build/flow/grade
set thread_count 4
# Detailed routing is most of the run: it gets twice the threads, pinned so that runs repeat
set route_thread_count 8

# Kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
set kit_slow_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_sram_slow_lib $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
set slow_libs [list $grade_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $grade_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set site CoreSite
set row_height 3.78
set site_width 0.48

# Synthesis
set abc_period_ps 7500
set abc_driver sg13g2_buf_4
set abc_load_ff 10
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# Scan
set scan_balance_tolerance 0.10
set sync_first_stage {*sync_stage1*}

# Floorplan
set target_utilization 0.52
set utilization_tolerance 0.03
set die_aspect 1.4
# Outline fixed at RTL freeze, sized for 52% on the frozen netlist after scan insertion
set die_width 2042.88
set die_height 1459.08
set core_margin 15.12
set control_share [expr {440.0 / (440.0 + 260.0)}]
set corridor_width 100.0
set sram_side_gap 7.56
set sram_channel 75.0
# One row between the backs of neighbouring pairs: abutted, the SRAMs' edge shapes break M2.b and NW.b1
set sram_back_gap 3.78
set sram_pairs {
    {u_sram_cov u_sram_param}
    {u_sram_regr u_sram_loop}
    {u_sram_gain u_sram_coup}
    {u_sram_ref0 u_sram_ref1}
}
set sram_halo_x 5.0
# Along the long edges: the SRAM's N-well reaches 0.225 um past its pin edge and a cell's 0.39 um past its row, and
# NW.b1 wants 1.8 um of P-well between N-wells of different nets, so a row whose N-well faces the SRAM must end
# 2.415 um or more from it. At 1.89 um the top row of the northern channel stood 2.08 um off (run rebuild-2).
set sram_halo_y 2.42
set signal_layers Metal1-Metal5
set pin_layer_side Metal3
set pin_layers_top {Metal2 Metal4}

# Power grid
set rail_width 0.44
set m5_strap_width 2.2
set m5_strap_pitch 52.92
set tm1_strap_width 4.0
set tm1_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 8.0
set sram_m5_share_limit [expr {1.0 / 3.0}]

# Placement
set place_density 0.62

