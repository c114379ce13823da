# Clock nets on the kit's own rules, and Metal3 capacity, before the global route
# The tree builder gives its root nets a non-default rule of double spacing. With it, the incremental
# global route in the repair stopped on a tree net (GRT-0183, heap underflow in the 3D maze route of
# clknet_0__32402_, route 16), and the patch stage takes the rule off the routed nets anyway, because
# their Metal1 pin-access vias break it next to the rails. The rule is taken off before global routing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 978 "Global route: non-default rule taken off $ndr_nets nets."

# Metal3 capacity
# Route 20's repair after the global route stopped with GRT-0232 on horizontal gcells of the framer in
# one column at x = 1757 to 1764 um, each over by one track: six at an adjustment of 0.5, two at 0.45,
# with Metal3 43 to 45% used. The floorplan's adjustment of 0.5 (fastroute.tcl), which global placement
# also reads, is lowered for the global route only.
set_global_routing_layer_adjustment Metal3 0.4

# The tree's cells locked
# The tree stage leaves its cells PLACED. On route 20 the legalisation in the repair after the global
# route moved 104 of the tree's delay buffers and 4 trunk repeaters by up to 103 um; the 31 trunk and root
# nets with a moved cell were routed again incrementally at 1.356 times their half-perimeter and off the
# clock layers, and the latest sys_clk register lost about 0.2 ns of insertion on the global-route
# estimate. Every driver of a clock net (buffers, delay cells, clock gates) is locked here, so that no
# legalisation of this or a later stage moves it; the ECO's clock step places again a cell that it moves,
# resizes or removes (eco_clock_unlock).
set locked 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
}
utl::info FLW 992 "Global route: $locked clock tree cells locked."
