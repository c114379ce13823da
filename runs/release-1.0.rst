Release 1.0: make signoff from a clean checkout
===============================================

The release run is ``make -k -j3 signoff SIGNOFF_FLAGS="--release --record"``
with ``NUM_CORES=12`` in a fresh clone of commit c695d90, with ``build``
linked to an empty folder, and ``make signoff-run SIGNOFF_FLAGS=--release``
in the same checkout after ``signoff run`` had refused the two flags
together (see Sign-off). It rebuilt everything from the committed files:
synthesis, floorplan, placement, the clock tree, routing, the ECO and patch
stages, the whole ``signoff run`` with the release bars, our own checks on
the final layout and the hand-off views. No database of an earlier run was
copied in.

Stages
------

The flow stages ended at these times (UTC, 23 December), from a start at
15:12:16:

=============== ========= ==========
stage           ended     minutes
=============== ========= ==========
synthesis       15:13:25  1.2
floorplan       15:13:47  0.4
global place    15:15:04  1.3
placement       15:46:36  31.5
clock tree      16:03:16  16.7
global route    16:26:02  22.8
detailed route  16:58:50  32.8
final           17:04:37  5.8
ECO             18:28:15  83.6
patch           18:59:10  30.9
checks, views   20:30     91
=============== ========= ==========

The stage results are the same files as those of route 18 and route 18
eco2 patch, which ran the same stages from the commits named in their
records at the same thread count. The floorplan, the global and detailed
placement, the clock tree, the routed and final databases of the base
variant, the ECO variant's routed and final databases and netlist, and the
patch variant's routed and final databases and netlist have the same MD5
sums as in the build of route 18 eco2 patch, and so has the synthesized
database. The synthesized Verilog differs only in the source paths that
Yosys writes into it (the clone's folder name). The patch stage of c695d90 includes the
refactor of 7d04670, which the layout of record had not run, and it gives
the same layout.

Sign-off
--------

``signoff run`` refused the two flags together at 18:59::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make -k`` went on with our checks and the views, and the sign-off was
started again at 19:31:46 in the same checkout as ``make signoff-run
SIGNOFF_FLAGS=--release``. It ended at 20:24:35 (3,169 s)::

   PASS  slack        57 of 57 items passed, 2566 s
   PASS  clocks       27 of 27 items passed, 3065 s
   FAIL  mutants      1 of 2 items passed, 3151 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
         note: survivor 18 (all): rtl/clk_domain_ctrl.sv:50: u_clk.u_sys_ctrl.scan_en_pulse_sync stuck at 1 ...
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL xgtc_ds (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

With the release bars an open item fails, so the mutants row of
signoff/pending no longer holds the check open. At a release only the
design's own bench counts: 23 of 30 and 19 of 20 (95%). Survivor 18
(``scan_en_pulse_sync`` stuck at 1) is the one that the capture bench
catches. The record check found every main figure within 2% of
runs/signoff.csv, and every figure of report.json equals that of route 18
eco2 patch except the bench-alone coverage and mutant figures, which the
release counts without the capture bench (98.2% lines and 97.8% branches),
and the RTL simulation time (36.0 s against 29.4 s, on a busier machine).
``lock`` is not applicable because the clone has no locked folder beside
it.

Our own checks in the same make::

   CAPTURE PASS
   FOURSTATE PASS                      (RTL and final netlist)
   SAIF WINDOW PASS
   CLOCK SKEW PASS                     tree database: sys 2.905 / 0.530, line 1.990 / 0.403 ns
   CLOCK SKEW PASS                     final layout: sys 2.930 / 0.585, line 1.969 / 0.482 ns
   SCAN SHIFT PASS                     8 chains, 1,273 x 6, 996 and 141 flops
   UTILIZATION PASS                    53.54 % (allowed 52 to 54 %)
   SRAM_RESETS PASS
   All floorplan checks passed         50.8 % at global placement
   IDLE POWER PASS                     final layout: idle / load 15.8% (limit 18%)
   IDLE POWER PASS                     tree database: idle / load 15.2% (limit 16%)
   views: the LEF and 9 models read back with the same 483 signal pins

The views differ from those of route 18 eco2 patch only in the date line of
the three SPEF files and the time stamps of the GDS (KLayout's layout
comparison finds the same geometry).

Comparison with the README
--------------------------

Every figure in the README's table of targets was compared with the release
run's report.json and logs, and each equals the figure of route 18 eco2
patch that the table gave before. The comparison found one error in the
table itself: the setup slack of func and capture at the fast corner is
+2.143 ns in both runs, where the table (and the record of route 18 eco2)
had +2.284 ns. Both now say +2.143 ns.

Not run
-------

The kit's extra DRC rules are left out (``decks.extra_rules = false``), as
the README says. The mutants check is the only open item, for the reasons in
the survivor table of tb/README.rst.
