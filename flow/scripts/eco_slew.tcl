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
