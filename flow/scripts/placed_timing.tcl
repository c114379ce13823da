# Placed timing at the slow corner: worst slack per clock and the ten worst paths
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "Placed timing, slow corner (1.08 V, 125 C), placement parasitics, ideal clocks\n"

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
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $::env(TIMING_REPORT).paths
puts [exec cat $::env(TIMING_REPORT)]
