Route 9: estimates fitted to the extraction
============================================

Routes 6 to 8 lost 0.4 to 0.6 ns of setup between the global-route estimate
and sign-off, and route 8's remaining SRAM slew miss sat behind a long Metal5
wire. A fit of route 7 eco's typical extraction against each net's routed
length per layer (``scripts/fit_wire_rc.py``) gave these values:

=========== ====================== ===================
layer       flow until route 8     extraction (fF/um)
=========== ====================== ===================
Metal2      0.169                  0.135
Metal3      0.183                  0.171
Metal4      0.166                  0.156
Metal5      0.086                  0.163
=========== ====================== ===================

Every layer has 0.44 ohm/um and every cut 20 ohm, as the flow already used.
Before global routing the flow estimates with one value for all signal nets
and one for clock nets, and those came from the platform (2.07 and
2.49 ohm/um). Signal nets of 300 to 1,000 um, the ones that the repairs act
on, came out at 1.16 ohm/um with their cuts, and clock nets of that length at
1.61 ohm/um. Route 9 (commit 5a24da8) uses the fitted values, from the
floorplan on, with the flow of route 8 otherwise. The values in
``set_rc.tcl`` come from a first version of the fit that matched 26,952 nets
rather than the script's 32,057. Its per-layer values agree to 0.001 fF/um,
and for the long signal nets it gave 1.21 ohm/um and 0.158 fF/um.

Placement and tree
------------------

The lower resistance shortened the repairs after placement, while the placed
utilization is still over the 54% that ``make check-utilization`` allows.

=================================== ============== ==============
figure                              route 7 and 8  route 9
=================================== ============== ==============
buffers from repair_design          9,351          8,783
repair_design time                  1,328 s        943 s
placed utilization                  54.75%         54.45%
tree balance, sys (estimate)        3.145 ns       2.898 ns
delay buffers in the tree           2,627          2,208
leaf buffer copies                  47             49
chained repair buffers removed      29             1
global route, start of repair       -0.473 ns      -0.583 ns
global route, end of repair         +0.118 ns      +0.180 ns
=================================== ============== ==============

A trial with the repairs' 20% slew margin taken off (trial 9m, not committed)
inserted 7,758 buffers after placement, resized 880 cells and reached
54.25%, from 51.9% at global placement. The slew bound is not the main cost,
so the trial was stopped there.

Global routing found no overflow (Metal2 45.6%, Metal3 42.9%). The hold
repair inserted 352 buffers and the shift repair 62. Detailed routing took
66 minutes with one antenna round (35 diodes, then 2).

Sign-off of the base layout
---------------------------

``--only slack,clocks,electrical``, output ``r9_timing``:

=================================== ================= =================
figure                              route 8           route 9
=================================== ================= =================
setup, func, slow                   -0.484 (16)       -0.424 (19)
hold, worst over all modes          -0.014 (1)        +0.039
clock-pin slew, typical             199 ps (1 pin)    pass
SRAM input slew, slow               1 pin, 0.607 ns   1 pin, 0.598 ns
=================================== ================= =================

The tree's copies cleared the cfg clock pin here. The one SRAM input over
its limit (``u_map_ram1`` ``A_DIN[22]``) again hangs on a long wire behind a
repeater.

ECO stage
---------

The ECO stage now also buffers each SRAM input whose extracted slew is over
0.5 ns at the slow corner, halfway along its wire, and each register clock
pin over 0.16 ns (about 130 ps at typical) beside the pin (commits 5db37d1
and 2076cda, ``flow/scripts/eco_slew.tcl``). ``repair_design`` on the global
route with the extracted parasitics stopped with RSZ-0074 on this database,
and ``insert_buffer`` stops with a floating-point exception unless the
session has legalized the placement first, so the stage calls
``detailed_placement`` before it. A trial on route 8's global route buffered
3 SRAM inputs and the ``tbl_wdata[18]`` clock pin and ended at +0.18 ns of
setup on route 8's parasitics.

