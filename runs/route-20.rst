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
=============== ========= ========== =====================================================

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
