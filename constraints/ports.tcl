# Port drivers, loads and budgets, by interface

switch $mode {
    shift {
        set sys_side scan_clk
        set line_side scan_clk
        set cfg_side scan_clk
    }
    capture {
        set sys_side sys_clk
        set line_side line_clk
        set cfg_side scan_clk
    }
    default {
        set sys_side sys_clk
        set line_side line_clk
        set cfg_side cfg_clk
    }
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl

# West: traffic-manager SDUs
set outside [at_mean_arrival $sys_side]
set west_in [get_ports -filter "direction == input" tm_*]
set west_out [get_ports -filter "direction == output" tm_*]
set_input_delay {*}$outside -max 3.6 $west_in
set_input_delay {*}$outside -min 0.0 $west_in
set_output_delay {*}$outside -max 3.6 $west_out
set_output_delay {*}$outside -min 0.0 $west_out

# North: status reports in, allocations out
set north_in [get_ports -filter "direction == input" usr_*]
set north_out [get_ports -filter "direction == output" usr_*]
set_input_delay {*}$outside -max 3.2 $north_in
set_input_delay {*}$outside -min 0.0 $north_in
set_output_delay {*}$outside -max 3.6 $north_out
set_output_delay {*}$outside -min 0.0 $north_out

# East: PHY adaptation block
set outside [at_mean_arrival $line_side]
set east_in [get_ports -filter "direction == input" phy_*]
set east_out [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$outside -max 2.9 $east_in
set_input_delay {*}$outside -min 0.0 $east_in
set_output_delay {*}$outside -max 3.5 $east_out
set_output_delay {*}$outside -min 0.0 $east_out

# South: AXI4-Lite
# The AXI master runs on cfg_clk_out, which the tree balances to the mean cfg_clk arrival, so the
# budgets count from that arrival.
set outside [at_mean_arrival $cfg_side]
set south_in [get_ports -filter "direction == input" axi_*]
set south_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 8.0 $south_in
set_input_delay {*}$outside -min 0.0 $south_in
set_output_delay {*}$outside -max 8.0 $south_out
set_output_delay {*}$outside -min 0.0 $south_out

# Scan ports
# The tester drives and strobes the chains a quarter of the 40 ns shift period after the scan_clk edge.
if {$mode in {flow shift}} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}

# Scan ports outside shift
# With scan_en low the chains carry no data, but scan_in still reaches the scan input of the first flop
# of each chain and scan_out shows the last one. Both are bounded to the shortest functional period.
# Until the flow stitches the chains the scan ports connect to nothing, and the bounds are left out.
set stitched [llength [get_fanout -from [get_ports scan_in*] -endpoints_only]]
if {$mode in {func capture} && $stitched} {
    set_max_delay 6.4301 -ignore_clock_latency -from [get_ports scan_in*]
    # Held by the tester outside shift
    set_false_path -hold -from [get_ports scan_in*]
    # The last flop of each chain, read by the tester only in shift
    set_max_delay 6.4301 -ignore_clock_latency -to [get_ports scan_out*]
    # Read by the tester only in shift
    set_false_path -hold -to [get_ports scan_out*]
}

# Test controls
# In the flow test_mode and scan_en are inputs from the tester, so that shift paths get hold repair.
# The mode constraints hold them by case analysis instead.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 10.0 [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
}

# Resets
# Each reset pin is asynchronous to every clock. Assertion is bounded to one period of the fastest clock
# that the pin reaches a synchronizer on, measured without clock latency, so that it reaches every
# register within a cycle. Release is resynchronized inside, so no hold check is kept. sys_rst_n and
# line_rst_n both reach the line_clk synchronizer of the crossing reset.
set_max_delay 6.4301 -ignore_clock_latency -from [get_ports sys_rst_n]
# Asynchronous pin, released through a synchronizer
set_false_path -hold -from [get_ports sys_rst_n]
# line_rst_n, bounded to one line_clk period for the same reason
set_max_delay 6.4301 -ignore_clock_latency -from [get_ports line_rst_n]
# Asynchronous pin, released through a synchronizer
set_false_path -hold -from [get_ports line_rst_n]
# cfg_rst_n reaches only the cfg_clk and sys_clk synchronizers, so it takes the sys_clk period
set_max_delay 8.0376 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Asynchronous pin, released through a synchronizer
set_false_path -hold -from [get_ports cfg_rst_n]
