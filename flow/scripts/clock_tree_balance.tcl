# Clock tree balancing: delay buffers in front of the early taps, gates and controller registers
# Runs on the built tree with propagated clocks and the constraints of the post-tree hook. Every group
# of sinks that the trunk script recorded is brought up to the latest group of its domain.

set block [ord::get_db_block]
set balance_cell $::env(CLOCK_BALANCE_CELL)
set balance_step $::env(CLOCK_BALANCE_STEP)
set macro_lead $::env(CLOCK_MACRO_LEAD)

# Latest arrival (ns) of a rising clock edge at a pin, at the corner that sets the latency
proc clock_late_arrival { pin } {
  set late {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] || $clock == "scan_clk" } {
      continue
    }
    set time [expr { ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9 }]
    if { $late == {} || $time > $late } {
      set late $time
    }
  }
  $paths finish
  return $late
}

# Clock pins of the registers and macros below a net, through buffers and clock gates
proc clock_group_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output {}
      foreach pin {X GCLK} {
        if { [$inst findITerm $pin] != "NULL" && [[$inst findITerm $pin] getNet] != "NULL" } {
          set output [[$inst findITerm $pin] getNet]
        }
      }
      if { [$master isBlock] || $output == {} || [[$iterm getMTerm] getName] == "GATE" } {
        lappend sinks [$iterm getName]
      } else {
        lappend nets $output
      }
    }
  }
  return $sinks
}

# Latest arrival below a group; the arrivals of the cfg registers are kept for the port
proc clock_group_late { group } {
  lassign $group domain kind name pin
  set inst [[ord::get_db_block] findInst $name]
  set net [[$inst findITerm [expr { $kind == "gate" ? "GCLK" : "X" }]] getNet]
  set late {}
  foreach sink [clock_group_sinks $net] {
    set time [clock_late_arrival [sta::find_pin $sink]]
    if { $time == {} } {
      continue
    }
    if { $domain == "cfg" && $kind != "divider" } {
      lappend ::clock_cfg_arrivals $time
    }
    if { $late == {} || $time > $late } {
      set late $time
    }
  }
  return $late
}

# Delay buffers in series in front of one pin
proc clock_delay { pin count } {
  set iterm [[ord::get_db_block] findITerm $pin]
  lassign [$iterm getAvgXY] - x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for { set i 0 } { $i < $count } { incr i } {
    set inst [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [sta::find_pin $pin] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clk_delay -net_name clk_delay_net]
    [[ord::get_db_block] findInst [get_full_name $inst]] setSourceType NETLIST
  }
}

# Fanout limit
# Where the builder's buffers stand far apart it can leave a net with more than 8 loads. Each such net
# gets one buffer for every 8 of its loads, placed among them.
proc clock_split_fanout { net } {
  set loads {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list [$iterm getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    }
  }
  set groups [list $loads]
  while { [tcl::mathfunc::max {*}[lmap group $groups { llength $group }]] > 8 } {
    set split {}
    foreach group $groups {
      if { [llength $group] > 8 } {
        lappend split {*}[clock_bisect $group]
      } else {
        lappend split $group
      }
    }
    set groups $split
  }
  foreach group $groups {
    lassign [clock_centroid $group] x y
    set pins [lmap load $group { sta::find_pin [lindex $load 0] }]
    set inst [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins \
      -location [clock_free_location $x $y] -buffer_name clk_fanout -net_name clk_fanout_net]
    [[ord::get_db_block] findInst [get_full_name $inst]] setSourceType NETLIST
  }
  return [llength $groups]
}

set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [llength [$net getITerms]] <= 9 } {
    continue
  }
  if { [string match clk* [[$driver getInst] getName]] } {
    incr split [clock_split_fanout $net]
  }
}
utl::info FLW 972 "Clock balance: $split buffers added for the fanout limit of 8."

