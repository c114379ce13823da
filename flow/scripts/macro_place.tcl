# SRAM rows, halos and gap blockages
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set halo $::env(MACRO_HALO)

source [file join [file dirname [info script]] srams.tcl]

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

lassign [macro_size [find_sram $block sdu0]] tp_width tp_height
lassign [macro_size [find_sram $block desc]] sp_width sp_height

# Channel heights
# The framer and DBA channels share what the four rows and the 20 um back-to-back gap leave, 37 to 32.
set back_to_back 20.0
set free [expr { $core_uy - $core_ly - $sp_height - 3 * $tp_height - $back_to_back }]
set framer_channel [expr { $free * 37.0 / 69.0 }]
set dba_channel [expr { $free - $framer_channel }]
set south_y $core_ly
set framer_upper_y [expr { $south_y + $tp_height + $framer_channel }]
set dba_row_top [expr { $framer_upper_y + 2 * $tp_height + $back_to_back }]
set north_y [expr { $core_uy - $sp_height }]
utl::info FLW 911 [format "Floorplan: framer channel %.1f um, DBA channel %.1f um." $framer_channel $dba_channel]

# Columns
# West pair abutting the west edge with one halo between them, the east macro flush with the east edge.
set west_x $core_lx
set second_x [expr { $core_lx + $tp_width + $halo }]
set east_x [expr { $core_ux - $tp_width }]

proc place_sram { block role x y orientation } {
  set inst [find_sram $block $role]
  set dbu [$block getDbUnitsPerMicron]
  set grid 5
  set xi [expr { int(round($x * $dbu / $grid)) * $grid }]
  set yi [expr { int(round($y * $dbu / $grid)) * $grid }]
  $inst setOrient $orientation
  $inst setLocation $xi $yi
  $inst setPlacementStatus FIRM
}

# Rows, south to north
# The pins lie on the bottom edge in R0. Rows below a channel are mirrored (MX) so that they face it.
place_sram $block sdu0 $west_x $south_y MX
place_sram $block sdu1 $second_x $south_y MX
place_sram $block map0 $east_x $south_y MX

place_sram $block sdu2 $west_x $framer_upper_y R0
place_sram $block sdu3 $second_x $framer_upper_y R0
place_sram $block map1 $east_x $framer_upper_y R0

# The fixed table is lower than the two-port macros: its top, the pin edge, lines up with the hist macro's.
place_sram $block fixed $west_x [expr { $dba_row_top - $sp_height }] MX
place_sram $block hist $east_x [expr { $dba_row_top - $tp_height }] MX

place_sram $block desc $west_x $north_y R0
place_sram $block cred [expr { $core_lx + $sp_width + $halo }] $north_y R0

# Halos
set halo_dbu [expr { int($halo * $dbu) }]
set srams {}
foreach role [dict keys $::sram_paths] {
  set inst [find_sram $block $role]
  lappend srams $inst
  if { [$inst getHalo] == "NULL" } {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# Soft blockages in the gaps between facing macros
# Gaps narrower than two halos are closed to the placer anyway; the blockage keeps the
# global placer's density model from counting them as free area.
set reach [expr { int(2 * $halo * $dbu) + 1 }]
set gaps 0
foreach a $srams {
  set box_a [$a getBBox]
  foreach b $srams {
    if { $a == $b } {
      continue
    }
    set box_b [$b getBBox]
    # b east of a, overlapping in y
    set gap_x [expr { [$box_b xMin] - [$box_a xMax] }]
    set low_y [expr { max([$box_a yMin], [$box_b yMin]) }]
    set high_y [expr { min([$box_a yMax], [$box_b yMax]) }]
    if { $gap_x > 0 && $gap_x < $reach && $high_y > $low_y } {
      set blockage [odb::dbBlockage_create $block [$box_a xMax] $low_y [$box_b xMin] $high_y]
      $blockage setSoft
      incr gaps
    }
    # b north of a, overlapping in x
    set gap_y [expr { [$box_b yMin] - [$box_a yMax] }]
    set low_x [expr { max([$box_a xMin], [$box_b xMin]) }]
    set high_x [expr { min([$box_a xMax], [$box_b xMax]) }]
    if { $gap_y > 0 && $gap_y < $reach && $high_x > $low_x } {
      set blockage [odb::dbBlockage_create $block $low_x [$box_a yMax] $high_x [$box_b yMin]]
      $blockage setSoft
      incr gaps
    }
  }
}
utl::info FLW 912 "Floorplan: [llength $srams] SRAMs placed, $gaps gap blockages."
