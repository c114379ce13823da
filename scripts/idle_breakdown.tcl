# Idle and full-load power of xgtc_ds by clock branch: an analysis beside the idle power check, not a check.
#
# Starts from the session that scripts/idle_power.py wrote (BREAKDOWN_DIR/load.tcl) and reads the same
# two activity files (load.saif, idle.saif), so the totals equal the check's. Each clock root is followed
# forward through the buffers, delay cells and leaf clock gates that its net reaches; what those drive
# are its sinks. Every cell is then counted once: as a clock cell of one branch (by cell type), either of
# its tree up to and including the leaf clock gates ("tree") or behind a leaf gate ("gated"), as a sink of
# one branch (by unit; SRAMs apart), or as other logic. The total leaves the SRAMs out, as the check does.
#
# Inputs: BREAKDOWN_DIR (the check's folder), BREAKDOWN_SCOPE (the netlist's instance path in the
# activity files). Exit status 2 when one is missing.

proc stop {message} {
  puts "IDLE BREAKDOWN NOT RUN: $message"
  exit 2
}

foreach name {BREAKDOWN_DIR BREAKDOWN_SCOPE} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set folder $::env(BREAKDOWN_DIR)
foreach path [list $folder/load.tcl $folder/load.saif $folder/idle.saif] {
  if {![file exists $path]} {
    stop "$path does not exist"
  }
}
source $folder/load.tcl

# Clock roots
# Every branch gate of the two controllers is named by the net it drives (sys_clk_tbl for g_branch[4]).
# cfg_clk_root is the cfg mux output, whose tree feeds the cfg front end, cfg_clk_out and the cfg gate.
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_clk\.u_(sys|line)_ctrl\.g_branch\[\d+\]\.u_gate\.u_icg$} $name] || $name eq "u_clk.u_cfg_gate.u_icg"} {
    set net [[$inst findITerm GCLK] getNet]
    set branch [expr {$net eq "NULL" ? $name : [regsub {^u_clk\.} [$net getName] ""]}]
    if {[regexp {^(net|clknet|clk_)} $branch]} {
      set branch $name
    }
    lappend roots $inst $branch
  } elseif {$name eq "u_clk.u_cfg_mux.u_mux"} {
    lappend roots $inst cfg_clk_root
  }
}
if {[lsearch -exact $roots cfg_clk_root] < 0 || [llength $roots] < 4} {
  stop "no branch gate or no cfg mux in the layout"
}
puts "Clock roots: [join [lmap {inst branch} $roots {set branch}] {, }]"

# A walk stops at another root, so the cfg gate's cells stay apart from those of cfg_clk_root
foreach {root branch} $roots {
  set group([$root getName]) [list $branch tree root]
}
foreach {root branch} $roots {
  # Each entry: a cell and whether a leaf clock gate stands between it and the root
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] inst behind
    set queue [lrange $queue 1 end]
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set cell [$load getInst]
        set name [$cell getName]
        if {[info exists group($name)]} {
          continue
        }
        set master [[$cell getMaster] getName]
        set pin [[$load getMTerm] getName]
        set part [expr {$behind ? "gated" : "tree"}]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A"} {
          set group($name) [list $branch $part $master]
          lappend queue [list $cell $behind]
        } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
          set group($name) [list $branch $part $master]
          lappend queue [list $cell 1]
        } else {
          set unit [lindex [split $name .] 0]
          if {![string match "u_*" $unit]} {
            set unit other
          }
          if {[string match "RM_*" $master]} {
            set group($name) [list $branch macro $unit]
          } else {
            set group($name) [list $branch sink $unit]
          }
        }
      }
    }
  }
}

set windows {load idle}
foreach window $windows {
  read_saif -scope $::env(BREAKDOWN_SCOPE) $folder/$window.saif
  set scene [sta::cmd_scene]
  foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[info exists group($name)]} {
      set key $group($name)
    } else {
      set master [get_property $cell ref_name]
      if {[string match "RM_*" $master]} {
        set key {- macro -}
      } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
        set key {- filler -}
      } else {
        set key {- other -}
      }
    }
    set power [lindex [sta::instance_power $cell $scene] 3]
    if {![info exists sum($key,$window)]} {
      set sum($key,$window) 0.0
      set count($key,$window) 0
    }
    set sum($key,$window) [expr {$sum($key,$window) + $power}]
    incr count($key,$window)
    set keys($key) 1
  }
}

puts [format "%-14s %-6s %-22s %6s %9s %9s" branch kind "cell or unit" cells "load mW" "idle mW"]
set total(load) 0.0
set total(idle) 0.0
foreach key [lsort [array names keys]] {
  lassign $key branch kind detail
  set load [expr {$sum($key,load) * 1e3}]
  set idle [expr {$sum($key,idle) * 1e3}]
  puts [format "%-14s %-6s %-22s %6d %9.3f %9.3f" $branch $kind $detail $count($key,load) $load $idle]
  if {$kind ne "-"} {
    set part "$branch $kind"
    if {![info exists part_sum($part,load)]} {
      set part_sum($part,load) 0.0
      set part_sum($part,idle) 0.0
    }
    set part_sum($part,load) [expr {$part_sum($part,load) + $load}]
    set part_sum($part,idle) [expr {$part_sum($part,idle) + $idle}]
  }
  if {$kind ne "macro"} {
    set total(load) [expr {$total(load) + $load}]
    set total(idle) [expr {$total(idle) + $idle}]
  }
}
puts ""
puts [format "%-21s %9s %9s" "branch, part" "load mW" "idle mW"]
foreach part [lsort [array names part_sum *,load]] {
  set part [string range $part 0 end-5]
  puts [format "%-21s %9.3f %9.3f" $part $part_sum($part,load) $part_sum($part,idle)]
}
puts [format "%-21s %9.3f %9.3f" "standard cells" $total(load) $total(idle)]
if {$total(load) > 0} {
  puts [format "idle / load %.1f%%" [expr {100.0 * $total(idle) / $total(load)}]]
}
