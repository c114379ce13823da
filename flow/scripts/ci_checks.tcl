# CI checks on the globally placed database: constraints, macros and supplies
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures {}
set results {}

proc result { name ok detail } {
  upvar 1 failures failures results results
  lappend results [format "%-24s %s  %s" $name [expr { $ok ? "pass" : "FAIL" }] $detail]
  if { !$ok } {
    lappend failures $name
  }
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing
set sdc_status [catch { tee -quiet -variable sdc_output [list read_sdc $::env(CHECK_SDC)] } sdc_error]
set unmatched [lsearch -all -inline -regexp [split $sdc_output "\n"] {WARNING STA-.*(not found|matches nothing|no .* found)}]
if { $sdc_status } {
  result sdc 0 "read_sdc stopped: $sdc_error"
} else {
  result sdc [expr { [llength $unmatched] == 0 }] "[llength $unmatched] patterns match nothing"
}
foreach line $unmatched {
  lappend results "    $line"
}

# Unconstrained endpoints
# A port that carries a forwarded clock (cfg_clk_out) is listed by check_setup for want of an output
# delay; its timing is the generated clock defined on it, so it is not counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -quiet -variable setup_output { check_setup -verbose -unconstrained_endpoints -no_clock }
set setup_lines {}
set header ""
set items 0
set setup_output_lines [split $setup_output "\n"]
lappend setup_output_lines "Warning: end"
foreach line $setup_output_lines {
  if { [string match "Warning:*" $line] } {
    if { $header != "" && $items == 0 } {
      lappend setup_lines $header
    }
    set header $line
    set items 0
  } elseif { [string trim $line] != "" } {
    incr items
    set name [string trim $line]
    if { ![string match "*unconstrained endpoint*" $header] || $name ni $clock_ports } {
      lappend setup_lines "$header $name"
    }
  }
}
result constrained [expr { [llength $setup_lines] == 0 }] "[llength $setup_lines] unclocked or unconstrained items"
foreach line [lrange $setup_lines 0 40] {
  lappend results "    $line"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED PLACED} } {
    lappend illegal "$name not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "$name outside the core"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    lappend illegal "$name in [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if { $x % 5 != 0 || $y % 5 != 0 } {
    lappend illegal "$name off the 5 nm grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set overlap_x [expr { min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin]) }]
    set overlap_y [expr { min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin]) }]
    if { [string compare $name [$other getName]] < 0 && $overlap_x > 0 && $overlap_y > 0 } {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
result macros [expr { [llength $macros] == 10 && [llength $illegal] == 0 }] "[llength $macros] macros, [llength $illegal] illegal"
foreach line $illegal {
  lappend results "    $line"
}

# Supply connections
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr { [llength $floating] == 0 }] "[llength $floating] supply pins without a net"
foreach line [lrange $floating 0 20] {
  lappend results "    $line"
}

foreach net {VDD VSS} {
  set status [catch { tee -quiet -variable grid_output [list check_power_grid -net $net -floorplanning] } grid_error]
  result "grid_$net" [expr { !$status }] [expr { $status ? $grid_error : "connected" }]
}

set log [open $::env(CHECK_LOG) w]
puts $log [join $results "\n"]
close $log
puts [join $results "\n"]
if { [llength $failures] > 0 } {
  puts "CI checks failed: $failures"
  exit 1
}
puts "CI checks passed"
