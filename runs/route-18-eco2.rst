Route 18 eco2: route 18's base layout with the new ECO clock step and patch stage
================================================================================

Route 18 eco2 takes route 18's base layout (RTL 7badc88, bench b78c9fb,
stages up to the final layout of 4f7a05f, unchanged) through the ECO stage of
d312fad and the patch stage three times, in clean clones at 12 threads with a
copy of route 18's build folder. Route 18's record
(``route-18.rst``) names the cause that this run mends: sign-off's extraction
of the base layout reads the framer branch, the free cluster and the cfg tree
0.24 to 0.30 ns later than the tree stage's estimate, and the old ECO stage
kept the shared delay chains and brought every sys group up to 3.211 ns.

The analysis behind the mend
----------------------------

On the base layout with sign-off's slow extraction, each sink's arrival less
the delay of the balancing buffers on its path (``natural``) gave:

========= ============== ================ =====================================
clock     latest (ns)    latest natural   note
========= ============== ================ =====================================
sys_clk   3.223          2.863            DBA map registers, no delay buffer
cfg_clk   3.200          3.032            eight registers under one unit gate,
                                          0.169 ns of it the divider's chain
line_clk  1.977          1.977
========= ============== ================ =====================================

Against the tree stage's estimate, the extraction moved the sys framer
branch by +0.284 ns on average (1,000 sinks), the free cluster by +0.268,
the cfg tree by +0.239, and the DBA and tables branches by -0.027 and
-0.011 ns. On the latest framer path the extra time sits at the top: the
framer branch gate drove 0.02 pF where the estimate had 0.01 (0.23 against
0.16 ns) and the framer root net was 0.28 pF against 0.18. The cfg root gate
(``sg13g2_slgcp_1``) drove its root buffer 92 um away in 0.385 ns.

The ECO stage (d312fad)
-----------------------

A dry run of the new step on that extraction with a goal of 2.88 ns planned
sys 2.955 / 0.526, cfg 2.908 / 0.473 and line 1.894 / 0.391 ns on its
estimate. With the committed goal of 2.85 ns the stage logged::

   [INFO FLW-0989] Clock ECO: root buffer clk_root_cfg19130 moved 92 um, beside its gate u_clk.u_cfg_gate.u_icg.
   [INFO FLW-0990] Clock ECO: 263 leaf buffers taken out below 131 groups later than 2.85 ns; 4 root buffers moved.
   [INFO FLW-0981] Clock ECO: targets sys 2.855, line 1.894, cfg 2.855 ns (without the shared chains' buffers
     at least 2.855, 1.894, 2.772; with them 3.211, 1.894, 2.940)
   [INFO FLW-0983] Clock ECO: 456 groups, 236 delay buffers added, 11 taken out (9 of them from shared chains).
   [INFO FLW-0985] Clock ECO: sys_clk over 8257 sinks, latest 2.990 ns, skew 0.595 ns after the changes.
   (second round)
   [INFO FLW-0981] Clock ECO: targets sys 2.910, line 1.894, cfg 2.910 ns
   [INFO FLW-0983] Clock ECO: 456 groups, 10 delay buffers added, 1 taken out (1 of them from shared chains).
   [INFO FLW-0985] Clock ECO: sys_clk over 8257 sinks, latest 2.956 ns, skew 0.538 ns after the changes.
   [INFO FLW-0985] Clock ECO: line_clk over 157 sinks, latest 1.894 ns, skew 0.391 ns after the changes.
   [INFO FLW-0985] Clock ECO: cfg_clk over 1015 sinks, latest 2.908 ns, skew 0.488 ns after the changes.

The shared chains that lost a buffer were the divider's (0.169 ns), the
framer root's (0.229 ns), four framer trunks', the DBA trunk 1's, the FIFO
root's and the free cluster root's (one buffer in each round). The first
round's new buffers in front of tap buffers took 0.15 to 0.25 ns each where
the plan counted 0.10, and groups that it did not touch read 0.045 to 0.09 ns
later once the trunk nets above them were estimated again; the second round
mended part of that. The timing repair then ended at +0.30 ns setup and
+0.05 ns hold on its estimate, and detailed routing took 35 minutes with no
violation (one antenna round). The whole stage took 78 minutes.

The patch stage
---------------

Sign-off's extraction of the ECO layout, read by our clock check before any
patch, gave sys_clk 2.927 / 0.616 ns, cfg_clk 2.919 / 0.490, line_clk
1.969 / 0.482. Every insertion was under 3.0 ns. The sys skew ran from the
DBA history SRAM (2.559 ns late, 2.311 ns early with the 5% derates, 0.121 ns
ahead of its read registers) to a credit read register at 2.927 ns; the next
earliest pin was about 0.09 ns later. Before the repair the extraction had
worst setup -0.08 ns (``u_framer.s1_count[1]``) and hold -0.02 ns.

