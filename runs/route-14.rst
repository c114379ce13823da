Route 14: the third RTL change, its placement, tree and global route
====================================================================

Route 14 is the RTL of commit a8322e2 (DBA pass 1 and pass 2 over their
spans, with the sequencer asleep through the cycles saved, and the port wake
in one module) with the bench of 35896af, on the 478-row outline of the
second freeze. Placement is the flow of d965b40; the tree stage is the
reworked one of a21e0b6.

Synthesis and placement
-----------------------

Synthesis gives 34,107 cells without buffers (32,639 at the second freeze),
8,793 flip-flops and 342 clock gates. Most of the 1,468 new cells set the
256 active-window bits by decode, which replaces the 256-step shift. The
placement is 53.50% of the core (0.9859 mm2 of cells and 1.5049 mm2 of
macros, ``make check-utilization``, range 52 to 54%). Placed timing at the
slow corner with ideal clocks (``make trial``)::

   clock          WNS (ns)   TNS (ns)  failing
   cfg_clk           3.182      0.000        0
   line_clk          0.730      0.000        0
   sys_clk           0.090      0.000        0

The worst sys paths are the framer's PLOAM group into ``s3_word`` (+0.090)
and the new span event register ``write_seen_index`` from the report FIFO's
read pointer (+0.179).

The tree
--------

The balancing's early arrivals came from the fast corner, 1.3 to 1.6 ns too
early, and a generated clock's mix the corners as well, so every group
looked outside the skew window and was delayed up to the latest: route 13
had 668 delay buffers. The 0.1 ns by which the balancing read its groups
earlier than the check was not the derate on the shared tree: late arrivals
agree to 0.1 ps. The balancing printed only its first pass's targets and
never measured again, and the repair's legalization then moved the root
chain by another 0.03 to 0.07 ns. The reworked stage reads the slow
corner's late arrival and derates it for the early one as the check does,
leaves the builder's dummy loads out of the groups, moves the latest groups
up the trunk, sizes the DBA and tables tap trees and trunk repeaters to
their loads, locks the tree cells through the repair and prints its final
figures after it (FLW-0976). On route 13's placement it gave sys 2.805 /
0.491, line 1.961 / 0.444 and cfg 2.754 / 0.444 ns, with 519 delay
buffers and 42 ``sg13g2_buf_16`` left in the DBA tree (133 before).

