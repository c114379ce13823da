# Scan flops and clock-gate test enables, before the power grid
# scan_replace crashes on this kit once the grid exists, so the swap is done here by odb.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]

set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Registers kept out of the chains
# The divider and the capture controllers' pulse registers must hold their state through shift.
proc scan_excluded { name } {
  if { ![string match "u_clk.*" $name] } {
    return 0
  }
  return [regexp {pulse|div} [string range $name 6 end]]
}

# Tie cells whose output no longer drives anything
proc remove_unloaded_ties { block } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match "sg13g2_tie*" [[$inst getMaster] getName]] } {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        set used 1
      }
    }
    if { !$used } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Flop swap
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_masters $master_name] } {
    continue
  }
  set name [$inst getName]
  if { [scan_excluded $name] } {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster [dict get $scan_masters $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
utl::info FLW 901 "Scan: $swapped flops swapped, [llength $kept] left out of the chains."
foreach name $kept {
  puts "  not scanned: $name"
}

# Test enable of inferred clock gates
# Synthesis ties SCE of the gates it infers low; the controller's own gates already have it wired.
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_slgcp_1" } {
    continue
  }
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  set driver_is_tie 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]] } {
        set driver_is_tie 1
      }
    }
  }
  if { $net == "NULL" || $driver_is_tie } {
    $sce disconnect
    $sce connect $scan_en_net
    incr gates
  }
}
utl::info FLW 902 "Scan: SCE of $gates inferred clock gates connected to scan_en."
utl::info FLW 903 "Scan: [remove_unloaded_ties $block] tie cells removed."

# Floorplan database and constraints
# A swapped register is a new instance, and the timer drops the old one from every exception that named it,
# so the stage's own write_sdc would emit those exceptions with an empty -from. The stage's result is written
# here instead, with the constraints as synthesis wrote them, and the stage's own writes are skipped.
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
file copy -force $::env(RESULTS_DIR)/1_synth.sdc $::env(RESULTS_DIR)/2_1_floorplan.sdc
set ::env(WRITE_ODB_AND_SDC_EACH_STAGE) 0
