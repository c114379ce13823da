Route 21: the port mends with the tree locked and a second patch round
=====================================================================

Route 21 lays out the same RTL as route 20 (bba8763, all eleven port mends)
with two flow mends of route 20's misses:

- The clock tree's cells are locked from the global route on
  (``flow/scripts/grt_ndr.tcl``, f63f2a1), so that no legalization after a
  repair moves one and reroutes its trunk net; the ECO stage's clock step
  places again each cell that it moves, resizes or removes.
- The patch stage runs a second round (``flow/scripts/stage.py``,
  ``patch_route.tcl``): sign-off's extraction of the first round's layout,
  sizing and input swaps under the functional constraints and then under the
  shift constraints, with a buffer beside each weak driver with a slow edge
  on a path under the setup margin (``setup_slow_driver_buffers`` in
  ``flow/scripts/eco_slew.tcl``), and the tree left alone.

The run is ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone
at 12 threads, from 21:34 UTC on 24 December. Synthesis, floorplan,
placement and the tree stage were route 20's, kept by their stamps: their
inputs' hashes are the same on every commit of this run. It was not one run
of one commit:

- The global route, detailed route and final stages ran on f63f2a1.
- The ECO stage ran on e863221; from the ECO stage on, the flow's files that
  it reads are those of 0157a4d.
- The patch stage's first round ran on 79660e0, whose first round is that
  of 0157a4d. Its second round stopped in the functional session with
  RSZ-0074 (the resizer's rebuffering on net10964, whose global route reaches
  one of its two pins); 0157a4d takes rebuffering out of the second round,
  and the second round was then run alone on the first round's layout and
  its extraction (``patch_second_round`` without the new extraction, which
  the stopped attempt had made from the same layout), and the stage's stamp
  written with 0157a4d's hash.
- Sign-off, our checks and the views then ran from ``make -k -j3 signoff
  SIGNOFF_FLAGS=--record`` on 0157a4d, with every stage kept by its stamp.

Stages
------

=============== ========= ========== =====================================================
stage           ended     minutes    result
=============== ========= ========== =====================================================
synthesis to    (route    (route 20) 35,836 logic cells, 9,086 flip-flops; 51.49% at
clock tree      20)                  global placement, 54.38% placed; tree check sys
                                     2.833 / 0.509, line 2.150 / 0.428, cfg 2.736 /
                                     0.428 ns
global route    21:54     20         3,733 tree cells locked; no overflow (Metal2
                                     45.40%, Metal3 41.35%); shift setup -0.82 ->
                                     +0.09 ns, hold -0.10 -> +0.10 ns (estimate)
detailed route  22:35     41         no router violation
final           22:39     4          GDS of the base variant
ECO             23:38     59         sign-off's extraction (func setup -0.74 ns;
                                     route 20 -1.00 ns), repair to +0.28 ns with its
                                     margin, clock step (sys 3.184 / 0.772 ns on its
                                     estimate; route 20 3.440 / 1.048), routing again
                                     without router violations
patch           00:59     81         round 1: -0.35 -> +0.01 ns (estimate), 4 cells
                                     resized, 14 hold buffers; round 2 on its
                                     extraction: func -0.01 -> +0.19 ns, shift setup
                                     +0.11 ns and hold -0.04 -> +0.05 ns (estimates),
                                     no weak driver over the limits
=============== ========= ========== =====================================================

The patch stage's time includes the stopped attempt at the second round.

Clock insertion
---------------

Our clock script with the global route's estimate, on the global-route
database after the shift repair (``CLOCK_ESTIMATE=global_routing``)::

  route 20   sys_clk insertion 3.418 ns, skew 1.028 ns
  route 21   sys_clk insertion 3.216 ns, skew 0.859 ns

The lock gains the 0.2 ns that route 20's record estimated. The latest sink
is still ``u_framer.accumulator[1]``, behind the framer's trunk through the
congested column near x = 1,760 um, and the ECO stage's clock step finds that
no group of sys_clk can come under 3.184 ns without taking out delay cells
that the other checks need.

``make check-clock-skew-final`` on the patch variant (sign-off's slow
extraction)::

  clock      sinks   earliest     latest  insertion       skew
  sys_clk     7973      2.314      3.247      3.247      0.933
  line_clk     148      1.733      2.108      2.108      0.375
  cfg_clk      996      2.580      3.049      3.049      0.469
  CLOCK SKEW FAIL: sys_clk insertion 3.247 ns over 3.000; sys_clk skew 0.933 ns over 0.600; cfg_clk insertion 3.049 ns over 3.000

Route 20's ECO variant read sys_clk 3.544 / 1.164 ns and cfg_clk 3.043 ns.
The check still fails.

