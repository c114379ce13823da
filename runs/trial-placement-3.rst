Trial placement 3 and a first clock tree
========================================

The last trial placement is of commit 251c43d (the staging macros renamed,
no other change against trial placement 2), with the flow of commit 479bce4,
8 threads. Timing is at the slow corner with placement parasitics and ideal
clocks, as in the earlier trials.

=========== ================ ================ ==============
clock       trial 2 WNS (ns) trial 3 WNS (ns) trial 3 TNS
=========== ================ ================ ==============
sys_clk     -0.022           -0.002           -0.005, 3
line_clk    +0.001           -0.010           -0.012, 3
cfg_clk     +0.046           -0.020           -0.020, 1
scan_clk    +0.279           +0.453           0
=========== ================ ================ ==============

Synthesis gave 31,993 cells without buffers, 8,414 flip-flops and 287 clock
gates; utilization is 59.0% (cells 0.869 mm2). The repair started from
1,420 violating endpoints (-8.66 ns before buffering) and removed 30 chained
repair buffers. The worst paths: the synchronous sys reset into cfg's table
registers (-0.020, 3.2 ns of reset fanout buffers), the FIFO entry and
read-position selects into ``phy_data`` (-0.010 and -0.001), the builder's
state decode into the owner-group muxes (-0.002) and the PLOAM word select
into the header beat (-0.002). ``trial3_placed_timing.rpt`` has the ten worst
paths and the named SRAM, accumulator and branch-enable paths.

Clock tree, first attempt
-------------------------

The clock-tree stage was run on this placement with the stock builder
(fanout 8, buffers every 100 um, no insertion-delay balancing, the port
buffer on ``cfg_clk_out`` removed so that the cfg tree is built) and our own
repair after the tree with the constraints read again. It decided that the
stock builder is no substitute for the planned trunk:

============ =============== ============= ==========
clock        insertion (ns)  skew (ns)     limit
============ =============== ============= ==========
sys_clk      4.11            3.62          3.0 / 0.6
line_clk     2.73            2.14          3.0 / 0.6
cfg_clk      3.69            1.14          3.0 / 0.6
============ =============== ============= ==========

(``scripts/clock_skew.tcl`` on the tree of commit d31eb35.) With propagated
clocks sys_clk misses by 1.00 ns (51 endpoints). The worst path is the
framer branch's enable, which depends combinationally on the ``tm_valid``
port and is captured at the root; then ``frame_active`` to the framer's
``head_delta`` (-0.82 ns) and ``tbl_done_toggle`` into the report FIFO
(-0.58 ns). Every SRAM clock pin came 0.09 to 0.49 ns later than its read
registers, against the plan's rule that it is never late, although the read
paths still pass at +0.27 to +0.58 ns. Global route on the earlier tree of
d31eb35 gave no overflow on Metal2 to Metal5 (usage 49.8, 48.7, 17.6 and 20.0
percent) and antenna repair took 236 violations to 0; hold was -0.20 ns after
repair. Detailed routing has not been run.

