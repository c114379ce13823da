# Clock groups and their arrivals, for comparing the tree's estimates with its extraction
# A group is what the tree's balancing delays as one: each load of a root or trunk buffer (a tap buffer,
# a clock gate, a macro's clock buffer or pin, or a clock controller register), found through the chain
# of delay buffers in front of it. For each group and clock the script writes the chain's length and the
# earliest and latest arrival (ns, slow corner, the constraints' 5% derates) over its sinks: register and
# macro clock pins below it, through buffers and clock gates. Parasitics come from CLOCK_SPEF if given,
# else from the database's global route with the flow's estimates (flow/scripts/set_rc.tcl).
# Environment: CLOCK_ODB, CLOCK_GROUPS (output TSV), CLOCK_SPEF (optional).
# scripts/clock_groups.py compares two such files. This is an analysis, not a check.
set project [file dirname [file dirname [file normalize [info script]]]]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_SPEF)] } {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $project/flow/scripts/set_rc.tcl
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

source $project/flow/scripts/clock_arrivals.tcl
proc is_trunk { inst } {
  regexp {^(clk_trunk_|clk_root_|clk_pad_root)} [$inst getName]
}
proc feeds_trunk { inst } {
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } { return 0 }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_trunk [$iterm getInst]] } { return 1 }
  }
  return 0
}
proc sinks_below { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set out {}
      foreach p {X GCLK} {
        if { [$inst findITerm $p] != "NULL" && [[$inst findITerm $p] getNet] != "NULL" } { set out [[$inst findITerm $p] getNet] }
      }
      if { [[$inst getMaster] isBlock] || $out == {} } {
        if { [[$iterm getMTerm] getName] ni {GATE D SCD SCE RESET_B} } { lappend sinks $iterm }
      } elseif { [[$iterm getMTerm] getName] ne "GATE" } {
        lappend nets $out
      }
    }
  }
  return $sinks
}
# Group pins: loads of root and trunk nets, through their delay chains
set out [open $::env(CLOCK_GROUPS) w]
set count 0
foreach inst [$block getInsts] {
  if { ![is_trunk $inst] } { continue }
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" } { continue }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set load [$iterm getInst]
    # The root's own muxes belong to the trunk, and so does a root gate that starts one (a branch gate or
    # the cfg root gate); antenna diodes are no sinks
    set load_name [string map {\\ {}} [$load getName]]
    if { [is_trunk $load] || [string match u_clk.*u_mux $load_name] || [string match sg13g2_antenna* [[$load getMaster] getName]] } { continue }
    if { [regexp {^u_clk\.(u_cfg_gate|u_(sys|line)_ctrl\.g_branch\[\d+\]\.u_gate)\.u_icg$} $load_name] && [feeds_trunk $load] } { continue }
    set chain 0
    set pin $iterm
    while { [string match clk_delay* [[$pin getInst] getName]] } {
      incr chain
      set next [[[$pin getInst] findITerm X] getNet]
      set loads [lmap i [$next getITerms] { expr { [$i isInputSignal] ? $i : [continue] } }]
      if { [llength $loads] != 1 } { break }
      set pin [lindex $loads 0]
    }
    set ginst [$pin getInst]
    set master [[$ginst getMaster] getName]
    if { [[$ginst getMaster] isBlock] || [$ginst findITerm X] == "NULL" && [$ginst findITerm GCLK] == "NULL" } {
      set sinks [list $pin]
    } else {
      set onet [expr { [$ginst findITerm GCLK] != "NULL" ? [[$ginst findITerm GCLK] getNet] : [[$ginst findITerm X] getNet] }]
      set sinks [sinks_below $onet]
    }
    set per {}
    foreach s $sinks {
      dict for {clk t} [pin_arrivals [sta::find_pin [$s getName]]] {
        if { $clk ni {sys_clk line_clk cfg_clk} } { continue }
        lassign $t e l
        if { ![dict exists $per $clk] } { dict set per $clk [list $e $l 0] }
        lassign [dict get $per $clk] pe pl n
        dict set per $clk [list [expr {min($pe,$e)}] [expr {max($pl,$l)}] [expr {$n+1}]]
      }
    }
    dict for {clk v} $per {
      puts $out "[$pin getName]\t$master\t$chain\t$clk\t[join $v \t]\t[$inst getName]"
    }
    incr count
  }
}
close $out
puts "clock groups: $count written to $::env(CLOCK_GROUPS)"
if { $count == 0 } {
  puts "CLOCK GROUPS: no group found"
  exit 2
}
