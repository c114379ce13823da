# Balancing and timing repair on the built clock tree
# The port budgets count from the mean clock arrival at the registers once the tree exists, so the
# constraints are read again with ::clock_tree_built set before any repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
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

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
