# Pins by interface side, on the free edges of the channels and the column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

source [file join [file dirname [info script]] srams.tcl]

lassign [sram_box $block sdu0] - - sdu0_ux sdu0_uy
lassign [sram_box $block sdu2] - sdu2_ly - -
lassign [sram_box $block sdu1] - - sdu1_ux -
lassign [sram_box $block map0] map0_lx - - map0_uy
lassign [sram_box $block map1] - map1_ly - -
lassign [sram_box $block cred] - - cred_ux -
set core_ux [expr { [[$block getCoreArea] xMax] / double($dbu) }]

# Sort the signal pins by interface
set west {}
set north {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  if { [string match "tm_*" $name] } {
    lappend west $name
  } elseif { [string match "usr_*" $name] } {
    lappend north $name
  } elseif { [string match "phy_*" $name] || $name == "line_clk" || $name == "line_rst_n" } {
    lappend east $name
  } else {
    lappend south $name
  }
}

# West: traffic manager, across the framer channel
set low [expr { $sdu0_uy + $halo / 2 }]
set high [expr { $sdu2_ly - $halo / 2 }]
set_io_pin_constraint -pin_names $west -region left:$low-$high

# East: PHY, across the framer channel at the TX FIFO end
set low [expr { $map0_uy + $halo / 2 }]
set high [expr { $map1_ly - $halo / 2 }]
set_io_pin_constraint -pin_names $east -region right:$low-$high

# North: reports and allocations, over the east part of the DBA channel
set low [expr { $cred_ux + $halo }]
set_io_pin_constraint -pin_names $north -region top:$low-$core_ux

# South: AXI, clocks, resets and test, at the foot of the column
set low [expr { $sdu1_ux + $halo }]
set high [expr { $map0_lx - $halo }]
set_io_pin_constraint -pin_names $south -region bottom:$low-$high

utl::info FLW 921 "Pins: [llength $west] west, [llength $north] north, [llength $east] east, [llength $south] south."
