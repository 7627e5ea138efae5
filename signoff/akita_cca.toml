include = ["signoff/akita_cca.limits.toml", "signoff/akita_cca_power.toml"]
design = "design.json"

[vars]
stage = "build/flow/6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$stage.odb"
gds = "$stage.gds"

# Power in continuous duty: 16 update periods of 1,667 cycles (12.5 us) in the workload's steady sweeps,
# from the end of its fourth sweep, when the estimator has run three whole passes, to the end of the twentieth
[power]
from_ns = 118518.75
to_ns = 318558.75

# Power recovery and the margins that it may not spend: 90% of release 1.1's 104.97 mW in this window
# (run power-1), 2% of the period for setup and 0.05 ns for hold in every mode and corner
[[goal]]
figure = "power_mw"
max = 94.47

[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[mode]]
name = "func"
sdc = ["constraints/akita_cca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/akita_cca_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack", "u_apb.core_idle", "u_regs.irq_core", "u_seq.core_alive"]
reason = "APB request and acknowledge levels of the four-phase handshake, the core-idle and core-alive levels, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write", "u_apb.hold_strobe_ok"]
reason = "APB holding registers, loaded only while the handshake is idle and copied by the core on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.resp_rdata", "u_apb.resp_error"]
reason = "core response registers, stable while the acknowledge is high and copied on the APB side once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
modes = ["func"]
reason = "asynchronous APB reset, released through the APB reset synchronizer"

# Inputs that the interface defines as ignored
[[allow]]
what = "unread_input"
names = ["apb_pprot", "ref_data[32]", "ref_data[33]", "ref_data[34]", "ref_data[35]", "ref_data[36]", "ref_data[37]", "ref_data[38]", "ref_data[39]", "ref_data[40]", "ref_data[41]", "ref_data[42]", "ref_data[43]", "ref_data[44]", "ref_data[45]", "ref_data[46]", "ref_data[47]", "ref_data[48]", "ref_data[49]", "ref_data[50]", "ref_data[51]", "ref_data[52]", "ref_data[53]", "ref_data[54]", "ref_data[55]", "ref_data[56]", "ref_data[57]", "ref_data[58]", "ref_data[59]", "ref_data[60]", "ref_data[61]", "ref_data[62]", "ref_data[63]"]
reason = "the interface ignores apb_pprot and bits 63:32 of every reference beat"

# Scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their eight chains are added after synthesis, by placement; the RTL ties scan_out low and leaves scan_in unread"

# Own checks on a damaged copy of the final stage
[[fault]]
name = "clock_slew_weak_repeater"
build = "tests/cases/clock_slew/weaken_buffer.tcl db=build/flow/6_final.odb inst=clock_trunk_repeater1 out=build/flow/6_final.odb"
command = "scripts/own/clock_slew.tcl db=build/flow/6_final.odb sdc=constraints/akita_cca_func.sdc lib=build/flow/grade/lib/sg13g2_stdcell_slow_1p08V_125C.lib lib=build/flow/grade/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib parasitics=build/flow/6_final_slow.spef mode=func corner=slow_1p08V_125C"
says = "clock_slew: FAIL func slow_1p08V_125C"
needs = ["build/flow/6_final.odb", "build/flow/6_final_slow.spef", "build/flow/grade/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
release = true

[[fault]]
name = "scan_shift_tied_enable"
build = "tests/cases/scan_shift/tie_scan_enable.py build/flow/6_final.v build/flow/6_final.v"
command = "scripts/own/scan_shift.py build/flow/6_final.v --top akita_cca --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --model $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v --model $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v --clocks clk_core,clk_core,clk_core,clk_core,clk_core,clk_core,clk_core,clk_apb --set test_mode=1 --set scan_en=1 --set rst_core_n=1 --set rst_apb_n=1 --work build/own/fault_scan_shift"
says = "scan_shift: FAIL, 1 of 8 chains did not shift"
needs = ["build/flow/6_final.v"]
release = true

[[fault]]
name = "four_state_dropped_reset"
build = "tests/cases/four_state/drop_reset.py build/flow/6_final.v build/flow/6_final.v"
command = "scripts/own/four_state.py build/flow/6_final.v --top akita_cca --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib --model $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v --model $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v --model $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v --model $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v --work build/own/fault_four_state"
says = "were unknown after reset"
needs = ["build/flow/6_final.v"]
release = true

[[fault]]
name = "floorplan_figures_turned_die"
build = "tests/cases/floorplan_figures/turn_die.tcl db=build/flow/6_final.odb out=build/flow/6_final.odb"
command = "scripts/own/floorplan_figures.tcl db=build/flow/6_final.odb scan_db=build/flow/2_floorplan.odb sdc=constraints/akita_cca_func.sdc utilization=0.52 tolerance=0.03 corner=slow_1p08V_125C:build/flow/grade/lib/sg13g2_stdcell_slow_1p08V_125C.lib,build/flow/grade/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib corner=typ_1p20V_25C:build/flow/grade/lib/sg13g2_stdcell_typ_1p20V_25C.lib,build/flow/grade/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib corner=fast_1p32V_m40C:build/flow/grade/lib/sg13g2_stdcell_fast_1p32V_m40C.lib,build/flow/grade/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib parasitics=slow_1p08V_125C:build/flow/6_final_slow.spef parasitics=typ_1p20V_25C:build/flow/6_final_typ.spef parasitics=fast_1p32V_m40C:build/flow/6_final_fast.spef"
says = "not 1.4 with the long side east-west"
needs = ["build/flow/6_final.odb", "build/flow/2_floorplan.odb", "build/flow/6_final_slow.spef", "build/flow/6_final_typ.spef", "build/flow/6_final_fast.spef", "build/flow/grade/lib/*.lib"]
release = true

[[fault]]
name = "topmetal2_straps"
build = "tests/cases/topmetal2/add_straps.py build/flow/6_final.gds build/flow/6_final.gds"
command = "scripts/own/topmetal2.py build/flow/6_final.gds"
says = "TopMetal2 shapes in a block that must draw none, 1 TM2.bR violations"
needs = ["build/flow/6_final.gds"]
release = true

[[fault]]
name = "handoff_views_moved_pin"
build = "tests/cases/handoff_views/move_pin.py build/flow/handoff build/flow/handoff"
command = "scripts/own/handoff_views.py build/flow/handoff --grade build/flow/grade --work build/own/fault_handoff_views"
says = "handoff_views: FAIL pin gate_cmd[17] on Metal3 is at"
needs = ["build/flow/handoff/*", "build/flow/grade/lib/*.lib"]
release = true

[[fault]]
name = "clock_trunk_stripped_rule"
build = "tests/cases/clock_trunk/strip_rule.tcl db=build/flow/6_final.odb net=clock_spine_control1_net out=build/flow/6_final.odb"
command = "scripts/own/clock_trunk.tcl db=build/flow/6_final.odb sdc=constraints/akita_cca_func.sdc lib=build/flow/grade/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
says = "clock_spine_control1_net is above the leaf level but carries no rule"
needs = ["build/flow/6_final.odb", "build/flow/grade/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
release = true
