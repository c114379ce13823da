# Hand-off timing view of the routed block for one mode at one corner
# One session per mode and corner: with several corners loaded, a fast view would take the slow corner's
# clock-to-output. The mode's constraints are read without their driving cell at the inputs, since the
# chip's integration sees the block's own input pin loads and applies its own drivers; a driving cell
# would otherwise enter every arc of the model.
# Environment: VIEWS_ODB, VIEWS_LIBS (Liberty of the corner), VIEWS_SPEF, VIEWS_SDC, VIEWS_MODE,
# VIEWS_CORNER, VIEWS_DIR.
foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_MODE VIEWS_CORNER VIEWS_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts stderr "views: $name is not set"
    exit 1
  }
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEWS_SPEF)] 1]
read_spef $::env(VIEWS_SPEF)
sta::set_path_divider /

set ::views_drives {}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {
  lappend ::views_drives $args
}
# The port budgets count from the built tree's latency, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set stem xgtc_ds_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER)
write_timing_model -library_name $stem -cell_name xgtc_ds $::env(VIEWS_DIR)/$stem.lib
utl::info FLW 960 "Views: [llength $::views_drives] set_driving_cell left out of the timing model."

# The constraints as sign-off reads them, driving cells included, with the budgets resolved to numbers
# at this corner's clock arrivals
foreach drive $::views_drives {
  views_set_driving_cell {*}$drive
}
write_sdc -no_timestamp $::env(VIEWS_DIR)/$stem.sdc
report_worst_slack -max
report_worst_slack -min
utl::info FLW 961 "Views: wrote $stem.lib"
