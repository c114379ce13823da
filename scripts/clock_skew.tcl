# Clock skew and insertion delay of xgtc_ds at the slow corner, from the clock pins' own arrivals

set project [file dirname [file dirname [file normalize [info script]]]]
set skew_target [expr {[info exists ::env(CLOCK_SKEW_NS)] ? $::env(CLOCK_SKEW_NS) : 0.6}]
set insertion_target [expr {[info exists ::env(CLOCK_INSERTION_NS)] ? $::env(CLOCK_INSERTION_NS) : 3.0}]
set clocks {sys_clk line_clk cfg_clk}

source $project/flow/scripts/clock_arrivals.tcl

set status [catch {
  if { ![info exists ::env(CLOCK_ODB)] || ![file exists $::env(CLOCK_ODB)] } {
    error "set CLOCK_ODB to a database with a clock tree"
  }
  read_db $::env(CLOCK_ODB)

  # Slow corner, cells and macros
  # The cells' Liberty is the flow platform's copy, which the flow and sign-off time with; the kit's
  # own revision of it is slower by up to 0.3 ns on the longest sys_clk paths.
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

  # Functional mode constraints, with the port budgets taken after the tree
  set ::clock_tree_built 1
  read_sdc $project/constraints/func.sdc
  set_propagated_clock [all_clocks]

  # 5% on-chip variation, set here again so that the figure does not depend on the SDC
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # Parasitics
  # Without an extraction, the flow's own estimates (flow/scripts/set_rc.tcl, fitted to the extraction),
  # from placement or, with CLOCK_ESTIMATE=global_routing, from the database's global route
  if { [info exists ::env(CLOCK_SPEF)] } {
    read_spef $::env(CLOCK_SPEF)
  } else {
    source $project/flow/scripts/set_rc.tcl
    if { [info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "global_routing" } {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  report_worst_slack -max
  report_worst_slack -min

  # Sinks: register clock pins (clock gates aside) and the macros' clock pins
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if { ![string match "*lgcp*" [get_property [$pin instance] ref_name]] } {
      lappend sinks $pin
    }
  }
  set block [ord::get_db_block]
  set macro_ports {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach port {A B} {
      if { [$inst findITerm ${port}_CLK] != "NULL" } {
        lappend sinks [get_pins [$inst getName]/${port}_CLK]
        lappend macro_ports [list [$inst getName] $port]
      }
    }
  }
  if { [llength $macro_ports] != 17 } {
    error "found [llength $macro_ports] macro clock pins, expected 17 (3 single-port, 7 two-port macros)"
  }

  # Clock generation registers
  # The cfg_clk divider and its own reset synchronizer are the source of cfg_clk. The divider drives
  # only the cfg clock mux and the synchronizer only the divider's reset, so they exchange no data with
  # the other sys_clk registers. They are kept out of the sys_clk skew and listed on their own, and the
  # walk below fails the check if anything else hangs on their outputs.
  set generator_pattern {^u_clk\.(divider\$|u_divider_rst\.u_stage)}
  set allowed_pattern {^u_clk\.u_cfg_mux\.}
  set generators {}
  foreach pin $sinks {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [regexp $generator_pattern [$inst getName]] } {
      lappend generators $pin
      set nets [list [[$inst findITerm Q] getNet]]
      set seen {}
      while { [llength $nets] } {
        set nets [lassign $nets net]
        if { $net == "NULL" || [dict exists $seen [$net getName]] } {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            continue
          }
          set load [$iterm getInst]
          set load_name [$load getName]
          set master [[$load getMaster] getName]
          if { [regexp {^sg13g2_antenna} $master] } {
            continue
          } elseif { [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master] || [regexp {u_divider_rst\.u_bypass} $load_name] } {
            foreach out [$load getITerms] {
              if { [$out isOutputSignal] } {
                lappend nets [$out getNet]
              }
            }
          } elseif { ![regexp $generator_pattern $load_name] && ![regexp $allowed_pattern $load_name] } {
            error "clock generation register [$inst getName] also drives $load_name/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }
  if { [llength $generators] != 3 } {
    error "found [llength $generators] clock generation registers, expected 3 (divider and its reset synchronizer)"
  }
  set sinks [lmap pin $sinks { expr { $pin in $generators ? [continue] : $pin } }]

  # A net that still drives many sinks means that no tree was built. The bad-input run
  # (make check-clock-skew-bad) gives the placed database, which must fail here.
  set largest 0
  foreach pin $sinks {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set pins_on_net [llength [$net getITerms]]
    if { $pins_on_net > $largest } {
      set largest $pins_on_net
      set largest_net [$net getName]
    }
  }

  # Arrivals by clock
  foreach clock $clocks {
    set sink_count($clock) 0
  }
  # With CLOCK_ARRIVALS set, every sink's arrivals go to that file too (pin, clock, early, late), for
  # scripts/clock_groups.py --sinks
  if { [info exists ::env(CLOCK_ARRIVALS)] } {
    set arrivals_file [open $::env(CLOCK_ARRIVALS) w]
    foreach pin $sinks {
      dict for {clock times} [pin_arrivals $pin] {
        if { $clock in $clocks } {
          puts $arrivals_file "[get_full_name $pin]\t$clock\t[join $times \t]"
        }
      }
    }
    close $arrivals_file
  }
  foreach pin $sinks {
    dict for {clock times} [pin_arrivals $pin] {
      if { $clock ni $clocks } {
        continue
      }
      lassign $times early late
      if { $sink_count($clock) == 0 } {
        set earliest($clock) [list $early [get_full_name $pin]]
        set latest($clock) [list $late [get_full_name $pin]]
        set earliest_late($clock) $late
      }
      incr sink_count($clock)
      if { $early < [lindex $earliest($clock) 0] } {
        set earliest($clock) [list $early [get_full_name $pin]]
      }
      if { $late > [lindex $latest($clock) 0] } {
        set latest($clock) [list $late [get_full_name $pin]]
      }
      set earliest_late($clock) [expr { min($earliest_late($clock), $late) }]
    }
  }

  # Clock branches
  # Each gate of the two controllers is named by the net that it drives, and cfg_clk_root is the cfg mux
  # output. A walk goes through buffers, delay cells and leaf clock gates and stops at another root, so
  # cfg_clk_root keeps the cfg front end and the cfg root gate the rest of the cfg registers. Names are
  # compared without the backslashes that the database keeps before a generate block's brackets.
  set roots [dict create]
  set free_root {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { $name eq {u_clk.u_sys_ctrl.g_branch[0].u_gate.u_icg} } {
      set free_root [$inst getName]
    }
    if { [regexp {^u_clk\.u_(sys|line)_ctrl\.g_branch\[\d+\]\.u_gate\.u_icg$} $name] || $name eq "u_clk.u_cfg_gate.u_icg" } {
      set net [[$inst findITerm GCLK] getNet]
      set branch [expr { $net == "NULL" ? $name : [regsub {^u_clk\.} [$net getName] ""] }]
      if { [regexp {^(net|clknet|clk_)} $branch] } {
        set branch $name
      }
      dict set roots [$inst getName] $branch
    } elseif { $name eq "u_clk.u_cfg_mux.u_mux" } {
      dict set roots [$inst getName] cfg_clk_root
    }
  }
  if { $free_root eq {} || [lsearch -exact [dict values $roots] cfg_clk_root] < 0 } {
    error "no free sys branch gate u_clk.u_sys_ctrl.g_branch\[0\].u_gate.u_icg or no cfg mux u_clk.u_cfg_mux.u_mux"
  }
  set sink_pins [dict create]
  foreach pin $sinks {
    dict set sink_pins [[sta::sta_to_db_pin $pin] getName] $pin
  }
  set branch_sinks [dict create]
  dict for {root branch} $roots {
    dict set branch_sinks $branch {}
    set nets {}
    foreach out [[$block findInst $root] getITerms] {
      if { [$out isOutputSignal] } {
        lappend nets [$out getNet]
      }
    }
    set seen {}
    while { [llength $nets] } {
      set nets [lassign $nets net]
      if { $net == "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || [dict exists $roots [[$iterm getInst] getName]] } {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if { [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master] || ([string match "*lgcp*" $master] && [[$iterm getMTerm] getName] eq "CLK") } {
          foreach out [$load getITerms] {
            if { [$out isOutputSignal] } {
              lappend nets [$out getNet]
            }
          }
        } elseif { [dict exists $sink_pins [$iterm getName]] } {
          dict lappend branch_sinks $branch [dict get $sink_pins [$iterm getName]]
        }
      }
    }
  }
  set on_branch [dict create]
  dict for {branch pins} $branch_sinks {
    foreach pin $pins {
      dict set on_branch $pin 1
    }
  }
  dict set branch_sinks "controllers and other" [lmap pin $sinks { expr { [dict exists $on_branch $pin] ? [continue] : $pin } }]
  set free_branch [dict get $roots $free_root]
  if { [llength [dict get $branch_sinks $free_branch]] == 0 } {
    error "the free sys branch $free_branch reaches no register"
  }

  # Each SRAM read port against its read registers, the flops on its DOUT pins: the macro must clock its
  # data out before they sample it. Both sides are compared at their late arrival, so that the derates
  # scale them alike, and a port whose DOUT pins drive nothing (a write port) is skipped. A pin without
  # a propagated sys_clk arrival is kept in unclocked, which stops the check once a tree exists.
  set macro_leads {}
  set unclocked {}
  foreach entry $macro_ports {
    lassign $entry name port
    set clock_pins {}
    foreach dout [get_pins $name/${port}_DOUT*] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $dout] -filter "direction == input"] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $load]] {
          if { [get_property $pin lib_pin_name] == "CLK" } {
            lappend clock_pins $pin
          }
        }
      }
    }
    if { [llength $clock_pins] == 0 } {
      continue
    }
    set times [pin_arrivals [get_pins $name/${port}_CLK]]
    if { ![dict exists $times sys_clk] } {
      lappend unclocked $name/${port}_CLK
      continue
    }
    set macro_late [lindex [dict get $times sys_clk] 1]
    set registers_late {}
    foreach pin $clock_pins {
      set times [pin_arrivals $pin]
      if { ![dict exists $times sys_clk] } {
        lappend unclocked [get_full_name $pin]
        continue
      }
      set late [lindex [dict get $times sys_clk] 1]
      set registers_late [expr { $registers_late == {} ? $late : min($registers_late, $late) }]
    }
    if { $registers_late != {} } {
      lappend macro_leads [list $name $port $macro_late $registers_late]
    }
  }
} message]

