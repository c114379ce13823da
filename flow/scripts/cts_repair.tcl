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

# Trees that run at idle
# The builder gives every buffer of the leaf trees sg13g2_buf_16. The free branches (the free sys
# cluster, the free line branch and the cfg front end) get every edge at idle, and their registers sit
# close together, so the buffers of their leaf trees, behind their leaf clock gates too, are sized down to
# CLOCK_IDLE_TREE_CELL. Our own trunk, taps and chains keep their sizes. The DBA and tables branches run
# at idle for their passes too, but sized down there the spread trees added 0.3 ns to the sys insertion
# (route 12), over the 3.0 ns limit. The balancing below works with the new delays.
set idle_roots {}
foreach name [list {u_clk.u_sys_ctrl.g_branch\[0\].u_gate.u_icg} {u_clk.u_line_ctrl.g_branch\[0\].u_gate.u_icg}] {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 945 "Repair: no clock gate $name."
  }
  lappend idle_roots [[$inst findITerm GCLK] getNet]
}
lappend idle_roots [[[[ord::get_db_block] findInst u_clk.u_cfg_mux.u_mux] findITerm X] getNet]
set resized 0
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
      if { [string match clkbuf_* [$inst getName]] && $master != $::env(CLOCK_IDLE_TREE_CELL) } {
        replace_cell [get_cells [$inst getName]] $::env(CLOCK_IDLE_TREE_CELL)
        incr resized
      }
    }
  }
}
utl::info FLW 946 "Repair: $resized leaf-tree buffers of the free branches sized to $::env(CLOCK_IDLE_TREE_CELL)."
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
