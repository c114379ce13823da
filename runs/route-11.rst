Routes 11 to 13: clock trees of the second freeze and the idle estimate
=======================================================================

Route 11 is the flow of commit 2d78402 on the RTL of the second freeze
(004fcee) and the 478-row outline: placement as route 10 but with the cfg
root gate and its enable register anchored at the clock root, then our
clock trees sized to their loads (one delay chain at the root of a branch
near the root, a skew window that never pushes a group past its domain's
first latest arrival, line no longer brought up to sys in function, trunk
fanout in groups of eight). Routes 12 and 13 rebuilt only the tree on route
11's placement with the leaf-tree buffers of some branches sized down. The
placement is 53.15% of the core (0.9698 mm2 of cells, ``make
check-utilization``), with the free sys cluster's 119 cells in a 122 um
square at the root. Setup and hold after the tree stage's repair were clean
(WNS 0, worst hold +0.05 ns) on routes 11 and 13; route 12's timing log was
overwritten by route 13's run before it was read.

The tree
--------

``make check-clock-skew`` (slow corner, 5% derates, the flow's placement
estimates) on each clock-tree database, in ns:

========================== ============= ============= ============= ==========================
tree                       sys ins/skew  line ins/skew cfg ins/skew  verdict
========================== ============= ============= ============= ==========================
route 9 (first freeze)     2.993 / 0.559 2.905 / 0.361 3.140 / 0.478 fail: cfg, three SRAMs late
trial N2 (464 rows)        2.904 / 0.568 2.015 / 0.392 2.911 / 0.384 pass
route 11                   3.035 / 0.591 2.024 / 0.337 2.966 / 0.401 fail: sys insertion
route 12: DBA, tables and  3.445 / 0.787 2.040 / 0.333 3.227 / 0.467 fail: sys, cfg, credit SRAM
free trees at buf_4
route 13: free trees only  3.008 / 0.586 1.961 / 0.278 3.052 / 0.475 fail: sys, cfg, history
at buf_4                                                             SRAM 0.005 ns late
========================== ============= ============= ============= ==========================

On route 11 the latest sys pin is the tables branch's enable register
(``branch_pulse_enable[4]``): the controller registers' group is delayed to
the leaf arrival as the enable budget assumes, and its chain came out 0.1
ns later than the balancing planned. The balancing read sys at 2.933 ns
where the check reads 3.035. We first put this down to the derate on the
shared part of the tree; route 14's analysis found otherwise (late arrivals
agree to 0.1 ps, the balancing never measured again after its last pass, and
the repair's legalization moved the chain), see ``route-14.rst``. Line now ends at 2.0 ns instead of 2.9, since nothing in function or
capture needs it at the sys insertion; shift gets a chain of 8 delay
buffers on the line mux's scan input and 3 on the cfg mux's.

Idle estimate on the clock-tree database
----------------------------------------

``make check-idle-power-cts`` simulates the workload on the tree stage's
netlist and reads the two windows with the placement estimates and the
typical Liberty::

   route 11
   load         250106     500105     27.750     19.900
   idle         625104     750103      6.256      0.406
   idle / load 22.5% (limit 16%)
   IDLE POWER FAIL

The trial tree N2 read 22.4% (6.192 / 27.690 mW). Against the first layout
(19.1 / 40.4 mW, 47.3%) idle power fell by two thirds and full load by a
third. ``make idle-breakdown-cts`` on route 11, in mW:

==================== ========= ========
branch               full load idle
==================== ========= ========
sys_clk_free         1.132     1.133
line_clk_free        0.927     0.936
cfg_clk_root         0.243     0.243
sys_clk_dba          2.681     1.492
sys_clk_tbl          2.564     1.133
sys_clk_frm          31.926    0.424
sys_clk_fifo         2.035     0.028
line_clk_dp          1.247     0.009
cfg_clk (gated)      0.005     0.003
other logic          4.859     1.260
==================== ========= ========

