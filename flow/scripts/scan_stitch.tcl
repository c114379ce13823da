# Scan chains by location, after global placement without pins
set block [ord::get_db_block]
array unset ::clock_source_memo

# Clock sources of a net
# Walks back through buffers, inverters, clock gates (CLK only) and clock muxes (both data
# inputs) to input ports or to the outputs of registers, such as the cfg_clk divider.
proc clock_sources { net } {
  set key [$net getName]
  if { [info exists ::clock_source_memo($key)] } {
    return $::clock_source_memo($key)
  }
  set ::clock_source_memo($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_s?df} $master] } {
      lappend sources "register:[$inst getName]"
      continue
    }
    if { [string match "*lgcp*" $master] } {
      set inputs {CLK}
    } elseif { [string match "*mux2*" $master] } {
      set inputs {A0 A1}
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend inputs [[$input getMTerm] getName]
        }
      }
    }
    foreach pin $inputs {
      set input_net [[$inst findITerm $pin] getNet]
      if { $input_net != "NULL" } {
        lappend sources {*}[clock_sources $input_net]
      }
    }
  }
  set ::clock_source_memo($key) [lsort -unique $sources]
  return $::clock_source_memo($key)
}

proc clock_domain { inst } {
  set sources [clock_sources [[$inst findITerm CLK] getNet]]
  foreach source $sources {
    if { [string match "register:u_clk.*div*" $source] } {
      return cfg
    }
  }
  if { [lsearch -exact $sources line_clk] >= 0 } {
    return line
  }
  if { [lsearch -exact $sources sys_clk] >= 0 } {
    return sys
  }
  return "unknown ([join $sources {, }])"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine order in horizontal bands, upwards or downwards
proc band_order { flops band direction } {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr { $y / $band }]
    if { $direction == "down" } {
      set row [expr { -$row }]
    }
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Domain of every scan flop
set domain_flops [dict create sys {} cfg {} line {}]
set unknown {}
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    continue
  }
  set domain [clock_domain $inst]
  if { [dict exists $domain_flops $domain] } {
    dict lappend domain_flops $domain $inst
  } else {
    lappend unknown "[$inst getName]: $domain"
  }
}
if { [llength $unknown] > 0 } {
  foreach line $unknown {
    puts "  no clock domain: $line"
  }
  utl::error FLW 930 "Scan: [llength $unknown] scan flops have no sys, cfg or line clock."
}

# Chains of each domain
# A domain is cut into vertical strips of equal flop count, one chain each. A chain runs up
# the west half of its strip and back down the east half, so both ends lie near the south pins.
set dbu [$block getDbUnitsPerMicron]
set band [expr { 30 * $dbu }]
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] domain count
  set flops [lsort -integer -index 0 [lmap flop [dict get $domain_flops $domain] { list [lindex [center $flop] 0] $flop }]]
  set flops [lmap item $flops { lindex $item 1 }]
  set total [llength $flops]
  for { set strip 0 } { $strip < $count } { incr strip } {
    set first [expr { $strip * $total / $count }]
    set last [expr { ($strip + 1) * $total / $count - 1 }]
    set members [lrange $flops $first $last]
    set middle [expr { [llength $members] / 2 }]
    set order [concat [band_order [lrange $members 0 [expr { $middle - 1 }]] $band up] \
                      [band_order [lrange $members $middle end] $band down]]
    lappend chains [list $domain $order]
  }
}
if { [llength $chains] != 8 } {
  utl::error FLW 931 "Scan: SCAN_CHAINS gives [llength $chains] chains for 8 scan ports."
}

# No chain ends on a synchronizer's first stage
set ordered {}
foreach chain $chains {
  lassign $chain domain order
  set end [expr { [llength $order] - 1 }]
  if { [string match "*u_stage1" [[lindex $order end] getName]] } {
    for { set i [expr { $end - 1 }] } { $i >= 0 } { incr i -1 } {
      if { ![string match "*u_stage1" [[lindex $order $i] getName]] } {
        set tail [lindex $order $i]
        set order [linsert [lreplace $order $i $i] end $tail]
        break
      }
    }
  }
  lappend ordered [list $domain $order]
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain domain flops "first / last"]
set k 0
foreach chain $ordered {
  lassign $chain domain order
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set scd [$flop findITerm SCD]
    if { [$scd getNet] != "NULL" } {
      $scd disconnect
    }
    $scd connect $previous
    set q [$flop findITerm Q]
    set q_net [$q getNet]
    if { $q_net == "NULL" } {
      set q_net [odb::dbNet_create $block "[$flop getName]__scan_q"]
      $q connect $q_net
    }
    set previous $q_net
  }

  # scan_out[k] leaves its tie-off for the chain's last Q
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if { [string match "sg13g2_tie*" [[$inst getMaster] getName]] } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }

  puts $report [format "%-6d %-6s %7d  %s / %s" $k $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr k
}
close $report
utl::info FLW 932 "Scan: [llength $ordered] chains stitched, see scan_chains.rpt."
