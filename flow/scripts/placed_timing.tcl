# Timing at the slow corner before routing: worst slack per clock, the ten worst paths and named paths
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TIMING_ODB)

# Constraints
# On a built tree the project's SDC is read with ::clock_tree_built set, so that the port budgets count
# from the tree's mean arrival, and the clocks are propagated.
set tree [expr { [info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE) }]
if { $tree } {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if { $tree } {
  set_propagated_clock [all_clocks]
}
source [file dirname [file normalize [info script]]]/set_rc.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "Timing of [file tail $::env(TIMING_ODB)], slow corner (1.08 V, 125 C), placement parasitics,\
 [expr { $tree ? "propagated" : "ideal" }] clocks\n"

# Worst setup slack per capture clock
puts $report [format "%-12s %10s %10s %8s" clock "WNS (ns)" "TNS (ns)" failing]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  if { $worst == "" } {
    puts $report [format "%-12s %10s" $clock "no paths"]
  } else {
    puts $report [format "%-12s %10.3f %10.3f %8d" $clock $worst $total $failing]
  }
}

# Ten worst paths
proc clock_name { clock } {
  if { $clock == "NULL" } {
    return "-"
  }
  return [get_name $clock]
}

puts $report "\nTen worst setup paths"
puts $report [format "%8s  %-10s %-10s %s" "slack" from to "startpoint -> endpoint"]
set worst_paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $worst_paths 0 9] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  puts $report [format "%8.3f  %-10s %-10s %s -> %s" [get_property $path_end slack] \
    [clock_name [get_property $path_end startpoint_clock]] \
    [clock_name [get_property $path_end endpoint_clock]] \
    [get_full_name $start] [get_full_name $end]]
}
# Named paths
# Each section finds its objects by query. A pattern that finds nothing is reported and fails the script
# once the report is written, so that a renamed register cannot drop a section unnoticed.
set missing {}

proc worst_path { args } {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  return [lindex $paths 0]
}

proc path_row { report label path_end } {
  if { $path_end == "" } {
    puts $report [format "  %-40s %8s" [string map {\\ ""} $label] "no path"]
    return
  }
  puts $report [format "  %-40s %8.3f  %s -> %s" [string map {\\ ""} $label] [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# SRAM read paths
# A read runs from the macro's clock pin through DOUT into the wrapper's read registers, and the
# second row of each port follows the data from those registers onwards.
puts $report "\nSRAM read paths (clock pin to read registers, then read registers onwards)"
set macros {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  } elseif { [string match "u_clk.*.u_icg" [$inst getName]] } {
    lappend gates [$inst getName]
  }
}
set macros [lsort $macros]
set gates [lsort $gates]
if { [llength $macros] != 10 } {
  lappend missing "SRAM macros: [llength $macros] found, 10 expected"
}
foreach macro $macros {
  puts $report [string map {\\ ""} $macro]
  foreach port {A B} {
    set dout [get_pins -quiet "$macro/${port}_DOUT*"]
    if { [llength $dout] == 0 } {
      continue
    }
    set read_pins [get_fanout -from $dout -endpoints_only -flat]
    if { [llength $read_pins] == 0 } {
      continue
    }
    set read_registers [get_cells -of_objects $read_pins]
    path_row $report "${port}_CLK to [llength $read_registers] registers" [worst_path -through $dout]
    path_row $report "${port} read registers onwards" [worst_path -from $read_registers]
    if { $tree } {
      # The macro must not be clocked later than its read registers
      sta::redirect_string_begin
      report_checks -path_delay max -through $dout
      set latencies [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} [sta::redirect_string_end]]
      lassign $latencies - macro_latency - register_latency
      puts $report [format "  %-40s %8.3f  macro %.3f, read register %.3f" "${port}_CLK early against register" \
        [expr { $register_latency - $macro_latency }] $macro_latency $register_latency]
    }
  }
}

# Start-time accumulator
# acc is the next free word, run_acc_after the value that it takes after the run being placed, and
# run_position the start time of the allocation being emitted.
puts $report "\nMap builder start-time accumulator"
foreach name {acc run_acc_after run_position} {
  set registers {}
  foreach cell [get_cells -quiet "u_map.u_place.${name}*"] {
    if { [regexp "^u_map\\.u_place\\.${name}\\\[" [get_full_name $cell]] } {
      lappend registers $cell
    }
  }
  if { [llength $registers] == 0 } {
    lappend missing "accumulator register u_map.u_place.$name"
    puts $report [format "  %-40s %8s" $name "not found"]
    continue
  }
  path_row $report "to $name ([llength $registers] bits)" [worst_path -to $registers]
  path_row $report "from $name" [worst_path -from $registers]
}

# Branch gate enables
# The enable register of each branch gate launches late on the tree and is captured at the gate near
# the root. The first row is the gate's setup check on GATE, the second the register's own input.
puts $report "\nBranch gate enables (enable register to GATE, and into the enable register)"
# Five sys and two line branch gates, and the cfg root gate
if { [llength $gates] != 8 } {
  lappend missing "branch gates: [llength $gates] found in u_clk, 8 expected"
}
foreach gate $gates {
  set gate_pin [get_pins $gate/GATE]
  set enable_registers [get_cells -quiet -of_objects [get_fanin -to $gate_pin -startpoints_only -flat]]
  set label [string map {u_clk. "" .u_gate.u_icg ""} $gate]
  path_row $report "$label GATE" [worst_path -to $gate_pin]
  if { [llength $enable_registers] == 0 } {
    lappend missing "enable register of $gate"
    continue
  }
  path_row $report "$label enable register" [worst_path -to $enable_registers]
}

if { [llength $missing] > 0 } {
  puts $report "\nNot found:"
  foreach item $missing {
    puts $report "  $item"
  }
}
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $::env(TIMING_REPORT).paths
puts [exec cat $::env(TIMING_REPORT)]
if { [llength $missing] > 0 } {
  error "placed timing: [llength $missing] named objects not found"
}
