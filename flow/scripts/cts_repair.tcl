# Balancing and timing repair on the built clock tree
# The port budgets count from the mean clock arrival at the registers once the tree exists, so the
# constraints are read again with ::clock_tree_built set before any repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAM hold
# On route 5 the extracted layout missed hold at the map macros' data inputs by up to 0.23 ns where this
# repair had left +0.13 ns: the macro clock came out 0.10 ns later and the launching registers 0.08 ns
# earlier than estimated, and the sharper routed data slew raised the macro's hold time by 0.09 ns. The
# flow therefore asks 0.35 ns more hold at the macro clock pins. The constraints written after this
# stage carry it to global routing; sign-off reads its own. OpenSTA sets no transition bound on pins,
# so the slew at the macro inputs is kept by sram_input_buffers below.
set sram_clocks [get_pins {*/A_CLK */B_CLK}]
if { [llength $sram_clocks] == 0 } {
  utl::error FLW 944 "Repair: no SRAM clock pins found."
}
set_clock_uncertainty -hold 0.35 $sram_clocks
utl::info FLW 943 "Repair: [llength $sram_clocks] SRAM clock pins with 0.35 ns of hold uncertainty."
estimate_parasitics -placement

# Clock load of a net in pF
proc clock_net_load { net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    set port [[sta::find_pin [$iterm getName]] liberty_port]
    if { [$iterm isInputSignal] && $port != "NULL" } {
      set load [expr { $load + [get_property $port capacitance] }]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu) }]
  # Steiner length about 1.2 times the half perimeter, clock wire at the slow corner
  return [expr { $load + 1.2 * $length * 0.146e-3 * 1.12 }]
}

# The cell of a size table {cell most cell most ... cell} for a clock load in pF: the first cell whose
# most covers the load, else the last one. The free leaf trees, the DBA and tables tap trees and the
# always-running trees of the balancing are sized by it, each with its own table.
proc clock_cell_for_load { load sizes } {
  foreach {cell most} $sizes {
    if { $most eq {} || $load <= $most } {
      return $cell
    }
  }
}

# Trees that run at idle
# The builder gives every buffer of the leaf trees sg13g2_buf_16. The free branches (the free sys
# cluster, the free line branch and the cfg front end) get every edge at idle, and their registers sit
# close together, so the buffers of their leaf trees, behind their leaf clock gates too, are sized down to
# CLOCK_IDLE_TREE_CELL, or to sg13g2_buf_4 above CLOCK_IDLE_TREE_LOAD. Their roots, trunks and taps are
# sized in the balancing, after the fanout buffers. The DBA and tables branches run at idle for their
# passes too, but sized down there the spread trees added 0.3 ns to the sys insertion (route 12), over the
# 3.0 ns limit. The balancing below works with the new delays.
set idle_roots {}
foreach name [list {u_clk.u_sys_ctrl.g_branch\[0\].u_gate.u_icg} {u_clk.u_line_ctrl.g_branch\[0\].u_gate.u_icg}] {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 945 "Repair: no clock gate $name."
  }
  lappend idle_roots [[$inst findITerm GCLK] getNet]
}
lappend idle_roots [[[[ord::get_db_block] findInst u_clk.u_cfg_mux.u_mux] findITerm X] getNet]
set resized [dict create]
while { [llength $idle_roots] > 0 } {
  set net [lindex $idle_roots 0]
  set idle_roots [lrange $idle_roots 1 end]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # The cfg root gate starts a branch that is closed at idle
    if { $master == $::env(CLOCK_GATE_CELL) && [$inst getName] != "u_clk.u_cfg_gate.u_icg" } {
      lappend idle_roots [[$inst findITerm GCLK] getNet]
    } elseif { [string match sg13g2_buf_* $master] } {
      lappend idle_roots [[$inst findITerm X] getNet]
      if { ![string match clkbuf_* [$inst getName]] } {
        continue
      }
      set cell [clock_cell_for_load [clock_net_load [[$inst findITerm X] getNet]] \
        [list $::env(CLOCK_IDLE_TREE_CELL) $::env(CLOCK_IDLE_TREE_LOAD) sg13g2_buf_4]]
      if { $master != $cell } {
        replace_cell [get_cells [$inst getName]] $cell
        dict incr resized $cell
      }
    }
  }
}
utl::info FLW 946 "Repair: leaf-tree buffers of the free branches sized down ($resized)."

