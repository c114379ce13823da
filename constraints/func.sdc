# xgtc_ds functional mode
set mode func
set constraints [file dirname [file normalize [info script]]]

# Test controls
# test_mode low selects the functional clock in both controllers and the divided clock in the cfg mux
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the D input of every scan flop
set_case_analysis 0 [get_ports scan_en]

# sys_clk
create_clock -name sys_clk -period 8.0376 [get_ports sys_clk]

# line_clk
create_clock -name line_clk -period 6.4301 [get_ports line_clk]

# cfg_clk
# Defined on the cfg clock mux output, after the divider register, because a generated clock on the
# register output stops the clock tree builder.
create_generated_clock -name cfg_clk -source [get_ports sys_clk] -divide_by 2 \
    [get_pins u_clk.u_cfg_mux.u_mux/X]

# cfg_clk_out
create_generated_clock -name cfg_clk_out -source [get_pins u_clk.u_cfg_mux.u_mux/X] -master_clock cfg_clk -divide_by 1 \
    [get_ports cfg_clk_out]

source $constraints/common.tcl
source $constraints/ports.tcl
source $constraints/cdc.tcl
