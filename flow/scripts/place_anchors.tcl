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
# its reset synchronizer, the cfg mux and the cfg root gate with its enable register go to the middle of
# the column at the height of the framer channel, where the trunks start.
lassign [sram_box $block sdu1] - - column_west framer_south
lassign [sram_box $block map1] column_east framer_north - -
set dbu [$block getDbUnitsPerMicron]
set root_x [expr { int(($column_west + $column_east) / 2 * $dbu) }]
set root_y [expr { int(($framer_south + $framer_north) / 2 * $dbu) }]
set roots 0
foreach inst [$block getInsts] {
  if { [regexp {^u_clk\.(u_sys_ctrl|u_line_ctrl|u_cfg_mux|u_cfg_gate|cfg_gate_enable|divider|u_divider_rst)} [$inst getName]] } {
    $inst setLocation $root_x $root_y
    incr roots
  }
}
utl::info FLW 951 [format "Placement: %d clock controller cells moved to the root at (%.0f, %.0f) um." \
  $roots [expr { $root_x / double($dbu) }] [expr { $root_y / double($dbu) }]]

# Free sys cluster beside the root
# The registers on sys_clk_free (and behind its leaf clock gates) get every edge at idle, so they sit in one
# block next to the controllers, where their tree is a single delay chain and a few leaf buffers. They
# are spread over a square at half density around the root and legalized with the rest.
set free_gate [$block findInst {u_clk.u_sys_ctrl.g_branch\[0\].u_gate.u_icg}]
if { $free_gate == "NULL" } {
  utl::error FLW 952 "Placement: no gate of the free sys branch."
}
set free_cells {}
set nets [list [[$free_gate findITerm GCLK] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master getName] == $::env(CLOCK_GATE_CELL) && [[$iterm getMTerm] getName] == "CLK" } {
      lappend free_cells $inst
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif { [$master isSequential] && ![$master isBlock] } {
      lappend free_cells $inst
    } elseif { [llength [$master getMTerms]] == 2 && [$inst findITerm X] != "NULL" } {
      # A buffer on the clock net, if any was inserted before this step
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
set free_area 0
foreach inst $free_cells {
  set free_area [expr { $free_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) }]
}
set side [expr { int(sqrt($free_area / 0.5)) }]
set columns [expr { max(1, int(sqrt([llength $free_cells]))) }]
set pitch [expr { $side / $columns }]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free_cells] {
  set x [expr { $root_x - $side / 2 + ($index % $columns) * $pitch }]
  set y [expr { $root_y - $side / 2 + ($index / $columns) * $pitch }]
  $inst setLocation $x $y
  incr index
}
utl::info FLW 953 [format "Placement: %d cells of the free sys branch moved to a %.0f um square at the root." \
  [llength $free_cells] [expr { $side / double($dbu) }]]
