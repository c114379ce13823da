# xgtc_ds scan shift
set mode shift
set constraints [file dirname [file normalize [info script]]]

# Test controls
# test_mode high selects scan_clk in both controllers and in the cfg clock mux
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# sys_clk and line_clk
# The functional clocks keep running in shift. They clock the cfg_clk divider and the controllers'
# capture pulse registers, which stay out of the chains.
create_clock -name sys_clk -period 8.0376 [get_ports sys_clk]
create_clock -name line_clk -period 6.4301 [get_ports line_clk]

# cfg_clk_out
create_generated_clock -name cfg_clk_out -source [get_pins u_clk.u_cfg_mux.u_mux/X] -master_clock scan_clk -divide_by 1 \
    [get_ports cfg_clk_out]

source $constraints/common.tcl
source $constraints/ports.tcl

# Scan registers into the pulse logic
# The enable registers run on the functional clocks and, with test_mode high, load the capture window,
# which the synchronized scan_en holds shut throughout shift. The unit enables and TEST_CTRL that shift
# through the chains on scan_clk are therefore never taken, and the paths only need a bound.
# The registers are found as the start points of the branch gates' enables, one per gate, because
# synthesis names them after the controller's output port, not after pulse_enable.
set branch_gates [matched get_pins {u_clk.u_sys_ctrl.g_branch*.u_gate.u_icg/GATE u_clk.u_line_ctrl.g_branch*.u_gate.u_icg/GATE}]
set pulse_enables [get_fanin -to $branch_gates -startpoints_only -only_cells]
if {[llength $pulse_enables] != [llength $branch_gates]} {
    error "[llength $pulse_enables] registers drive the enables of [llength $branch_gates] branch gates"
}
set_max_delay 6.4301 -ignore_clock_latency -from [get_clocks scan_clk] -to $pulse_enables
# Asynchronous clocks, and the sampled values are masked in shift
set_false_path -hold -from [get_clocks scan_clk] -to $pulse_enables

# Branch gate enables
# In shift every branch gate is held open by its test enable, so the enable registers, which run on the
# functional clocks, only need a bound against the scan_clk edge at the gate.
set_max_delay 6.4301 -ignore_clock_latency -from $pulse_enables -to [get_clocks scan_clk]
# Asynchronous clocks, and the gates ignore their enable in shift
set_false_path -hold -from $pulse_enables -to [get_clocks scan_clk]
