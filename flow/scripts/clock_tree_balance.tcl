# Clock tree balancing, on the built tree with propagated clocks and the constraints of the post-tree hook

set block [ord::get_db_block]
set balance_cell $::env(CLOCK_BALANCE_CELL)
set balance_step $::env(CLOCK_BALANCE_STEP)
set node_step $::env(CLOCK_BALANCE_NODE_STEP)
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
# The builder's dummy loads are no sinks: counted as such, they stood a leaf buffer before the registers
# (0.05 ns more sys skew than the clock check reads) and made their groups look earlier than they are.
proc clock_group_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]] } {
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

source [file dirname [file normalize [info script]]]/clock_arrivals.tcl

# Earliest and latest arrival (ns) of a rising functional clock edge at a pin, over the clocks other
# than scan_clk, as scripts/clock_skew.tcl reads them at the slow corner alone
# With both corners loaded, the early arrivals come from the fast corner (1.3 to 1.6 ns before the slow
# corner's on route 13), and cfg_clk's slow early arrivals take the fast corner's latency up to the divider
# (0.56 ns short), so every group looked far outside the skew window and was delayed up to the latest. The
# late arrival is the slow corner's, the same as the check's, and with 5% derates on every cell and net the
# check's early arrival is that late arrival scaled by 0.95 / 1.05 (0.9036 to 0.9048 on route 13's sinks).
set ::clock_early_scale [expr { 0.95 / 1.05 }]
proc clock_arrivals { pin } {
  set late {}
  dict for {clock times} [pin_arrivals $pin] {
    if { $clock == "scan_clk" } {
      continue
    }
    set late [expr { $late == {} ? [lindex $times 1] : max($late, [lindex $times 1]) }]
  }
  if { $late == {} } {
    return {}
  }
  return [list [expr { $late * $::clock_early_scale }] $late]
}

# Earliest and latest arrival below a group; the late arrivals of the cfg registers are kept for the port
proc clock_group_span { group } {
  lassign $group domain kind name pin
  set inst [[ord::get_db_block] findInst $name]
  set net [[$inst findITerm [expr { $kind == "gate" ? "GCLK" : "X" }]] getNet]
  set early {}
  set late {}
  foreach sink [clock_group_sinks $net] {
    set times [clock_arrivals [sta::find_pin $sink]]
    if { $times == {} } {
      continue
    }
    if { $domain == "cfg" && $kind != "divider" } {
      lappend ::clock_cfg_arrivals [lindex $times 1]
    }
    set early [expr { $early == {} ? [lindex $times 0] : min($early, [lindex $times 0]) }]
    set late [expr { $late == {} ? [lindex $times 1] : max($late, [lindex $times 1]) }]
  }
  return [list $early $late]
}

# Delay buffers in series in front of one pin
proc clock_delay { pin count { cell {} } } {
  if { $cell eq {} } {
    set cell $::env(CLOCK_BALANCE_CELL)
  }
  set iterm [[ord::get_db_block] findITerm $pin]
  lassign [$iterm getAvgXY] - x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for { set i 0 } { $i < $count } { incr i } {
    set inst [insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] \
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

# Always-running trees sized to their loads
# The free sys cluster, the free line branch, the cfg front end on cfg_clk_root and the controller
# registers get every edge at idle, and on route 14 their sg13g2_buf_16 roots, trunks, port buffers and
# fanout buffers and sg13g2_buf_8 taps took about 0.4 mW of the 4.2 mW at idle. They sit near the root and
# are brought up to the latest groups by delay anyway, so each takes the smallest cell of CLOCK_IDLE_SIZES
# for its load, and the chains below make up the delay. The sys port buffers keep their size, because
# every sys group is behind them. The nets walked here, down to the clock gates, are the ones on which
# the chains are built from CLOCK_DELAY_CELL.
set idle_nets {}
foreach name [list {u_clk.u_sys_ctrl.g_branch\[0\].u_gate.u_icg} {u_clk.u_line_ctrl.g_branch\[0\].u_gate.u_icg}] {
  lappend idle_nets [[[$block findInst $name] findITerm GCLK] getNet]
}
lappend idle_nets [[[$block findInst u_clk.u_cfg_mux.u_mux] findITerm X] getNet]
set idle_cells {}
foreach group $::clock_groups {
  lassign $group domain kind name pin
  if { $kind eq "root" } {
    lappend idle_nets [[$block findITerm $pin] getNet] [[[$block findInst $name] findITerm X] getNet]
    lappend idle_cells [$block findInst $name]
  }
}
foreach inst [$block getInsts] {
  if { [string match clk_port_line_clk_* [$inst getName]] } {
    lappend idle_cells $inst
  }
}
set ::clock_idle_nets [dict create]
set nets $idle_nets
while { [llength $nets] } {
  set nets [lassign $nets net]
  dict set ::clock_idle_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [$inst findITerm X] == "NULL" || [[$inst findITerm X] getNet] == "NULL" } {
      continue
    }
    # The port buffer of cfg_clk_out keeps its size for the port budgets
    if { [regexp {^clk_(root_|trunk_|tap_|fanout)} [$inst getName]] } {
      lappend idle_cells $inst
    }
    if { ![string match clk_p* [$inst getName]] } {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
set idle_sizes [dict create]
foreach inst [lreverse $idle_cells] {
  set load [clock_net_load [[$inst findITerm X] getNet]]
  set cell [clock_cell_for_load $load [concat $::env(CLOCK_IDLE_SIZES) sg13g2_buf_16]]
  if { $cell ne [[$inst getMaster] getName] } {
    replace_cell [get_cells [$inst getName]] $cell
  }
  dict lappend idle_sizes $cell [$inst getName]
}
dict for {cell names} $idle_sizes {
  utl::info FLW 981 "Clock balance: [llength $names] always-running tree cells as $cell ([join [lrange $names 0 7] {, }])."
}
estimate_parasitics -placement

# Latest groups one trunk level up
# The latest groups set each domain's insertion, and every other group is delayed to them. On route 13
# they were unit clock gates with deep leaf trees (150 to 273 registers, or a few dozen spread over 400 um):
# the framer gate _61402_ at 2.933 ns and three DBA gates at 2.89 to 2.91 ns, where the next sys group
# came at 2.81 ns. The latest groups of sys_clk and of cfg_clk move to the input net of their trunk
# repeater, or of the next one up where that net has eight loads already, which saves a repeater (0.12 to
# 0.19 ns there). A move that does not make both its group and its domain's latest group earlier is taken back.
proc clock_latest_groups { } {
  set latest [dict create]
  foreach group $::clock_groups {
    lassign $group domain kind name pin
    if { $kind in {divider macro} } {
      continue
    }
    set late [lindex [clock_group_span $group] 1]
    if { $late != {} && (![dict exists $latest $domain] || $late > [lindex [dict get $latest $domain] 0]) } {
      dict set latest $domain [list $late $pin $kind]
    }
  }
  return $latest
}

# Groups within half a delay step of their domain's latest, which move up together: on route 20 three
# DBA gates stood within 0.006 ns of each other at 3.07 ns, so moving only the latest made no domain earlier
proc clock_near_latest { latest window } {
  set near [dict create]
  foreach group $::clock_groups {
    lassign $group domain kind name pin
    if { $kind ni {gate tap} || ![dict exists $latest $domain] } {
      continue
    }
    set late [lindex [clock_group_span $group] 1]
    if { $late != {} && $late >= [lindex [dict get $latest $domain] 0] - $window } {
      dict lappend near $domain [list $late $pin $group]
    }
  }
  return $near
}

proc clock_input_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

estimate_parasitics -placement
report_worst_slack -max
set latest [clock_latest_groups]
set kept {}
set fixed {}
for { set round 0 } { $round < 12 } { incr round } {
  set moves {}
  set before $latest
  set near [clock_near_latest $latest [expr { $balance_step / 2 }]]
  foreach domain {sys cfg} {
    lassign [dict get $latest $domain] late pin kind
    if { $kind ni {gate tap} || $pin in $fixed || ![dict exists $near $domain] } {
      continue
    }
    foreach candidate [lsort -real -decreasing -index 0 [dict get $near $domain]] {
      lassign $candidate late pin group
      if { $pin in $fixed } {
        continue
      }
      # The nearest trunk net above the group with room for another load
      set iterm [$block findITerm $pin]
      set parent {}
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      while { [string match clk_trunk_* [$driver getName]] } {
        set above [[$driver findITerm A] getNet]
        if { [clock_input_loads $above] < 8 } {
          set parent $above
          break
        }
        set driver [[$above getFirstOutput] getInst]
      }
      if { $parent == {} } {
        lappend fixed $pin
        continue
      }
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $parent
      lappend moves [list $domain $pin $net $late $group]
    }
  }
  if { [llength $moves] == 0 } {
    break
  }
  estimate_parasitics -placement
  report_worst_slack -max
  set latest [clock_latest_groups]
  set undone 0
  foreach move $moves {
    lassign $move domain pin net late group
    # Kept only if the group itself and its domain's latest both get earlier
    if { [lindex [clock_group_span $group] 1] > $late - 0.005 ||
         [lindex [dict get $latest $domain] 0] > [lindex [dict get $before $domain] 0] - 0.005 } {
      set iterm [$block findITerm $pin]
      $iterm disconnect
      $iterm connect $net
      lappend fixed $pin
      incr undone
    } else {
      lappend kept [format "%s %.3f to %.3f" [lindex [split $pin /] 0] $late [lindex [dict get $latest $domain] 0]]
    }
  }
  if { $undone } {
    estimate_parasitics -placement
    report_worst_slack -max
    set latest [clock_latest_groups]
  }
}
foreach inst [$block getInsts] {
  if { [string match clk_trunk_* [$inst getName]] && [clock_input_loads [[$inst findITerm X] getNet]] == 0 } {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
utl::info FLW 979 "Clock balance: [llength $kept] latest groups one trunk level up ([join $kept {, }] ns)."

# Tree nodes
# The root and trunk buffers above each group, from the top down. Delay that the groups below a node
# share is put once in front of that node instead of in front of each group.
proc clock_group_nodes { pin } {
  set block [ord::get_db_block]
  set nodes {}
  set iterm [$block findITerm $pin]
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^clk_(root|trunk)_} [$inst getName]] } {
      set nodes [linsert $nodes 0 [$inst getName]/A]
    } elseif { [regexp {^clk_(port|pad)_} [$inst getName]] || [$inst findITerm A] == "NULL" } {
      break
    }
    set iterm [$inst findITerm A]
  }
  return $nodes
}

# Read registers of a macro group: the clock pins of the flops on its DOUT pins
proc clock_read_registers { macro_buffer } {
  set block [ord::get_db_block]
  set pins {}
  foreach sink [clock_group_sinks [[[$block findInst $macro_buffer] findITerm X] getNet]] {
    set macro [[$block findITerm $sink] getInst]
    set port [string index [[[$block findITerm $sink] getMTerm] getName] 0]
    foreach dout [$macro getITerms] {
      if { ![string match ${port}_DOUT* [[$dout getMTerm] getName]] || [$dout getNet] == "NULL" } {
        continue
      }
      foreach load [[$dout getNet] getITerms] {
        if { [$load isInputSignal] && [[$load getInst] findITerm CLK] != "NULL" } {
          lappend pins [[[$load getInst] findITerm CLK] getName]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# DBA and tables trunks
# These two branches run at idle for the passes, and most of their trunk repeaters feed only taps and
# macros that arrive well before the latest group of sys_clk. A repeater becomes an sg13g2_buf_8 where
# every group below it keeps CLOCK_TRUNK_ROOM ns to the latest after CLOCK_TRUNK_SLOWER for each sized
# repeater above it, a macro twice CLOCK_MACRO_LEAD more for its lead. Should the latest group of sys_clk
# come out later all the same, the sizes are taken back.
proc clock_group_late { } {
  set lates [dict create]
  foreach group $::clock_groups {
    set late [lindex [clock_group_span $group] 1]
    if { $late != {} } {
      dict set lates [lindex $group 3] $late
    }
  }
  return $lates
}

set lates [clock_group_late]
set sys_latest [lindex [dict get $latest sys] 0]
set below [dict create]
foreach group $::clock_groups {
  lassign $group domain kind name pin
  if { $domain ne "sys" || ![dict exists $lates $pin] } {
    continue
  }
  set room [expr { $sys_latest - [dict get $lates $pin] - ($kind eq "macro" ? 2 * $macro_lead : 0.0) }]
  foreach node [clock_group_nodes $pin] {
    dict lappend below $node [list $pin $room]
  }
}
set sized {}
set slower [dict create]
foreach node [lsort -command { apply {{a b} { expr { [llength [clock_group_nodes $a]] - [llength [clock_group_nodes $b]] }}} } [dict keys $below]] {
  set inst [$block findInst [lindex [split $node /] 0]]
  if { ![regexp {^clk_trunk_sys_(dba|tbl)_} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16" } {
    continue
  }
  set least [tcl::mathfunc::min {*}[lmap entry [dict get $below $node] {
    expr { [lindex $entry 1] - ([dict exists $slower [lindex $entry 0]] ? [dict get $slower [lindex $entry 0]] : 0.0) }
  }]]
  if { $least - $::env(CLOCK_TRUNK_SLOWER) < $::env(CLOCK_TRUNK_ROOM) } {
    continue
  }
  replace_cell [get_cells [$inst getName]] sg13g2_buf_8
  lappend sized [$inst getName]
  foreach entry [dict get $below $node] {
    set pin [lindex $entry 0]
    dict set slower $pin [expr { ([dict exists $slower $pin] ? [dict get $slower $pin] : 0.0) + $::env(CLOCK_TRUNK_SLOWER) }]
  }
}
estimate_parasitics -placement
report_worst_slack -max
set latest [clock_latest_groups]
if { [lindex [dict get $latest sys] 0] > $sys_latest + 0.005 } {
  foreach name $sized {
    replace_cell [get_cells $name] sg13g2_buf_16
  }
  utl::info FLW 980 [format "Clock balance: sizing %d DBA and tables trunk repeaters down moved sys_clk's latest group to %.3f ns, taken back." \
    [llength $sized] [lindex [dict get $latest sys] 0]]
  estimate_parasitics -placement
  report_worst_slack -max
} else {
  utl::info FLW 980 "Clock balance: [llength $sized] DBA and tables trunk repeaters sized to sg13g2_buf_8."
}

set skew_window $::env(CLOCK_SKEW_WINDOW)
set sink_group [dict create]
set macro_registers [dict create]
foreach group $::clock_groups {
  lassign $group domain kind name pin
  set output [expr { $kind == "gate" ? "GCLK" : "X" }]
  foreach sink [clock_group_sinks [[[$block findInst $name] findITerm $output] getNet]] {
    dict set sink_group $sink $pin
  }
  if { $kind == "macro" } {
    dict set macro_registers $pin [clock_read_registers $name]
  }
}

# Groups that hold read registers of a macro
# A macro is clocked about CLOCK_MACRO_LEAD ahead of its read registers (half the lead to the lead and half
# a step, in whole steps) and is the earliest pin of their domain, so the skew window counts from the
# macro: the floor of these groups is raised by the most that the lead can come to.
set reader_groups [dict create]
dict for {macro clks} $macro_registers {
  foreach clk $clks {
    if { [dict exists $sink_group $clk] } {
      dict set reader_groups [dict get $sink_group $clk] 1
    }
  }
}

# Chain pins on the always-running trees, which take delay cells
set delay_cell $::env(CLOCK_DELAY_CELL)
set delay_step $::env(CLOCK_DELAY_CELL_STEP)
set idle_pins [dict create]
foreach group $::clock_groups {
  set pin [lindex $group 3]
  if { [dict exists $::clock_idle_nets [[[$block findITerm $pin] getNet] getName]] } {
    dict set idle_pins $pin 1
  }
}
foreach inst [$block getInsts] {
  if { [regexp {^clk_(root|trunk)_} [$inst getName]] && [dict exists $::clock_idle_nets [[[$inst findITerm A] getNet] getName]] } {
    dict set idle_pins [$inst getName]/A 1
  }
}
utl::info FLW 982 "Clock balance: [dict size $idle_pins] chain pins on the always-running trees take $delay_cell."

# Balancing
# Each group needs delay only for a named check:
#   skew: every group's earliest arrival within CLOCK_SKEW_WINDOW of its domain's latest arrival,
#     the controller registers and macro clock pins included
#   SRAM read: each macro CLOCK_MACRO_LEAD ahead of the earliest of its read registers, never after them
#   sys and cfg paths: the divider delayed until the latest cfg group arrives with the latest sys group
#   AXI budgets: cfg_clk_out at the mean arrival of the cfg registers
# line_clk is asynchronous to sys_clk in function and capture, so its groups follow only its own latest.
# Each pass measures on a legal placement: a chain of delay buffers dropped on one spot spreads out
# when it is legalized, and the wire between them adds delay.
for { set pass 1 } { $pass <= 5 } { incr pass } {
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  set ::clock_cfg_arrivals {}
  set spans [dict create]
  foreach group $::clock_groups {
    dict set spans [lindex $group 3] [clock_group_span $group]
  }

  set target [dict create]
  foreach group $::clock_groups {
    lassign $group domain kind name pin
    lassign [dict get $spans $pin] early late
    if { $late == {} || $kind in {divider macro} } {
      continue
    }
    if { ![dict exists $target $domain] || $late > [dict get $target $domain] } {
      dict set target $domain $late
    }
  }

  # Targets stay at the first pass's latest arrivals, before any delay buffer, with cfg_clk at least at
  # sys_clk once the divider has moved it. A chain that came out slower than its count of steps would
  # otherwise raise its domain's target, and the next pass would bring every other group after it.
  if { $pass == 1 } {
    set limit [dict replace $target cfg [expr { max([dict get $target cfg], [dict get $target sys]) }]]
  } else {
    dict for {domain late} $limit {
      dict set target $domain [expr { min([dict get $target $domain], $late) }]
    }
  }
  set cfg_shift [expr { max([dict get $target sys] - [dict get $target cfg], 0.0) }]
  if { $pass == 1 } {
    set order [lsort -real -decreasing -index 1 [lmap group $::clock_groups {
      set late [lindex [dict get $spans [lindex $group 3]] 1]
      if { $late == {} } { continue }
      list [lindex $group 2] $late
    }]]
    foreach entry [lrange $order 0 7] {
      utl::info FLW 971 [format "Clock balance: late group %s at %.3f ns." {*}$entry]
    }
  }

  # Delay each group needs, and the most that it can take, in ns
  set need [dict create]
  set room [dict create]
  foreach group $::clock_groups {
    lassign $group domain kind name pin
    lassign [dict get $spans $pin] early late
    if { $late == {} || $kind eq "macro" } {
      continue
    }
    if { $kind eq "divider" } {
      dict set need $pin $cfg_shift
      dict set room $pin $cfg_shift
      continue
    }
    set moved [expr { $domain eq "cfg" ? 0.95 * $cfg_shift : 0.0 }]
    set floor [expr { [dict get $target $domain] + ($domain eq "cfg" ? $cfg_shift : 0.0) - $skew_window \
      + ([dict exists $reader_groups $pin] ? ($macro_lead + $balance_step / 2) * $::clock_early_scale : 0.0) }]
    # Never past the latest group: a group whose own spread is wider than the window cannot be mended here
    set ceiling [expr { max([dict get $target $domain] + ($domain eq "cfg" ? $cfg_shift : 0.0) - $late - $moved / 0.95, 0.0) }]
    dict set need $pin [expr { max(min(($floor - $early - $moved) / 0.95, $ceiling), 0.0) }]
    dict set room $pin $ceiling
  }
  foreach group $::clock_groups {
    lassign $group domain kind name pin
    lassign [dict get $spans $pin] early late
    if { $kind ne "macro" || $late == {} } {
      continue
    }
    set registers_late {}
    foreach clk [dict get $macro_registers $pin] {
      if { ![dict exists $sink_group $clk] } {
        continue
      }
      set owner [dict get $sink_group $clk]
      set moved [expr { [dict exists $need $owner] ? [dict get $need $owner] : 0.0 }]
      set time [expr { [lindex [clock_arrivals [sta::find_pin $clk]] 1] + $moved }]
      set registers_late [expr { $registers_late == {} ? $time : min($registers_late, $time) }]
    }
    if { $registers_late == {} } {
      set registers_late [dict get $target $domain]
    }
    dict set need $pin [expr { max($registers_late - $macro_lead - $late, 0.0) }]
    # Rounded to the nearest step, but never less than half the lead ahead
    dict set room $pin [expr { [dict get $need $pin] + $macro_lead / 2 }]
  }

  # Delays, lifted to the highest node that the groups share
  # A node takes the largest delay that a group below it needs, as far as none of them is pushed past
  # the most that it can take, so that a branch whose groups arrive together, such as the free sys
  # cluster, gets one chain at its root instead of one at each of its leaf gates. Macros take exactly
  # what they need.
  # A delay buffer in front of a root or trunk buffer drives an sg13g2_buf_16 input and adds about
  # CLOCK_BALANCE_NODE_STEP, more than in front of a gate or tap, so a chain there is counted in its own
  # step. Counted in the group step, four buffers above the credit SRAM added 0.56 ns for 0.44 planned,
  # and the macro was clocked after its read registers.
  set remaining [dict create]
  set below [dict create]
  dict for {pin delay} $need {
    dict set remaining $pin [expr { $delay * ($pass == 1 ? 0.9 : 1.0) }]
    foreach node [clock_group_nodes $pin] {
      dict lappend below $node $pin
    }
  }
  set nodes [lsort -command { apply {{a b} { expr { [llength [clock_group_nodes $a]] - [llength [clock_group_nodes $b]] }}} } [dict keys $below]]
  set added 0
  set lifted 0
  foreach node $nodes {
    set pins [dict get $below $node]
    set most [tcl::mathfunc::max {*}[lmap pin $pins { dict get $remaining $pin }]]
    set space [tcl::mathfunc::min {*}[lmap pin $pins { dict get $room $pin }]]
    set amount [expr { min($most, $space * ($pass == 1 ? 0.9 : 1.0)) }]
    set cells [expr { [dict exists $idle_pins $node] ? int($amount / $delay_step + ($pass == 1 ? 0.5 : 0.0)) : 0 }]
    if { $cells * $delay_step > $space * ($pass == 1 ? 0.9 : 1.0) } {
      set cells [expr { int($space * ($pass == 1 ? 0.9 : 1.0) / $delay_step) }]
    }
    set amount [expr { max($amount, $cells * $delay_step) }]
    set count [expr { int(($amount - $cells * $delay_step) / $node_step) }]
    if { $cells > 0 } {
      clock_delay $node $cells $delay_cell
    }
    if { $count > 0 } {
      clock_delay $node $count
    }
    set delay [expr { $cells * $delay_step + $count * $node_step }]
    if { $cells + $count > 0 } {
      incr added [expr { $cells + $count }]
      incr lifted [expr { $cells + $count }]
      foreach pin $pins {
        dict set remaining $pin [expr { [dict get $remaining $pin] - $delay }]
        dict set room $pin [expr { [dict get $room $pin] - $delay }]
      }
    }
  }
  # After the first pass a group's last step is rounded up, within the most that it can take, so that no
  # group stays short of the window (a macro's to the nearest, see above)
  dict for {pin delay} $remaining {
    set cells [expr { [dict exists $idle_pins $pin] ? int(min($delay + ($pass == 1 ? $delay_step / 2 : 0.0), [dict get $room $pin]) / $delay_step) : 0 }]
    if { $cells > 0 } {
      clock_delay $pin $cells $delay_cell
      incr added $cells
      set delay [expr { $delay - $cells * $delay_step }]
      dict set room $pin [expr { [dict get $room $pin] - $cells * $delay_step }]
    }
    set count [expr { $pass == 1 ? int($delay / $balance_step) : int(ceil($delay / $balance_step - 0.05)) }]
    if { $count * $balance_step > [dict get $room $pin] } {
      set count [expr { int([dict get $room $pin] / $balance_step) }]
    }
    if { $count > 0 } {
      clock_delay $pin $count
      incr added $count
    }
  }

  # cfg_clk_out at the mean arrival of the cfg registers, once the divider has moved them
  if { $cfg_shift <= $balance_step } {
    set mean [expr { [tcl::mathop::+ {*}$::clock_cfg_arrivals] / [llength $::clock_cfg_arrivals] }]
    set port [clock_late_arrival [sta::get_port_pin [get_ports cfg_clk_out]]]
    set cells [expr { int(($mean - $port) / $delay_step) }]
    set count [expr { int(($mean - $port - $cells * $delay_step) / $balance_step) }]
    if { $cells > 0 } {
      clock_delay [lindex $::clock_port_group 3] $cells $delay_cell
    }
    if { $count > 0 } {
      clock_delay [lindex $::clock_port_group 3] $count
    }
    incr added [expr { $cells + $count }]
  }
  utl::info FLW 970 [format "Clock balance pass %d: sys %.3f, line %.3f, cfg %.3f ns, %d delay buffers (%d in front of shared nodes)." \
    $pass [dict get $target sys] [dict get $target line] [dict get $target cfg] $added $lifted]
  if { $added == 0 } {
    break
  }
}

# Macros after their read registers
# A delay buffer adds more than its step where it drives a large input or legalization moves it away
# from its load: four buffers in front of the credit SRAM's tap added 0.58 ns for 0.48 planned. A macro
# clocked less than half CLOCK_MACRO_LEAD ahead of its read registers therefore loses buffers from its
# own chain, nearest the macro first, until it is. Route 13's history macro, left 0.003 ns ahead here,
# was 0.005 ns late after the timing repair and the last legalization.
proc clock_own_chain { pin } {
  set chain {}
  set iterm [[ord::get_db_block] findITerm $pin]
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" || ![string match clk_delay* [[$driver getInst] getName]] } {
      return $chain
    }
    lappend chain [[$driver getInst] getName]
    set iterm [[$driver getInst] findITerm A]
  }
}

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
foreach group $::clock_groups {
  lassign $group domain kind name pin
  if { $kind ne "macro" || [llength [dict get $macro_registers $pin]] == 0 } {
    continue
  }
  set chain [clock_own_chain $pin]
  set removed 0
  while { 1 } {
    set late [lindex [clock_group_span $group] 1]
    set registers_late [tcl::mathfunc::min {*}[lmap clk [dict get $macro_registers $pin] {
      lindex [clock_arrivals [sta::find_pin $clk]] 1 }]]
    if { $late <= $registers_late - $macro_lead / 2 || [llength $chain] == 0 } {
      break
    }
    remove_buffers [lindex $chain 0]
    set chain [lrange $chain 1 end]
    incr removed
    estimate_parasitics -placement
    report_worst_slack -max
  }
  if { $late > $registers_late } {
    utl::warn FLW 967 [format "Clock balance: %s still %.3f ns after its read registers." $name [expr { $late - $registers_late }]]
  } elseif { $removed > 0 } {
    utl::info FLW 968 [format "Clock balance: %d delay buffers out in front of %s, now %.3f ns ahead." $removed $name \
      [expr { $registers_late - $late }]]
  }
}

# Tree cells locked
# The repair's legalization moved the controller registers' chain of 16 delay buffers at the crowded root
# and made them 0.03 to 0.07 ns later than balanced, past the latest group. The tree's cells keep their
# places from here to the end of the repair.
set ::clock_locked {}
foreach inst [$block getInsts] {
  if { ([regexp {^clk(_|buf_|load)} [$inst getName]] || [[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL))
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend ::clock_locked $inst
  }
}

# Scan inputs of the root muxes
# In shift every register runs on scan_clk, which enters each root mux directly. The cfg registers
# skip the divider there, whose clock-to-output their functional arrival includes, and the line tree
# is shallower than the sys tree. Without a delay the cfg registers would be clocked before the sys
# registers that take their data (route 4: hold -0.32 ns in shift), and the line registers before the
# sys registers of the line-to-sys paths and before the mean scan_clk arrival that the east budgets
# count from. The scan input of each of those muxes is therefore delayed until it trails the sys mux
# under scan_clk as far as its registers trail the sys registers in function.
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
set latest [dict create]
foreach group $::clock_groups {
  lassign $group domain kind name pin
  set late [lindex [clock_group_span $group] 1]
  if { $late != {} && $kind ni {divider macro} && (![dict exists $latest $domain] || $late > [dict get $latest $domain]) } {
    dict set latest $domain $late
  }
}
set sys_func [clock_late_arrival [sta::find_pin u_clk.u_sys_ctrl.u_root_mux.u_mux/X]]
set sys_scan [clock_scan_arrival [sta::find_pin u_clk.u_sys_ctrl.u_root_mux.u_mux/A1]]
set line_func [clock_late_arrival [sta::find_pin u_clk.u_line_ctrl.u_root_mux.u_mux/X]]
foreach {mux offset} [list u_clk.u_cfg_mux.u_mux [expr { [clock_late_arrival [sta::find_pin u_clk.u_cfg_mux.u_mux/X]] - $sys_func }] \
                        u_clk.u_line_ctrl.u_root_mux.u_mux [expr { [dict get $latest sys] - $sys_func - ([dict get $latest line] - $line_func) }]] {
  set scan [clock_scan_arrival [sta::find_pin $mux/A1]]
  if { $scan == {} || $sys_scan == {} } {
    utl::error FLW 973 "Clock balance: no scan_clk arrival at $mux."
  }
  set count [expr { int(($offset - ($scan - $sys_scan)) / $balance_step) }]
  if { $count > 0 } {
    clock_delay $mux/A1 $count
  }
  utl::info FLW 974 [format "Clock balance: scan_clk at %s %.3f ns behind the sys mux, wanted %.3f ns, %d delay buffers." \
    $mux [expr { $scan - $sys_scan }] $offset [expr { max($count, 0) }]]
}