# Leaf trees of the DBA and tables taps
# The DBA and tables branches run at idle for the passes. Their taps serve 7 to 15 registers each, and
# the builder gave every one of them two or three levels of sg13g2_buf_16 (169 buffers, 1.1 of the
# 5.6 mW at idle on route 13). The taps arrive 0.3 to 0.9 ns before the latest groups of sys_clk, so
# these buffers are sized to their load, from the registers up: sg13g2_buf_4 up to CLOCK_TAP_TREE_SMALL
# pF of pins and estimated wire, sg13g2_buf_8 up to CLOCK_TAP_TREE_LARGE. The unit clock gates' trees
# in these branches keep their size, because the latest groups of sys_clk are among them.
set tap_trees {}
set nets {}
foreach name [list {u_clk.u_sys_ctrl.g_branch\[1\].u_gate.u_icg} {u_clk.u_sys_ctrl.g_branch\[4\].u_gate.u_icg}] {
  lappend nets [[[[ord::get_db_block] findInst $name] findITerm GCLK] getNet]
}
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string match clkbuf_* [$inst getName]] } {
      lappend tap_trees $inst
    }
    if { [[$inst findITerm X] getNet] != "NULL" } {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
set sizes [dict create]
foreach inst [lreverse $tap_trees] {
  set load [clock_net_load [[$inst findITerm X] getNet]]
  set cell [clock_cell_for_load $load \
    [list sg13g2_buf_4 $::env(CLOCK_TAP_TREE_SMALL) sg13g2_buf_8 $::env(CLOCK_TAP_TREE_LARGE) sg13g2_buf_16]]
  if { $cell != [[$inst getMaster] getName] } {
    replace_cell [get_cells [$inst getName]] $cell
  }
  dict incr sizes $cell
}
utl::info FLW 947 "Repair: leaf trees of the DBA and tables taps sized to their loads ([llength $tap_trees] buffers: $sizes)."
estimate_parasitics -placement

source [file dirname [file normalize [info script]]]/clock_tree_balance.tcl

detailed_placement
estimate_parasitics -placement
repair_timing_helper

# Delay lines out, then sizing only
# As after placement, rebuffering puts one more buffer in front of a side load at each pass; route 5
# came out of this repair with 16 buffers in series on the phy_ready path (-0.32 ns at global route).
proc chained_repair_buffers { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    if { $input_net == "NULL" || [llength [$input_net getITerms]] != 2 } {
      continue
    }
    foreach iterm [$input_net getITerms] {
      if { [$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] } {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}
set chained [chained_repair_buffers]
utl::info FLW 942 "Repair: [llength $chained] repair buffers in series behind another."
# remove_buffers with no names strips every buffer in the design, the clock tree too
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering
}

source [file dirname [file normalize [info script]]]/sram_inputs.tcl
sram_input_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

foreach inst $::clock_locked {
  $inst setPlacementStatus PLACED
}

# Clock tree as the clock check reads it, after the repair and the last legalization
set result [dict create]
foreach group $::clock_groups {
  lassign $group domain kind name pin
  lassign [clock_group_span $group] early late
  if { $kind eq "divider" || $late == {} } {
    continue
  }
  if { [dict exists $result $domain] } {
    lassign [dict get $result $domain] first last
    set early [expr { min($early, $first) }]
    set late [expr { max($late, $last) }]
  }
  dict set result $domain [list $early $late]
}
set delays 0
foreach inst [$block getInsts] {
  if { [string match clk_delay* [$inst getName]] } {
    incr delays
  }
}
utl::info FLW 976 [format "Clock balance result: sys %.3f / %.3f, line %.3f / %.3f, cfg %.3f / %.3f ns (insertion / skew), %d delay buffers." \
  {*}[concat {*}[lmap domain {sys line cfg} {
    lassign [dict get $result $domain] early late
    list $late [expr { $late - $early }]
  }]] $delays]
