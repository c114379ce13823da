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

# Constraints as sign-off reads them
# They are written before the model's own clocks below, with the budgets resolved at this corner's clock
# arrivals. The driving cells go in as sign-off sets them, since OpenSTA can't take one off again.
write_sdc -no_timestamp $::env(VIEWS_DIR)/$stem.sdc
set sdc [open $::env(VIEWS_DIR)/$stem.sdc a]
foreach drive $::views_drives {
  set ports [lmap port [lindex $drive end] { get_full_name $port }]
  puts $sdc "set_driving_cell [lrange $drive 0 end-1] \[get_ports {$ports}\]"
}
close $sdc
utl::info FLW 960 "Views: [llength $::views_drives] set_driving_cell left out of the timing model."
report_worst_slack -max
report_worst_slack -min

# Forwarded clock
# write_timing_model relates an output's arcs to the clock that reaches it, and a generated clock on
# cfg_clk_out itself would relate cfg_clk_out to cfg_clk_out. It is dropped here, so that the arcs come
# from the clock behind it (scan_clk in shift and capture).
delete_generated_clock [get_clocks cfg_clk_out]

# cfg_clk against sys_clk
# The writer relates arcs only to clock sources that are block ports, and cfg_clk starts at the cfg clock
# mux. A copy of cfg_clk also names sys_clk as a source, stopped there so that it reaches only the cfg
# registers and cfg_clk_out, and the AXI arcs and cfg_clk_out are written against sys_clk rising.
set divided [get_clocks -quiet cfg_clk]
if { [llength $divided] } {
  set mux [get_property $divided sources]
  create_generated_clock -name cfg_clk_model -source [get_ports sys_clk] -master_clock [get_clocks sys_clk] \
    -divide_by 2 -add [concat $mux [get_ports sys_clk]]
  set_sense -type clock -stop_propagation -clock [get_clocks cfg_clk_model] [get_ports sys_clk]
  set_propagated_clock [get_clocks cfg_clk_model]
}

set model $::env(VIEWS_DIR)/$stem.lib
write_timing_model -library_name $stem -cell_name xgtc_ds $model

# cfg_clk_out edges
# The divider toggles on sys_clk rising edges, but the writer files cfg_clk's falling edge under sys_clk
# falling. Its fall table moves to the rising_edge arc, and the falling_edge arc is dropped.
if { [llength $divided] } {
  set file [open $model]
  set text [read $file]
  close $file
  set start [string first {pin("cfg_clk_out") } $text]
  set end [string first "\n    pin(" $text $start]
  set pin [string range $text $start $end-1]
  set timings [regexp -all -inline {timing\(\) \{.*?\n      \}} $pin]
  set rising [lsearch -inline $timings "*timing_type : rising_edge;*"]
  set falling [lsearch -inline $timings "*timing_type : falling_edge;*"]
  if { $start < 0 || $end < 0 || [llength $timings] != 2 || $rising eq "" || $falling eq "" } {
    utl::error FLW 969 "Views: cfg_clk_out has [llength $timings] arcs, not one rising_edge and one falling_edge arc."
  }
  set merged $rising
  foreach table {cell_fall fall_transition} {
    set pattern "$table\\(\[^)\]*\\) \\{\[^{}\]*\\}"
    regexp $pattern $falling fall
    regsub $pattern $merged $fall merged
  }
  set fixed [string map [list "\n      $falling" "" $rising $merged] $pin]
  set file [open $model w]
  puts -nonewline $file [string replace $text $start $end-1 $fixed]
  close $file
}
utl::info FLW 961 "Views: wrote $stem.lib"