The tree stage of fe38c2c, run first on route 14's placement, failed the
check with sys at 3.210 / 0.783 ns and cfg insertion at 3.022 ns (latest sys
pin the framer branch's enable register). With the reworked stage, on route
14 (``make check-clock-skew``, slow corner, 5% derates, placement
estimates), in ns:

======= ========= ===== =======================================
domain  insertion skew  latest / earliest
======= ========= ===== =======================================
sys     2.732     0.498 ``u_map.u_window.queue_size`` /
                        ``u_stage.in_data``
line    1.882     0.369 ``u_phy.phy_data`` / line controller
cfg     2.852     0.444 ``u_cfg.tbl_wdata`` / ``ploam_buffer1``
======= ========= ===== =======================================

Every SRAM is 0.054 to 0.138 ns ahead of its read registers, and the
balancing's own final line equals the check (``CLOCK SKEW PASS``). The stage
took 13 minutes. Its repair inserted 1,008 hold buffers, most of them on the
credit SRAM's address and data inputs, and left setup at -0.14 ns on the
placement estimate, the credit SRAM's write data (``A_DIN[38]``, which comes
from the pass's grant step without a register) the worst.

Global route
------------

No overflow (Metal2 44.42%, total 26.04%). The repair after it started from
-0.580 ns at 159 endpoints (``A_DIN[38]`` again) and ended with no endpoint
below zero (worst +0.195 ns against its 0.2 ns margin), with 75 buffers and
111 resized cells. The shift hold repair ended at +0.10 ns. Detailed
routing was not started, because the idle estimate below misses its 16%.

Idle estimate on the clock-tree database
----------------------------------------

``make check-idle-power-cts`` simulates the workload on the tree stage's
netlist and reads the two windows with the placement estimates and the
typical Liberty. Verilator starts the SRAMs at zero, which stands in for the
credit-table clear that the integration notes ask of software::

   route 14
   load         250106     500105     24.850     19.300
   idle         625104     750103      4.194      0.121
   idle / load 16.9% (limit 16%)
   IDLE POWER FAIL

The pass spans took the DBA branch from 2,470 to 1,013 edges of the idle
frame and the tables branch from 2,472 to 1,016, and idle fell from 5.576 to
4.196 mW of standard cells; full load fell by 2.2 mW as well, since the
spans also shorten pass 1 and pass 2 of a loaded map. Of what was left, the
trees that run on every edge took about 0.83 mW: 43 delay buffers that
toggle in every cycle (0.175 mW, the chains at the roots of the free sys
cluster, the free line branch, the cfg front end and the controllers), the
free leaf buffers (``sg13g2_buf_4``), and ``sg13g2_buf_16`` roots, trunks,
fanout splits and port buffers on branches of 77 to 115 registers. Resized
in memory (same activity files, no balancing), free leaves at
``sg13g2_buf_2`` and those roots at ``sg13g2_buf_8`` gave 16.40%.

Route 15 rebuilt only the tree on route 14's placement, with those cells
sized to their loads before the balancing (free leaves ``sg13g2_buf_2`` up
to 0.04 pF, roots, trunks, taps and fanout splits the smallest of
``sg13g2_buf_2``, ``_4`` and ``_8`` rated for their load) and the delay
chains of the always-running trees built from ``sg13g2_dlygate4sd3_1``
(about 0.61 ns each in a chain) with ``sg13g2_buf_2`` for the rest. The sys
port buffers stay ``sg13g2_buf_16``. It was run in a second build folder
from the same inputs, and its database was copied into the build, where the
stage's hash reads it as current::

   route 15
   load         250106     500105     24.440     19.300
   idle         625104     750103      3.811      0.121
   idle / load 15.6% (limit 16%)
   IDLE POWER PASS

``make idle-breakdown-cts``, idle mW of standard cells:

==================== ========= ========= =========
branch               route 13  route 14  route 15
==================== ========= ========= =========
sys_clk_free         0.820     0.810     0.710
line_clk_free        0.665     0.719     0.610
cfg_clk_root         0.171     0.161     0.114
sys_clk_dba          1.411     0.656     0.656
sys_clk_tbl          0.822     0.231     0.231
sys_clk_frm          0.391     0.356     0.356
sys_clk_fifo         0.028     0.027     0.028
line_clk_dp          0.009     0.010     0.010
other logic          1.258     1.224     1.095
standard cells       5.576     4.196     3.812
==================== ========= ========= =========

The DBA and tables rows count tree, gated cells and sinks, not the macros.
Route 15's clock check (``make check-clock-skew``): sys 2.725 / 0.497, line
1.992 / 0.437, cfg 2.806 / 0.447 ns, every SRAM 0.054 to 0.138 ns ahead of
its read registers, ``CLOCK SKEW PASS``. The worst clock-pin slew at the
typical corner is 88.8 ps (placement estimate) and no clock net has more
than 8 loads. The repair inserted 1,025 hold buffers and ended at -0.08 ns of
setup on the estimate, worst hold +0.07 ns. The tree stage took 12 to 14
minutes.

Left open
---------

- Route 15's global route failed. The first route had no overflow (Metal2
  44.44%, total 25.99%), and the repair after it ended with no endpoint
  below zero (85 buffers, 130 cells resized) and inserted its hold buffers,
  but the incremental route after the repair's legalization stopped with
  GRT-0232: one vertical gcell at (1,627, 526) um needs 18 tracks where it
  has 17, among them a delay chain net of the new tree::

     violation type: Vertical congestion
        comment: capacity:17 usage:18 overflow:1
        bbox = (1627.2000, 525.6000) - (1634.4000, 532.8000) on Layer -

  A smaller Metal2 adjustment (0.6 instead of 0.65) would give that gcell
  the track, but flow/scripts/fastroute.tcl is also an input of the
  floorplan stage, so the change reruns the flow from the floorplan; it was
  tried and stopped at once, and the build was restored to route 15's
  stages. Detailed routing, the ECO stage and everything after them have not
  run on this RTL.
- The repair after the tree inserts about 1,000 hold buffers, most on the
  credit SRAM's address and data inputs: the tables branch's request
  registers now arrive up to 0.44 ns before the SRAM clock, where route 13's
  over-delayed groups arrived together. Those buffers cost setup on the
  write data path (``A_DIN``), which the global-route repair brought back to
  zero on route 14. Balancing the request registers to the macro clock would
  remove most of them; not done.
- The ECO clock step now leaves chains with delay cells alone and only adds
  buffers in front of such a group; neither it nor the rest of the ECO stage
  has run on this tree.
- The idle estimate's simulation starts the SRAMs at zero, as the cleared
  credit table would leave them. With random contents the spans stay at
  their full length, and the idle figure above does not hold; that case was
  not measured.
