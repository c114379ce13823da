# Clock nets on the kit's own rules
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