# A check that could not run exits with 2, a missed target with 1
if { $status } {
  puts "CLOCK SKEW NOT RUN: $message"
  exit 2
}
if { $largest > 64 } {
  puts "CLOCK SKEW FAIL: no clock tree in $::env(CLOCK_ODB), net $largest_net reaches $largest pins"
  exit 1
}
if { [llength $unclocked] } {
  puts "CLOCK SKEW NOT RUN: no sys_clk arrival at [llength $unclocked] SRAM or read-register clock pins, first [lindex $unclocked 0]"
  exit 2
}

# Results
puts ""
puts "Clock generation registers, kept out of the sys_clk skew (arrival from sys_clk, ns):"
foreach pin $generators {
  dict for {clock times} [pin_arrivals $pin] {
    puts [format "  %-40s %-8s %7.3f %7.3f" [get_full_name $pin] $clock {*}$times]
  }
}
puts ""
puts [format "%-9s %6s %10s %10s %10s %10s" clock sinks earliest latest insertion skew]
set failures {}
foreach clock $clocks {
  if { $sink_count($clock) == 0 } {
    lappend failures "$clock reaches no register"
    continue
  }
  set early [lindex $earliest($clock) 0]
  set late [lindex $latest($clock) 0]
  set skew [expr { $late - $early }]
  puts [format "%-9s %6d %10.3f %10.3f %10.3f %10.3f" $clock $sink_count($clock) $early $late $late $skew]
  puts "          earliest at [lindex $earliest($clock) 1]"
  puts "          latest at [lindex $latest($clock) 1]"
  puts [format "          spread of the late arrivals alone %.3f ns" [expr { $late - $earliest_late($clock) }]]
  if { $late > $insertion_target } {
    lappend failures [format "%s insertion %.3f ns over %.3f" $clock $late $insertion_target]
  }
  if { $skew > $skew_target } {
    lappend failures [format "%s skew %.3f ns over %.3f" $clock $skew $skew_target]
  }
}
puts "Skew is the latest late arrival less the earliest early arrival, with 5% derates, in ns from the clock port."

