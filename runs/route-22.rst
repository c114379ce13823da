Route 22: the patch stage by sizing alone, in rounds until an extraction is clean
=================================================================================

Route 22 lays out the same RTL as routes 20 and 21 (bba8763, all eleven port
mends). It keeps route 21's stages up to and including the ECO stage, by their
stamps (their inputs' hashes are the same on fc3f72e as on 0157a4d), and runs
the patch stage again with two mends of route 21's miss (fc3f72e):

- The patch stage sizes only (``PATCH_SEQUENCE = sizeup``); pin swaps are
  out.
- After the first round, later rounds repeat on sign-off's extraction of the
  round before them, each under the functional and then the shift
  constraints, until both sessions of one round find no setup or hold slack
  under ``PATCH_CLEAN_MARGIN`` (0.02 ns) on that extraction, at most
  ``PATCH_ROUNDS`` (3) rounds in all (``flow/scripts/stage.py``). A clean
  session writes the layout as it read it and leaves a mark (FLW 947).

The run is ``make patch`` and then ``make -k -j3 signoff
SIGNOFF_FLAGS=--record`` in a clean clone of fc3f72e at 12 threads, with the
build folder of route 21 copied in, on 25 December.

Route 21's miss
---------------

Sign-off of route 21 patch read func setup -0.161 ns into
``u_framer.s3_word[109]``, through ``sg13g2_o21ai_1`` ``_64171_`` whose
output net ``_29856_`` carried 97 fF, where its second round had estimated
+0.19 ns. Its log and the three extractions show the cause. The functional
session of the second round made 4 resizes and 8 pin swaps (RSZ-0043), among
them the inputs of ``_64171_`` (A1 and A2) and of ``_64195_``, the
``sg13g2_nand4_1`` that ``_29856_`` drives (A and D). The stage listed only
cells whose master or location had changed (FLW 973: 8 cells), so the
swapped cells were neither reported nor held, and after the repair their
nets were judged on the extraction of the old connections, which no longer
matched them (STA-1651 on ``_64171_`` and ``_64195_``). The global route
routed the swapped nets again. ``_29856_`` went from 38 fF in the first
round's extraction (into pin A) to 84 fF in sign-off's extraction (into pin
D; 97 fF with the pin), and the path lost 0.15 ns against the -0.01 ns at
the start of the round.

Stages
------

=============== ========= ========== =====================================================
stage           ended     minutes    result
=============== ========= ========== =====================================================
synthesis to    (route    (routes 20 as route 21: 35,836 logic cells, 9,086 flip-flops,
ECO             21)       and 21)    54.38% placed; ECO stage on sign-off's extraction
                                     func setup -0.74 ns
patch           04:52     36         round 1 on the ECO layout's extraction: -0.35 ->
                                     +0.21 ns (estimate), 8 cells resized, 14 hold
                                     buffers, 145 nets routed again; round 2 on its
                                     extraction: func setup +0.11, hold +0.03 ns (clean,
                                     left as it is), shift setup +0.08, hold -0.04 ns:
                                     sizing, 8 hold buffers and one buffer beside a
                                     weak driver (``_34761_``, ``sg13g2_nor2_2``, 75.9 fF,
                                     0.513 ns), +0.11 / +0.05 ns (estimate); round 3 on
                                     its extraction: func +0.11 / +0.03 ns, shift +0.11 /
                                     +0.05 ns, both clean, so the rounds ended
=============== ========= ========== =====================================================

The router ended with no violation in each round.

Sign-off
--------

``signoff run signoff/xgtc_ds.toml -j 8 --record`` on the patch variant
(from ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` on fc3f72e, 04:52 to
06:03 UTC)::

  SIGNOFF FAIL xgtc_ds (not signed off): 26 passed; failed: slack; open: mutants;
  not applicable: lock, frozen, rebuilt, levels, faults, record

- slack, 57 of 59: the two failed items are the pending rows of func and
  capture setup from route 21, under which nothing fails any more ("remove
  the row"). They are removed in 2217f6a.
- Worst slacks (slow / typical / fast, ns): func setup +0.112 / +1.305 /
  +1.813, hold +0.253 / +0.141 / +0.068; shift setup +0.105 / +2.557 /
  +3.871, hold +0.232 / +0.123 / +0.068; capture setup and hold as func.
- Passed: design, size, structure, placement, antenna, equivalence (6 of 6),
  bench (17 of 17), crossings (15 of 15), LVS (11 of 11), grid, electrical
  (28 of 28), corners, DRC (main rules), coverage, constrained, clocks (27 of
  27), exceptions, SDC, power (18.52 mW on the workload), routing, macros,
  IR (VDD 0.07%, 0.84 mV; VSS 0.08%, 0.94 mV), RTL, gate-level bench (24 of
  24), goals.
- Open: mutants, 25 of 30 (26 needed), as in signoff/pending.

The record run was repeated on 2217f6a, with the same layout kept by its
stamps (``make -k -j3 signoff-run SIGNOFF_FLAGS=--record``, 06:05 to 07:15
UTC), so that runs/signoff.csv comes from a run of the committed pending
rows::

  SIGNOFF OPEN xgtc_ds (not signed off): 27 passed; open: mutants;
  not applicable: lock, frozen, rebuilt, levels, faults, record

- slack, 57 of 57, with the same worst slacks as above to the picosecond.
- Every other check as in the first run; mutants open at 25 of 30 (26
  needed), the one item that keeps this layout from SIGNOFF PASS.


Our checks on this layout (``make -k checks checks-layout
check-sram-resets check-floorplan``, from the same ``make`` on fc3f72e):

======================== ======== =============================================
check                    result   figure
======================== ======== =============================================
four-state RTL, capture, pass
SAIF window
four-state, netlist      pass
scan shift               pass     8 chains
clock, tree database     pass     sys 2.833 / 0.509 ns (route 20's tree)
clock, final layout      FAIL     sys 3.251 / 0.937, cfg 3.048, line 2.109 /
                                  0.376 ns (limits 3.0 / 0.6 ns)
idle power, tree         FAIL     16.9% (limit 16%): 4.449 of 26.350 mW
idle power, final        pass     17.3% (limit 18%): 4.590 of 26.570 mW
utilization              FAIL     54.38% (52 to 54%)
SRAM reset check         pass     all ten macros, 1,484 input pins, on this
                                  layout's netlist
floorplan                pass     483 signal pins on their sides, layers
======================== ======== =============================================

The clock check's latest sys_clk sink is still ``u_framer.accumulator[1]``,
behind the framer's trunk through the congested column near x = 1,760 um,
as on route 21 (3.247 / 0.933 ns); the patch stage leaves the tree alone
after its first round, and its clock trim added nothing in that round. The
tree database, the idle estimate on it and the utilization are route 20's,
kept by their stamps.

``make idle-breakdown-cts`` on this tree database (same activity windows,
after the sign-off run) splits the idle estimate by clock branch; in mW,
load / idle::

  - other                   5.084     1.357
  sys_clk_dba  tree, sink, gated, macro   2.384  0.830
  sys_clk_free tree, sink, gated          0.853  0.862
  line_clk_free tree, sink, gated         0.638  0.647
  sys_clk_frm  tree, sink, gated, macro  31.828  0.411
  sys_clk_tbl  tree, sink, gated, macro   1.284  0.316
  cfg_clk_root tree, sink                 0.106  0.106
  sys_clk_fifo, line_clk_dp, cfg_clk      3.535  0.043
  standard cells           26.398     4.447
  idle / load 16.8%

(the branch lines are sums of the script's rows; the macro rows are the
SRAMs, which the ratio leaves out; the check itself read 16.9%, 4.449 of
26.350 mW). No breakdown of release 1.0's tree
(15.2%) was at hand to compare with, so which part grew with the mends is
still not known.

The views were built and read back (the LEF and nine models with the same
483 signal pins).

Layout
------

.. image:: route22patch_final.png
   :width: 480

The patch variant's final layout (``flow/scripts/layout_dump.py`` on
6_final.odb, drawn by ``flow/scripts/layout_image.py``; macros blue,
standard cells orange).