1. **Patch of d312fad** (margin 0.1 ns, no clock trim). The repair ended at
   +0.112 ns; legalization moved 11 neighbours of a resized fanout buffer,
   among them ``fanout14132`` on the framer's ``words_left[0]`` paths
   (7.7 um), and 28 nets were routed again. Its ``signoff run --record``
   passed design, size, structure, parasitics, placement, crossings,
   antenna, equivalence, the bench (17 of 17), electrical (28 of 28),
   corners, grid, power, LVS (11 of 11), routing, macros, coverage and DRC,
   and failed slack: setup -0.022 ns at the slow corner in func and capture,
   ``u_framer.words_left[0]`` to ``_65197_/GATE`` (a framer unit clock
   gate's enable), two endpoints missing by 0.033 ns in all. Worst hold was
   +0.045 (func), +0.031 (capture) and +0.025 ns (shift) at the fast corner,
   and shift setup at the slow corner +0.035 ns. Our checks in the same
   clone: four-state (RTL and netlist), capture, SAIF window, scan shift
   (8 chains), the clock check on the tree database pass; the clock check on
   the final layout failed on sys skew only (sys 2.927 / 0.616, cfg
   2.919 / 0.490, line 1.969 / 0.482 ns). This run was stopped by a command
   of ours that was meant for another clone, before gatesim, mutants, IR,
   clocks, the record and the idle power checks had finished.
2. **Patch of 89bc86f / 50e9a9a** (clock trim, margin 0.2 ns). The trim
   put one ``sg13g2_buf_2`` in front of the history SRAM's macro buffer:
   the SRAM moved to 2.654 ns, 0.026 ns ahead of its read registers, and
   the trim's own measure of sys skew went from 0.611 to 0.578 ns. The
   repair could not lift the words_left paths beyond +0.119 ns by sizing and
   pin swaps, and legalization moved the same neighbours, so this run was
   stopped before sign-off.
3. **Patch of e973a99** (cells on paths under the margin stay in place unless
   changed). The repair ended at +0.149 ns; 31 cells were held, but
   ``fanout14132`` was not among them (its path was over 0.2 ns after the
   repair) and moved again. On the flow's own extraction (OpenRCX, nominal,
   no derates, so only the difference counts) the words_left paths read
   0.04 and 0.03 ns better than after the first patch.

Results of the third patch (route 18 eco2 patch, the layout of record)
---------------------------------------------------------------------

``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in the clone at e973a99
(the patch stage, then the sign-off run, our checks and the views). The
sign-off run::

   SIGNOFF OPEN xgtc_ds (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
     rebuilt, levels, faults, record
   PASS slack 57 of 57, electrical 28 of 28, clocks 27 of 27, drc 3 of 3, lvs 11 of 11, antenna,
     routing 6 of 6, ir 2 of 2, power 4 of 4, gatesim 24 of 24, equiv 6 of 6, crossings 14 of 14,
     bench 17 of 17, coverage 3 of 3, macros, grid, placement, corners, sdc, constrained, exceptions
   OPEN mutants: 24 of 30 caught (2 others proved equivalent), 26 needed; 20 of 20 in control logic

This is the first whole sign-off run since the electrical and record rows
were removed from signoff/pending; nothing fails under a pending row, and the
mutants row is the only one left open.

Worst slack by mode and corner (ns, from sign-off's timing tables):

======== ================ ================ ================
mode     slow setup/hold  typ setup/hold   fast setup/hold
======== ================ ================ ================
func     +0.072 / +0.249  +1.560 / +0.116  +2.143 / +0.044
capture  +0.072 / +0.184  +1.560 / +0.090  +2.143 / +0.031
shift    +0.064 / +0.127  +2.546 / +0.065  +3.920 / +0.025
======== ================ ================ ================

TNS is 0 in every mode and corner. Power 16.96 mW; IR drop 0.05% on VDD and
0.08% on VSS (static, ideal supplies at the TopMetal1 pins); cell area
1.155 mm2, die 4,750,900 um2, 41,941 cells after synthesis; DRC (main rules)
and the router clean.

Our own checks in the same clone:

=================================== ========= ==============================================
check                               result    figure
=================================== ========= ==============================================
clock check, final layout           pass      sys 2.930 / 0.585, cfg 2.920 / 0.491,
                                              line 1.969 / 0.482 ns (limit 3.0 / 0.6)
clock check, tree database          pass      sys 2.905 / 0.530, cfg 2.911 / 0.481,
                                              line 1.990 / 0.403 ns
idle power, final layout            pass      15.8% (3.868 / 24.410 mW, standard cells;
                                              macros 0.121 / 19.300 mW), limit 18%
idle power, tree database           pass      15.2%, limit 16%
utilization                         pass      53.54% placed (52 to 54)
four-state, RTL and final netlist   pass
capture                             pass
SAIF window reading                 pass
scan shift, final netlist           pass      8 chains, no mismatch
floorplan                           pass      50.8% at global placement
=================================== ========= ==============================================

``make views`` wrote the nine timing models, the LEF, GDS, netlist, SPEF per
corner and the constraints, and the LEF and the nine models read back with
the same 483 signal pins. The routed picture is ``route18eco2_final.png``.

Left as it is
-------------

* The tree stage's estimate still reads the framer branch, the free cluster
  and the cfg tree about 0.25 ns early; the ECO stage now absorbs it. A tree
  stage that estimated those branches as the extraction reads them would
  need fewer ECO changes (236 delay buffers and 263 leaf buffers out here).
* The patch's lock of cells on critical paths held 31 cells but not the
  fanout buffer that moved; reading the paths before the repair as well was
  written but not run, and is not committed.
* FLW message numbers 990 and 991 are used by both the ECO clock step and
  the final stage's name check.