Route 9 eco1, at 0.15 ns of setup margin::

   worst slack max -0.42
   [INFO FLW-0978] SRAM inputs: 2 inputs over 0.5 ns of slew buffered.
   [INFO FLW-0979] Clock pins: 0 over 0.16 ns of slew buffered.
   worst slack max 0.16
   worst slack min 0.05

The first try of this stage stopped at its last line, because its script was
edited while it ran; it was run again unchanged. Detailed routing took 47
minutes (47 diodes in one antenna round). The whole sign-off of eco1
(``signoff run -j 8 --record``, 26 minutes) said::

   FAIL  slack        55 of 57 items passed, 1256 s
         fail setup/func/slow_1p08V_125C: -0.030928 ns (at least 0), u_framer.item_left[3]$_DFFE_PN0P_/Q to u_stage.descriptor_stored[4]$_DFF_PN0_/D; 1 of 18491 endpoints miss, by 0.03093 ns in all
   PASS  clocks       27 of 27 items passed, 1466 s
   SIGNOFF FAIL xgtc_ds (not signed off): 27 passed; failed: slack; open: mutants

Clocks and electrical passed, with their pending rows taken out. Routing
again had cost 0.19 ns on the repaired framer path, as on route 6 eco, where
route 7 eco had lost 0.12. Eco2 repairs setup to 0.3 ns of margin (commit
5b70d97).

Route 9 eco2, at 0.3 ns of setup margin, from the same first layout::

   worst slack max -0.42
   [INFO FLW-0978] SRAM inputs: 2 inputs over 0.5 ns of slew buffered.
   [INFO FLW-0979] Clock pins: 0 over 0.16 ns of slew buffered.
   [INFO RSZ-0040] Inserted 24 buffers.
   [INFO RSZ-0051] Resized 29 instances: 29 up, 0 up match, 0 down, 0 VT
   worst slack max 0.29
   worst slack min 0.05

Detailed routing took 46 minutes (37 diodes in one antenna round). The whole
sign-off (``signoff-route9eco.rst``) passed clocks and electrical again, and
missed setup on another framer path::

   FAIL  slack        55 of 57 items passed, 846 s
         fail setup/func/slow_1p08V_125C: -0.035542 ns (at least 0), u_framer.item_left[1]$_DFFE_PN0P_/Q to _61101_/GATE; 2 of 18491 endpoints miss, by 0.04531 ns in all

=================================== ================= =================
figure                              route 9 eco1      route 9 eco2
=================================== ================= =================
ECO margin, setup                   0.15 ns           0.3 ns
setup after the ECO repair          +0.16 ns          +0.29 ns
setup at sign-off, func, slow       -0.031 (1)        -0.036 (2)
hold, worst over all modes          +0.053            +0.060
clock-pin slew, typical             pass              pass
SRAM input slew, slow               pass              pass
cell area                           1.180 mm2         1.180 mm2
=================================== ================= =================

The extra margin was lost to routing again, so a larger margin is no fix:
routing the whole design anew moves each long framer path by a few tenths
of a nanosecond either way. The endpoint is the enable of a clock gate at
the root of a sys_free leaf tree, clocked at 2.05 ns, while the framer
register that launches the path is clocked at 2.77 ns, so the path has 0.7 ns
less than a register-to-register path. A repair on the routed database
(sizing some of the drive-1 gates on the path, with only the touched nets
routed again) is the next step. The miss stands on the pending list.

Our own checks on route 9 eco2 (``make checks checks-layout
check-sram-resets check-floorplan``):

=================================== ================= =================
figure                              route 7 eco       route 9 eco2
=================================== ================= =================
insertion sys / line / cfg          3.15/3.11/3.03    2.98/2.82/3.15
skew sys / line / cfg               0.96/0.55/0.50    0.82/0.38/0.52
spread of the late sys arrivals     0.73              0.59
credit SRAM after its registers     0.216             0.211
idle power                          46.4%             47.0%
placed utilization                  54.75%            54.45%
=================================== ================= =================

.. image:: route9eco_final.png
