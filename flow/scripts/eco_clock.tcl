# Clock tree balancing again, on sign-off's extraction of the first routed layout
# The tree stage balances its groups on the placement estimate, which misjudges a group's arrival by
# -0.19 to +0.03 ns once the clock nets are routed (route 9: 0.56 ns of sys_clk skew on the estimate,
# 0.84 ns extracted), while routing the whole design again moves a sink's extracted arrival by less than
# 0.02 ns (route 9 against route 9 patch, 5th to 95th percentile). The groups that took the balancing's
# delay buffers are found again here: each load of the port runs, the root buffers, the trunk and the
# fanout buffers, through the chain of delay buffers in front of it. A chain in front of a root or trunk
# buffer, which the tree stage shares among the groups below it, stays as it is. Each group's arrivals
# are read with the extraction, and the checks of the tree stage (flow/scripts/clock_tree_balance.tcl)
# are applied again: a group later than the latest arrival that its domain could have without its own
# delay buffers is brought back to it, and one whose earliest arrival is more than CLOCK_SKEW_WINDOW
# before it is brought into that window. Buffers come out of a chain or go in, and a new buffer of the
# larger size gives the fine step (eco_clock_plan). The macros follow their read registers
# (CLOCK_MACRO_LEAD ns ahead, never behind), cfg_clk_out the mean arrival of the cfg registers, and the
# scan inputs of the cfg and line muxes the offsets that the tree stage sets; cfg_clk is held no earlier
# than sys_clk.
# The shared chains, in front of a root or trunk buffer, a branch gate or the divider, are trimmed too,
# from the top down, where every group below them is later than its domain's goal (ECO_CLOCK_GOAL ns) even
# with its own chain taken out. On route 18 the tree stage's estimate put the framer branch, the free
# cluster and the cfg tree 0.24 to 0.30 ns earlier than sign-off's extraction of the routed layout, while
# the DBA and tables branches came within 0.03 ns; the sys target then rose to 3.211 ns from shared chains
# alone, over the 3.0 ns insertion limit, although the sys groups could reach 2.863 ns without their delay
# buffers. A domain's target is now its goal, or the latest arrival that its groups could reach without any
# delay buffer that the ECO may take out, if that is later; never later than the old target.
# The caller has read the extraction, started the incremental global route and legalized the placement.
# Nets that change here are routed again by the incremental global route and estimated from it.

set eco_clock_cell $::env(CLOCK_BALANCE_CELL)
set eco_clock_fine_cell $::env(ECO_CLOCK_FINE_CELL)
set eco_clock_add_step $::env(ECO_CLOCK_STEP)
set eco_clock_fine_step $::env(ECO_CLOCK_FINE)
set eco_clock_lead $::env(CLOCK_MACRO_LEAD)
# A macro stays at least this far (ns) ahead of its earliest read register
set eco_clock_margin 0.02

# Earliest and latest arrival (ns) of a rising edge at a pin over the functional clocks at the slow
# corner: {early late clock}. The caller updates the timing first (eco_clock_update).
# Only the late arrival is read. In a session with both corners the timer's early arrivals of a generated
# clock mix the corners (cfg_clk's were 0.56 ns short on route 13), so the early one is the late one
# scaled by 0.95 / 1.05, as the clock check derates it.
proc eco_clock_arrival { pin } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] || $clock == "scan_clk" } {
      continue
    }
    set time [expr { ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9 }]
    if { $found == {} || $time > [lindex $found 1] } {
      set found [list [expr { $time * 0.95 / 1.05 }] $time $clock]
    }
  }
  $paths finish
  return $found
}

# Arrival of scan_clk at a pin (latest), for the cfg mux's scan input
proc eco_clock_scan_arrival { pin } {
  set time {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ slow \S+ scan_clk \^ \(clock prop\)} [$path tag]] } {
      set time [expr { ([$path arrival] - [[sta::find_clock scan_clk] time rise]) * 1e9 }]
    }
  }
  $paths finish
  return $time
}

# Arrivals are read from the timing graph, which a worst-slack query brings up to date
# The global-route stage locks the tree's cells (grt_ndr.tcl), so that legalisation after a repair moves
# none of them. A cell that this step moves, resizes or removes is placed again first.
proc eco_clock_unlock { names } {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
}

proc eco_clock_update { } {
  report_worst_slack -max
}

# Changed nets: routed again by the incremental global route and estimated from it, in place of the
# extraction, which no longer fits them
proc eco_clock_refresh { names } {
  if { [llength $names] == 0 } {
    eco_clock_update
    return
  }
  global_route -end_incremental
  foreach name [lsort -unique $names] {
    est::estimate_parasitic_net [get_nets $name]
  }
  sta::delays_invalid
  global_route -start_incremental
  eco_clock_update
}

# The nets that a group's chain of delay buffers drives, from the group pin up. The trunk's net above
# the chain keeps its extraction: only one of its loads moves, by a few microns.
proc eco_clock_chain_nets { pin } {
  set block [ord::get_db_block]
  set net [[$block findITerm $pin] getNet]
  set names {}
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match clk_delay* [[$driver getInst] getName]] } {
      break
    }
    lappend names [$net getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $names
}

proc eco_clock_output { inst } {
  foreach name {X GCLK} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return {}
}

