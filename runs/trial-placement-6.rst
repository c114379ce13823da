Trial placement 6 and the second outline
========================================

The RTL of the second freeze (commit 004fcee: the tables branch, the free
sys cluster, the framer's control on its own branch, the cfg root gate and
idle fill as runs) was synthesized and placed on the old outline of 464
rows, with the flow of c06e65e and ``place_anchors.tcl``'s new step, which
moves the free sys cluster next to the clock root after global placement.
The outline was then sized from that placement, and the design placed again
on it as route 10 (commit d965b40).

Synthesis gave 32,639 cells without buffers, 8,737 flip-flops and 337 clock
gates (7,340 buffers not counted), against 32,385, 8,680 and 336 for the RTL
of 4107b9b. Scan swapped 8,719 flops and left 18 out of the chains: the
controllers' pulse registers and the divider, as before, with the new
branch's enable register among them. The free sys branch now clocks 119
cells (115 registers, one leaf clock gate and its loads), which the new step
moves into a 122 um square at the root. The clock-check script counts the
branches of the placed design as follows:

=============== ===========
branch          registers
=============== ===========
sys_clk_free    115
sys_clk_dba     3,578
sys_clk_frm     1,912
sys_clk_fifo    1,120
sys_clk_tbl     874
line_clk_free   77
line_clk_dp     64
cfg_clk_root    11
cfg_clk         985
=============== ===========

Outline
-------

``make check-utilization`` on the trial placement read 0.9719 mm2 of cells
after the repair and 1.5049 mm2 of macros, 54.81% of the 464-row core. At
53% that is a core of 4.673 mm2, 479.8 rows of the 2,576.64 um core width.
With the die's margins (10.08 um left and right, 11.34 um top and bottom),
480 rows give a die of 4,770,529 um2 and 479 rows 4,760,713 um2, both over
the specification's 4,760,000. We take 478 rows: core 2,576.64 x 1,806.84
um, die 2,596.8 x 1,829.52 um = 4,750,898 um2, and 53.2% on the trial's
cells.

======================== ================= =================
                         trial 6, 464 rows route 10, 478 rows
======================== ================= =================
cells after repair, mm2  0.9719            0.9697
utilization              54.81%            53.15% (pass)
sys_clk WNS, ideal       +0.180            +0.115
line_clk WNS             +0.362            +0.239
cfg_clk WNS              +3.331            +3.621
scan_clk WNS             +1.824            +1.669
======================== ================= =================

The WNS figures are from ``flow/scripts/placed_timing.tcl`` at the slow
corner with placement parasitics and ideal clocks. The worst sys paths are
the synchronous sys reset into the framer's counters and the builder's
``run_room``. The worst path into a branch enable register is the synchronous sys reset
into the framer branch's (+1.18 ns on trial 6), and the line datapath's
request takes its input from the FIFO's flags across the crossing, bounded
by the constraints (+0.45 ns).

The placement picture of route 10 is ``route10_placed.png``. The trial's
``placed_timing.tcl`` run stopped on its count of branch gates (6 expected,
8 found, now corrected to the five sys, two line gates and the cfg root
gate); its tables were complete.
