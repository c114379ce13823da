Route 6: the reworked RTL, and the delay lines out after the tree
=================================================================

RTL of commit 2a8d392 (the framer's first frame after ``framer_enable``,
b0fb466, and the DBA's quiet maps, 4107b9b), flow of 3094047, at 8 threads.
Beside route 5's flow it removes the chains of rebuffer cells that the repair
after the tree strings on side paths, and repairs again by sizing only.

============================== ==================================
stage                          time
============================== ==================================
synthesis to global placement  3 min
placement and its repair       24 min (repair_design 22 min)
clock tree, balancing, repair  12 min
global route with repair       18 min
detailed route, 3 rounds       56 min
final report and GDS           6 min
============================== ==================================

Synthesis gave 32,387 cells without buffers (39,639 with them), 8,680
flip-flops and 336 clock gates (317 before the quiet maps). The repair after the tree removed 33 rebuffer cells
that stood in series behind another and ended at 0.00 ns of setup and +0.09
ns of hold on placement parasitics. Global routing found no overflow (Metal2
45.6%, Metal3 43.3%, Metal4 17.9%, Metal5 16.5%), and its repair ended at
+0.201 ns of setup and +0.100 ns of hold. Detailed routing reached no
violation, and two antenna rounds left none.

Sign-off (``--only slack,clocks,electrical``, output ``r6_timing``):

============================== ================== ==================
figure                         route 5            route 6
============================== ================== ==================
setup, func, slow              -0.400 (13)        -0.444 (9)
hold, func, slow / fast        -0.231 / -0.060    pass
hold, shift, fast              -0.060 (26)        -0.058 (3)
clocks                         pass               pass
electrical                     1 pin              pass
============================== ================== ==================

The setup miss moved to long framer paths (``item_left`` to ``s1_count``,
30 cells deep) whose weak gates drive 34 fF where the global-route estimate
had given them about 20, so the path arrives 0.42 ns later than the flow
read. The shift misses are ``scan_in[6]`` into the first flop of its chain.
Read onto route 6's global route, sign-off's extracted parasitics give
exactly sign-off's figure (-0.444 ns, 9 endpoints, TNS -1.95 ns), which led
to the ECO variant of commit 7d39b4b: repair on those parasitics (+0.082 ns
with 13 buffers, 8 resized cells and 4 hold buffers), the shift hold repair
(23 buffers) and routing again. Its result is in ``route-6-eco.rst``.
