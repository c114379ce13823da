# Clock trim of the patch stage, on sign-off's extraction of the ECO stage's layout
# Uses the procedures of flow/scripts/eco_clock.tcl, which the caller sources first.

# A macro whose clock pin is its domain's earliest, with the domain's skew over the limit, is clocked later:
# first by one new balancing buffer in front of its macro buffer, then by smaller cells in its macro buffer
# and chain, one size at a time. Each step is kept only if the macro comes later and stays at least
# eco_clock_margin (0.02 ns) ahead of its earliest read register, and a smaller cell only if no clock pin
# of the macro or input of its chain is over the ECO stage's slew threshold (0.186 ns). A smaller cell keeps
# its wires, so the extraction still holds for them; the new buffer's net is a few microns and has no
# parasitics here. The patch stage places the new cell and routes the changed cells' nets again.
# On route 18 eco2's extraction the DBA history SRAM was sys_clk's earliest clock pin at 2.555 ns (2.311 ns
# early, with the 5% derates), 0.121 ns ahead of its read registers, and put the skew at 0.616 ns against
# 0.6. In a dry run on that extraction one new sg13g2_buf_2 moved it to 2.654 ns, 0.026 ns ahead, and the
# skew of this procedure's measure fell from 0.611 to 0.578 ns; the read registers' setup slack from the
# macro was 0.62 ns at the slow corner.
set ::eco_clock_trim_count 0

# Earliest late arrival over a macro's read registers
proc eco_clock_registers_late { registers } {
  tcl::mathfunc::min {*}[lmap clk $registers { lindex [eco_clock_arrival [sta::find_pin $clk]] 1 }]
}

proc eco_clock_macro_trim { limit } {
  set block [ord::get_db_block]
  set smaller [dict create sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 \
                 sg13g2_buf_2 sg13g2_buf_1]
  set groups {}
  foreach group [eco_clock_groups] {
    lassign $group pin kind chain
    if { $kind in {scan port divider} } {
      continue
    }
    lappend groups [list $pin $kind $chain [lmap sink [eco_clock_sinks [$block findITerm $pin]] { $sink getName }]]
  }
  set changed 0
  set tried {}
  for { set round 0 } { $round < 12 } { incr round } {
    eco_clock_update
    set late_max [dict create]
    set early_min [dict create]
    set earliest [dict create]
    foreach group $groups {
      foreach sink [lindex $group 3] {
        set times [eco_clock_arrival [sta::find_pin $sink]]
        if { $times == {} } {
          continue
        }
        lassign $times early late clock
        if { ![dict exists $late_max $clock] || $late > [dict get $late_max $clock] } {
          dict set late_max $clock $late
        }
        if { ![dict exists $early_min $clock] || $early < [dict get $early_min $clock] } {
          dict set early_min $clock $early
          dict set earliest $clock $group
        }
      }
    }
    set step 0
    dict for {clock late} $late_max {
      set skew [expr { $late - [dict get $early_min $clock] }]
      lassign [dict get $earliest $clock] pin kind chain sinks
      if { $round == 0 } {
        utl::info FLW 956 [format "Clock trim: %s skew %.3f ns on the extraction, earliest at %s (%s)." $clock $skew $pin $kind]
      }
      if { $skew <= $limit || $kind ne "macro" } {
        continue
      }
      set registers [eco_clock_read_registers $sinks]
      if { [llength $registers] == 0 } {
        continue
      }
      # First one new balancing buffer in front of the macro buffer, where the macro has room for it
      if { ![dict exists $tried $pin] } {
        dict set tried $pin 1
        set before [lindex [eco_clock_span $sinks] 1]
        # Made in the database: with sign-off's parasitics read, insert_buffer stops on the estimate of
        # its new net (EST-0104). The new net between the two buffers is a few microns and stays without
        # parasitics here; the caller places and routes it.
        set iterm [$block findITerm $pin]
        set new clk_delay_trim_[incr ::eco_clock_trim_count]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_clock_cell] $new]
        set net [odb::dbNet_create $block ${new}_net]
        $net setSigType CLOCK
        set above [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$inst findITerm A] connect $above
        [$inst findITerm X] connect $net
        lassign [$iterm getAvgXY] - x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        sta::delays_invalid
        eco_clock_update
        set macro_late [lindex [eco_clock_span $sinks] 1]
        set now [eco_clock_registers_late $registers]
        if { $macro_late > $now - $::eco_clock_margin } {
          utl::info FLW 958 [format "Clock trim: a new %s in front of %s not kept (macro %.3f to %.3f ns, %.3f ns ahead)." \
            $::eco_clock_cell $pin $before $macro_late [expr { $now - $macro_late }]]
          $iterm disconnect
          $iterm connect $above
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          sta::delays_invalid
          eco_clock_update
        } else {
          utl::info FLW 957 [format "Clock trim: a new %s (%s) in front of %s, the macro at %.3f ns, %.3f ns ahead of its read registers." \
            $::eco_clock_cell $new $pin $macro_late [expr { $now - $macro_late }]]
          incr changed
          set step 1
        }
      }
      # Then smaller cells: the macro buffer first, then the chain from the bottom up
      if { $step } {
        continue
      }
      foreach name [concat [list [lindex [split $pin /] 0]] [lreverse $chain]] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if { ![dict exists $smaller $master] || [dict exists $tried $name] } {
          continue
        }
        set next [dict get $smaller $master]
        set before [lindex [eco_clock_span $sinks] 1]
        replace_cell $name $next
        eco_clock_update
        set macro_late [lindex [eco_clock_span $sinks] 1]
        set now [eco_clock_registers_late $registers]
        # Kept only if the macro comes later, stays ahead of its read registers, and no clock pin of the
        # macro or input of the chain is over the ECO stage's slew threshold
        set slew 0.0
        foreach check [concat $sinks [lmap cell $chain { string cat $cell /A }] [list $pin]] {
          set slew [expr { max($slew, [get_property [sta::find_pin $check] slew_max]) }]
        }
        if { $macro_late < $before + 0.005 || $macro_late > $now - $::eco_clock_margin || $slew > 0.186 } {
          utl::info FLW 958 [format "Clock trim: %s %s to %s not kept (macro %.3f to %.3f ns, %.3f ns ahead, slew %.3f ns)." \
            $name $master $next $before $macro_late [expr { $now - $macro_late }] $slew]
          replace_cell $name $master
          eco_clock_update
          dict set tried $name 1
          continue
        }
        utl::info FLW 957 [format "Clock trim: %s %s to %s, the macro at %.3f ns, %.3f ns ahead of its read registers." \
          $name $master $next $macro_late [expr { $now - $macro_late }]]
        incr changed
        set step 1
        break
      }
    }
    if { !$step } {
      break
    }
  }
  eco_clock_update
  dict for {clock late} $late_max {
    utl::info FLW 959 [format "Clock trim: %s skew %.3f ns on the extraction after %d cells added or made smaller." \
      $clock [expr { $late - [dict get $early_min $clock] }] $changed]
  }
}
