# Ulverston-CRF sign-off settings shared by both speed grades, on release 1.3's layout and on
# release 1.4's ECO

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
from = ["u_regs.reg_base", "u_regs.reg_width", "u_regs.reg_height", "u_regs.reg_stride", "u_regs.reg_box_count", "u_regs.reg_mean_r", "u_regs.reg_mean_g", "u_regs.reg_mean_b", "u_regs.reg_scale_r", "u_regs.reg_scale_g", "u_regs.reg_scale_b", "u_regs.reg_format", "u_regs.box_words_q", "u_regs.reg_box_index"]
reason = "the frame registers and the staged box are taken into the core domain only on a START or commit fire, which follows the synchronized request, and the APB transfer waits for the acknowledge, so they are stable while taken"

# Supply feed points
# Bump pads of 16 um on a 50 um pitch for each rail, VDD and VSS interleaved, as points on
# the M9 straps under each pad; written by scripts/power_sources.py from build/flow/final.def.
[power]
sources.VDD = [
    ["M9", 19.280, 14.500], ["M9", 19.280, 18.500], ["M9", 19.280, 22.500],
    ["M9", 8.480, 14.500], ["M9", 8.480, 18.500], ["M9", 8.480, 22.500],
    ["M9", 73.280, 14.500], ["M9", 73.280, 18.500], ["M9", 73.280, 22.500],
    ["M9", 62.480, 14.500], ["M9", 62.480, 18.500], ["M9", 62.480, 22.500],
    ["M9", 116.480, 14.500], ["M9", 116.480, 18.500], ["M9", 116.480, 22.500],
    ["M9", 170.480, 14.500], ["M9", 170.480, 18.500], ["M9", 170.480, 22.500],
    ["M9", 159.680, 14.500], ["M9", 159.680, 18.500], ["M9", 159.680, 22.500],
    ["M9", 224.480, 14.500], ["M9", 224.480, 18.500], ["M9", 224.480, 22.500],
    ["M9", 213.680, 14.500], ["M9", 213.680, 18.500], ["M9", 213.680, 22.500],
    ["M9", 40.880, 39.500], ["M9", 40.880, 43.500], ["M9", 40.880, 47.500],
    ["M9", 94.880, 39.500], ["M9", 94.880, 43.500], ["M9", 94.880, 47.500],
    ["M9", 84.080, 39.500], ["M9", 84.080, 43.500], ["M9", 84.080, 47.500],
    ["M9", 148.880, 39.500], ["M9", 148.880, 43.500], ["M9", 148.880, 47.500],
    ["M9", 138.080, 39.500], ["M9", 138.080, 43.500], ["M9", 138.080, 47.500],
    ["M9", 192.080, 39.500], ["M9", 192.080, 43.500], ["M9", 192.080, 47.500],
    ["M9", 246.080, 39.500], ["M9", 246.080, 43.500], ["M9", 246.080, 47.500],
    ["M9", 235.280, 39.500], ["M9", 235.280, 43.500], ["M9", 235.280, 47.500],
    ["M9", 19.280, 64.500], ["M9", 19.280, 68.500], ["M9", 19.280, 72.500],
    ["M9", 8.480, 64.500], ["M9", 8.480, 68.500], ["M9", 8.480, 72.500],
    ["M9", 73.280, 64.500], ["M9", 73.280, 68.500], ["M9", 73.280, 72.500],
    ["M9", 62.480, 64.500], ["M9", 62.480, 68.500], ["M9", 62.480, 72.500],
    ["M9", 116.480, 64.500], ["M9", 116.480, 68.500], ["M9", 116.480, 72.500],
    ["M9", 170.480, 64.500], ["M9", 170.480, 68.500], ["M9", 170.480, 72.500],
    ["M9", 159.680, 64.500], ["M9", 159.680, 68.500], ["M9", 159.680, 72.500],
    ["M9", 224.480, 64.500], ["M9", 224.480, 68.500], ["M9", 224.480, 72.500],
    ["M9", 213.680, 64.500], ["M9", 213.680, 68.500], ["M9", 213.680, 72.500],
    ["M9", 40.880, 89.500], ["M9", 40.880, 93.500], ["M9", 40.880, 97.500],
    ["M9", 94.880, 89.500], ["M9", 94.880, 93.500], ["M9", 94.880, 97.500],
    ["M9", 84.080, 89.500], ["M9", 84.080, 93.500], ["M9", 84.080, 97.500],
    ["M9", 148.880, 89.500], ["M9", 148.880, 93.500], ["M9", 148.880, 97.500],
    ["M9", 138.080, 89.500], ["M9", 138.080, 93.500], ["M9", 138.080, 97.500],
    ["M9", 192.080, 89.500], ["M9", 192.080, 93.500], ["M9", 192.080, 97.500],
    ["M9", 246.080, 89.500], ["M9", 246.080, 93.500], ["M9", 246.080, 97.500],
    ["M9", 235.280, 89.500], ["M9", 235.280, 93.500], ["M9", 235.280, 97.500],
    ["M9", 19.280, 114.500], ["M9", 19.280, 118.500], ["M9", 19.280, 122.500],
    ["M9", 8.480, 114.500], ["M9", 8.480, 118.500], ["M9", 8.480, 122.500],
    ["M9", 73.280, 114.500], ["M9", 73.280, 118.500], ["M9", 73.280, 122.500],
    ["M9", 62.480, 114.500], ["M9", 62.480, 118.500], ["M9", 62.480, 122.500],
    ["M9", 116.480, 114.500], ["M9", 116.480, 118.500], ["M9", 116.480, 122.500],
    ["M9", 170.480, 114.500], ["M9", 170.480, 118.500], ["M9", 170.480, 122.500],
    ["M9", 159.680, 114.500], ["M9", 159.680, 118.500], ["M9", 159.680, 122.500],
    ["M9", 224.480, 114.500], ["M9", 224.480, 118.500], ["M9", 224.480, 122.500],
    ["M9", 213.680, 114.500], ["M9", 213.680, 118.500], ["M9", 213.680, 122.500],
    ["M9", 40.880, 139.500], ["M9", 40.880, 143.500], ["M9", 40.880, 147.500],
    ["M9", 94.880, 139.500], ["M9", 94.880, 143.500], ["M9", 94.880, 147.500],
    ["M9", 84.080, 139.500], ["M9", 84.080, 143.500], ["M9", 84.080, 147.500],
    ["M9", 148.880, 139.500], ["M9", 148.880, 143.500], ["M9", 148.880, 147.500],
    ["M9", 138.080, 139.500], ["M9", 138.080, 143.500], ["M9", 138.080, 147.500],
    ["M9", 192.080, 139.500], ["M9", 192.080, 143.500], ["M9", 192.080, 147.500],
    ["M9", 246.080, 139.500], ["M9", 246.080, 143.500], ["M9", 246.080, 147.500],
    ["M9", 235.280, 139.500], ["M9", 235.280, 143.500], ["M9", 235.280, 147.500],
]
sources.VSS = [
    ["M9", 46.280, 14.500], ["M9", 46.280, 18.500], ["M9", 46.280, 22.500],
    ["M9", 35.480, 14.500], ["M9", 35.480, 18.500], ["M9", 35.480, 22.500],
    ["M9", 89.480, 14.500], ["M9", 89.480, 18.500], ["M9", 89.480, 22.500],
    ["M9", 143.480, 14.500], ["M9", 143.480, 18.500], ["M9", 143.480, 22.500],
    ["M9", 132.680, 14.500], ["M9", 132.680, 18.500], ["M9", 132.680, 22.500],
    ["M9", 197.480, 14.500], ["M9", 197.480, 18.500], ["M9", 197.480, 22.500],
    ["M9", 186.680, 14.500], ["M9", 186.680, 18.500], ["M9", 186.680, 22.500],
    ["M9", 240.680, 14.500], ["M9", 240.680, 18.500], ["M9", 240.680, 22.500],
    ["M9", 24.680, 39.500], ["M9", 24.680, 43.500], ["M9", 24.680, 47.500],
    ["M9", 13.880, 39.500], ["M9", 13.880, 43.500], ["M9", 13.880, 47.500],
    ["M9", 67.880, 39.500], ["M9", 67.880, 43.500], ["M9", 67.880, 47.500],
    ["M9", 121.880, 39.500], ["M9", 121.880, 43.500], ["M9", 121.880, 47.500],
    ["M9", 111.080, 39.500], ["M9", 111.080, 43.500], ["M9", 111.080, 47.500],
    ["M9", 165.080, 39.500], ["M9", 165.080, 43.500], ["M9", 165.080, 47.500],
    ["M9", 219.080, 39.500], ["M9", 219.080, 43.500], ["M9", 219.080, 47.500],
    ["M9", 208.280, 39.500], ["M9", 208.280, 43.500], ["M9", 208.280, 47.500],
    ["M9", 46.280, 64.500], ["M9", 46.280, 68.500], ["M9", 46.280, 72.500],
    ["M9", 35.480, 64.500], ["M9", 35.480, 68.500], ["M9", 35.480, 72.500],
    ["M9", 89.480, 64.500], ["M9", 89.480, 68.500], ["M9", 89.480, 72.500],
    ["M9", 143.480, 64.500], ["M9", 143.480, 68.500], ["M9", 143.480, 72.500],
    ["M9", 132.680, 64.500], ["M9", 132.680, 68.500], ["M9", 132.680, 72.500],
    ["M9", 197.480, 64.500], ["M9", 197.480, 68.500], ["M9", 197.480, 72.500],
    ["M9", 186.680, 64.500], ["M9", 186.680, 68.500], ["M9", 186.680, 72.500],
    ["M9", 240.680, 64.500], ["M9", 240.680, 68.500], ["M9", 240.680, 72.500],
    ["M9", 24.680, 89.500], ["M9", 24.680, 93.500], ["M9", 24.680, 97.500],
    ["M9", 13.880, 89.500], ["M9", 13.880, 93.500], ["M9", 13.880, 97.500],
    ["M9", 67.880, 89.500], ["M9", 67.880, 93.500], ["M9", 67.880, 97.500],
    ["M9", 121.880, 89.500], ["M9", 121.880, 93.500], ["M9", 121.880, 97.500],
    ["M9", 111.080, 89.500], ["M9", 111.080, 93.500], ["M9", 111.080, 97.500],
    ["M9", 165.080, 89.500], ["M9", 165.080, 93.500], ["M9", 165.080, 97.500],
    ["M9", 219.080, 89.500], ["M9", 219.080, 93.500], ["M9", 219.080, 97.500],
    ["M9", 208.280, 89.500], ["M9", 208.280, 93.500], ["M9", 208.280, 97.500],
    ["M9", 46.280, 114.500], ["M9", 46.280, 118.500], ["M9", 46.280, 122.500],
    ["M9", 35.480, 114.500], ["M9", 35.480, 118.500], ["M9", 35.480, 122.500],
    ["M9", 89.480, 114.500], ["M9", 89.480, 118.500], ["M9", 89.480, 122.500],
    ["M9", 143.480, 114.500], ["M9", 143.480, 118.500], ["M9", 143.480, 122.500],
    ["M9", 132.680, 114.500], ["M9", 132.680, 118.500], ["M9", 132.680, 122.500],
    ["M9", 197.480, 114.500], ["M9", 197.480, 118.500], ["M9", 197.480, 122.500],
    ["M9", 186.680, 114.500], ["M9", 186.680, 118.500], ["M9", 186.680, 122.500],
    ["M9", 240.680, 114.500], ["M9", 240.680, 118.500], ["M9", 240.680, 122.500],
    ["M9", 24.680, 139.500], ["M9", 24.680, 143.500], ["M9", 24.680, 147.500],
    ["M9", 13.880, 139.500], ["M9", 13.880, 143.500], ["M9", 13.880, 147.500],
    ["M9", 67.880, 139.500], ["M9", 67.880, 143.500], ["M9", 67.880, 147.500],
    ["M9", 121.880, 139.500], ["M9", 121.880, 143.500], ["M9", 121.880, 147.500],
    ["M9", 111.080, 139.500], ["M9", 111.080, 143.500], ["M9", 111.080, 147.500],
    ["M9", 165.080, 139.500], ["M9", 165.080, 143.500], ["M9", 165.080, 147.500],
    ["M9", 219.080, 139.500], ["M9", 219.080, 143.500], ["M9", 219.080, 147.500],
    ["M9", 208.280, 139.500], ["M9", 208.280, 143.500], ["M9", 208.280, 147.500],
]