# Long leaf nets
# The builder's leaf buffers can stand far from some of their sinks where a gated branch's registers
# are spread over the die: on route 7 one sg13g2_buf_16 drove four cfg registers up to 377 um away
# over 252 fF of routed wire, and the farthest clock pin had 161 ps of slew at the typical corner
# against sign-off's 150. Sinks farther than CLOCK_LEAF_REACH microns from their leaf buffer move to a
# copy of that buffer, placed among them and driven from the leaf buffer's own input, so that they keep
# the same number of buffers from the root. A copy is made only while the input net keeps 8 loads or fewer.
proc clock_leaf_sinks { net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    # The builder's dummy loads stay with the buffer
    if { [string match clkload* [$inst getName]] } {
      continue
    }
    if { [$inst findITerm X] != "NULL" && [[$inst findITerm X] getNet] != "NULL" } {
      return {}
    }
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list $iterm [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  return $sinks
}

proc clock_leaf_split { net reach index } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  if { $parent == "NULL" } {
    return 0
  }
  lassign [[$net getFirstOutput] getAvgXY] - dx dy
  set dx [expr { $dx / double($dbu) }]
  set dy [expr { $dy / double($dbu) }]
  set far {}
  foreach sink [clock_leaf_sinks $net] {
    set distance [expr { abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy) }]
    if { $distance > $reach } {
      lappend far [list {*}$sink $distance]
    }
  }
  set far [lsort -real -decreasing -index 3 $far]
  set copies 0
  while { [llength $far] } {
    # The sink farthest from the buffer and those within reach of it form one group
    lassign [lindex $far 0] - sx sy
    set group {}
    set rest {}
    foreach sink $far {
      if { abs([lindex $sink 1] - $sx) + abs([lindex $sink 2] - $sy) <= $reach } {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set loads 0
    foreach iterm [$parent getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads >= 8 } {
      break
    }
    set name clk_leaf_${index}_[incr copies]
    set inst [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$inst findITerm A] connect $parent
    [$inst findITerm X] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [clock_centroid $group] x y
    lassign [clock_free_location $x $y] x y
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
    $inst setSourceType NETLIST
  }
  return $copies
}

set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [string match clkbuf_* [[$driver getInst] getName]] && [llength [clock_leaf_sinks $net]] } {
    lappend leaf_nets $net
  }
}
set copies 0
set index 0
foreach net $leaf_nets {
  incr copies [clock_leaf_split $net $::env(CLOCK_LEAF_REACH) [incr index]]
}
utl::info FLW 975 "Clock balance: $copies leaf buffer copies for sinks over $::env(CLOCK_LEAF_REACH) um from their leaf buffer ([llength $leaf_nets] leaf nets)."

