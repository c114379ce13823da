# Clock tree preparation: port clock, trunks and taps, then the leaf trees from the flow's builder
# The flow buffers every output port, cfg_clk_out too, and the tree builder then takes the cfg_clk net
# for one that is already buffered: it leaves the cfg mux driving every cfg register through one long net
# (3.7 ns). The port buffer is removed, so that the port becomes a load of the cfg_clk root.
set port_net [[[ord::get_db_block] findBTerm cfg_clk_out] getNet]
set port_buffers {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] && [[$inst getMaster] getName] != "sg13g2_mux2_2" } {
    lappend port_buffers [$inst getName]
  }
}
# remove_buffers with no names strips every buffer in the design
if { [llength $port_buffers] > 0 } {
  remove_buffers {*}$port_buffers
}
utl::info FLW 960 "Clock tree: [llength $port_buffers] port buffer removed from cfg_clk_out."

# cfg_clk_out now shares the cfg mux's net, and two clocks on one net stop the tree builder (CTS-0114).
# The forwarded clock comes back when the post-tree hook reads the constraints again.
delete_generated_clock [get_clocks cfg_clk_out]

source [file dirname [file normalize [info script]]]/clock_tree_trunk.tcl
set block [ord::get_db_block]
set ::clock_reach $::env(CLOCK_TRUNK_REACH)
set ::clock_split $::env(CLOCK_TRUNK_SPLIT)
set ::clock_tap_nets {}
set ::clock_groups {}

# cfg divider feedback
# The placement anchors the divider at the root but leaves its feedback inverter where the global placer
# put it (about 300 um away on route 9 and on the new RTL). That wire made the divider's output rise in
# 0.40 ns at the slow corner and cost the cfg domain 0.35 ns of insertion, so the inverter is moved
# beside the divider.
set divider [$block findInst {u_clk.divider$_DFF_PN0_}]
if { $divider == "NULL" } {
  utl::error FLW 965 "Clock tree: no cfg_clk divider register."
}
lassign [$divider getLocation] divider_x divider_y
foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [$inst findITerm Y] != "NULL" } {
    $inst setLocation $divider_x [expr { $divider_y + [[$divider getMaster] getHeight] }]
    utl::info FLW 966 "Clock tree: divider feedback [$inst getName] moved beside the divider."
  }
}

# Port clocks to the root
# A port buffer drives the long run from the pin to the controllers, with a repeater every
# clock_reach microns.
proc clock_port_run { port } {
  set ::clock_branch $port
  set ::clock_buffers($port) {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [clock_net_loads $net]
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  lassign [clock_centroid $loads] cx cy
  set index 0
  while { 1 } {
    lassign [clock_buffer $net sg13g2_buf_16 $loads $x $y clk_port_${port}_[incr index]] pin x y
    set net [[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] findITerm X] getNet]
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $distance <= $::clock_reach } {
      break
    }
    set step [expr { $::clock_reach / $distance }]
    set x [expr { $x + ($cx - $x) * $step }]
    set y [expr { $y + ($cy - $y) * $step }]
  }
  return $net
}

# Controller registers on the port clock
# The branch enable, capture and divider registers sit at the root. They get a net of their own,
# which the balancing after the tree delays to the leaf arrival of their domain (the divider to the
# arrival that puts cfg_clk on sys_clk).
proc clock_root_registers { port_net domain name pattern } {
  set loads {}
  foreach load [clock_net_loads $port_net] {
    if { [regexp $pattern [lindex $load 0]] && ![string match */A0 [lindex $load 0]] } {
      lappend loads $load
    }
  }
  if { [llength $loads] == 0 } {
    utl::error FLW 962 "Clock tree: no controller registers match $pattern."
  }
  lassign [clock_centroid $loads] x y
  set ::clock_branch $name
  set ::clock_buffers($name) {}
  set pin [lindex [clock_buffer $port_net sg13g2_buf_4 $loads $x $y clk_pad_$name] 0]
  lappend ::clock_groups [list $domain $name [lindex [split $pin /] 0] $pin]
}

foreach {port domain} {sys_clk sys line_clk line} {
  set port_net [clock_port_run $port]
  clock_root_registers $port_net $domain root "^u_clk\\.u_${domain}_ctrl\\."
}

# scan_clk reaches only the three clock muxes at the root, through a port buffer of its own
clock_port_run scan_clk
clock_root_registers [[[$block findInst u_clk.u_sys_ctrl.u_root_mux.u_mux] findITerm A0] getNet] \
  cfg divider {^u_clk\.(divider|u_divider_rst)}

