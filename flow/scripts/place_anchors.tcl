# Cells that the plan puts in a given place, moved after global placement for detailed placement to legalize
source [file dirname [file normalize [info script]]]/global_connect.tcl
source [file dirname [file normalize [info script]]]/srams.tcl

set block [ord::get_db_block]

# SRAM read registers at their DOUT pins
# The read path leaves about 0.4 ns for wire and skew, and the global placer puts many read registers
# near their loads instead, hundreds of microns from the macro. Each register moves to the halo's edge
# in front of its own DOUT pin.
set halo [expr { int($::env(MACRO_HALO) * [$block getDbUnitsPerMicron]) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if { ![string match "*_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    # Pins face the channel: below an R0 macro, above a mirrored one
    if { [$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax] } {
      set y [expr { [$macro_box yMin] - $halo - $row_height }]
    } else {
      set y [expr { [$macro_box yMax] + $halo }]
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if { [$load isInputSignal] && [[$load getMTerm] getName] == "D"
           && [string match "sg13g2_sdf*" [[$register getMaster] getName]] } {
        $register setLocation $x $y
        incr moved
      }
    }
  }
}
utl::info FLW 950 "Placement: $moved SRAM read registers moved to their DOUT pins."

# Clock controllers at the root
# The root muxes, branch gates and their enable registers of both controllers, the cfg_clk divider with
# its reset synchronizer, and the cfg mux go to the middle of the column at the height of the framer
# channel, where the trunks start.
lassign [sram_box $block sdu1] - - column_west framer_south
lassign [sram_box $block map1] column_east framer_north - -
set dbu [$block getDbUnitsPerMicron]
set root_x [expr { int(($column_west + $column_east) / 2 * $dbu) }]
set root_y [expr { int(($framer_south + $framer_north) / 2 * $dbu) }]
set roots 0
foreach inst [$block getInsts] {
  if { [regexp {^u_clk\.(u_sys_ctrl|u_line_ctrl|u_cfg_mux|divider|u_divider_rst)} [$inst getName]] } {
    $inst setLocation $root_x $root_y
    incr roots
  }
}
utl::info FLW 951 [format "Placement: %d clock controller cells moved to the root at (%.0f, %.0f) um." \
  $roots [expr { $root_x / double($dbu) }] [expr { $root_y / double($dbu) }]]
