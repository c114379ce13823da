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
