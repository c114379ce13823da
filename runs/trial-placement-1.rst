Trial placement 1
=================

The first placement of the whole RTL (commit 972eac5) on the planned
floorplan, 2,576.6 x 1,561 um of core, with the flow of commit 5d2bad6
(``make trial``, 8 threads, 12 minutes). Timing is at the slow corner
(1.08 V, 125 C) with placement parasitics and ideal clocks, scan flops, 5%
derate and 3% setup uncertainty.

=========== ====================== ==================== =========
clock       before repair WNS/TNS  after repair WNS/TNS failing
=========== ====================== ==================== =========
sys_clk     -6.669 / -1148         -3.446 / -65.1       146
cfg_clk     -8.084 / -536          -1.861 / -5.59       8
line_clk    -7.821 / -387          -1.387 / -6.02       13
scan_clk    -0.542 / -9.3          -0.539 / -9.85       45
=========== ====================== ==================== =========

Utilization was 57.4% after global placement and 58.9% after repair,
against 53%. The CI checks on the placed database passed: no constraint
matching nothing, no unconstrained endpoint, ten legal macros, every supply
pin on a net, VDD and VSS connected. Scan: 8,305 flops in eight chains
(six sys_clk chains of 1,199 to 1,200 flops, one cfg_clk chain of 985, one
line_clk chain of 123).

Before repair, most misses were chains of weak buffers on high-fanout nets,
which the repair step fixed. After repair the worst paths were:

* ``u_map.u_place.owner_slot[0]`` to ``run_room``, ``run_position`` and
  ``emit_alloc_id``, -3.45 ns. About 6 ns of the path is a chain of some
  forty ``rebuffer`` cells (``sg13g2_buf_1``) that the timing repair strung on
  it; the logic itself is about 4.4 ns and the select fans out widely.
* ``cfg_rst_n`` to ``axi_arready``, ``axi_awready`` and ``axi_wready``,
  -1.86 ns. The ready outputs were gated by the reset, and the flow's SDC
  leaves ``test_mode`` free, so the reset bypass made this a port-to-port
  path.
* ``u_cfg.capture_enable[1]`` into the line controller, -1.39 ns, a
  test-only static bit timed as functional in the flow's SDC.
* ``u_fifo.write_bin`` and ``u_fifo.read_bin`` into the FIFO's 128-bit
  read mux and ``phy_data``, -0.99 and -0.80 ns.
* ``sys_rst_n`` in shift mode, -0.54 ns, an unbuffered reset tree.

Fixes that followed: the builder's owner-slot select and the FIFO pointers
were restructured in the RTL, the AXI outputs come straight from registers,
the rebuffer chains are removed after repair, and the flow's SDC treats the
test-only paths as sign-off does.


.. image:: trial1_placed.png
