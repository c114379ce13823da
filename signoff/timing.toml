# Timing modes, crossings and test insertion of xgtc_ds

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Ports outside the specification's functional budgets

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tm_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "usr_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "phy_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "axi_*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# The functional clocks keep running in shift, for the divider and the capture pulse registers

[[timing.clock]]
name = "sys_clk"
modes = ["shift"]
period_ns = 8.0376
uncertainty_ns = [0.05, 0.2412]

[[timing.clock]]
name = "line_clk"
modes = ["shift"]
period_ns = 6.4301
uncertainty_ns = [0.05, 0.1930]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the chains after synthesis, and scan_en is low in functional operation"

# sys_clk and line_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*", "u_fifo.read_bin[3]"]
reason = "TX FIFO Gray pointers, each bit through sync_2ff in the other domain. The read side takes the write side's own copy of the pointer (write_gray_line), and synthesis merges the top bit of the read count with the top Gray bit, under the name read_gray[3] or read_bin[3]"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_data*", "u_fifo.entry_flags*"]
reason = "TX FIFO entries, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy.line_frame_toggle*"]
reason = "line frame start toggle, through sync_2ff in the frame timer"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy.line_frame_fresh*"]
reason = "line frame fresh flag, 1 in the first half of a line frame, through sync_2ff in the frame timer"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy.line_frame_open*", "u_phy.line_first_taken*"]
reason = "open and first-word levels of the line frame under way, through sync_2ff in the frame timer"

[[crossing]]
scheme = "qualified"
from = ["u_phy.line_frame_number*"]
reason = "line frame number, held for the whole frame and sampled when the synchronized toggle changes, or after a sys reset while the synchronized fresh flag is 1"

# Resets

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "line_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through rst_sync in each domain that uses them"

[[crossing]]
scheme = "other"
from = ["sys_rst_n", "line_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses every rst_sync, so the tester drives the reset pins straight to the registers and holds them between pulses"

# Capture mode

[[crossing]]
scheme = "static"
from = ["u_cfg.capture_enable*"]
modes = ["shift", "capture"]
reason = "TEST_CTRL capture enables, loaded through the cfg chain and held while the functional clocks pulse. The synchronized scan_en masks them in shift"

[[crossing]]
scheme = "other"
from = ["u_cfg.*", "u_clk.u_cfg_srst*"]
modes = ["capture"]
reason = "cfg registers run on scan_clk in capture. The last shift loads them, and the tester pulses scan_clk again only after the two sys_clk pulses"

[[crossing]]
scheme = "other"
from = ["u_clk.u_sys_srst*", "u_dba.u_ports.tbl_*", "u_dba.u_ports.fixed_*", "u_framer.ploam_sent_toggle*", "u_timer.frame_number*"]
modes = ["capture"]
reason = "sys registers that cfg samples. In capture they change only at the two sys_clk pulses, and the cfg capture edge on scan_clk comes after them"
