# The ten SRAMs by role, found by master type and instance path
# The staging lanes may be written as four instances or as a generate loop.
set ::sram_paths {
  desc  {^u_dba\.u_desc_ram\.u_sram$}
  cred  {^u_dba\.u_cred_ram\.u_sram$}
  fixed {^u_dba\.u_fixed_ram\.u_sram$}
  hist  {^u_dba\.u_hist_ram\.u_sram$}
  map0  {^u_map\.u_map_ram0\.u_sram$}
  map1  {^u_map\.u_map_ram1\.u_sram$}
  sdu0  {^u_stage\.(u_sdu_ram0|g_lane\[0\]\.u_sdu_ram)\.u_sram$}
  sdu1  {^u_stage\.(u_sdu_ram1|g_lane\[1\]\.u_sdu_ram)\.u_sram$}
  sdu2  {^u_stage\.(u_sdu_ram2|g_lane\[2\]\.u_sdu_ram)\.u_sram$}
  sdu3  {^u_stage\.(u_sdu_ram3|g_lane\[3\]\.u_sdu_ram)\.u_sram$}
}

proc find_sram { block role } {
  set pattern [dict get $::sram_paths $role]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [[$inst getMaster] getType] == "BLOCK" && [regexp $pattern $name] } {
      return $inst
    }
  }
  utl::error FLW 910 "No SRAM macro for $role ($pattern)."
}

proc sram_box { block role } {
  set box [[find_sram $block $role] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / double($dbu) } }]
}
