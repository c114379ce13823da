# Clock tree preparation
# The flow buffers every output port, cfg_clk_out too, and the tree builder then takes the cfg_clk net
# for one that is already buffered: it leaves the cfg mux driving every cfg register through one long net
# (3.7 ns). The port buffer is removed, so that the port becomes a sink of the cfg_clk tree.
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
