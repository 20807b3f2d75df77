include = "signoff/llx_port.limits.toml"
design = "design.json"
# The routed layout has about 260,000 instances. At patience 3 the constraint
# audit of func at SS (exceptions, constrained, clocks) ran out of its 180
# minutes in the whole run on full pass 4, two thirds of the way through.
patience = 6

[files]
synth = "build/flow/synth/llx_port.v"
def = "build/flow/final/llx_port.def"
gds = "build/flow/final/llx_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/llx_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llx_port.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["gen_desc[15]", "gen_desc[31]", "gen_desc[47]", "gen_desc[63]"]
reason = "bit 15 of each transmit descriptor is reserved"

[[allow]]
what = "unread_input"
names = ["pcs_rx_ctrl[1]", "pcs_rx_ctrl[2]", "pcs_rx_ctrl[5]", "pcs_rx_ctrl[6]", "pcs_rx_ctrl[9]", "pcs_rx_ctrl[10]", "pcs_rx_ctrl[13]", "pcs_rx_ctrl[14]", "pcs_rx_ctrl[17]", "pcs_rx_ctrl[18]", "pcs_rx_ctrl[21]", "pcs_rx_ctrl[22]", "pcs_rx_ctrl[25]", "pcs_rx_ctrl[26]", "pcs_rx_ctrl[29]", "pcs_rx_ctrl[30]", "pcs_rx_ctrl[33]", "pcs_rx_ctrl[34]", "pcs_rx_ctrl[37]", "pcs_rx_ctrl[38]", "pcs_rx_ctrl[41]", "pcs_rx_ctrl[42]", "pcs_rx_ctrl[45]", "pcs_rx_ctrl[46]", "pcs_rx_ctrl[49]", "pcs_rx_ctrl[50]", "pcs_rx_ctrl[53]", "pcs_rx_ctrl[54]", "pcs_rx_ctrl[57]", "pcs_rx_ctrl[58]", "pcs_rx_ctrl[61]", "pcs_rx_ctrl[62]"]
reason = "a control symbol delimits a packet only in byte 0 (start) or byte 3 (end) of a granule, so the flags of bytes 1 and 2 are never needed"

[[coverage.exclude]]
module = "llx_rx_check"
text = ["if (found == j) begin"]
reason = "the else arm needs a second packet end in one part, and with one CRC slot a beat goes whole only with one end at most, else as parts of one segment each"

[[coverage.exclude]]
module = "llx_tx_sched"
text = ["tx_credit[lane] <= dev_fccl_valid[lane] ? offer_credit : 12'd0;"]
reason = "the 0 arm needs an offer taken on a lane with no flow control packet yet, and a packet that is not dropped is offered only within the device's credit, which such a lane does not have"

# CROSSINGS
# The link reset enters each ratio domain, and the register port reset the
# register side, through a reset synchronizer.

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_clocks.u_reset_half.stage", "u_clocks.u_reset_link.stage", "u_clocks.u_reset_quarter.stage"]
reason = "asynchronous link reset, asserted at once and released through a two-stage synchronizer in each ratio domain"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_clocks.u_reset_reg.stage"]
reason = "asynchronous register port reset, released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_file.answer", "u_regs.u_file.quarter_down", "u_regs.u_port.request"]
reason = "the handshake's request and answer, and the quarter side's reset flag, are levels that each enter a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_write", "u_regs.u_port.request_wdata", "u_regs.u_port.request_addr"]
to = ["u_regs.u_file.access_write", "u_regs.u_file.access_wdata", "u_regs.u_file.access_addr"]
reason = "held stable while the request is high; the quarter side loads them only once its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.access_addr", "u_regs.u_file.access_error", "u_regs.u_file.access_write", "u_regs.u_file.cfg_cap_control", "u_regs.u_file.cfg_fc_refresh", "u_regs.u_file.cfg_rx_enable", "u_regs.u_file.cfg_rx_flush", "u_regs.u_file.cfg_rx_max_bytes", "u_regs.u_file.cfg_tx_enable", "u_regs.u_file.link_value", "u_regs.u_file.rx_desc_region", "u_regs.u_file.rx_region", "u_regs.u_file.script_addr", "u_regs.u_file.script_control", "u_regs.u_file.timestamp_high", "u_regs.u_file.tx_desc_region", "u_regs.u_file.tx_region"]
to = ["u_regs.u_port.reg_rdata"]
reason = "the answer's read data is held stable while the answer is high; the register side samples it only once its synchronized answer has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.answer_error"]
to = ["u_regs.u_port.reg_error"]
reason = "held stable while the answer is high and sampled only once the synchronized answer has risen"

[[crossing]]
scheme = "other"
from = ["u_regs.u_port.u_sync_answer.stage[1]"]
to = ["scan_out"]
reason = "the answer synchronizer's second stage ends the register side's scan chain and drives its scan output, which has no function with scan_en low; the shift mode times it against scan_clk. The stitch keeps this register last in every layout (scan_chain_end in the layout settings), because its input comes from the first stage on the same tree and never from another domain"
