# Ulverston-CRF sign-off configuration
include = "signoff/ulverston_crf.limits.toml"
design = "design.json"

[vars]
def = "build/flow/final.def"
synth = "build/synth/ulverston_crf.v"

[files]
synth = "$synth"
def = "$def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are put in by the layout flow; the RTL ties scan_out low and reads no scan_in"

# Structure
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize", "m_axi_arburst"]
reason = "fixed AXI fields: bursts are INCR of 16-byte beats at 16-byte aligned addresses, and at most 12 beats long"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, and the register file decodes each transfer in its setup phase and ends it in the first access cycle, so the access phase needs no penable"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q", "u_cdc.u_core_view.meta_q", "u_cdc.u_core_view.sync_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through two flops in each domain that uses it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta_q", "u_apb_reset_sync.sync_q", "u_cdc.u_apb_view.meta_q", "u_cdc.u_apb_view.sync_q"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through two flops in each domain that uses it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "the synchronizers assert their output at once from the port, and the logic takes it as a synchronous reset; a flop that goes metastable on the assertion edge is reset again on the next edge, because the reset is held for several cycles, and the release is synchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_start.req_q", "u_cdc.u_start.ack_q", "u_cdc.u_commit.req_q", "u_cdc.u_commit.ack_q", "u_cdc.u_done.req_q", "u_cdc.u_done.ack_q", "u_cdc.u_axi_error.req_q", "u_cdc.u_axi_error.ack_q", "u_cdc.u_stray_beat.req_q", "u_cdc.u_stray_beat.ack_q", "u_cdc.frame_active_q"]
gated_by = ["u_cdc.core_alive_q"]
reason = "four-phase request and acknowledge levels, each held until answered; FRAME_RUNNING is a level; the event receivers are cleared while the APB side is not live"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_base", "u_regs.reg_width", "u_regs.reg_height", "u_regs.reg_stride", "u_regs.reg_box_count", "u_regs.reg_mean_r", "u_regs.reg_mean_g", "u_regs.reg_mean_b", "u_regs.reg_scale_r", "u_regs.reg_scale_g", "u_regs.reg_scale_b", "u_regs.box_words_q", "u_regs.reg_box_index"]
reason = "the frame registers and the staged box are taken into the core domain only on a START or commit fire, which follows the synchronized request, and the APB transfer waits for the acknowledge, so they are stable while taken"
