Route 5: parasitics as sign-off extracts them, stronger repairs
=================================================================

The frozen RTL (a67cf66) through the flow of commit 1fd6307, at 8 threads,
after route 4 had missed setup by 1.51 ns. Its layout was judged by
``signoff run --only slack,clocks,electrical`` alone, because route 6 was
already on its way with the RTL changes of b0fb466 and 4107b9b.

Cause
-----

Route 4's worst paths ran through fanout trees of sg13g2_buf_1 that drove up
to 240 fF of routed wire with slews of 1 to 1.5 ns, where the flow's repair at
global route had read +0.008 ns. Three differences between the flow's
estimate and sign-off's extraction were found by fitting the extracted
parasitics of route 4 (54,332 nets) against the routed lengths per layer:

- sign-off takes 20 ohm for every cut from Via1 to Via4, the platform's RC
  file 2 ohm;
- sign-off scales the extracted capacitance by 1.12 at the slow corner and
  0.88 at the fast one, the flow not at all;
- the routed wires have 0.44 ohm/um on Metal2 to Metal5 and 0.135 to 0.169
  fF/um, while the global-route estimate of the nets over 50 fF was within
  5% of the extracted capacitance at the typical corner.

Fix
---

``flow/scripts/set_rc.tcl`` gives the estimates the extracted resistance,
the via resistance and the corner scaling (LAYER_PARASITICS_FILE, every
stage). sg13g2_buf_1 is barred from the repairs, the flow's constraints
bound every data net to 0.75 ns of slew, and the repairs keep 0.2 ns of
setup and 0.1 ns of hold. The balancing delays the scan input of the cfg
mux so that cfg and sys differ under scan_clk as they do in function
(route 4: hold -0.32 ns in shift), scan_clk gets a port buffer, and the
divider's reset synchronizer sits at the root with a sg13g2_buf_4 pad.

The slew bound made the repair after placement find 2,293 slew violations
instead of 666 and take 22 minutes instead of 1.5 (9,230 buffers in 2,289
nets).

Results
-------

============================== ================== ==================
figure                         route 4            route 5
============================== ================== ==================
setup, func, slow              -1.512 (176)       -0.400 (13)
hold, func, slow / fast        -0.158 / -0.084    -0.231 / -0.060
hold, shift, slow              -0.323 (49)        -0.231 (15)
recovery, shift and capture    -0.316             pass
clock-pin slew                 240 ps (6 pins)    pass
slew over the limit, slow      19 pins            1 pin (SRAM input)
global-route overflow          0                  0
router violations              0                  0
============================== ================== ==================

Setup and hold in ns, with the failing endpoints. The remaining setup miss
(phy_ready into a line clock gate) runs through 16 sg13g2_buf_2 rebuffer
cells in series that the repair after the tree had strung on the path: the
same delay lines that the repair after placement already removes. The hold
misses are at the map macros' data inputs, where the flow's repair had left
+0.13 ns: the macro clock came out 0.10 ns later, the launching registers
0.08 ns earlier and the macro's hold time 0.09 ns larger than estimated. In
shift the other misses (up to -0.06 ns) are AXI inputs into cfg and the
clock controllers' own registers, paths that the flow's constraints do not
time at all.

Times: placement 23 min (the repair after it 22 min), clock tree 9 min,
global route with repair 20 min, detailed route with one antenna round 53
min, final stage and GDS 5 min.

What this asked for (route 6 and 7): the delay lines removed after the tree's
repair too (3094047), more hold asked at the SRAM clock pins and a slew bound
at their inputs (84eec72), and a hold repair under the shift constraints
after global routing (037b068).
