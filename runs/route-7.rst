Route 7: more hold at the SRAMs, and a shift hold repair
========================================================

Route 6's RTL and placement (the stamps of synthesis to placement carried
over, since their inputs are the same), with the flow of commit 037b068 from
the clock tree on: 0.35 ns of hold uncertainty at the SRAM clock pins and a
0.35 ns slew bound at their inputs after the tree (84eec72), and a hold
repair under the shift constraints after global routing (037b068).

The tree's repair removed 33 chained rebuffer cells as on route 6. Global
routing found no overflow (Metal2 45.8%, Metal3 43.3%) and its repair ended
at +0.202 ns of setup and +0.100 ns of hold with 240 hold buffers, against
173 on route 6. The shift repair found 17 endpoints under 0.1 ns on the
global route and brought them to +0.10 ns with 15 buffers. Detailed routing
reached no violation in two rounds (one antenna round, 17 nets). Times:
clock tree 11 min, global route with both repairs 20 min, detailed route 50
min, final stage and GDS 5 min.

Sign-off (``--only slack,clocks,electrical``, output ``r7_timing``):

============================== ================== ==================
figure                         route 6            route 7
============================== ================== ==================
setup, func, slow              -0.444 (9)         -0.216 (5)
hold, every mode and corner    -0.058 (shift, 3)  pass
clocks                         pass               1 pin, 168 ps (typ)
electrical                     pass               2 pins (SRAM inputs)
============================== ================== ==================

Hold now passes everywhere, the shift paths included. One cfg register's
clock pin (``u_cfg.tbl_wdata[18]``) has 168 ps of slew at the typical corner
against 150, where route 6 passed. The slew bound at the
SRAM inputs did not hold: two data inputs of ``u_map_ram1`` came out at 0.70
and 0.60 ns against the macro's 0.595 ns, where the hold repair had put
delay cells in front of them. The setup miss is on the same long framer
paths as route 6 (``item_left`` into a clock gate's enable), which the ECO
variant repairs.

ECO variant
-----------

``make eco`` then ran on route 7 (commit 7d39b4b): ``signoff run --only
parasitics`` extracted the final layout, ``eco_repair.tcl`` read those
parasitics onto route 7's global route and repaired there, the shift hold
repair ran again, and the variant was routed and finished anew.

::

   worst slack max -0.22     (route 7's global route with the extracted parasitics)
   tns max -0.66
   [INFO RSZ-0040] Inserted 13 buffers.
   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack max 0.16
   worst slack min 0.05

The repair met its 0.15 ns margin this time (+0.162 ns), and the shift
repair found nothing left under 0.1 ns. Detailed routing reached no
violation with one antenna round (17 nets). Times: extraction 4 min, repair
3 min, detailed route 47 min, final stage and GDS 6 min.

============================== ================== ==================
figure (sign-off)              route 7            route 7 eco
============================== ================== ==================
setup, func, slow              -0.216 (5)         +0.041
hold, worst over all modes     +0.010             +0.039
clock-pin slew, typical        168 ps (1 pin)     161 ps (1 pin)
slew at SRAM inputs, slow      2 pins, 0.70 ns    2 pins, 0.70 ns
DRC (main rules), LVS          not run            pass
============================== ================== ==================

Setup and hold now pass in every mode and corner. The clock-pin slew and the
two SRAM inputs, both from before the ECO stage, remain; the complete
sign-off is in ``signoff-route7eco.rst``.

.. image:: route7eco_final.png
