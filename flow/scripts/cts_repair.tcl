# Balancing and timing repair on the built clock tree
# The port budgets count from the mean clock arrival at the registers once the tree exists, so the
# constraints are read again with ::clock_tree_built set before any repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAM inputs
# On route 5 the extracted layout missed hold at the map macros' data inputs by up to 0.23 ns where this
# repair had left +0.13 ns: the macro clock came out 0.10 ns later and the launching registers 0.08 ns
# earlier than estimated, and the sharper routed data slew raised the macro's hold time by 0.09 ns. The
# flow therefore asks 0.3 ns more hold at the macro clock pins, and keeps the slew at the macro inputs,
# whose own limit is 0.6 ns, under 0.35 ns (one pin came out at 0.63 ns). The constraints written after
# this stage carry both to global routing; sign-off reads its own.
set sram_clocks [get_pins {*/A_CLK */B_CLK}]
set_clock_uncertainty -hold 0.35 $sram_clocks
# The instance names are flat (u_map.u_map_ram1.u_sram); up to route 7 a pattern with a hierarchy
# divider matched no pin here, and the bound was never set.
set sram_inputs {}
foreach pin [get_pins -filter "direction == input" {*u_sram/A_* *u_sram/B_*}] {
  if { ![string match *CLK [get_property $pin lib_pin_name]] } {
    lappend sram_inputs $pin
  }
}
if { [llength $sram_clocks] == 0 || [llength $sram_inputs] == 0 } {
  utl::error FLW 944 "Repair: SRAM pins not found ([llength $sram_clocks] clock pins, [llength $sram_inputs] inputs)."
}
set_max_transition 0.35 $sram_inputs
utl::info FLW 943 "Repair: [llength $sram_clocks] SRAM clock pins with 0.35 ns of hold uncertainty, [llength $sram_inputs] SRAM inputs with a slew bound of 0.35 ns."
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
