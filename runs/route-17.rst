Route 17: the third RTL change routed, with the ECO and patch stages
===================================================================

Route 17 is the RTL of the third change (a8322e2) taken through the whole
flow, from an empty build folder, by ``make -k -j3 signoff`` in a clean clone.
The flow runs at 12 threads from 27066db on (it was 8), because the routing
and ECO stages took 100 and 124 minutes at 8 and left no room for sign-off
in one run. The run started at d8eed39 (the flow's make no longer inherits
the jobserver, which had started synthesis steps side by side), took the ECO
stage's clock fix of ec69a1a before that stage started, was stopped in the
ECO stage's detailed routing, and went on at 65264ce from the ECO stage, so
it is not one uninterrupted run of one commit. Stages before the ECO stage
kept their stamps.

Synthesis to global route
-------------------------

The thread count changed nothing before detailed routing. The tree stage's
last line and the global route's repairs are route 16b's line for line::

   Clock balance result: sys 2.725 / 0.496, line 1.992 / 0.437, cfg 2.806 / 0.446 ns
     (insertion / skew), 459 delay buffers.
   [INFO RSZ-0038] Inserted 173 buffers in 150 nets.
   [INFO RSZ-0040] Inserted 98 buffers.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   [INFO RSZ-0032] Inserted 19 hold buffers.     (shift hold)
   worst slack min 0.10

So placement (53.50%), the clock checks on the tree database and the idle
estimate (15.6%) are route 16's (``route-16.rst``). The stage times at 12
threads were: synthesis 1 minute, placement 29 (the repair after global
placement 26), the tree 13, global route 16 and detailed routing 40 minutes,
with no router violation and no antenna violation.

A dry run of the ECO clock step
-------------------------------

The ECO stage's clock step (``flow/scripts/eco_clock.tcl``) had not run on
the trees of the second freeze. It was run by hand on this global route with
the flow's estimates, and then on sign-off's extraction of the base layout,
before and while the ECO stage ran. Each run showed a fault:

* It stopped with FLW-0997: a line-controller register was below both the
  line root's delay chain (``clk_pad_root18803``) and a slew buffer that the
  step before had put in front of that register. A slew buffer inside a
  group was counted as the head of a group of its own. Since ec69a1a a slew
  buffer is part of the tree above the groups only when that tree drives it.
* Four free-cluster registers 1 ps over the slew limit of 0.16 ns got slew
  buffers, and each buffer made its register 0.37 ns later (2.808 to
  3.181 ns). Those registers then set the sys target, and 1,104 delay
  buffers were planned. ec69a1a raised the limit to 0.18 ns.
* The fine step, an ``sg13g2_buf_4`` in place of a chain's ``sg13g2_buf_2``,
  was taken to add 0.025 ns (route 9's measurement in front of clock gates),
  but a chain buffer here often drives the long wire to its group, and the
  larger cell moved such a group 0.10 to 0.17 ns earlier. On the estimate,
  the planned against the obtained move of the 445 groups:

  ===================================== ========= ========= ========= ==============
  plan                                  p5        median    p95       sys skew after
  ===================================== ========= ========= ========= ==============
  chain buffers made larger (ec69a1a)   -0.101    -0.006    +0.014    0.715
  only new buffers larger (65264ce)     -0.015     0.000    +0.015    0.608
  ===================================== ========= ========= ========= ==============

  65264ce keeps the fine step to new buffers, and a group whose chain holds
  delay cells, which the plan never shortens, now counts with its real
  arrival.

On sign-off's extraction of the base layout the picture is different:
13 clock pins of the free cluster's tap are over 0.186 ns of slew at the
slow corner, and with their buffers that tap is the latest group of sys_clk
at 3.268 ns. Without the slew buffers the same extraction gave a sys target
of 2.912 ns and 2.980 ns latest after the plan, with 0.662 ns of skew
(macros included). 65264ce buffers only pins over 0.186 ns, which is
sign-off's 150 ps at typical by route 8's ratio, but all 13 pins are over
that too, so the ECO stage of this run planned to a sys target of 3.084 ns:

.. code-block:: text

   [INFO FLW-0979] Clock pins: 13 over 0.186 ns of slew buffered.
   [INFO FLW-0981] Clock ECO: targets sys 3.084, line 2.121, cfg 3.084 ns; the chains' buffers take 0.127 ns each on average.
   [INFO FLW-0983] Clock ECO: 446 groups, 895 delay buffers added, 1 taken out.
   [INFO FLW-0985] Clock ECO: sys_clk over 8255 sinks, latest 3.149 ns, skew 0.649 ns after the changes.
   [INFO FLW-0985] Clock ECO: line_clk over 157 sinks, latest 2.121 ns, skew 0.467 ns after the changes.
   [INFO FLW-0985] Clock ECO: cfg_clk over 1022 sinks, latest 3.051 ns, skew 0.589 ns after the changes.

That is over the insertion limit of 3.0 ns before routing, and it was not
stopped, because a further ECO stage did not fit in the session. The cause
is the free cluster's tap: one tap buffer drives 74 registers spread over
the die through ``sg13g2_buf_2`` leaf buffers, whose far pins have slow
edges. The mend belongs in the tree stage (larger leaf buffers, or a tap per
region of the cluster), not in the ECO stage, and a slew buffer in front of
a pin is the wrong repair for a clock pin because of the 0.37 ns it adds.
Swapping the leaf buffer for a larger one on the extracted database was
tried in the dry run and stopped with EST-0104 (inconsistent parasitics
state), also when the estimate was put back for the swap.

The ECO stage's timing repair on the extraction then ended at worst setup
+0.30 ns and worst hold +0.05 ns on its estimate (11 buffers, 11 pin swaps,
60 hold buffers).

On the base layout, sign-off's electrical check (``--only clocks,electrical``
with the base results) found two pins over the 300 fF capacitance limit
(``_60936_/Y`` 351.4 fF and ``u_clk.u_sys_rst.u_stage2/Q`` 330.6 fF at the
slow corner); the ECO stage does not run a design repair.

