# Clock trunks of xgtc_ds: root buffers, trunk repeaters and taps, ahead of the leaf trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement keep-outs
# A repeater that lands on a macro is moved to the nearest channel beyond its halo, so the trunk
# positions are taken outside the macros from the start.
set ::clock_keepouts {}
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::clock_keepouts [list [expr { [$box xMin] / double($dbu) - $halo }] \
      [expr { [$box yMin] / double($dbu) - $halo }] [expr { [$box xMax] / double($dbu) + $halo }] \
      [expr { [$box yMax] / double($dbu) + $halo }]]
  }
}
set core [$block getCoreArea]
set ::clock_core [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
  [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]

proc clock_free_location { x y } {
  lassign $::clock_core x0 y0 x1 y1
  set x [expr { min(max($x, $x0 + 5), $x1 - 5) }]
  set y [expr { min(max($y, $y0 + 5), $y1 - 5) }]
  foreach box $::clock_keepouts {
    lassign $box bx0 by0 bx1 by1
    if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
      # Out through the nearest edge of the halo
      set moves [list [list [expr { $x - $bx0 }] [expr { $bx0 - 2 }] $y] \
        [list [expr { $bx1 - $x }] [expr { $bx1 + 2 }] $y] \
        [list [expr { $y - $by0 }] $x [expr { $by0 - 2 }]] \
        [list [expr { $by1 - $y }] $x [expr { $by1 + 2 }]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
  }
  return [list $x $y]
}

# Loads of a net as {pin x y instance}, in microns
proc clock_net_loads { net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend loads [list [$iterm getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
      [[$iterm getInst] getName]]
  }
  return $loads
}

# Splits loads at the median of their longer side
proc clock_bisect { loads } {
  set xs [lsort -real [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -real [lmap load $loads { lindex $load 2 }]]
  set index [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -real -index $index $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

proc clock_span { loads } {
  set xs [lsort -real [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -real [lmap load $loads { lindex $load 2 }]]
  return [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
}

proc clock_centroid { loads } {
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    set sx [expr { $sx + [lindex $load 1] }]
    set sy [expr { $sy + [lindex $load 2] }]
  }
  return [list [expr { $sx / [llength $loads] }] [expr { $sy / [llength $loads] }]]
}

# Tap clusters: compact groups of loads, each later the root of one leaf tree
proc clock_tap_groups { loads max_loads max_span } {
  if { [llength $loads] == 0 } {
    return {}
  }
  if { [llength $loads] <= $max_loads && [clock_span $loads] <= $max_span } {
    return [list $loads]
  }
  set groups {}
  foreach half [clock_bisect $loads] {
    lappend groups {*}[clock_tap_groups $half $max_loads $max_span]
  }
  return $groups
}

# Inserts one clock buffer in front of the given load pins and returns {pin x y} of its input
proc clock_buffer { net cell loads x y name } {
  lassign [clock_free_location $x $y] x y
  set pins {}
  foreach load $loads {
    lappend pins [get_pins [lindex $load 0]]
  }
  set inst [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set name [get_full_name $inst]
  set db_inst [[ord::get_db_block] findInst $name]
  [[$db_inst findITerm X] getNet] setSigType CLOCK
  # The builder skips a net whose driver the resizer inserted (CTS-0105), so ours count as netlist cells
  $db_inst setSourceType NETLIST
  lappend ::clock_buffers($::clock_branch) $name
  return [list $name/A $x $y]
}

# Trunk from a driver at (x, y) to the taps on its net
# Each repeater reaches at most clock_reach microns towards its group. Long runs split two ways, so a
# segment carries at most two long wires, and the last repeaters fan out to up to eight nearby taps.
proc clock_trunk { net x y taps } {
  set far 0
  foreach tap $taps {
    set far [expr { max($far, abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)) }]
  }
  if { [llength $taps] <= 4 && $far <= $::clock_reach } {
    return
  }
  if { [llength $taps] <= 8 && $far <= $::env(CLOCK_TAP_SPAN) } {
    return
  }
  if { [llength $taps] <= 4 } {
    lassign [clock_centroid $taps] cx cy
    if { abs($cx - $x) + abs($cy - $y) > $::clock_reach / 2 } {
      set groups [list $taps]
    } else {
      set groups [lmap tap $taps { list $tap }]
    }
  } else {
    # Two ways while the loads are far apart. Once they fit within one reach, as many ways as groups of
    # eight need (up to eight), so that the last repeaters drive full groups: eight ways at every level
    # gave the cfg trunk 72 repeaters with two gates each.
    set ways $::clock_split
    if { [clock_span $taps] <= $::clock_reach } {
      set ways [expr { min(8, max(2, int(ceil([llength $taps] / 8.0)))) }]
    }
    set groups [list $taps]
    while { [llength $groups] < $ways } {
      set split {}
      foreach group $groups {
        if { [llength $group] > 1 } {
          lappend split {*}[clock_bisect $group]
        } else {
          lappend split $group
        }
      }
      if { [llength $split] == [llength $groups] } {
        break
      }
      set groups $split
    }
  }
  foreach group $groups {
    lassign [clock_centroid $group] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $distance > $::clock_reach } {
      set step [expr { $::clock_reach / $distance }]
      set rx [expr { $x + ($cx - $x) * $step }]
      set ry [expr { $y + ($cy - $y) * $step }]
    } else {
      set rx $cx
      set ry $cy
    }
    set name clk_trunk_${::clock_branch}_[incr ::clock_count]
    lassign [clock_buffer $net sg13g2_buf_16 $group $rx $ry $name] pin rx ry
    set repeater [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
    clock_trunk [[$repeater findITerm X] getNet] $rx $ry $group
  }
}

# One branch: root buffer beside the driver, taps over the loads, trunk between them
# Unit clock gates hang on the trunk itself, so that their own trees start early, and each macro gets
# a tap of its own, which the balancing after the tree sets a little ahead of its read registers.
proc clock_branch_trunk { branch domain net max_loads max_span } {
  set block [ord::get_db_block]
  set ::clock_branch $branch
  set ::clock_buffers($branch) {}
  set ::clock_count 0
  set dbu [$block getDbUnitsPerMicron]
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] - dx dy
  set dx [expr { $dx / double($dbu) }]
  set dy [expr { $dy / double($dbu) }]

  set loads {}
  set root_gates {}
  foreach load [clock_net_loads $net] {
    set inst [$block findInst [lindex $load 3]]
    if { [[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL) && [string match u_clk.* [$inst getName]] } {
      lappend root_gates $load
    } else {
      lappend loads $load
    }
  }
  # A root gate on this net (the cfg gate on cfg_clk_root) starts a branch of its own and stays on the
  # driver's net, so that a delay chain in front of this branch's root buffer does not delay the gated
  # branch too. The placement anchors the gate beside the driver, and a buffer of its own in front of it
  # only added 0.18 ns to every register behind it (route 13).
  lassign [clock_buffer $net sg13g2_buf_16 $loads $dx $dy clk_root_$branch] root_pin rx ry
  set root_net [[[$block findInst [lindex [split $root_pin /] 0]] findITerm X] getNet]

  set gates {}
  set macros {}
  set registers {}
  foreach load $loads {
    set inst [$block findInst [lindex $load 3]]
    if { [[$inst getMaster] isBlock] } {
      dict lappend macros [$inst getName] $load
    } elseif { [[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL) } {
      lappend gates $load
      lappend ::clock_groups [list $domain gate [$inst getName] [lindex $load 0]]
    } else {
      lappend registers $load
    }
  }

  set taps $gates
  set index 0
  foreach group [clock_tap_groups $registers $max_loads $max_span] {
    lassign [clock_centroid $group] cx cy
    set tap [clock_buffer $root_net sg13g2_buf_8 $group $cx $cy clk_tap_${branch}_[incr index]]
    lappend taps $tap
    set tap_name [lindex [split [lindex $tap 0] /] 0]
    lappend ::clock_tap_nets [[[[$block findInst $tap_name] findITerm X] getNet] getName]
    lappend ::clock_groups [list $domain tap $tap_name [lindex $tap 0]]
  }
  dict for {macro pins} $macros {
    lassign [clock_centroid $pins] cx cy
    set tap [clock_buffer $root_net sg13g2_buf_8 $pins $cx $cy clk_macro_${branch}_[incr index]]
    lappend taps $tap
    lappend ::clock_groups [list $domain macro [lindex [split [lindex $tap 0] /] 0] [lindex $tap 0]]
  }
  clock_trunk $root_net $rx $ry $taps
  utl::info FLW 961 [format "Clock tree: %s has %d loads (%d clock gates) on %d trunk loads, %d buffers." \
    $branch [llength $loads] [llength $gates] [llength $taps] [llength $::clock_buffers($branch)]]
}
