Route 18: the fourth RTL change routed, with the tree and ECO mends
===================================================================

Route 18 is the RTL of the fourth change (7badc88) taken through the whole
flow, from an empty build folder, in a clean clone at 12 threads. Synthesis
to placement ran at a4571af (``make place``); the clone then took d241d20 and
4f7a05f before the tree stage started, and ``make -k -j3 signoff
SIGNOFF_FLAGS=--record`` ran the rest. Those two commits change only the
tree and ECO stages, so the stages before the tree kept their stamps. The
check script of d21bc8f (four-state on a netlist) came into the clone during
global routing, before any check ran.

The tree stage
--------------

Route 17's record named 13 clock pins of the free cluster's tap as the ones
that the ECO stage buffered. A reading of route 17's base layout on
sign-off's slow extraction (pins over 0.15 ns, with their drivers) shows
otherwise: five of the 13 were the clock pins of the five sys branch gates,
at 0.267 ns behind the sys root mux (``sg13g2_mux2_2``), which reached them
over 198 um of wire; four were free-cluster registers at 0.190 ns behind an
``sg13g2_buf_2`` leaf buffer with five loads over 165 um; four were sys
controller registers at 0.186 ns behind an ``sg13g2_buf_2`` fanout buffer
with four loads over 185 um. A slew buffer in front of a branch gate delays
its whole branch, which is how the ECO stage came to plan the sys domain
up to 3.084 ns.

Two mends went into the tree stage (d241d20), each tried first on route
17's placement in a scratch copy of its build:

* Moving the branch gates beside the root mux: legalization in that crowded
  spot moved the mux itself, left the gates 40 to 60 um from it and their
  trunk roots up to 100 um from the gates, and the tree came out at sys
  2.933 ns (route 17: 2.725). Not kept.
* One buffer after the sys root mux, among the five gates, which drives
  them (``clk_root_sys_gates``; the balancing sizes it as an always-running
  tree cell, ``sg13g2_buf_4`` here), and ``sg13g2_buf_2`` in the free trees
  only up to 0.03 pF of pins and estimated wire (it was 0.04). On route
  17's placement, with the flow's estimates at the slow corner, the gates'
  clock-pin slew fell from 0.209 to 0.118 ns, the free cluster's worst from
  0.143 to 0.113 ns, the gates' outputs came 0.023 ns earlier, and the tree
  ended at sys 2.769 / 0.501 ns. Kept.

On route 18's own placement the tree stage ended::

   Clock balance result: sys 2.905 / 0.526, line 1.990 / 0.398, cfg 2.911 / 0.480 ns
     (insertion / skew), 480 delay buffers.

The global route's repairs (184 buffers in 155 nets, 74 setup buffers, 131
hold buffers, 68 shift hold buffers) left worst setup +0.164 ns on the
estimate, two endpoints under the 0.2 ns margin (route 17: +0.201), and worst
hold +0.10 ns. Detailed routing took
32 minutes with no violation and no antenna violation.

The ECO stage
-------------

On sign-off's extraction of the base layout no clock pin was over the ECO
stage's 0.186 ns, so no slew buffer went in, and the design repair of
4f7a05f (``repair_design`` with a 10% capacitance margin) resized 13 cells
and added 16 buffers::

   [INFO FLW-0979] Clock pins: 0 over 0.186 ns of slew buffered.
   [INFO FLW-0981] Clock ECO: targets sys 3.211, line 1.977, cfg 3.211 ns; the chains' buffers take 0.126 ns each on average.
   [INFO FLW-0983] Clock ECO: 456 groups, 673 delay buffers added, 0 taken out.
   [INFO FLW-0985] Clock ECO: sys_clk over 8257 sinks, latest 3.223 ns, skew 0.579 ns after the changes.
   [INFO FLW-0985] Clock ECO: line_clk over 157 sinks, latest 1.977 ns, skew 0.411 ns after the changes.
   [INFO FLW-0985] Clock ECO: cfg_clk over 1015 sinks, latest 3.278 ns, skew 0.574 ns after the changes.

The sys target is over the 3.0 ns insertion limit without any slew buffer.
Our clock check on the base layout with the same extraction
(``scripts/clock_skew.tcl``) gives sys_clk 3.223 / 0.947 ns, with the
latest sink a read register of the fourth SDU macro
(``u_stage.u_sdu_ram3.b_rdata[18]``) in the framer branch, and cfg_clk
3.200 / 0.601 ns. The tree stage's estimate had said 2.905 ns: on this
placement the extraction reads the framer branch about 0.3 ns later than
the estimate, where on route 17 the gap was about 0.19 ns. The mend is in
the tree stage (the framer trunk to the SDU macros, or an estimate of the
clock wires that matches the extraction); it was not made in this session.

The ECO stage's timing repair ended at worst setup +0.31 ns and hold
+0.05 ns on its estimate.

The patch stage found five setup and four hold endpoints on sign-off's
extraction of the ECO layout (worst setup -0.02, hold -0.02 ns), resized two
cells, moved four, added four hold cells and routed 22 nets again.

Results
-------

``signoff run`` on the patch layout (``signoff-route18.rst``) passed setup
and hold in every mode and corner (worst setup +0.014 ns, func and capture
at the slow corner; worst hold +0.049 ns at the fast corner), electrical
(both pins of route 17 mended), DRC (main rules), LVS, antenna, IR drop,
clocks, equivalence, the gate-level bench and the crossings. Its verdict was
SIGNOFF FAIL, on two pending rows that no longer matched a failure
(capacitance and record, now removed), with the mutants open.

Our own checks beside it (``make -k signoff-checks``, in the same clone):

=================================== ========= ==============================================
check                               result    figure
=================================== ========= ==============================================
four-state, RTL                     pass
four-state, final netlist           pass      with the check of d21bc8f (below)
capture                             pass
SAIF window reading                 pass
scan shift, final netlist           pass      8 chains, no mismatch
utilization                         pass      53.54% placed
clock check, tree database          pass
clock check, final layout           fail      sys 3.188 / 0.626, cfg 3.336 / 0.614,
                                              line 1.953 / 0.437 ns (limit 3.0 / 0.6)
idle power, tree database           pass      15.2% (3.845 / 25.220 mW), limit 16%
idle power, final layout            pass      15.9% (4.091 / 25.730 mW), limit 18%
=================================== ========= ==============================================

On the final layout the latest sys sink is a map register
(``u_map.u_emit.usr_alloc_data[51]``) at 3.188 ns and the earliest the
first map macro at 2.563 ns; the late arrivals alone spread over 0.351 ns.
The latest cfg sink is ``u_cfg.tbl_wdata[5]`` at 3.336 ns. Against route 17
(sys 3.517 / 1.017 ns) the slew buffers are gone, but the whole sys domain
sits at the ECO stage's target of 3.211 ns, which the extraction of the
tree set, and cfg follows it.

The four-state check on a netlist had failed on route 17 from a race of
the zero-delay simulation, not of the design: the cfg_clk divider flop had
the same 0.1 ns from clock to Q as the sys flops, and the cfg tree's
zero-delay cells lost the race to the sys data launched on the same edge,
so two toggle pairs without a reset of their own kept an X. Sign-off's
hold on those paths was +0.39 ns at the fast corner. Since d21bc8f the
divider flop gets 0.05 ns in the check; route 17 patch's netlist then
passes, and the check still fails with the resets held off (14 outputs).

``make views`` wrote the nine timing models, the LEF, GDS, netlist, SPEF per
corner and the constraints, and the LEF and the nine models read back with
the same 483 signal pins.

The routed picture is ``route18patch_final.png``.
