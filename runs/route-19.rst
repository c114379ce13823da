Route 19: the mended RTL
========================

Route 19 takes the RTL with the mends of the port defects
(runs/port-defects.rst) through the flow of release 1.0, unchanged:
``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone of 3376e7e
with an empty build folder, at 12 threads, from 07:08 UTC on 24 December.
An earlier start on 267ea5e was stopped in placement when the ``phy_if``
mend for an early pulse at count 19,435 (f571820) came in, and one on
5d04a76 in synthesis, when four RTL comments were corrected.

Stages
------

=============== ========= ========== =====================================================
stage           ended     minutes    result
=============== ========= ========== =====================================================
synthesis       07:09:09  1.0        35,679 logic cells, 9,073 flip-flops, 346 clock
                                     gates, 8,273 buffers (not counted); 2,277,924 um2
                                     with macros
floorplan       07:09:26  0.3
global place    07:11:07  1.7        51.47% of the core
placement       07:29:20  18.2       54.32% (1.0240 mm2 of cells), repair ended at
                                     +0.209 ns (estimate, 0.2 ns margin)
clock tree      07:38:57  9.6        4 hold buffers; 171 SRAM input nets buffered
global route    07:54     15         no overflow (Metal2 44.93%, Metal3 42.83%); the
                                     repair ended at +0.166 ns (estimate), 242 hold
                                     buffers
detailed route  08:09:29  15         no router violation (390, 19 and 11 on the way),
                                     no antenna violation
final           08:13:25  4          GDS of the base variant
ECO             08:49     36         sign-off's extraction, repair and routing again
patch           08:59     10         the layout that sign-off reads
=============== ========= ========== =====================================================

Utilization
-----------

``scripts/utilization.py`` on the placed database::

  standard cells      1.0240 mm2
  macros              1.5049 mm2 (10)
  core                4.6556 mm2 (2576.64 x 1806.84 um)
  utilization          54.32 %  (allowed 52 to 54 %)
  UTILIZATION FAIL: utilization 54.32% outside 52 to 54%

Release 1.0 placed 0.9859 mm2 of cells (53.54%). Synthesis gives 280 more
flip-flops than release 1.0. 256 of them come from the owner-tag marks (512
bits in place of the 256 window bits), and most of the rest from the TX
FIFO's synchronous clear and its extra pointer registers. The outline is the frozen one, so the check fails and stays
listed in the README.

The SRAM reset check passes on the synthesized and on the placed database
(runs/sram-resets.rst).

Clock tree
----------

``make check-clock-skew`` on the tree database (base variant) passes:

======== ====== ============ ========= ==========================
clock    sinks  insertion    skew      release 1.0 (tree)
======== ====== ============ ========= ==========================
sys_clk  7,961  2.858        0.542     2.905 / 0.530
line_clk 147    2.054        0.434     1.990 / 0.403
cfg_clk  996    2.784        0.428     2.911 / 0.481
======== ====== ============ ========= ==========================

Every SRAM clock leads its registers by 0.052 to 0.147 ns. The check's own
timing, with placement estimates on the tree database before the repair
at global route, reads a worst setup slack of -0.03 ns and a worst hold
slack of +0.23 ns.

Layout
------

.. image:: route19_final.png
   :width: 480

The base variant's final layout (``flow/scripts/layout_dump.py`` on
6_final.odb, drawn by ``flow/scripts/layout_image.py``; macros blue,
standard cells orange) has release 1.0's floorplan.

Sign-off timing of the base variant
-----------------------------------

``signoff run --only parasitics,slack,clocks -D results=...base`` on the
base variant's final layout, while the ECO stage ran (as release 1.0's flow
does, the ECO and patch stages repair on sign-off's extraction of this
layout, so these are the figures that they start from)::

  FAIL  slack        54 of 57 items passed, 260 s
        fail setup/func/slow_1p08V_125C: -0.24699 ns (at least 0), u_framer.s2_ploam_group[2]$_DFFE_PN0P_/Q to u_framer.s3_word[87]$_SDFFCE_PN0P_/D; 20 of 19290 endpoints miss, by 1.784 ns in all
        fail setup/shift/slow_1p08V_125C: -1.0599 ns (at least 0), u_fifo.write_gray[0]$_SDFFE_PN0P_/Q to u_clk.u_sys_ctrl.branch_pulse_enable[2]$_DFF_P_/D; 1 of 19290 endpoints miss, by 1.06 ns in all
  PASS  clocks       27 of 27 items passed, 692 s
  figures: period_ns=8.0376 setup_slack_ns=-1.0599 hold_slack_ns=0.042078

The func misses are of the kind that the ECO stage repaired on route 18.
The shift miss is new. In shift mode the paths from scan_clk registers into
the branch pulse enable registers have a bound of 6.4301 ns (the shift
constraints, "Scan registers into the pulse logic"), and the framer
branch's request now comes 7.33 ns after the TX FIFO's write pointer
(31 cells), while release 1.0 met that bound with +0.064 ns of shift setup
slack overall. Which mend lengthened the path was not traced. The flow's constraints do not carry that
bound, so neither the ECO nor the patch stage sees this path, and it is
expected to fail sign-off's slack in shift mode. Shortening that request
path, or putting the bound into the flow's constraints so that the repairs
see it, is the next step after the patch stage.

Sign-off of the patch variant
-----------------------------

At the commit that brought this record in, ``signoff run --record`` on the
patch variant was still running (mutants, gate-level bench, IR drop and the
rest had not ended). Of the checks that had ended, only slack failed::

  FAIL  slack        56 of 57 items passed, 2050 s
        fail setup/shift/slow_1p08V_125C: -0.39645 ns (at least 0), u_fifo.read_gray_seen[3]$_DFF_P_/Q to u_clk.u_sys_ctrl.branch_pulse_enable[2]$_DFF_P_/D; 1 of 19290 endpoints miss, by 0.3965 ns in all

Design, size, structure, parasitics, crossings, placement, LVS, antenna,
equivalence, electrical, corners, bench, coverage, DRC, routing,
constrained, clocks, exceptions, SDC, power and grid passed. Our clock
check on the final layout failed::

  CLOCK SKEW FAIL: sys_clk insertion 3.117 ns over 3.000; sys_clk skew 0.604 ns over 0.600; cfg_clk insertion 3.131 ns over 3.000; u_dba.u_cred_ram.u_sram port A clocked 0.057 ns after its read registers

The tree check, four-state (RTL and netlist), capture and scan shift
passed, and the views were written and read back with 483 pins. The idle
power checks had not ended.