A trial of the second round on route 20
---------------------------------------

Before route 21 reached its patch stage, the second round was tried on a
copy of route 20's patch variant, whose sign-off slack check had read func
setup -0.090 ns (``u_framer.s2_ploam_group[0]`` to ``s3_word[109]``, through
two ``sg13g2_o21ai_1`` outputs with 73 and 88 fF and 1.12 and 1.35 ns of
slew), shift setup -0.132 ns (into ``branch_pulse_enable[2]``) and shift
hold -0.007 ns (``phy_ready``). By sizing alone the functional session
reached -0.03 ns on its estimate; with the resizer's rebuffering too its
rebuffering failed on both nets (RSZ-0075) and inserted nothing. The weak
driver procedure buffered exactly those two drivers, and the session ended
at +0.17 ns on its estimate. A first form of it legalized its buffers in a
placement of their own after the locked one, which moved about a hundred
other cells and gave the router 25,151 violations in its first pass; that
run was stopped, and the buffers are now placed with the other new cells.
The shift session with rebuffering stopped with RSZ-0074 on net10964, and
by sizing alone ended at shift setup +0.14 ns and hold +0.03 ns on its
estimate. The trial's sign-off was stopped after the equivalence and
crossings checks (both passed) to give route 21 the cores; it is not a
result.

Sign-off
--------

``signoff run signoff/xgtc_ds.toml -j 8 --record`` on the patch variant
(from ``make -k -j3 signoff SIGNOFF_FLAGS=--record``, 00:59 to 02:16 UTC)::

  SIGNOFF FAIL xgtc_ds (not signed off): 26 passed; failed: slack; open: mutants;
  not applicable: lock, frozen, rebuilt, levels, faults, record

- slack, 55 of 59: func and capture setup at the slow corner -0.161 ns on
  one endpoint, ``u_framer.s2_ploam_group[0]`` into
  ``u_framer.s3_word[109]``, through ``sg13g2_o21ai_1`` ``_64171_`` driving
  97 fF with 1.47 ns of slew (the other two failed items were the pending
  rows of shift setup and hold, which no longer fail and are removed). The
  second round read -0.01 ns on the first round's extraction and ended at
  +0.19 ns on its estimate; its weak-driver step found no driver over its
  limits on the paths under the margin after its repair, which judges the
  rerouted nets on the placement estimate. Why the path lost 0.15 ns in
  that round was not traced.
- Worst slacks (slow / typical / fast, ns): func setup -0.161 / +1.441 /
  +2.108, hold +0.254 / +0.141 / +0.068; shift setup +0.050 / +2.455 /
  +3.836, hold +0.234 / +0.124 / +0.068; capture setup as func, hold as func.
- Passed: design, size, structure, placement, antenna, equivalence (6 of 6),
  bench (17 of 17), crossings (15 of 15), LVS (11 of 11), grid, electrical
  (28 of 28), corners, DRC (main rules), coverage, constrained, clocks (27 of
  27), exceptions, SDC, power (18.52 mW on the workload), routing, macros,
  IR (VDD 0.070%, VSS 0.079%), RTL, gate-level bench (24 of 24), goals.
- Open: mutants, 25 of 30 (26 needed), as in signoff/pending.

Our checks on this layout (``make -k checks checks-layout
check-sram-resets check-floorplan``, same run):

======================== ======== =============================================
check                    result   figure
======================== ======== =============================================
four-state RTL, capture, pass
SAIF window
four-state, netlist      pass
scan shift               pass     8 chains
clock, tree database     pass     sys 2.833 / 0.509 ns (route 20's tree)
clock, final layout      FAIL     sys 3.247 / 0.933, cfg 3.049 ns (above)
idle power, tree         FAIL     16.9% (limit 16%): 4.449 of 26.350 mW
idle power, final        pass     17.3% (limit 18%): 4.590 of 26.570 mW
utilization              FAIL     54.38% (52 to 54%)
SRAM reset check         pass     all ten macros, on this layout's netlist
floorplan                pass     51.5% at global placement, orientation, halos,
                                  layers
======================== ======== =============================================

The views were built and read back (the LEF and nine models with the same
483 signal pins). The idle checks had not ended on route 19 and were not
run on route 20, so it is not known when the mended RTL's tree first went
over 16% (release 1.0 read 15.2%); the cause was not traced.

Layout
------

.. image:: route21patch_final.png
   :width: 480

The patch variant's final layout (``flow/scripts/layout_dump.py`` on
6_final.odb, drawn by ``flow/scripts/layout_image.py``; macros blue,
standard cells orange).
