Route 6 eco: repair on the routed extraction, and routing again
===============================================================

Route 6 missed setup by 0.444 ns at sign-off where its repair at global
route had left +0.201 ns. Sign-off's extracted parasitics of route 6 (slow
and fast corner, from the ``--only slack,clocks,electrical`` run) were read
onto route 6's global-routed database, whose nets are the same, and the
repair was run again there. This run was made by hand with
``flow/scripts/eco_repair.tcl`` and ``shift_hold.tcl`` through the flow's
``run`` target (FLOW_VARIANT=eco), then the stock detailed route, fill, final
report and GDS, at 8 threads: the same scripts and steps that ``make eco``
runs since commit 7d39b4b.

::

   worst slack max -0.44     (route 6's global route with the extracted parasitics)
   tns max -1.95
   final | 0 | 8 | 13 | 0 | 11 | +0.0% | 0.082 | ... | u_framer.s1_count[0]/D
   [INFO RSZ-0032] Inserted 4 hold buffers.
   worst slack max 0.08
   worst slack min 0.05

The extracted parasitics gave exactly sign-off's figures on the global-routed
database (-0.444 ns, 9 endpoints, TNS -1.95 ns). The setup repair sized up 8
cells and added 13 buffers and reached +0.082 ns against a margin of 0.15;
hold repair added 4 buffers. The shift hold repair then found 33 endpoints
under 0.1 ns and added 23 buffers. Detailed routing reached no violation,
one antenna round followed, and the final stage wrote the GDS: 55 minutes
from the repair to the GDS.

============================== ================== ==================
figure (sign-off)              route 6            route 6 eco
============================== ================== ==================
setup, func, slow              -0.444 (9)         -0.112 (3)
setup TNS, func, slow          -1.947             -0.204
hold, shift, fast              -0.058 (3)         +0.030
hold, every other mode         pass               pass (+0.030 worst)
clocks, electrical             pass               pass
DRC (main rules), LVS          not run            pass
============================== ================== ==================

Routing again gave back 0.19 ns of the repaired slack on the same framer
paths (``item_left`` into ``s1_count``): the new buffers and the cells that
the placement moved for them change the neighbouring routes. A second round
on this layout's extraction would take another 55 minutes and was not run.
Its whole sign-off run (output ``r6eco``, 28 minutes) passed 25 checks, DRC
with the kit's main rules and LVS among them. Slack and the mutants (23 of
30) were open. Clocks and electrical failed only because their pending rows
from route 4 no longer matched anything, and record compared against route
4's figures.

.. image:: route6eco_final.png
