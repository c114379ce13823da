# xgtc_ds at-speed capture
set mode capture
set constraints [file dirname [file normalize [info script]]]

# Test controls
# test_mode high puts scan_clk on the cfg registers and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en low selects the functional clock in both controllers, which then pass two pulses
set_case_analysis 0 [get_ports scan_en]
# Each controller's root mux goes back to the functional clock two edges after scan_en falls, before
# its gates pass the launch and capture pulses, so its select is low for every timed capture edge.
set_case_analysis 0 [get_pins {u_clk.u_sys_ctrl.u_root_mux.u_mux/S u_clk.u_line_ctrl.u_root_mux.u_mux/S}]

# sys_clk
create_clock -name sys_clk -period 8.0376 [get_ports sys_clk]

# line_clk
create_clock -name line_clk -period 6.4301 [get_ports line_clk]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# cfg_clk_out
create_generated_clock -name cfg_clk_out -source [get_pins u_clk.u_cfg_mux.u_mux/X] -master_clock scan_clk -divide_by 1 \
    [get_ports cfg_clk_out]

source $constraints/common.tcl
source $constraints/ports.tcl
source $constraints/cdc.tcl

# cfg registers against the sys registers
# In capture the cfg registers run on scan_clk while sys_clk gives its two pulses, and the tester never
# pulses scan_clk between them. The paths keep their functional bound of one sys_clk period.
set_max_delay 8.0376 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks sys_clk]
# scan_clk and sys_clk pulses never overlap in capture
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks sys_clk]
# sys registers read by cfg, bounded for the same reason
set_max_delay 8.0376 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks scan_clk]
# scan_clk and sys_clk pulses never overlap in capture
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks scan_clk]

# Line capture enable
# TEST_CTRL bit 1 is loaded by the last shift and held while line_clk gives its two pulses.
set_max_delay 6.4301 -ignore_clock_latency -from [matched get_cells u_cfg.capture_enable*] -to [get_clocks line_clk]
# Held value, sampled only after scan_clk has stopped
set_false_path -hold -from [matched get_cells u_cfg.capture_enable*] -to [get_clocks line_clk]
