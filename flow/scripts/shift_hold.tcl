# Hold repair under the shift constraints, on the global route
# The flow's constraints define cfg_clk on the cfg clock mux, which stops scan_clk there, so the paths
# that exist only in shift (the AXI inputs and the scan_clk paths into cfg, the controllers' registers
# on the port clocks) get no hold repair. Route 5 missed hold by up to 0.06 ns on 15 of them. This step
# reads the shift constraints in a session of its own, repairs hold alone, and routes globally again.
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
report_worst_slack -min

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source [file dirname [file normalize [info script]]]/sram_inputs.tcl
sram_input_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -min
source [file dirname [file normalize [info script]]]/global_connect.tcl
write_db $::env(RESULTS_DIR)/5_1_grt_shift_hold.odb
