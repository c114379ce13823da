# Setup repair on the routed layout, rerouting only the nets of the cells it changes
# Routing the whole design again after a repair on the global route moved long framer paths by 0.2 to
# 0.3 ns (route 9 eco2: repaired to +0.29 ns, -0.036 ns at sign-off). Here the routed layout is read
# with sign-off's extraction, cells on the failing paths are only sized, every other cell stays where it
# is, and only the nets on a changed cell lose their wires and are routed again. Fill cells are taken out
# first and put back at the end.
# PATCH_SDC names the constraints of another mode (the shift mode in the stage's later rounds); the flow's
# own functional constraints are read otherwise.
source $::env(SCRIPTS_DIR)/load.tcl
if { [env_var_exists_and_non_empty PATCH_SDC] } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_route.odb
  set ::clock_tree_built 1
  read_sdc $::env(PATCH_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  utl::info FLW 993 "Patch: constraints $::env(PATCH_SDC)"
} else {
  load_design 5_route.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Nets that the repair changes fall back to the placement estimate; the others keep the extraction
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$::env(ECO_SPEF_[string toupper $corner])
}
utl::info FLW 970 "Patch: slack on the extraction before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# A later round (PATCH_SECOND = 1) whose extraction has no setup or hold slack under PATCH_CLEAN_MARGIN in
# this mode changes nothing: it writes the layout as read and leaves a mark for flow/scripts/stage.py
set second [expr { [info exists ::env(PATCH_SECOND)] && $::env(PATCH_SECOND) }]
if { $second && [sta::worst_slack -max] >= $::env(PATCH_CLEAN_MARGIN) &&
     [sta::worst_slack -min] >= $::env(PATCH_CLEAN_MARGIN) } {
  utl::info FLW 947 "Patch: no setup or hold slack under $::env(PATCH_CLEAN_MARGIN) ns; the layout is left as it is."
  write_db $::env(RESULTS_DIR)/5_route_patch.odb
  set mark [open $::env(RESULTS_DIR)/5_route_patch.clean w]
  puts $mark "[sta::worst_slack -max] [sta::worst_slack -min]"
  close $mark
  exit
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# A macro that is its domain's earliest clock pin, with the skew over PATCH_CLOCK_SKEW, is clocked later.
# The stage's later rounds (PATCH_SECOND = 1) leave the tree alone.
source [file dirname [file normalize [info script]]]/eco_clock.tcl
source [file dirname [file normalize [info script]]]/patch_clock.tcl
if { !$second } {
  eco_clock_macro_trim $::env(PATCH_CLOCK_SKEW)
}
# The trim's new net has no parasitics, and repair_timing stops on that state (EST-0104): the estimate and
# the extraction are read again, as above, so that only the new net keeps the placement estimate
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$::env(ECO_SPEF_[string toupper $corner])
}
# Sizing only (PATCH_SEQUENCE, flow/config.mk). The resizer's rebuffering was tried in the second round: on
# route 20's and route 21's patch variants it stopped the session on a net whose global route reached one of
# its two pins (RSZ-0074, net10964 from the placement repair), and where it ran it inserted nothing.
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN) -sequence $::env(PATCH_SEQUENCE) \
  -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(PATCH_HOLD_MARGIN) -verbose

# In the later rounds, weak drivers with slow edges on the paths still under the setup margin get a buffer
# beside them (eco_slew.tcl), placed with the other new cells below. On route 20's patch variant a legalization
# of their own after the locked one moved about a hundred other cells.
if { $second } {
  source [file dirname [file normalize [info script]]]/eco_slew.tcl
  setup_slow_driver_buffers $::env(PATCH_SETUP_MARGIN) $::env(PATCH_SLOW_DRIVER_SLEW) $::env(PATCH_SLOW_DRIVER_CAP)
}

# Cells on the paths that end under the setup margin stay where they are, unless they changed themselves.
# Route 18 eco2's first patch stage moved a fanout buffer on the framer's words_left path 7.7 um to make
# room for a resized neighbour; with its nets routed again the path lost 0.13 ns and missed by 0.022 ns.
# Up to 20 paths an endpoint are read, since the worst one can change once a neighbour moves.
set critical [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(PATCH_SETUP_MARGIN) -group_path_count 2000 \
                    -endpoint_path_count 20] {
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if { $slash > 0 } {
      dict set critical [string map {[ \\[ ] \\]} [string range $name 0 [expr { $slash - 1 }]]] 1
    }
  }
}
utl::info FLW 949 "Patch: [dict size $critical] cells on paths under the setup margin stay in place unless changed."

# Only new and resized cells and their neighbours move: the other cells are locked while the
# placement is legalized. With every other cell locked, a wider cell went up to 50 um away to find a gap.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr { round($::env(PATCH_NEIGHBOUR_X) * $dbu) }]
set reach_y [expr { round($::env(PATCH_NEIGHBOUR_Y) * $dbu) }]
set windows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    set box [$inst getBBox]
    lappend windows [list [expr { [$box xMin] - $reach_x }] [expr { [$box yMin] - $reach_y }] \
      [expr { [$box xMax] + $reach_x }] [expr { [$box yMax] + $reach_y }]]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  set box [$inst getBBox]
  set free 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      set free 1
      break
    }
  }
  set name [$inst getName]
  if { !$free || ([dict exists $critical $name] && [dict exists $before $name] &&
                  [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]) } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 976 "Patch: [llength $windows] changed cells, [llength $locked] cells locked for legalization."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every new, resized or moved cell lose their wires and are routed again
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
      continue
    }
    utl::info FLW 971 "Patch: $name $master -> [[$inst getMaster] getName], $location -> [$inst getLocation]"
  } else {
    utl::info FLW 972 "Patch: new cell $name ([[$inst getMaster] getName])"
  }
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 973 "Patch: [llength $changed] cells changed or moved, [dict size $touched] nets to route again ($rerouted still had wires)."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt
check_placement -verbose

# The tree's nets carry the non-default rule of double spacing. Read back from the routed database, their
# pin-access vias on Metal1 then stand too close to the rails by that rule (825 of 1,143 violations after a
# first pass in a trial), which the router cannot mend without ripping up the tree. The rule only guided
# the first routing; the layout is judged on the kit's own spacing, so it is taken off here.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 977 "Patch: non-default rule taken off $ndr_nets nets."

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_patch.rpt -verbose 1 {*}$additional_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_patch.rpt -verbose 1 {*}$additional_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_patch.log
if { ![design_is_routed] } {
  utl::error FLW 974 "Patch: the design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
check_placement
source [file dirname [file normalize [info script]]]/global_connect.tcl

# Slack with the rerouted nets estimated from placement and the rest from the extraction
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$::env(ECO_SPEF_[string toupper $corner])
}
utl::info FLW 975 "Patch: slack after the repair (changed nets estimated)"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_route_patch.odb
