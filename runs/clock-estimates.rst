Clock tree: estimates against the extraction
============================================

An analysis, not a flow run, on the layouts of route 9 (RTL 4107b9b, flow
5a24da8) and route 9 patch (9ecbcb9), all at the slow corner with sign-off's
extraction. It asks why the tree that the balancing leaves at 0.56 ns of sys
skew on its own database reads 0.82 to 0.90 ns once extracted, and whether
balancing again after global routing would close the gap.

Sinks
-----

``scripts/clock_skew.tcl`` with ``CLOCK_ARRIVALS`` writes every sink's
arrivals at the slow corner with the 5% derates; ``scripts/clock_groups.py
--sinks`` compares two such files. The tree database (``4_cts.odb``, the
flow's fitted estimates from placement) against route 9 patch's final layout
with sign-off's slow extraction::

   sys_clk: 7561 sinks
     estimate  insertion 2.993, skew 0.559, late spread 0.302
     extracted insertion 3.063, skew 0.835, late spread 0.600
     extracted less estimated late arrival: -0.189 to +0.032 (5th to 95th percentile), -0.282 to +0.162 in all
   cfg_clk: 991 sinks
     estimate  insertion 3.140, skew 0.478, late spread 0.194
     extracted insertion 3.249, skew 0.529, late spread 0.237

On route 9's first layout (before the ECO stage), against the tree database
and against the global route's estimate (``5_1_grt.odb`` with
``CLOCK_ESTIMATE=global_routing``)::

   sys_clk  tree database 2.993 / 0.559, global route 3.097 / 0.766, extracted 3.121 / 0.902
            (insertion / skew, ns)
            extracted less tree estimate: -0.203 to +0.037; less global-route estimate: -0.165 to -0.028
   cfg_clk  tree database 3.140 / 0.478, global route 3.257 / 0.513, extracted 3.279 / 0.535

The global route's estimate already shows most of the loss: what unbalances
the tree is the clock nets' routes, which the placement estimate does not
see, and the error of the global route's estimate is smaller and more even.

Groups
------

``scripts/clock_groups.tcl`` lists the groups that the balancing delays as
one (the loads of root and trunk buffers, through their delay chains) with
the earliest and latest arrival over each group's sinks;
``scripts/clock_groups.py`` compares the global-route estimate of route 9's
first layout with its extraction, and computes what a second balancing of
whole groups on the global route would leave::

   sys_clk: 324 groups, 8142 sinks
     extracted now: insertion 3.121, skew 0.919
     error of the estimate by group (extracted less estimated latest arrival): -0.162 to -0.010 (5th to 95th percentile), -0.191 to +0.032 in all
     inside a group, latest late less earliest early arrival: median 0.270, largest 0.422
     rebalanced to the latest group, buffers added only (3.097): insertion 3.129, skew 0.619, late spread 0.223
     rebalanced to the 90th percentile, chains shortened above it (2.966): insertion 3.044, skew 0.653, late spread 0.269
       latest   clk_tap_sys_frm_2418489/A (sg13g2_buf_8, chain 7, 5 sinks): estimate 3.097, extracted 3.121
       earliest _61060_/CLK (sg13g2_slgcp_1, chain 1, 282 sinks): estimate 2.758 late, extracted 2.203 early
   cfg_clk: 112 groups, 1018 sinks
     extracted now: insertion 3.279, skew 0.535
     rebalanced to the latest group, buffers added only (3.257): insertion 3.322, skew 0.564, late spread 0.100

(The sink count differs from ``clock_skew.tcl``'s 7,578, which leaves the
clock gates' own pins out; the skew figures here are for comparison only.)

Findings
--------

- A second balancing of whole groups on the global route would leave about
  0.62 to 0.65 ns of sys skew and 3.04 to 3.13 ns of insertion on this
  layout: better, but not within 0.6 and 3.0.
- About 0.27 ns of every group's spread is the 5% derate on its own path
  (the median inside a group); the rest is the builder's leaf trees under
  the large clock gates (``_61060_``, 282 sinks: 0.42 ns late less early).
  Less insertion shrinks the first, and smaller groups under the gates the
  second.
- The latest sys group (``clk_tap_sys_frm_24``) carries seven delay buffers
  that the balancing gave it on the tree database, where it looked early;
  the placement estimate misjudged it by 0.2 ns. The controller's own
  registers, without a chain, come next at 3.04 ns.

Nothing here changed the flow. The next step is a tree with less insertion
and smaller gated groups, balanced on the global route's estimate.

Correction
----------

``clock_groups.tcl`` starts its groups at the loads of the root and trunk
buffers, so the controller registers, which hang on ``clk_pad_root`` behind
20 delay buffers from the port buffer, came out as groups without a chain.
The floor of 3.04 ns that the rebalancing figures above keep is that error:
with the chains counted from the port runs too, the latest sys group without
delay buffers arrives at 2.78 ns on route 9 patch's extraction (a DBA gate
group). The estimates' errors above stand. The flow now balances the groups
again on the extraction itself, in the ECO stage (``route-9-eco3.rst``).