puts ""
puts [format "%-34s %-9s %6s %10s %10s" branch clock sinks earliest latest]
dict for {branch pins} $branch_sinks {
  set found {}
  foreach pin $pins {
    dict for {clock times} [pin_arrivals $pin] {
      if { $clock in $clocks } {
        lassign $times early late
        if { ![dict exists $found $clock] } {
          dict set found $clock [list 0 $early $late]
        }
        lassign [dict get $found $clock] count lowest highest
        dict set found $clock [list [incr count] [expr { min($lowest, $early) }] [expr { max($highest, $late) }]]
      }
    }
  }
  if { ![dict size $found] } {
    puts [format "%-34s %-9s %6d" $branch - 0]
  }
  dict for {clock figures} $found {
    puts [format "%-34s %-9s %6d %10.3f %10.3f" $branch $clock {*}$figures]
  }
}

# The free sys cluster sits beside the controller and is brought up to the domain by one delay chain at
# its root, so its registers are listed one by one, latest first.
set cluster {}
foreach pin [dict get $branch_sinks $free_branch] {
  if { [dict exists [pin_arrivals $pin] sys_clk] } {
    lappend cluster [list [get_full_name $pin] {*}[dict get [pin_arrivals $pin] sys_clk]]
  }
}
puts ""
puts "Free sys cluster ($free_branch, [llength $cluster] clock pins), arrival from sys_clk in ns:"
puts [format "  %-60s %7s %7s" "clock pin" early late]
foreach entry [lsort -real -decreasing -index 2 $cluster] {
  puts [format "  %-60s %7.3f %7.3f" {*}$entry]
}

puts ""
puts [format "%-32s %-6s %10s %10s %10s" macro port "clock late" "regs late" lead]
foreach entry $macro_leads {
  lassign $entry name port macro_late registers_late
  set lead [expr { $registers_late - $macro_late }]
  puts [format "%-32s %-6s %10.3f %10.3f %10.3f" $name $port $macro_late $registers_late $lead]
  if { $lead < 0 } {
    lappend failures [format "%s port %s clocked %.3f ns after its read registers" $name $port [expr { -$lead }]]
  }
}
if { [llength $failures] } {
  puts "CLOCK SKEW FAIL: [join $failures {; }]"
  exit 1
}
puts "CLOCK SKEW PASS"