# Branch trunks
# Branch gates of both controllers, found by name, then the cfg root gate and the cfg mux where the gate
# exists (cfg_clk_root is then a branch of its own), or else the cfg mux alone
set max_loads $::env(CLOCK_TAP_LOADS)
set max_span $::env(CLOCK_TAP_SPAN)
set branch_names {sys {free dba frm fifo tbl} line {free dp}}
set drivers {}
foreach inst [$block getInsts] {
  if { [regexp {^u_clk\.u_(sys|line)_ctrl\.g_branch\\?\[([0-9]+)\\?\]\.u_gate\.u_icg$} [$inst getName] -> domain index] } {
    lappend drivers [list ${domain}_[lindex [dict get $branch_names $domain] $index] $domain $inst]
  }
}
set drivers [lsort -index 0 $drivers]
set cfg_mux [$block findInst u_clk.u_cfg_mux.u_mux]
set cfg_gate [$block findInst u_clk.u_cfg_gate.u_icg]
if { $cfg_gate != "NULL" } {
  lappend drivers [list cfg cfg $cfg_gate] [list cfg_root cfg $cfg_mux]
} elseif { $cfg_mux != "NULL" } {
  lappend drivers [list cfg cfg $cfg_mux]
}
if { [llength $drivers] < 7 } {
  utl::error FLW 963 "Clock tree: [llength $drivers] clock branch drivers found, expected at least 7."
}

# Branch gates of sys_clk behind one buffer
# The placement anchors put every controller cell on one point, and legalization spreads them over the
# free sys cluster beside it. On route 17 the sys root mux (sg13g2_mux2_2, the largest mux of the
# library) reached its five branch gates over 198 um of wire (half perimeter), with 0.267 ns of slew at
# their clock pins on sign-off's extraction at the slow corner, and the ECO stage's slew buffers in front
# of the five gates delayed the whole sys domain by about 0.37 ns, over the insertion limit. The mux now
# drives one sg13g2_buf_8 among the gates, which drives them. Moving the gates to the mux instead was
# tried on route 17's placement: legalization in that crowded spot moved the mux and left the gates 40
# to 60 um from it and their trunk roots up to 100 um from the gates, 0.21 ns later at the sys insertion.
set sys_mux_net [[[$block findInst u_clk.u_sys_ctrl.u_root_mux.u_mux] findITerm X] getNet]
set gate_loads {}
foreach load [clock_net_loads $sys_mux_net] {
  if { [regexp {^u_clk\.u_sys_ctrl\.g_branch.*\.u_icg/CLK$} [lindex $load 0]] } {
    lappend gate_loads $load
  }
}
if { [llength $gate_loads] != [llength [lsearch -all -index 1 $drivers sys]] } {
  utl::error FLW 954 "Clock tree: [llength $gate_loads] sys branch gates on the sys root mux's net."
}
set ::clock_branch sys_gates
set ::clock_buffers(sys_gates) {}
lassign [clock_centroid $gate_loads] x y
clock_buffer $sys_mux_net sg13g2_buf_8 $gate_loads $x $y clk_root_sys_gates
utl::info FLW 955 [format "Clock tree: %d sys branch gates behind one buffer at (%.0f, %.0f) um." [llength $gate_loads] $x $y]
foreach driver $drivers {
  lassign $driver branch domain inst
  set output [expr { [$inst findITerm GCLK] != "NULL" ? "GCLK" : "X" }]
  clock_branch_trunk $branch $domain [[$inst findITerm $output] getNet] $max_loads $max_span
}

# cfg_clk_out
# The port's run to the south edge would load the cfg mux, so the port gets a buffer of its own, which
# the balancing delays to the mean cfg_clk arrival.
set cfg_net [[[$block findInst u_clk.u_cfg_mux.u_mux] findITerm X] getNet]
set box [[$block findBTerm cfg_clk_out] getBBox]
set inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$cfg_net getName]] \
  -load_pins [get_ports cfg_clk_out] -location [clock_free_location [expr { [$box xMin] / double($dbu) }] \
  [expr { [$box yMax] / double($dbu) + 20 }]] -buffer_name clk_port_cfg_clk_out -net_name clk_port_cfg_clk_out_net]
set port_buffer [$block findInst [get_full_name $inst]]
$port_buffer setSourceType NETLIST
lassign [[[$block findInst u_clk.u_cfg_mux.u_mux] findITerm X] getAvgXY] - mux_x mux_y
set port_pad [lindex [clock_buffer [[$port_buffer findITerm A] getNet] sg13g2_buf_2 \
  [list [list [[$port_buffer findITerm A] getName] 0 0]] [expr { $mux_x / double($dbu) }] \
  [expr { $mux_y / double($dbu) }] clk_pad_cfg_clk_out] 0]
set ::clock_port_group [list cfg port [lindex [split $port_pad /] 0] $port_pad]

# Leaf trees
# The builder gets the tap nets and the nets behind the unit clock gates, and leaves the trunk alone.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL) && ![string match u_clk.* [$inst getName]] } {
    lappend ::clock_tap_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
utl::info FLW 964 "Clock tree: [llength $::clock_tap_nets] nets for the leaf trees."
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $::clock_tap_nets]]

source [file dirname [file normalize [info script]]]/global_connect.tcl