ECO and patch stages, and the results
-------------------------------------

The ECO stage's detailed routing ended with no violation and no antenna
violation. The patch stage found one setup endpoint and two hold endpoints
on sign-off's extraction of the ECO layout (worst setup +0.08, hold
-0.01 ns), resized one inverter, moved two, added two hold cells and routed
10 nets again (worst setup +0.18, hold +0.04 ns on its estimate).

``signoff run`` on the patch layout said SIGNOFF FAIL, on two pins over the
capacitance limit and on the record of figures, with the mutants open
(``signoff-route17.rst``). Setup and hold passed in every mode and corner
(worst setup +0.174 ns, worst hold +0.048 ns). Power on the workload fell
from route 9's 34.0 to 17.9 mW.

Our own checks beside it (``make -k signoff-checks``):

=================================== ========= ==============================================
check                               result    figure
=================================== ========= ==============================================
four-state, RTL                     pass
capture                             pass      every branch two pulses or none
SAIF window reading                 pass
four-state, final netlist           fail      7 outputs unknown after reset (below)
scan shift, final netlist           pass      8 chains
clock check, tree database          pass      sys 2.725 / 0.497 ns
clock check, final layout           fail      sys 3.517 / 1.017, cfg 3.102 / 0.579,
                                              line 2.068 / 0.368 ns (limit 3.0 / 0.6)
idle power, final layout            not read  still running when this record was written
=================================== ========= ==============================================

On the final layout the latest sys sink is a sys controller register
(``u_clk.u_sys_ctrl.branch_pulse_enable[2]``) at 3.517 ns and the earliest
a map macro at 2.500 ns; the ECO stage's estimate had said 3.149 ns latest
and 0.649 ns of skew, so its estimate of the changed clock nets missed by
about 0.37 ns at the latest sink as well. The four-state check on the final
netlist leaves ``usr_rpt_ready``, ``usr_alloc_valid``, ``usr_alloc_first``,
``usr_alloc_last``, ``axi_awready``, ``axi_wready`` and ``axi_arready``
unknown from about 257 ns after the reset release on; the same check passes
on the RTL and passed on route 9's netlist. Its cause has not been looked
for yet.

``make views`` wrote the nine timing models, the LEF, GDS, netlist, SPEF per
corner and the constraints, and the LEF and the nine models read back with
the same 483 signal pins.

The routed picture is ``route17patch_final.png``.

Later findings (route 18's record, ``route-18.rst``): of the 13 slow clock
pins above, five were the sys branch gates' clock pins behind the sys root
mux, four free-cluster registers and four sys controller registers, not all
the free cluster's tap. The four-state failure on the final netlist was a
race of the zero-delay simulation between the cfg_clk divider's edge and
the sys data launched on the same edge; with the check of d21bc8f this
layout's netlist passes.