proc eco_clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# The tree above the groups: port runs, root and trunk buffers, the root's muxes and branch gates, and
# a slew buffer (flow/scripts/eco_slew.tcl) that the tree above drives. A slew buffer inside a group (below
# a root delay chain, say) belongs to that group, whose chain delays it too.
proc eco_clock_is_trunk { inst } {
  set name [$inst getName]
  if { [string match clk_pin_slew* $name] } {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    return [expr { $driver == "NULL" || [eco_clock_is_trunk [$driver getInst]] }]
  }
  expr { [regexp {^clk_(port|root|trunk)_} $name] || [regexp {^u_clk\..*u_(mux|icg)$} $name] }
}

# Register and macro clock pins below a group pin, through buffers and clock gates
proc eco_clock_sinks { iterm } {
  set inst [$iterm getInst]
  set net [eco_clock_output $inst]
  if { [[$inst getMaster] isBlock] || $net == {} } {
    return [list $iterm]
  }
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach load [eco_clock_loads $net] {
      set inst [$load getInst]
      set output [eco_clock_output $inst]
      set pin [[$load getMTerm] getName]
      if { [[$inst getMaster] isBlock] || $output == {} } {
        if { $pin ni {GATE D SCD SCE RESET_B} } {
          lappend sinks $load
        }
      } elseif { $pin ne "GATE" && ![eco_clock_is_trunk $inst] } {
        lappend nets $output
      }
    }
  }
  return $sinks
}

# Groups: {pin kind chain}, the chain from the top down
proc eco_clock_groups { } {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if { ![eco_clock_is_trunk $inst] } {
      continue
    }
    set net [eco_clock_output $inst]
    if { $net == {} } {
      continue
    }
    foreach load [eco_clock_loads $net] {
      set chain {}
      while { [string match clk_delay* [[$load getInst] getName]] } {
        lappend chain [[$load getInst] getName]
        set next [eco_clock_loads [eco_clock_output [$load getInst]]]
        if { [llength $next] != 1 } {
          utl::error FLW 986 "Clock ECO: delay buffer [[$load getInst] getName] drives [llength $next] loads."
        }
        set load [lindex $next 0]
      }
      set ginst [$load getInst]
      set name [$ginst getName]
      # A chain in front of a root or trunk buffer belongs to the tree above the groups
      if { [eco_clock_is_trunk $ginst] } {
        if { [$load getName] in {u_clk.u_cfg_mux.u_mux/A1 u_clk.u_line_ctrl.u_root_mux.u_mux/A1} } {
          lappend groups [list [$load getName] scan $chain]
        }
        continue
      }
      if { [regexp {^clk_pad_root} $name] } {
        set kind root
      } elseif { [regexp {^clk_pad_divider} $name] } {
        set kind divider
      } elseif { [regexp {^clk_pad_cfg_clk_out} $name] } {
        set kind port
      } elseif { [regexp {^clk_macro_} $name] || [[$ginst getMaster] isBlock] } {
        set kind macro
      } elseif { [regexp {^clk_tap_} $name] } {
        set kind tap
      } elseif { [[$ginst getMaster] getName] eq $::env(CLOCK_GATE_CELL) } {
        set kind gate
      } else {
        set kind register
      }
      lappend groups [list [$load getName] $kind $chain]
    }
  }
  return $groups
}

# How to move a group by gap ns: {remove R add A upsize U shift S}. R buffers come out of its chain, each
# worth the chain's mean delay, or A new ones go in (ECO_CLOCK_STEP each); U of the new ones are
# ECO_CLOCK_FINE_CELL, ECO_CLOCK_FINE later each. A chain's own buffer is never made larger: it often drives
# the long wire to its group, and on route 17's global route the larger cell moved such a group 0.10 to
# 0.17 ns earlier instead of 0.025 ns later. The plan closest to the gap wins, and of
# those within 5 ps of each other the one with the fewest changes. With a limit, no plan moves the group
# further than that.
proc eco_clock_has_delay_cell { chain } {
  foreach name $chain {
    if { [[[[ord::get_db_block] findInst $name] getMaster] getName] eq $::env(CLOCK_DELAY_CELL) } {
      return 1
    }
  }
  return 0
}

proc eco_clock_plan { record gap { limit {} } { lowest {} } } {
  set length [llength [dict get $record chain]]
  # A chain with delay cells (the trees that run on every edge) is left as it is, because taking out or
  # resizing one of its cells would move the group by about 0.6 ns; such a group only gets new buffers.
  if { [eco_clock_has_delay_cell [dict get $record chain]] } {
    set length 0
  }
  set per [expr { $length ? [dict get $record chain_delay] / $length : 0.0 }]
  set most [expr { $gap > 0 ? int(ceil($gap / $::eco_clock_add_step)) + 1 : 0 }]
  set best {}
  for { set remove 0 } { $remove <= $length } { incr remove } {
    for { set add 0 } { $add <= ($remove ? 0 : $most) } { incr add } {
      for { set upsize 0 } { $upsize <= $add } { incr upsize } {
        set moved [expr { -$remove * $per + $add * $::eco_clock_add_step + $upsize * $::eco_clock_fine_step }]
        if { $limit != {} && $moved > $limit } {
          continue
        }
        set error [expr { abs($moved - $gap) }]
        set cost [expr { $remove + $add + $upsize }]
        if { $best == {} || $error < [lindex $best 0] - 0.005 ||
             ($error <= [lindex $best 0] + 0.005 && $cost < [lindex $best 1]) } {
          set best [list $error $cost [dict create remove $remove add $add upsize $upsize shift $moved]]
        }
      }
    }
  }
  # A late group with a lowest move goes to the plan closest to its target that ends at or before it and no
  # earlier than its window allows. Without this rule route 19's free cluster stayed 0.073 ns late, because
  # its own buffer (0.211 ns) overshot the gap by more than that.
  if { $lowest != {} && $gap < 0 } {
    set under {}
    for { set remove 1 } { $remove <= $length } { incr remove } {
      set moved [expr { -$remove * $per }]
      if { $moved <= $gap + 0.005 && $moved >= $lowest } {
        set under [dict create remove $remove add 0 upsize 0 shift $moved]
        break
      }
    }
    if { $under != {} } {
      return $under
    }
  }
  if { $best == {} } {
    utl::warn FLW 998 "Clock ECO: no plan keeps [dict get $record pin] within [format %.3f $limit] ns, its whole chain comes out."
    return [dict create remove $length add 0 upsize 0 shift [expr { -$length * $per }]]
  }
  return [lindex $best 2]
}

