include = ["signoff/akita_cca.limits.toml", "signoff/akita_cca_power.toml"]
design = "design.json"

[vars]
stage = "build/flow/6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$stage.odb"
gds = "$stage.gds"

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
