# Setup and hold repair under the shift constraints, on the global route
# The flow's constraints define cfg_clk on the cfg clock mux, which stops scan_clk there, and they keep
# scan_clk logically exclusive of the functional clocks. The paths that exist only in shift therefore
# get no repair from them: hold on the AXI inputs, on the scan_clk paths into cfg and on the controllers'
# registers (route 5 missed it by up to 0.06 ns on 15 of them), and setup on the 6.4301 ns bound from
# the scan registers into the branch pulse enables (route 19 missed it at sign-off by 1.060 ns on the
# base variant and by 0.396 ns after the ECO). This step reads the shift constraints in a session of its
# own, repairs setup and then hold, and routes globally again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
# No buffer removal, because this session cannot see func. On route 19's eco database the repair with it
# took 2 buffers out and cost the framer's beat counter 0.07 ns of func setup; without it func was unchanged.
repair_timing -setup -setup_margin $::env(SHIFT_SETUP_MARGIN) -sequence "sizeup,swap,buffer" -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source [file dirname [file normalize [info script]]]/sram_inputs.tcl
sram_input_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -to [get_pins u_clk.u_sys_ctrl.branch_pulse_enable*/D] -group_path_count 5 \
  -endpoint_path_count 1 -format end
source [file dirname [file normalize [info script]]]/global_connect.tcl
write_db $::env(RESULTS_DIR)/5_1_grt_shift_repair.odb
