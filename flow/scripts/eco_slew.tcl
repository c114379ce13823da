# SRAM inputs with slow edges on the extracted layout
# Route 8 left an SRAM data input at 0.607 ns against the macro's 0.595 ns at the slow corner, behind a
# repeater 677 um away that the estimates had judged fast enough. With the sign-off parasitics read, each
# SRAM input whose slew is over the limit gets an sg13g2_buf_4 halfway along its wire. The caller must
# have legalized the placement in the same session, or insert_buffer stops with a floating-point exception.
proc sram_slow_input_buffers { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [string match *CLK [[$iterm getMTerm] getName]] } {
        continue
      }
      set driver [$net getFirstOutput]
      set pin [sta::find_pin [$iterm getName]]
      if { $driver == "NULL" || [get_property $pin slew_max] <= $limit } {
        continue
      }
      lassign [$driver getAvgXY] - x0 y0
      lassign [$iterm getAvgXY] - x1 y1
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pin \
        -location [list [expr { ($x0 + $x1) / 2.0 / $dbu }] [expr { ($y0 + $y1) / 2.0 / $dbu }]] \
        -buffer_name sram_slew -net_name sram_slew_net
      incr count
    }
  }
  utl::info FLW 978 "SRAM inputs: $count inputs over $limit ns of slew buffered."
  return $count
}

# Clock pins with slow edges on the extracted layout
# A leaf buffer can still drive a register hundreds of microns away: route 8 had 199 ps of slew at the
# typical corner on one cfg register's clock pin (247 ps at slow), against sign-off's 150 ps at typical.
# Each register or gate clock pin over the limit at the slow corner gets an sg13g2_buf_4 beside it, which
# delays that register by one buffer; the repairs that follow see the new clock arrival.
proc clock_slow_pin_buffers { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [$inst findITerm X] != "NULL" || [[$inst getMaster] isBlock] } {
        continue
      }
      if { [get_property [sta::find_pin [$iterm getName]] slew_max] > $limit } {
        lassign [$iterm getAvgXY] - x y
        lappend slow [list [$net getName] [$iterm getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      }
    }
  }
  foreach entry $slow {
    lassign $entry net name x y
    set pin [sta::find_pin $name]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins $pin -location [list $x $y] \
      -buffer_name clk_pin_slew -net_name clk_pin_slew_net
    [$block findNet [get_full_name [get_nets -of_objects $pin]]] setSigType CLOCK
  }
  utl::info FLW 979 "Clock pins: [llength $slow] over $limit ns of slew buffered."
  return [llength $slow]
}

# Weak drivers with slow edges on setup paths that the repair could not mend
# Route 20's patch variant missed func setup by 0.090 ns on a framer path through sg13g2_o21ai_1 cells,
# which the kit has in one size, driving 73 and 88 fF with 0.74 and 1.35 ns of slew at the slow corner;
# the resizer's rebuffering failed on both nets (RSZ-0075). Each driver on a path under the slack limit
# whose slew and net capacitance are both over their limits gets an sg13g2_buf_4 beside it that drives
# all of its net's loads. Nets with a port or a clock are left alone. The caller legalizes afterwards.
set ::slow_driver_count 0
proc setup_slow_driver_buffers { slack_limit slew_limit cap_limit } {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 200 \
                      -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if { [string first / $name] < 0 || [get_property $pin direction] ne "output" } {
        continue
      }
      set iterm [$block findITerm $name]
      if { $iterm eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } {
        continue
      }
      set slew [expr { [get_property $pin slew_max] }]
      set cap [expr { [[$pin net] capacitance [sta::find_scene slow] max] * 1e15 }]
      if { $slew > $slew_limit && $cap > $cap_limit } {
        dict set nets [$net getName] [list $iterm $slew $cap]
      }
    }
  }
  # Made in the database: with sign-off's parasitics read, insert_buffer stops on the estimate of its new
  # net (EST-0104). The driver moves to a new net that feeds the buffer, and the buffer drives the old net;
  # both are routed again by the caller, and the session's own timing of them is not read after this.
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  dict for {name entry} $nets {
    lassign $entry iterm slew cap
    set net [$block findNet $name]
    while { [$block findInst [set new slow_driver_[incr ::slow_driver_count]]] ne "NULL" } {}
    set inst [odb::dbInst_create $block $master $new]
    set short [odb::dbNet_create $block ${new}_net]
    $short setSigType SIGNAL
    $iterm disconnect
    $iterm connect $short
    [$inst findITerm A] connect $short
    [$inst findITerm X] connect $net
    lassign [$iterm getAvgXY] - x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 948 [format "Slow drivers: %s (%s) drove %.1f fF with %.3f ns of slew; %s (sg13g2_buf_4) now drives them." \
      [$iterm getName] [[[$iterm getInst] getMaster] getName] $cap $slew $new]
  }
  sta::delays_invalid
  return [dict size $nets]
}