The branch rows add tree, gated cells, sinks and, for the DBA, tables and
framer branches, their macros, which the ratio leaves out (standard cells
27.752 and 6.253 mW). What still runs at idle is the free sys cluster and
the free line branch on every edge, the DBA and tables branches for the
passes of a quiet map (about 2,470 cycles a frame, 16% of the edges), and
the logic around them. Of the 1.13 mW of the free sys cluster, 0.54 mW is
its leaf tree of twenty sg13g2_buf_16 that the builder put in for 115
registers in a 122 um square, and the free line branch has ten of them.

What a smaller tree would give
------------------------------

Resizing buffers of the route 11 database in memory (``replace_cell``, the
same activity files, no timing) gives these ratios:

========================================================= ======== ======= =====
buffers sized to sg13g2_buf_4                             load mW  idle mW ratio
========================================================= ======== ======= =====
none                                                      27.77    6.22    22.4%
leaf trees of the free sys, free line and cfg front end   27.15    5.60    20.6%
the same and the DBA and tables trees                     25.95    4.95    19.1%
every buffer of those trees, behind their leaf gates too  25.60    4.71    18.4%
========================================================= ======== ======= =====

No resizing of the trees alone reaches 16%. Route 12 built the third line
in the flow and its sys insertion rose to 3.445 ns, because the DBA and
tables trees spread over the DBA channel. Route 13 keeps only the free
branches' leaf trees small (62 buffers); its insertion is within 0.05 ns of
route 11's, and its idle estimate is given below.

Route 13, with the flow of 26b4885::

   load         250106     500105     27.040     19.900
   idle         625104     750103      5.573      0.406
   idle / load 20.6% (limit 16%)
   IDLE POWER FAIL

as the in-memory resizing predicted. Its flow is the one that this commit's
``make cts`` builds.

Next
----

The DBA and tables branches run for the quiet map's passes and the builder
at idle, about 2,470 of the 15,552 cycles. Pass 1 walks the 256 fixed
entries of the active half (518 cycles), pass 2 all 512 indices (1,092
cycles), and the builder needs about 715. Pass 2 cannot simply skip the
disabled indices: it clears their grants, estimates and stale owner tags,
which the builder and AXI reads see. A pass 2 that always starts at index 0
and stops after the highest index that is not clean (a report, grant,
estimate or tag above 0, or an enabled class 1 to 3 descriptor), raised by
any report, table write or owner tag, gave the same map, ``usr_alloc_*``,
PHY words and AXI reads as the full walk in all twelve bench runs, side by
side in a scratch copy (not committed). Only ``usr_rpt_ready`` differed,
in cycles where the shortened passes let the tables branch sleep. It cuts
the DBA branch at idle from 2,470 to 1,522 edges. Scaled from the breakdown
(not run), that is about 0.86 mW, which gives about 18% with route 13's
free trees; a pass 1 over only the valid fixed entries as well gives about
16.6%. Smaller DBA and tables trees would lower it further, but built in
the flow they broke the sys insertion (route 12). Each pass change is an RTL
and specification change with its own review and bench cases. The
balancing also needs about 0.1 ns of margin on its target for the derate
that the check applies. Detailed routing waits for both. The global route
of route 11 was run to see the congestion and timing of the new tree,
and detailed routing was not started::

   Metal2          289938        126558           43.65%             0 /  0 /  0
   Metal3          503627        212198           42.13%             0 /  0 /  0
   Metal4          714419        130986           18.33%             0 /  0 /  0
   Metal5          879192        141502           16.09%             0 /  0 /  0
   Total          2387176        611244           25.61%             0 /  0 /  0

No overflow. The repair after global routing started from -0.747 ns (162
setup endpoints, the framer's ``head_delta`` the worst) and ended at -0.089
ns with 0.7 ns of endpoint TNS, against its 0.2 ns margin, and inserted 210
hold buffers; the shift hold repair left +0.10 ns of hold. The framer's
counters behind the synchronous sys reset, which led the placed report too,
need a look at the next placement.
