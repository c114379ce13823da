Route 20: every port mend in one layout
=======================================

Route 20 takes the RTL with the eleven port mends (runs/port-defects.rst)
through the flow with the mends of route 19's flow misses: setup repair
under the shift constraints (flow/scripts/shift_repair.tcl), the ECO clock
step's target limit and root sizing (runs/route-19-mends.rst), and the tree
stage's balancing of groups tied with the latest. The run is
``make cts`` and then ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in a
clean clone at 12 threads, from 15:46 UTC on 24 December. It was not one
run of one commit:

- Synthesis to placement ran on bba8763 (the RTL as it stands).
- The tree stage first ran on c34c132 and failed our tree check (sys_clk
  3.061 ns, cfg_clk 3.052 ns). The DBA trunk had come out a level deeper
  than in route 19, and the step that moves the latest group up the trunk
  stopped after five moves, with three groups within 6 ps of each other at
  3.07 ns. The balancing now moves every group within 0.06 ns of the latest
  in the same round (64b52f2), and the tree stage ran again on c00787d.
- The global route stopped twice with GRT-0232 in the repair that follows
  it: six horizontal gcells, then two, each over by one track, all in one
  column of the framer at x = 1,757 to 1,764 um. The global route's Metal3
  adjustment went from 0.5 to 0.45 and then to 0.4 (grt_ndr.tcl; the
  floorplan's 0.5, which global placement reads, stays). From the global
  route on, the run is of commit aeded08, which also holds the bench of the new tests.
- A first attempt at the Metal3 change was made in fastroute.tcl, a
  floorplan input, and stopped in the floorplan. The floorplan and global
  placement then ran again with their original inputs, and the placement
  and tree that followed were kept by their stamps.

Stages
------

=============== ========= ========== =====================================================
stage           ended     minutes    result
=============== ========= ========== =====================================================
synthesis       15:47     1          35,836 logic cells, 9,086 flip-flops, 347 clock
                                     gates, 8,299 buffers (not counted); 2,277,812 um2
                                     with macros
global place    15:56     2          51.49% of the core
placement       16:08     12         54.38%; the repair ended at +0.185 ns (estimate,
                                     0.2 ns margin)
clock tree      17:05     10         sys 2.833 / 0.509, line 2.150 / 0.427, cfg 2.736 /
                                     0.427 ns (insertion / skew), 412 delay buffers
global route    17:45     30         no overflow (Metal2 45.40%, Metal3 41.35%); the
                                     repair ended at +0.201 ns (estimate); shift setup
                                     -0.83 -> +0.07 ns, 253 hold buffers in shift
detailed route  18:19     30         no router violation
final           18:23     4          GDS of the base variant
ECO             19:55     92         sign-off's extraction (func setup -1.00 ns), repair
                                     (setup estimate +0.275 ns with its margin, 27
                                     buffers, 60 hold buffers), clock step (sys 3.440 /
                                     1.048 ns on its estimate), routing again without
                                     router violations (its detailed route needed 4,233
                                     violations down to 0 over its second run)
=============== ========= ========== =====================================================

On sign-off's extraction of the eco variant, as the patch stage reads it,
func setup is -0.36 ns and hold +0.23 ns (slow), and our clock script reads
sys_clk 3.544 / 1.164 ns, line_clk 2.086 / 0.374 ns and cfg_clk 3.043 /
0.501 ns (CLOCK SKEW FAIL).

Utilization
-----------

``scripts/utilization.py`` on the placed database::

  utilization          54.38 %  (allowed 52 to 54 %)
  UTILIZATION FAIL: utilization 54.38% outside 52 to 54%

The outline is the frozen one, and the mends add cells, so the check fails
and stays listed in the README.

The SRAM reset check passes on the synthesized netlist::

  10 SRAMs, 1484 input pins, 486 sources in their cones
  996 cfg_clk registers sample 55 sys registers
  SRAM_RESETS PASS

Clock tree
----------

``make check-clock-skew`` on the tree database (base variant)::

  clock      sinks   earliest     latest  insertion       skew
  sys_clk     7973      2.324      2.833      2.833      0.509
  line_clk     148      1.723      2.150      2.150      0.428
  cfg_clk      996      2.308      2.736      2.736      0.428
  CLOCK SKEW PASS

On the tree stage's first run (c34c132) the same check read sys_clk 3.061 /
0.541 and cfg_clk 3.052 ns and failed.

Clock insertion on the final layout
-----------------------------------

Our clock script on the base variant's final database with sign-off's slow
extraction (the one that the ECO stage repairs on)::

  clock      sinks   earliest     latest  insertion       skew
  sys_clk     7973      2.364      3.538      3.538      1.173
          latest at u_framer.accumulator[1]$_DFFE_PN0P_/CLK
  line_clk     148      1.734      2.161      2.161      0.427
  cfg_clk      996      2.552      3.031      3.031      0.480

Route 19's base extraction read sys_clk 3.156 ns. The capture path of the
latest sink, stage by stage at the slow corner (ns):

========================================= ========= ============ ============= ==========
figure                                    tree      global route global route  extraction
                                          estimate  alone        after repair
========================================= ========= ============ ============= ==========
arrival at u_framer.accumulator[1]        2.789     3.214        3.418         3.538
wire of trunk net frm_23 into frm_24      0.027     0.087        0.207         0.215
frm_24 (sg13g2_buf_16)                    0.167     0.222        0.289         0.305
load of frm_24, pF                        0.167     0.269        0.246         0.308
========================================= ========= ============ ============= ==========

The "global route alone" column is a global route of a copy of route 20's
tree database without the repair that follows it. Most of the loss comes
in the global-route stage:

- The trunk nets route at 1.195 times their half-perimeter (route 19 1.112).
  The worst, frm_23, runs 1,573 um for 627 um through the framer's column
  near x = 1,760 um, where the stage's GRT-0232 stops were, and routed use
  there is Metal3 51% and Metal4/Metal5 46/48% (route 19 38% and 45/43%).
- The repair after the global route moved 104 balancing delay buffers and 4
  trunk repeaters by up to 103 um, since the tree stage leaves the tree's
  cells PLACED. The 31 trunk and root nets with a moved cell were routed
  again incrementally at 1.356 times their half-perimeter, and lost the
  Metal4 and Metal5 restriction of clock nets: frm_24's guides went from
  about 50 um to 482 um of Metal3, and 22 of its 52 cuts are Via3. The 109
  untouched trunk nets route at 1.141 times, as in route 19.

The ECO stage's clock step then found groups that cannot come under 3.44 ns
without delay cells to take out::

  [INFO FLW-0981] Clock ECO: targets sys 2.900, line 2.032, cfg 2.900 ns (without the shared chains' buffers at least 3.466, 2.032, 2.726; with them 3.466, 2.032, 2.893)
  [INFO FLW-0985] Clock ECO: sys_clk over 8477 sinks, latest 3.440 ns, skew 1.048 ns after the changes.

The fix for the next run, not applied or tried through routing: keep the
tree's cells LOCKED through the global-route stage and the shift repair
(the ECO clock step would unlock the cells that it moves), which on the
global-route estimate is worth about 0.20 ns at this sink, and judge the
clock on the global-route estimate right after the first global route. The
rest, about 0.38 ns between the tree estimate and the first global route,
is the congestion of that column, which the tree stage's estimate does not
see.

Sign-off of the ECO variant
---------------------------

The patch stage was still routing at the commit of this record, so the
patch variant, the layout that sign-off reads, had no sign-off yet. The ECO
variant was signed off in part, ``signoff run signoff/xgtc_ds.toml --only
parasitics,slack,clocks -D results=build/flow/results/ihp-sg13g2/xgtc_ds/eco``::

  PASS  parasitics   3 of 3 items passed, 240 s
  FAIL  slack        53 of 57 items passed, 241 s
        fail setup/func/slow_1p08V_125C: -0.40115 ns (at least 0), phy_frame_start to u_phy.count[4]$_DFF_PN0_/D; 11 of 19317 endpoints miss, by 3.053 ns in all
        fail setup/shift/slow_1p08V_125C: -0.02482 ns (at least 0), u_fifo.write_gray[0]$_SDFFE_PN0P_/Q to u_clk.u_sys_ctrl.branch_pulse_enable[2]$_DFF_P_/D; 1 of 19316 endpoints miss, by 0.02482 ns in all
        fail hold/shift/slow_1p08V_125C: -0.046663 ns (at least 0), phy_ready to u_phy.phy_valid$_DFFE_PN0P_/D; 2 of 19301 endpoints miss, by 0.06098 ns in all
        fail setup/capture/slow_1p08V_125C: -0.40115 ns (at least 0), phy_frame_start to u_phy.count[4]$_DFF_PN0_/D; 11 of 19318 endpoints miss, by 3.053 ns in all
  PASS  clocks       27 of 27 items passed, 541 s

The func miss is one input: the hold repair put ``hold24295``
(sg13g2_dlygate4sd3_1) on ``phy_frame_start``, and it drives 0.143 pF with
a slew of 0.75 ns, 1.37 ns in all. The patch stage's sizing read that
extraction and ended at +0.204 ns with its margin, so the patch variant may
meet it; that was not measured. The shift setup path is the one that route
19 missed by 0.396 ns. The SRAM reset check passes on the ECO variant's
final database.

``signoff run --only crossings`` on the ECO variant first failed: three
crossings were unlisted, because synthesis names the two new frame-level
registers after ``phy_if``'s output ports (``u_phy.line_frame_open``,
``u_phy.line_first_taken``) and kept the name ``u_fifo.read_bin[3]`` for
the read pointer's merged top bit, while ``signoff/timing.toml`` named
``gate_open``, ``first_taken`` and ``read_gray*``. With the entries named
as synthesis names them (35fd0ef, 269282b) it passes, 15 of 15.

Not run on route 20 at this commit: the patch variant's sign-off (bench,
gate-level bench, equivalence, DRC, LVS, antenna, IR, power, electrical and
the rest), our checks on its final layout (scan shift, four-state netlist,
idle power), and the views.

The patch stage ended after this record's commit. ``signoff run --only
parasitics,slack,clocks`` on the patch variant then read func and capture
setup -0.090 ns on one framer endpoint, shift setup -0.132 ns and shift hold
-0.007 ns; the second patch round that these misses led to, and its trial
on this variant, are in runs/route-21.rst.
