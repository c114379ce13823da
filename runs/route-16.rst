Route 16: the third RTL change rebuilt from synthesis with more Metal2 capacity
==============================================================================

Route 16 is the RTL of the third change (a8322e2) with the flow of 4eb61d3:
route 15's flow with the Metal2 global-route adjustment at 0.6 instead of
0.65 (edd9e13) and one size lookup for the tree cells in place of three
copies of the same threshold test (4eb61d3, the same cell for every load).
The adjustment is set in the floorplan stage, so the whole flow ran again
from synthesis, on 8 threads.

Synthesis to the tree
---------------------

Synthesis, the floorplan and the placement gave route 14's figures: 53.50%
of the core (0.9859 mm2 of cells, 1.5049 mm2 of macros, range 52 to 54%,
``scripts/utilization.py`` on the base variant's ``3_place.odb``), and the
placement repair ended at WNS 0.00. The placed layout picture (``make image``)
is byte for byte route 14's, ``runs/route14_placed.png``, so no new one is
committed. The tree stage's own report and the
checks on ``4_cts.odb`` equal route 15's to the picosecond, apart from
0.001 ns of sys and cfg skew in the stage's last line::

   Clock balance result: sys 2.725 / 0.496, line 1.992 / 0.437, cfg 2.806 / 0.446 ns
     (insertion / skew), 459 delay buffers.

``make check-clock-skew`` (flow's estimates, slow corner) passed:

=========  ======  ===========  ==========  ======================
clock      sinks   insertion    skew        limit
=========  ======  ===========  ==========  ======================
sys_clk    7,681   2.725        0.497       3.0 / 0.6
line_clk   147     1.992        0.437       3.0 / 0.6
cfg_clk    996     2.806        0.447       3.0 / 0.6
=========  ======  ===========  ==========  ======================

Every SRAM is clocked 0.054 to 0.138 ns ahead of its read registers.
``make check-idle-power-cts`` passed at 15.6% (3.811 mW at idle against
24.440 mW at full load, standard cells, limit 16% before detailed routing).

Global route
------------

The first global route had no overflow (total usage 25.88%, 5,637,031 um).
The repair after it inserted 188 buffers in 161 nets, and the incremental
route after its legalization stopped on a tree net::

   [ERROR GRT-0183] Net clknet_0__32402_: heap underflow during 3D maze routing.

So the Metal2 change was never judged at the point where route 15 failed
(after the hold repair), and this failure comes earlier. The net is a root
net of a leaf tree, which the tree builder gives its non-default rule of
double spacing. The same error on a clock net during repair has gone away
elsewhere once that rule was taken off, and the patch stage already takes
the rule off every net because the routed vias break it next to the rails.
The next run, route 16b (flow of a7b3f09), takes it off before global
routing (``flow/scripts/grt_ndr.tcl``, 858 nets) and reran only the
global-route stage on this tree.

Route 16b: global route
-----------------------

The stage passed. The first route had no overflow (total usage 25.24%),
and neither had any incremental route after it. The design repair inserted
173 buffers in 150 nets. The timing repair found 162 setup endpoints below
its 0.2 ns margin and ended with none (98 buffers, 126 cells sized up, 71
pin swaps), then found 195 hold endpoints and inserted 67 hold buffers. The
shift-mode hold repair found 19 more and inserted 19. Worst hold at the end
of the stage::

   worst slack min 0.10

Route 15's repair had inserted about 1,000 hold buffers at the same point.
Here the tree stage's repair put in the hold delay cells already, and this
repair needed 67, so the crowding at the credit SRAM's inputs that broke
route 15 did not come back. Whether that is the Metal2 adjustment, the
placement differences that it causes, or the rule taken off was not
separated.

Not run
-------

Detailed routing, the final stage, the ECO and patch stages, the whole
``signoff run`` and the checks on a routed layout have not run on this RTL.
The global route of route 16b is the point from which detailed routing
starts. The message number FLW-0978 of the new script is also used by the
ECO stage's slew step (``flow/scripts/eco_slew.tcl``); the two never run in
one log, and the number was left as it is.
