# Repair of the global route on sign-off's extraction of the first routed layout
# The global-route estimate misses long logic paths by up to 0.6 ns once they are routed (route 6:
# +0.20 ns at global route, -0.44 ns at sign-off). The routed layout's extracted parasitics are read
# onto the global-routed database, whose nets are the same, and setup and hold are repaired on them.
# Nets that the repair changes fall back to the flow's estimate. Detailed routing then starts again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$::env(ECO_SPEF_[string toupper $corner])
}
report_worst_slack -max
report_worst_slack -min
report_tns

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
detailed_placement
source [file dirname [file normalize [info script]]]/eco_slew.tcl
sram_slow_input_buffers 0.5
# A pin is buffered only where sign-off would fail it: 0.186 ns at the slow corner is 150 ps at typical by
# route 8's ratio (247 to 199 ps). Each buffer costs its pin about 0.37 ns of arrival, and on route 17's
# extraction 13 pins of the free cluster's tap were over 0.186 ns as well, and their buffers set the sys
# target at 3.084 ns, over the insertion limit. The mend for that tap belongs in the tree stage.
clock_slow_pin_buffers 0.186
source [file dirname [file normalize [info script]]]/eco_clock.tcl
# The root buffers beside their gates and the late leaf trees flattened first, then two rounds of
# balancing: the second corrects the first on the estimate of the nets that it changed. In a dry run on
# route 18's base extraction, the first round's new buffers in front of taps took 0.15 to 0.25 ns each
# for the 0.10 ns planned, and the second round mended most of that (sys_clk latest 2.990 to 2.955 ns).
eco_clock_restructure $::env(ECO_CLOCK_GOAL)
eco_clock_rebalance
eco_clock_rebalance
# Capacitance and slew on the extraction
# Route 17 failed sign-off on two pins over the 300 fF limit at the slow corner (u_clk.u_sys_rst.u_stage2/Q
# at 333 fF, a scan hop of 481 um, and _60936_/Y at 326 fF), which the placement's estimate had put under
# it. A dry run of this repair with a 10% capacitance margin on route 17's extraction mended both, with 16
# cells resized and 19 buffers in 27 nets. It leaves clock nets alone.
repair_design -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
source [file dirname [file normalize [info script]]]/global_connect.tcl
write_db $::env(RESULTS_DIR)/5_1_grt_eco.odb
