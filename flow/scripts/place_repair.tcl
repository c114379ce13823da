# Setup repair of the placed design, in place of the stock post-placement step
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement

# Buffers in series behind a repair buffer
# Rebuffering a two-load net again and again puts one more sg13g2_buf_1 in front of its side load at
# each pass, so the side branch grows into a delay line. Only the first buffer of such a run isolates
# anything; the ones behind it are returned here.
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
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match rebuffer* [$driver getName]] } {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

# Setup, first pass
# Hold is left to the stage after the clock tree. With ideal clocks the hold slacks are not those of the
# built tree, and buffers added for them now only cost setup later.
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -verbose

# Delay lines out, then sizing only
# remove_buffers with no names strips every buffer in the design, so it runs only on a non-empty list.
set chained [chained_repair_buffers]
utl::info FLW 940 "Repair: [llength $chained] repair buffers in series behind another."
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_buffering -verbose
}
utl::info FLW 941 "Repair: [llength [chained_repair_buffers]] repair buffers in series left."

# Legalize
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

source [file dirname [file normalize [info script]]]/global_connect.tcl
write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
