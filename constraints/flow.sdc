# xgtc_ds constraints for the implementation flow, with test_mode and scan_en left free
set mode flow
set constraints [file dirname [file normalize [info script]]]

# sys_clk
create_clock -name sys_clk -period 8.0376 [get_ports sys_clk]

# line_clk
create_clock -name line_clk -period 6.4301 [get_ports line_clk]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# cfg_clk
# The divided clock is defined on the cfg clock mux output rather than on the divider register, because
# a generated clock on a register output stops the clock tree builder.
create_generated_clock -name cfg_clk -source [get_ports sys_clk] -divide_by 2 \
    [get_pins u_clk.u_cfg_mux.u_mux/X]

# cfg_clk_out
create_generated_clock -name cfg_clk_out -source [get_pins u_clk.u_cfg_mux.u_mux/X] -master_clock cfg_clk -divide_by 1 \
    [get_ports cfg_clk_out]

# Scan clock against the functional clocks
# scan_clk reaches the same registers as the functional clocks only through the controller and cfg clock
# muxes, and the two never clock one register at the same time. The shift and capture constraints time
# the test paths with their own case analysis.
set_clock_groups -logically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {sys_clk line_clk cfg_clk cfg_clk_out}]

source $constraints/common.tcl
source $constraints/ports.tcl
source $constraints/cdc.tcl

# Capture enables
# TEST_CTRL reaches the line controller's pulse registers only with test_mode high, where the cfg registers
# run on scan_clk and the capture constraints bound the bit to one line_clk period. With test_mode free the
# flow would otherwise time cfg_clk against the asynchronous line_clk, so the same bound is kept here.
set capture_enables [matched get_cells u_cfg.capture_enable*]
set_max_delay 6.4301 -ignore_clock_latency -from $capture_enables -to [get_clocks line_clk]
# Held value, loaded by the last shift and sampled only after scan_clk has stopped
set_false_path -hold -from $capture_enables -to [get_clocks line_clk]

# Transition bound for the repairs
# The cells' own limit is 2.5 ns at the slow corner, and nets repaired only to that came out of routing
# with slews of 1 to 1.5 ns that cost the framer's paths over a nanosecond. The flow keeps every
# data net under 0.75 ns. Sign-off reads its own mode constraints, without this bound.
set_max_transition 0.75 [current_design]