# Delay buffers in series in front of a pin
proc eco_clock_add { pin count { cell {} } } {
  if { $cell == {} } {
    set cell $::eco_clock_cell
  }
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] - x y
  set dbu [$block getDbUnitsPerMicron]
  for { set i 0 } { $i < $count } { incr i } {
    set inst [insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [sta::find_pin $pin] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clk_delay_eco -net_name clk_delay_eco_net]
    set dbinst [$block findInst [get_full_name $inst]]
    $dbinst setSourceType NETLIST
    [[$dbinst findITerm X] getNet] setSigType CLOCK
  }
}

# Clock pins of the registers on the read data of a macro's clock pins
proc eco_clock_read_registers { sinks } {
  set block [ord::get_db_block]
  set pins {}
  foreach sink $sinks {
    set macro [[$block findITerm $sink] getInst]
    set port [string index [[[$block findITerm $sink] getMTerm] getName] 0]
    foreach dout [$macro getITerms] {
      if { ![string match ${port}_DOUT* [[$dout getMTerm] getName]] || [$dout getNet] == "NULL" } {
        continue
      }
      foreach load [eco_clock_loads [$dout getNet]] {
        set clk [[$load getInst] findITerm CLK]
        if { $clk != "NULL" } {
          lappend pins [$clk getName]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Clock arrivals of a set of pins: {count early late} with the earliest and latest
proc eco_clock_span { pins } {
  set early {}
  set late {}
  foreach pin $pins {
    set times [eco_clock_arrival [sta::find_pin $pin]]
    if { $times == {} } {
      continue
    }
    lassign $times e l
    set early [expr { $early == {} ? $e : min($early, $e) }]
    set late [expr { $late == {} ? $l : max($late, $l) }]
  }
  return [list $early $late]
}

# The pin through which a tree cell takes its clock: a buffer's input, a gate's clock, a mux's
# functional input
proc eco_clock_input { inst } {
  foreach name {A CLK A0} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return {}
}

# The delay buffers in series in front of a pin, from the top down
proc eco_clock_chain_above { iterm } {
  set chain {}
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" || ![string match clk_delay* [[$driver getInst] getName]] } {
      break
    }
    set chain [linsert $chain 0 [[$driver getInst] getName]]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

# Shared chains: {key chain}, for each root or trunk buffer, branch gate or root mux with delay buffers in
# front of its clock input, keyed by its name
proc eco_clock_shared_chains { } {
  set chains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![eco_clock_is_trunk $inst] } {
      continue
    }
    set iterm [eco_clock_input $inst]
    if { $iterm == {} } {
      continue
    }
    set chain [eco_clock_chain_above $iterm]
    if { [llength $chain] } {
      dict set chains [$inst getName] $chain
    }
  }
  return $chains
}

# The tree cells above a group, from the bottom up, through the shared chains; "divider" where the walk
# reaches the cfg_clk divider, whose own chain every cfg_clk group shares
proc eco_clock_ancestors { pin chain } {
  set block [ord::get_db_block]
  set iterm [$block findITerm [expr { [llength $chain] ? "[lindex $chain 0]/A" : $pin }]]
  set found {}
  while { [$iterm getNet] != "NULL" } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    while { [string match clk_delay* [$inst getName]] } {
      set next [[[$inst findITerm A] getNet] getFirstOutput]
      if { $next == "NULL" } {
        return $found
      }
      set inst [$next getInst]
    }
    # The divider, and the pad buffer that clocks it, lead on to the sys tree above them
    if { [regexp {^u_clk\.divider} [$inst getName]] } {
      lappend found divider
    } elseif { [regexp {^clk_pad_divider} [$inst getName]] } {
    } elseif { [eco_clock_is_trunk $inst] } {
      lappend found [$inst getName]
    } else {
      break
    }
    set iterm [eco_clock_input $inst]
    if { $iterm == {} } {
      break
    }
  }
  return $found
}

# Each buffer's own delay in a chain, {name delay}, and whether the ECO may take it out: only the
# balancing cell and the ECO's fine cell, never a delay cell
proc eco_clock_chain_delays { chain } {
  set out {}
  foreach name $chain {
    set top [lindex [eco_clock_arrival [sta::find_pin $name/A]] 1]
    set bottom [lindex [eco_clock_arrival [sta::find_pin $name/X]] 1]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set removable [expr { [$master getName] in [list $::env(CLOCK_BALANCE_CELL) $::env(ECO_CLOCK_FINE_CELL)] }]
    if { $top == {} || $bottom == {} } {
      set removable 0
      set delay 0.0
    } else {
      set delay [expr { $bottom - $top }]
    }
    lappend out [list $name $delay $removable]
  }
  return $out
}

# Before the balancing: the root buffer that a branch gate drives alone moves beside the gate, tree cells
# above late groups are sized for their extracted load, and a late group's leaf tree of two levels for
# eight sinks or fewer loses its lower level.
# On route 18's extraction of the base layout the cfg root gate (sg13g2_slgcp_1) drove its root buffer
# (sg13g2_buf_16) 92 um away in 0.385 ns, against 0.23 ns for a sys branch gate with 0.02 pF, and every
# cfg_clk register came after it. The latest cfg group, eight registers below one unit gate, took two
# levels of sg13g2_buf_16 leaf buffers (0.33 ns) where the upper one can drive the eight itself; with the
# divider's chain out, that group alone put the cfg_clk target at 3.032 ns, over the insertion limit.
proc eco_clock_restructure { goal } {
  set block [ord::get_db_block]
  eco_clock_update
  set nets {}
  set moved 0
  foreach inst [$block getInsts] {
    if { ![regexp {^u_clk\..*u_icg$} [$inst getName]] } {
      continue
    }
    set net [eco_clock_output $inst]
    if { $net == {} } {
      continue
    }
    set loads [eco_clock_loads $net]
    if { [llength $loads] != 1 } {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if { ![regexp {^clk_root_} [$root getName]] } {
      continue
    }
    lassign [$inst getLocation] gx gy
    lassign [$root getLocation] rx ry
    set distance [expr { (abs($gx - $rx) + abs($gy - $ry)) / double([$block getDbUnitsPerMicron]) }]
    if { $distance < 20 } {
      continue
    }
    eco_clock_unlock [list [$root getName]]
    $root setLocation [expr { $gx + [[$inst getMaster] getWidth] }] $gy
    lappend nets [$net getName] [[eco_clock_output $root] getName]
    incr moved
    utl::info FLW 989 [format "Clock ECO: root buffer %s moved %.0f um, beside its gate %s." [$root getName] $distance [$inst getName]]
  }

  # Roots and trunk repeaters above a group later than the goal, resized for their extracted load by the
  # tree stage's own table (CLOCK_IDLE_SIZES), which it applies to the placement estimate. On route 19 the
  # sys root buffer in front of the branch gates, sg13g2_buf_4 for up to 0.08 pF, drove 0.064 pF on that
  # estimate and 0.083 pF extracted, in 0.27 ns, ahead of every sys group. The nets keep their wires, so
  # they keep the extraction.
  eco_clock_update
  set above_late [dict create]
  foreach group [eco_clock_groups] {
    lassign $group pin kind chain
    if { $kind in {scan port divider} } {
      continue
    }
    set late [lindex [eco_clock_span [lmap sink [eco_clock_sinks [$block findITerm $pin]] { $sink getName }]] 1]
    if { $late != {} && $late > $goal } {
      foreach name [eco_clock_ancestors $pin $chain] {
        dict set above_late $name 1
      }
    }
  }
  set sizes $::env(CLOCK_IDLE_SIZES)
  set resized 0
  foreach name [dict keys $above_late] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if { $index < 0 || $index % 2 } {
      continue
    }
    set load [expr { [[[sta::find_pin $name/X] net] capacitance [sta::find_scene slow] max] * 1e12 }]
    if { $load <= [lindex $sizes [expr { $index + 1 }]] } {
      continue
    }
    set cell sg13g2_buf_16
    foreach {size range} $sizes {
      if { $load <= $range } {
        set cell $size
        break
      }
    }
    utl::info FLW 987 [format "Clock ECO: %s from %s to %s for %.3f pF on the extraction." $name \
      [[$inst getMaster] getName] $cell $load]
    eco_clock_unlock [list $name]
    $inst swapMaster [[ord::get_db] findMaster $cell]
    incr resized
  }
  if { $resized } {
    eco_clock_update
  }

  set tops {}
  set lower {}
  foreach group [eco_clock_groups] {
    lassign $group pin kind chain
    if { $kind ni {gate tap} } {
      continue
    }
    set iterm [$block findITerm $pin]
    set sinks [lmap sink [eco_clock_sinks $iterm] { $sink getName }]
    if { [llength $sinks] == 0 || [llength $sinks] > 8 } {
      continue
    }
    set late [lindex [eco_clock_span $sinks] 1]
    if { $late == {} || $late <= $goal } {
      continue
    }
    set loads [eco_clock_loads [eco_clock_output [$iterm getInst]]]
    if { [llength $loads] != 1 } {
      continue
    }
    set top [[lindex $loads 0] getInst]
    set top_net [eco_clock_output $top]
    if { [[$top getMaster] isBlock] || $top_net == {} || [eco_clock_is_trunk $top] || [string match clk_delay* [$top getName]] } {
      continue
    }
    set below {}
    set ok 1
    foreach load [eco_clock_loads $top_net] {
      set inst [$load getInst]
      set output [eco_clock_output $inst]
      if { $output == {} || [[$inst getMaster] isBlock] } {
        continue
      }
      foreach next [eco_clock_loads $output] {
        if { [eco_clock_output [$next getInst]] != {} && ![[[$next getInst] getMaster] isBlock] } {
          set ok 0
        }
      }
      lappend below [$inst getName]
    }
    if { $ok && [llength $below] } {
      lappend lower {*}$below
      lappend tops [$top getName]
    }
  }
  if { [llength $lower] } {
    eco_clock_unlock $lower
    remove_buffers {*}$lower
  }
  detailed_placement
  foreach name $tops {
    lappend nets [[eco_clock_output [$block findInst $name]] getName]
  }
  eco_clock_refresh $nets
  utl::info FLW 990 "Clock ECO: [llength $lower] leaf buffers taken out below [llength $tops] groups later than $goal ns; $moved root buffers moved, $resized resized."
}

proc eco_clock_rebalance { } {
  set block [ord::get_db_block]
  eco_clock_update

  # Groups and their arrivals
  set groups [eco_clock_groups]
  set step_sum 0.0
  set step_count 0
  set records {}
  foreach group $groups {
    lassign $group pin kind chain
    if { $kind eq "scan" } {
      continue
    }
    set iterm [$block findITerm $pin]
    if { $kind eq "port" } {
      set sinks [list [sta::get_port_pin [get_ports cfg_clk_out]]]
      set times [eco_clock_arrival [lindex $sinks 0]]
      lassign $times early late clock
      set sink_names {}
    } else {
      set sink_names [lmap sink [eco_clock_sinks $iterm] { $sink getName }]
      lassign [eco_clock_span $sink_names] early late
      set clock [lindex [eco_clock_arrival [sta::find_pin $pin]] 2]
    }
    if { $late == {} } {
      continue
    }
    # What the chain adds: from the first delay buffer's input to the group pin
    set chain_delay 0.0
    if { [llength $chain] } {
      set top [lindex [eco_clock_arrival [sta::find_pin [lindex $chain 0]/A]] 1]
      set bottom [lindex [eco_clock_arrival [sta::find_pin $pin]] 1]
      set chain_delay [expr { $bottom - $top }]
    }
    # A chain with delay cells stays (eco_clock_plan), so its group cannot come earlier than it is
    set natural [expr { $late - $chain_delay }]
    if { [llength $chain] && [eco_clock_has_delay_cell $chain] } {
      set natural $late
    } elseif { [llength $chain] } {
      set step_sum [expr { $step_sum + $chain_delay }]
      incr step_count [llength $chain]
    }
    lappend records [dict create pin $pin kind $kind chain $chain clock $clock early $early late $late \
      natural $natural chain_delay $chain_delay sinks $sink_names]
  }
  set owner [dict create]
  foreach record $records {
    foreach sink [dict get $record sinks] {
      if { [dict exists $owner $sink] } {
        utl::error FLW 997 "Clock ECO: $sink is below both [dict get $owner $sink] and [dict get $record pin]."
      }
      dict set owner $sink [dict get $record pin]
    }
  }
  if { $step_count == 0 } {
    utl::error FLW 994 "Clock ECO: no delay buffers found in the tree."
  }
  set step [expr { $step_sum / $step_count }]

  # Targets: the latest arrival that each domain's registers, gates and taps could have without their own
  # delay buffers, and cfg_clk no earlier than sys_clk
  set natural [dict create]
  foreach record $records {
    if { [dict get $record kind] in {macro port divider} } {
      continue
    }
    set clock [dict get $record clock]
    set value [dict get $record natural]
    if { ![dict exists $natural $clock] || $value > [dict get $natural $clock] } {
      dict set natural $clock $value
    }
  }
  foreach clock {sys_clk line_clk cfg_clk} {
    if { ![dict exists $natural $clock] } {
      utl::error FLW 995 "Clock ECO: no group of $clock."
    }
  }
  # Shared chains, the divider's among them, with each buffer's delay
  set shared [dict create]
  dict for {key chain} [eco_clock_shared_chains] {
    dict set shared $key [eco_clock_chain_delays $chain]
  }
  foreach record $records {
    if { [dict get $record kind] eq "divider" && [llength [dict get $record chain]] } {
      dict set shared divider [eco_clock_chain_delays [dict get $record chain]]
    }
  }
  set shared_room [dict create]
  dict for {key delays} $shared {
    set sum 0.0
    foreach entry $delays {
      if { [lindex $entry 2] } {
        set sum [expr { $sum + [lindex $entry 1] }]
      }
    }
    dict set shared_room $key $sum
  }
  # Each group's shared chains above it, and the latest arrival that each domain's groups could reach
  # with their own chains and the shared ones above them taken out as far as the ECO may
  set hard [dict create]
  set updated {}
  foreach record $records {
    set above [lmap key [eco_clock_ancestors [dict get $record pin] [dict get $record chain]] {
      if { ![dict exists $shared $key] } { continue }
      set key
    }]
    dict set record above $above
    set own [expr { [llength [dict get $record chain]] && ![eco_clock_has_delay_cell [dict get $record chain]] ?
                    [dict get $record chain_delay] : 0.0 }]
    dict set record own $own
    lappend updated $record
    if { [dict get $record kind] in {macro port divider} } {
      continue
    }
    set value [expr { [dict get $record late] - $own }]
    foreach key $above {
      set value [expr { $value - [dict get $shared_room $key] }]
    }
    set clock [dict get $record clock]
    if { ![dict exists $hard $clock] || $value > [dict get $hard $clock] } {
      dict set hard $clock $value
    }
  }
  set records $updated

  set insertion_goal [expr { [info exists ::env(ECO_CLOCK_GOAL)] ? $::env(ECO_CLOCK_GOAL) : 1e9 }]
  # A target past ECO_CLOCK_LIMIT is held there. On route 19 the framer's unit gates reached 3.001 ns on the
  # extraction with no delay buffer above them, the balancing raised every sys and cfg group towards that,
  # and the final layout read sys_clk at 3.117 and cfg_clk at 3.131 ns. Groups that cannot come back to the
  # limit now stay late on their own.
  set insertion_limit [expr { [info exists ::env(ECO_CLOCK_LIMIT)] ? $::env(ECO_CLOCK_LIMIT) : 1e9 }]
  set target [dict create]
  foreach clock {sys_clk line_clk cfg_clk} {
    dict set target $clock [expr { min(max([dict get $hard $clock], min([dict get $natural $clock], $insertion_goal)), $insertion_limit) }]
  }
  dict set target cfg_clk [expr { max([dict get $target cfg_clk], [dict get $target sys_clk]) }]
  utl::info FLW 981 [format "Clock ECO: targets sys %.3f, line %.3f, cfg %.3f ns (without the shared chains' buffers at least %.3f, %.3f, %.3f; with them %.3f, %.3f, %.3f); the chains' buffers take %.3f ns each on average." \
    [dict get $target sys_clk] [dict get $target line_clk] [dict get $target cfg_clk] \
    [dict get $hard sys_clk] [dict get $hard line_clk] [dict get $hard cfg_clk] \
    [dict get $natural sys_clk] [dict get $natural line_clk] [dict get $natural cfg_clk] $step]

  # Shared chains from the top down: buffers come out from the bottom of a chain until every group below
  # it, with its own chain out, is back at its target, or the chain has no removable buffer left
  set depth [dict create]
  foreach record $records {
    set above [dict get $record above]
    set count [llength $above]
    for { set i 0 } { $i < $count } { incr i } {
      dict set depth [lindex $above $i] [expr { $count - 1 - $i }]
    }
  }
  set preshift [dict create]
  foreach record $records {
    dict set preshift [dict get $record pin] 0.0
  }
  set shared_removed {}
  set shared_nets {}
  foreach key [lsort -command { apply {{a b} { expr { [dict get $::eco_clock_depth $a] - [dict get $::eco_clock_depth $b] }}} } \
                 [set ::eco_clock_depth $depth; dict keys $depth]] {
    set excess {}
    foreach record $records {
      if { [dict get $record kind] in {macro port divider} || $key ni [dict get $record above] } {
        continue
      }
      set value [expr { [dict get $record late] + [dict get $preshift [dict get $record pin]] - [dict get $record own] \
                        - [dict get $target [dict get $record clock]] }]
      set excess [expr { $excess == {} ? $value : max($excess, $value) }]
    }
    if { $excess == {} || $excess <= 0.01 } {
      continue
    }
    set saved 0.0
    set out {}
    foreach entry [lreverse [dict get $shared $key]] {
      if { $saved >= $excess - 0.01 } {
        break
      }
      lassign $entry name delay removable
      if { $removable } {
        lappend out $name
        set saved [expr { $saved + $delay }]
      }
    }
    if { [llength $out] == 0 } {
      continue
    }
    lappend shared_removed {*}$out
    lappend shared_nets $key
    foreach record $records {
      if { $key in [dict get $record above] } {
        dict set preshift [dict get $record pin] [expr { [dict get $preshift [dict get $record pin]] - $saved }]
      }
    }
    utl::info FLW 988 [format "Clock ECO: %d of %d buffers out of the shared chain in front of %s, %.3f ns earlier (%.3f ns wanted)." \
      [llength $out] [llength [dict get $shared $key]] $key $saved $excess]
  }
  # The groups' arrivals as the shared chains leave them; an early arrival moves by 0.95 of a late one
  set updated {}
  foreach record $records {
    set moved [dict get $preshift [dict get $record pin]]
    dict set record late [expr { [dict get $record late] + $moved }]
    dict set record early [expr { [dict get $record early] + $moved * 0.95 / 1.05 }]
    dict set record preshift $moved
    lappend updated $record
  }
  set records $updated

  # Register, gate, tap and controller groups: back to the target where later, into the window where
  # earlier. A delay buffer moves the early arrival by 0.95 of its late delay.
  # A group with a macro's read registers keeps CLOCK_MACRO_LEAD more inside the window, so that the macro,
  # that far ahead of them, is inside it too (the clock check counts the macros' clock pins); without it,
  # route 18 patch had 0.626 ns of sys_clk skew from a map macro to the latest register.
  set window $::env(CLOCK_SKEW_WINDOW)
  set readers [dict create]
  foreach record $records {
    if { [dict get $record kind] eq "macro" } {
      foreach clk [eco_clock_read_registers [dict get $record sinks]] {
        dict set readers $clk 1
      }
    }
  }
  set shift [dict create]
  set changes {}
  foreach record $records {
    set kind [dict get $record kind]
    if { $kind in {macro port divider} } {
      continue
    }
    set goal [dict get $target [dict get $record clock]]
    set floor [expr { $goal - $window }]
    foreach sink [dict get $record sinks] {
      if { [dict exists $readers $sink] } {
        set floor [expr { $floor + $::eco_clock_lead }]
        break
      }
    }
    set limit {}
    set lowest {}
    if { [dict get $record late] > $goal } {
      set gap [expr { $goal - [dict get $record late] }]
      set lowest [expr { ($floor - [dict get $record early]) / 0.95 }]
    } else {
      set gap [expr { max(($floor - [dict get $record early]) / 0.95, 0.0) }]
      set limit [expr { $goal - [dict get $record late] }]
    }
    set plan [eco_clock_plan $record $gap $limit $lowest]
    lappend changes [list $record $plan]
    foreach sink [dict get $record sinks] {
      dict set shift $sink [expr { [dict get $record preshift] + [dict get $plan shift] }]
    }
  }

  # Macros: CLOCK_MACRO_LEAD ahead of the earliest of their read registers after the shifts above,
  # and never behind them
  foreach record $records {
    if { [dict get $record kind] ne "macro" } {
      continue
    }
    set registers_late {}
    foreach clk [eco_clock_read_registers [dict get $record sinks]] {
      set late [lindex [eco_clock_arrival [sta::find_pin $clk]] 1]
      set moved [expr { [dict exists $shift $clk] ? [dict get $shift $clk] : 0.0 }]
      set late [expr { $late + $moved }]
      set registers_late [expr { $registers_late == {} ? $late : min($registers_late, $late) }]
    }
    if { $registers_late == {} } {
      # A macro whose outputs drive no register (a write port alone) follows its domain
      set goal [expr { [dict get $target [dict get $record clock]] - $::eco_clock_lead }]
      set plan [eco_clock_plan $record [expr { $goal - [dict get $record late] }]]
    } else {
      set goal [expr { $registers_late - $::eco_clock_lead }]
      set plan [eco_clock_plan $record [expr { $goal - [dict get $record late] }] \
        [expr { $registers_late - $::eco_clock_margin - [dict get $record late] }]]
    }
    lappend changes [list $record $plan]
  }

  # cfg_clk_out at the mean arrival of the cfg registers after the shifts
  set sum 0.0
  set count_cfg 0
  foreach record $records {
    if { [dict get $record clock] ne "cfg_clk" || [dict get $record kind] in {macro port divider} } {
      continue
    }
    foreach sink [dict get $record sinks] {
      set late [lindex [eco_clock_arrival [sta::find_pin $sink]] 1]
      if { $late == {} } {
        continue
      }
      set sum [expr { $sum + $late + [dict get $shift $sink] }]
      incr count_cfg
    }
  }
  set cfg_mean [expr { $sum / $count_cfg }]
  foreach record $records {
    if { [dict get $record kind] eq "port" } {
      lappend changes [list $record [eco_clock_plan $record [expr { $cfg_mean - [dict get $record late] }]]]
      utl::info FLW 982 [format "Clock ECO: cfg_clk_out at %.3f ns, the cfg registers' mean at %.3f ns." \
        [dict get $record late] $cfg_mean]
    }
  }

  # Apply: buffers out of a chain from its bottom, and new ones in front of the group pin
  set added 0
  set removed {}
  foreach change $changes {
    lassign $change record plan
    set chain [dict get $record chain]
    set upsize [dict get $plan upsize]
    set add [dict get $plan add]
    if { $add > 0 } {
      eco_clock_add [dict get $record pin] [expr { $add - $upsize }] $::eco_clock_cell
      eco_clock_add [dict get $record pin] $upsize $::eco_clock_fine_cell
      incr added $add
    }
    set keep [expr { [llength $chain] - [dict get $plan remove] }]
    lappend removed {*}[lrange $chain $keep end]
  }
  lappend removed {*}$shared_removed
  if { [llength $removed] } {
    eco_clock_unlock $removed
    remove_buffers {*}$removed
  }
  detailed_placement
  set nets {}
  # The net into each trimmed shared chain's cell now runs from the cell above
  foreach key $shared_nets {
    if { $key eq "divider" } {
      foreach record $records {
        if { [dict get $record kind] eq "divider" } {
          lappend nets [[[$block findITerm [dict get $record pin]] getNet] getName]
        }
      }
    } else {
      lappend nets [[[eco_clock_input [$block findInst $key]] getNet] getName]
    }
  }
  foreach change $changes {
    lassign $change record plan
    if { [dict get $plan remove] || [dict get $plan add] } {
      lappend nets {*}[eco_clock_chain_nets [dict get $record pin]]
    }
  }
  eco_clock_refresh $nets
  utl::info FLW 983 "Clock ECO: [llength $changes] groups, $added delay buffers added, [llength $removed] taken out ([llength $shared_removed] of them from shared chains)."

  # What the estimate now gives, by clock, over the groups' sinks
  foreach clock {sys_clk line_clk cfg_clk} {
    set pins {}
    foreach record $records {
      if { [dict get $record clock] eq $clock && [dict get $record kind] ni {port divider} } {
        lappend pins {*}[dict get $record sinks]
      }
    }
    lassign [eco_clock_span $pins] early late
    utl::info FLW 985 [format "Clock ECO: %s over %d sinks, latest %.3f ns, skew %.3f ns after the changes." \
      $clock [llength $pins] $late [expr { $late - $early }]]
  }

  # Each group's planned and estimated arrivals, for the run record
  if { [info exists ::env(REPORTS_DIR)] } {
    set file [open $::env(REPORTS_DIR)/eco_clock_groups.rpt w]
    puts $file "# Clock ECO groups: pin kind clock, early and late before, shift of the shared chains and of the plan, planned late, estimated early and late after (ns)"
    foreach change $changes {
      lassign $change record plan
      lassign [eco_clock_span [dict get $record sinks]] early late
      if { $late == {} } {
        continue
      }
      set before [expr { [dict get $record late] - [dict get $record preshift] }]
      puts $file [format "%s %s %s %.3f %.3f %.3f %.3f %.3f %.3f %.3f" [dict get $record pin] [dict get $record kind] \
        [dict get $record clock] [expr { [dict get $record early] - [dict get $record preshift] * 0.95 / 1.05 }] $before \
        [dict get $record preshift] [dict get $plan shift] [expr { [dict get $record late] + [dict get $plan shift] }] $early $late]
    }
    close $file
  }

  # Every macro ahead of its read registers on the estimate
  foreach record $records {
    if { [dict get $record kind] ne "macro" } {
      continue
    }
    set registers [eco_clock_read_registers [dict get $record sinks]]
    if { [llength $registers] == 0 } {
      continue
    }
    set macro_late [lindex [eco_clock_span [dict get $record sinks]] 1]
    set registers_late [tcl::mathfunc::min {*}[lmap pin $registers { lindex [eco_clock_arrival [sta::find_pin $pin]] 1 }]]
    if { $macro_late > $registers_late } {
      utl::warn FLW 999 [format "Clock ECO: %s clocked %.3f ns after its read registers on the estimate." \
        [dict get $record pin] [expr { $macro_late - $registers_late }]]
    }
  }

  # scan_clk at the cfg and line muxes: as far behind the sys mux as their registers trail the sys
  # registers in function, as the tree stage sets it
  set latest [dict create]
  foreach record $records {
    if { [dict get $record kind] in {macro port divider} || [llength [dict get $record sinks]] == 0 } {
      continue
    }
    set clock [dict get $record clock]
    set late [expr { [dict get $record late] + [dict get $shift [lindex [dict get $record sinks] 0]] - [dict get $record preshift] }]
    if { ![dict exists $latest $clock] || $late > [dict get $latest $clock] } {
      dict set latest $clock $late
    }
  }
  set sys_func [lindex [eco_clock_arrival [sta::find_pin u_clk.u_sys_ctrl.u_root_mux.u_mux/X]] 1]
  set sys_scan [eco_clock_scan_arrival [sta::find_pin u_clk.u_sys_ctrl.u_root_mux.u_mux/A1]]
  set line_func [lindex [eco_clock_arrival [sta::find_pin u_clk.u_line_ctrl.u_root_mux.u_mux/X]] 1]
  set cfg_func [lindex [eco_clock_arrival [sta::find_pin u_clk.u_cfg_mux.u_mux/X]] 1]
  foreach {name value} [list sys_func $sys_func sys_scan $sys_scan line_func $line_func cfg_func $cfg_func] {
    if { $value == {} } {
      utl::error FLW 996 "Clock ECO: no clock arrival for $name."
    }
  }
  set scan_chains [dict create]
  foreach group [eco_clock_groups] {
    if { [lindex $group 1] eq "scan" } {
      dict set scan_chains [lindex $group 0] [lindex $group 2]
    }
  }
  foreach {pin offset} [list u_clk.u_cfg_mux.u_mux/A1 [expr { $cfg_func - $sys_func }] \
                          u_clk.u_line_ctrl.u_root_mux.u_mux/A1 \
                          [expr { [dict get $latest sys_clk] - $sys_func - ([dict get $latest line_clk] - $line_func) }]] {
    set scan [eco_clock_scan_arrival [sta::find_pin $pin]]
    if { $scan == {} } {
      utl::error FLW 996 "Clock ECO: no scan_clk arrival at $pin."
    }
    set chain [expr { [dict exists $scan_chains $pin] ? [dict get $scan_chains $pin] : {} }]
    set gap [expr { $offset - ($scan - $sys_scan) }]
    set count [expr { int($gap / $::eco_clock_add_step) }]
    if { $gap < 0 } {
      set count [expr { max(-int(ceil(-$gap / $step)), -[llength $chain]) }]
    }
    if { $count > 0 } {
      eco_clock_add $pin $count
    } elseif { $count < 0 } {
      eco_clock_unlock [lrange [lreverse $chain] 0 [expr { -$count - 1 }]]
      remove_buffers {*}[lrange [lreverse $chain] 0 [expr { -$count - 1 }]]
    }
    if { $count != 0 } {
      detailed_placement
      eco_clock_refresh [eco_clock_chain_nets $pin]
    }
    utl::info FLW 984 [format "Clock ECO: scan_clk at %s %.3f ns behind the sys mux, wanted %.3f ns; %d delay buffers." \
      $pin [expr { $scan - $sys_scan }] $offset $count]
  }
}
