# Net names apart from instance names
# Yosys cannot read a netlist in which a net has the name of an instance, which insert_buffer gives
# when a buffer and its net share a base name. The clock scripts name their nets apart, and a clash
# stops the stage here rather than at the sign-off.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    lappend clashes [$net getName]
  }
}
if { [llength $clashes] > 0 } {
  utl::error FLW 990 "Final: [llength $clashes] nets share an instance's name, first [lindex $clashes 0]."
}
utl::info FLW 991 "Final: no net shares an instance's name."