# Each pass measures on a legal placement: a chain of delay buffers dropped on one spot spreads out
# when it is legalized, and the wire between them adds delay.
for { set pass 1 } { $pass <= 3 } { incr pass } {
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  set ::clock_cfg_arrivals {}
  set lates {}
  foreach group $::clock_groups {
    lappend lates [clock_group_late $group]
  }

  # Targets: the latest group of each domain
  # The whole cfg domain moves with the divider, which is delayed until the cfg registers line up with
  # the sys registers, so that the paths between the two see no skew from the tree.
  set target [dict create]
  foreach group $::clock_groups late $lates {
    set domain [lindex $group 0]
    if { $late == {} || [lindex $group 1] eq "divider" } {
      continue
    }
    if { ![dict exists $target $domain] || $late > [dict get $target $domain] } {
      dict set target $domain $late
    }
  }
  set cfg_shift [expr { [dict get $target sys] - [dict get $target cfg] }]

  # In shift every domain runs on scan_clk, and the port budgets then count from the mean arrival over
  # all of them, so the line tree is brought up to the sys tree.
  if { [dict get $target line] < [dict get $target sys] } {
    dict set target line [dict get $target sys]
  }
  if { $pass == 1 } {
    set order [lsort -real -decreasing -index 1 [lmap group $::clock_groups late $lates {
      if { $late == {} } { continue }
      list [lindex $group 2] $late
    }]]
    foreach entry [lrange $order 0 7] {
      utl::info FLW 971 [format "Clock balance: late group %s at %.3f ns." {*}$entry]
    }
  }

  set added 0
  foreach group $::clock_groups late $lates {
    lassign $group domain kind name pin
    if { $late == {} } {
      continue
    }
    switch $kind {
      macro { set goal [expr { [dict get $target $domain] - $macro_lead }] }
      divider { set goal [expr { $late + $cfg_shift }] }
      default { set goal [dict get $target $domain] }
    }
    # The first pass leaves a tenth of the gap, since a long chain of delay buffers is slower than
    # its count of steps
    set gap [expr { ($goal - $late) * ($pass == 1 ? 0.9 : 1.0) }]
    set count [expr { int($gap / $balance_step) }]
    if { $count > 0 } {
      clock_delay $pin $count
      incr added $count
    }
  }
  # cfg_clk_out at the mean arrival of the cfg registers, once the divider has moved them
  if { $cfg_shift <= $balance_step } {
    set mean [expr { [tcl::mathop::+ {*}$::clock_cfg_arrivals] / [llength $::clock_cfg_arrivals] }]
    set port [clock_late_arrival [sta::get_port_pin [get_ports cfg_clk_out]]]
    set count [expr { int(($mean - $port) / $balance_step) }]
    if { $count > 0 } {
      clock_delay [lindex $::clock_port_group 3] $count
      incr added $count
    }
  }
  utl::info FLW 970 [format "Clock balance pass %d: sys %.3f, line %.3f, cfg %.3f ns, %d delay buffers." \
    $pass [dict get $target sys] [dict get $target line] [dict get $target cfg] $added]
  if { $added == 0 } {
    break
  }
}

# cfg against sys under scan_clk
# In shift scan_clk reaches the cfg registers through the cfg mux and skips the divider, whose
# clock-to-output the passes above count in the cfg arrival. The cfg registers would then be clocked
# that much before the sys registers that take their data (route 4: hold -0.32 ns in shift), so the
# scan input of the cfg mux is delayed until both muxes differ under scan_clk as they do in function.
proc clock_scan_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set time {}
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ scan_clk \^ \(clock prop\)} [$path tag]] } {
      set time [expr { ([$path arrival] - [[sta::find_clock scan_clk] time rise]) * 1e9 }]
    }
  }
  $paths finish
  return $time
}

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
set cfg_func [clock_late_arrival [sta::find_pin u_clk.u_cfg_mux.u_mux/X]]
set sys_func [clock_late_arrival [sta::find_pin u_clk.u_sys_ctrl.u_root_mux.u_mux/X]]
set cfg_scan [clock_scan_arrival [sta::find_pin u_clk.u_cfg_mux.u_mux/A1]]
set sys_scan [clock_scan_arrival [sta::find_pin u_clk.u_sys_ctrl.u_root_mux.u_mux/A1]]
foreach {name value} [list cfg_func $cfg_func sys_func $sys_func cfg_scan $cfg_scan sys_scan $sys_scan] {
  if { $value == {} } {
    utl::error FLW 973 "Clock balance: no clock arrival for $name."
  }
}
set gap [expr { ($cfg_func - $sys_func) - ($cfg_scan - $sys_scan) }]
set count [expr { int($gap / $balance_step) }]
if { $count > 0 } {
  clock_delay u_clk.u_cfg_mux.u_mux/A1 $count
}
utl::info FLW 974 [format "Clock balance: scan_clk at the cfg mux %.3f ns behind the sys mux in function, %.3f ns in shift, %d delay buffers." \
  [expr { $cfg_func - $sys_func }] [expr { $cfg_scan - $sys_scan }] [expr { max($count, 0) }]]
