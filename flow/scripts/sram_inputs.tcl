# SRAM inputs behind hold delay cells
# Every cell stands at least the macro halo (40 um) away from an SRAM's pins. On route 7 the hold repair
# drove two data inputs of a map macro straight from sg13g2_dlygate4sd3_1 cells, whose weak output gave
# 0.70 and 0.60 ns of slew over that wire at the slow corner, against the macro's own limit of 0.595 ns.
# Each SRAM input driven by a delay cell gets an sg13g2_buf_4 between the two, beside the delay cell;
# the buffer adds to the hold delay as well. The caller legalizes the placement afterwards.
proc sram_input_buffers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set srams 0
  set pins [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    incr srams
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [string match *CLK [[$iterm getMTerm] getName]] } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]] } {
        dict lappend pins [$net getName] [$iterm getName]
      }
    }
  }
  if { $srams == 0 } {
    utl::error FLW 976 "SRAM inputs: no macro found."
  }
  dict for {name loads} $pins {
    set driver [[$block findNet $name] getFirstOutput]
    lassign [$driver getAvgXY] - x y
    set inst [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
      -load_pins [lmap pin $loads { sta::find_pin $pin }] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name sram_in -net_name sram_in_net]
  }
  utl::info FLW 977 "SRAM inputs: [dict size $pins] nets from hold delay cells to $srams macros buffered."
  return [dict size $pins]
}
