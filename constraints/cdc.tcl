# Crossings between sys_clk and line_clk
# Every bound below is the line_clk period, the shorter of the two, taken without clock latency. Hold is
# not checked across these asynchronous clocks, because the receiving side samples through a synchronizer
# or only after a synchronized qualifier has changed.
set crossing_bound 6.4301

# TX FIFO write pointer
# The Gray write pointer enters the read-side synchronizers. Bounding it to one line period keeps at
# most one pointer step in flight at a synchronizer. The bound is set on the synchronizer inputs
# because synthesis merges the top Gray bit with the top bit of the binary count.
set write_sync [matched get_pins u_fifo.g_write_sync*.u_sync.u_stage1/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sys_clk] -to $write_sync
# Asynchronous clocks, sampled through sync_2ff
set_false_path -hold -from [get_clocks sys_clk] -to $write_sync

# TX FIFO entries
# The read side takes an entry's words and flags only once the synchronized write pointer shows it
# written, at least two line_clk edges after the write, so one line period is ample.
set entries [matched get_cells {u_fifo.entry_data* u_fifo.entry_flags*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $entries -to [get_clocks line_clk]
# Asynchronous clocks, qualified by the synchronized write pointer
set_false_path -hold -from $entries -to [get_clocks line_clk]

# TX FIFO read pointer
# The Gray read pointer enters the write-side synchronizers, bounded as the write pointer is.
set read_sync [matched get_pins u_fifo.g_read_sync*.u_sync.u_stage1/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks line_clk] -to $read_sync
# Asynchronous clocks, sampled through sync_2ff
set_false_path -hold -from [get_clocks line_clk] -to $read_sync

# Frame start toggle
# line_frame_toggle flips once a frame and enters the frame timer's synchronizer.
set toggle_sync [matched get_pins u_timer.u_toggle_sync.u_stage1/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks line_clk] -to $toggle_sync
# Asynchronous clocks, sampled through sync_2ff
set_false_path -hold -from [get_clocks line_clk] -to $toggle_sync

# Frame fresh flag
# line_frame_fresh marks the first half of a line frame and enters the frame timer's synchronizer.
set fresh_sync [matched get_pins u_timer.u_fresh_sync.u_stage1/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks line_clk] -to $fresh_sync
# Asynchronous clocks, sampled through sync_2ff
set_false_path -hold -from [get_clocks line_clk] -to $fresh_sync

# Frame open and first-word levels
# Both change once a frame, a line cycle after the toggle, and enter the frame timer's synchronizers.
set level_sync [matched get_pins {u_timer.u_open_sync.u_stage1/D u_timer.u_taken_sync.u_stage1/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks line_clk] -to $level_sync
# Asynchronous clocks, sampled through sync_2ff
set_false_path -hold -from [get_clocks line_clk] -to $level_sync

# Frame number
# line_frame_number is held for the whole frame and sampled only when the synchronized toggle changes,
# or after a sys reset while the synchronized fresh flag is 1, at least two sys_clk edges after it was
# written either way.
set frame_number [matched get_cells u_phy.line_frame_number*]
set_max_delay $crossing_bound -ignore_clock_latency -from $frame_number -to [get_clocks sys_clk]
# Asynchronous clocks, qualified by the synchronized toggle
set_false_path -hold -from $frame_number -to [get_clocks sys_clk]
