Route 9 patch: sizing on the routed layout
==========================================

Route 9 eco2 missed setup by 0.036 ns on two endpoints at the slow corner
(``route-9.rst``), after the ECO stage had repaired the global route to
+0.29 ns and the whole design had been routed again. This run repairs the
routed layout itself and routes again only the nets of the cells it
changes: the stage ``patch`` (``flow/scripts/patch_route.tcl``, ``make
patch``), from the eco variant's layout, with the RTL of 4107b9b and the flow
of 5a24da8 and 5b70d97 before it. It runs at 8 threads and took 15 minutes
with sign-off's extraction of the eco layout (4 minutes) and the GDS.

The stage reads the routed database with sign-off's slow and fast
extraction, takes the fill cells out, and lets ``repair_timing -setup``
only size cells up and swap their inputs (``PATCH_SEQUENCE = sizeup,swap``,
0.1 ns of margin). Cells within 10 um across and 4 um up or down of a
resized cell may move to make room; every other cell is locked while the
placement is legalized. The nets of each moved or resized cell lose their
wires, the incremental global route gives them guides, and the detailed
router routes them; the fill cells go back last.

First trial
-----------

With every unchanged cell locked, the legalizer moved the three wider
cells up to 50 um to find a gap::

   [INFO FLW-0971] Patch: _31025_ sg13g2_a21oi_1 -> sg13g2_a21oi_2, 1375680 623700 -> 1384320 582120
   max displacement           50.2 u

and the detailed router did not converge::

   [INFO DRT-0199]   Number of violations = 1050.
   Viol/Layer      Metal1 Metal2 Metal3 Metal4
   Metal Spacing      825    179     16     28

The report of a second trial, stopped after two passes at 1,143 violations
(825 of them Metal1 spacing), named a clock net (``clknet_*``, ``clk_*``) in
843 of the violations' sources, mostly against VDD or VSS on Metal1. The tree's nets carry the clock tree's non-default
rule (``CTS_NDR_*``: Metal1 spacing 0.36 um for the kit's 0.18), and read
back from the routed database their pin-access vias stand closer than that
rule to the rails; the router cannot mend them without ripping up the tree.
The rule only guided the first routing, and sign-off judges the layout by
the kit's rules, so the stage takes it off the 836 nets before routing. The
neighbourhood that may move came from the first fault. Both trials were
stopped.

The run
-------

::

   worst slack max -0.04
   tns max -0.05
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO FLW-0971] Patch: _31025_ sg13g2_a21oi_1 -> sg13g2_a21oi_2, 1375680 623700 -> 1375680 623700
   [INFO FLW-0971] Patch: _31132_ sg13g2_nand2_1 -> sg13g2_nand2_2, 1392960 608580 -> 1392960 608580
   [INFO FLW-0971] Patch: _52852_ sg13g2_nor2_1 -> sg13g2_nor2_2, 1464000 672840 -> 1464000 672840
   [INFO FLW-0973] Patch: 19 cells changed or moved, 42 nets to route again (32 still had wires).
   [INFO FLW-0977] Patch: non-default rule taken off 836 nets.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 0.08

Sixteen neighbours moved (the largest move 26 um, a tie cell of an SDU
SRAM); the three resized cells stayed in place. The slack after the repair
is an estimate: the changed nets are read from the old extraction or
estimated from placement.

Sign-off
--------

The whole ``signoff run -j 8 --record`` on the patch variant (28 minutes)
said::

   FAIL  slack        57 of 58 items passed, 815 s
         fail pending/*: nothing fails under the pending row xgtc_ds:slack: remove the row
   SIGNOFF FAIL xgtc_ds (not signed off): 27 passed; failed: slack; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Setup passes in every mode and corner; the only failure was the pending row
of the former miss, which was then removed (``signoff-route9patch.rst``).

=================================== ================= =================
figure                              route 9 eco2      route 9 patch
=================================== ================= =================
setup at sign-off, func, slow       -0.036 (2)        +0.019
setup, func, typical / fast         +1.592 / +2.202   +1.592 / +2.203
hold, worst over all modes          +0.060            +0.060
cells resized                       n/a               3
nets routed again                   all               42
cell area                           1.180 mm2         1.180 mm2
router violations, antenna          0, 0              0, 0
=================================== ================= =================

The worst path is still the one into the sys_free clock gate's enable
(``u_framer.item_left[1]`` to ``_61101_/GATE``), now at +0.019 ns. The
margin is thin: the stage repaired to an estimated +0.08 ns, and the
rerouted nets came out 0.06 ns slower than that estimate.

.. image:: route9patch_final.png
