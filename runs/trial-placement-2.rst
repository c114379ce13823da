Trial placement 2
=================

The placement of commit 479bce4 on the planned floorplan (2,576.6 x 1,561 um
of core), ``make trial`` from a clean build at 8 threads, 7 min 50 s. Timing
is at the slow corner (1.08 V, 125 C) with placement parasitics and ideal
clocks, scan flops, 5% derate and 3% setup uncertainty. The flow SDC leaves
``test_mode`` and ``scan_en`` free, so shift paths are repaired too.

Changes since trial placement 1: the RTL fixes of the builder's owner-slot
select, the FIFO read side and the AXI outputs (commit 0c28d1b); the place
stage repairs setup only, removes the chained repair buffers and repairs
again without buffering; the SRAM read registers and the clock controllers
are moved next to their macros and the column after global placement; the
flow SDC bounds the static capture-enable bits.

=========== ================ ================ ============================
clock       trial 1 WNS (ns) trial 2 WNS (ns) trial 2 TNS (ns), failing
=========== ================ ================ ============================
sys_clk     -3.446           -0.022           -0.054, 4
line_clk    -1.387           +0.001           0, 0
cfg_clk     -1.861           +0.046           0, 0
scan_clk    -0.539           +0.279           0, 0
=========== ================ ================ ============================

The specification's placement targets were -0.40 ns for sys_clk and
-0.32 ns for line_clk, so both are met, but with the repair stopping at zero
slack there is no margin for the clock tree yet. Synthesis gave 31,885 cells
without buffers, 8,414 flip-flops and 287 clock gates. Standard cells take
0.866 mm2 and utilization is 58.95% of the planned core, above the 53% that
the outline will be sized for at RTL freeze (``scripts/utilization.py``).

The ten worst paths (``trial2_placed_timing.rpt``) are within 25 ps of zero:
four in the builder (``run_member`` to ``owner_member_grant``, ``acc`` to
``run_room``, ``run_start`` to the walk's member grant, the walk queue to
``run_room``), three in the framer (``item_left`` to ``s1_count``,
``frame_active`` to ``head_delta``, the PLOAM group select to ``s3_word``),
and two from the FIFO entries and read position to ``phy_data``.

Named paths, worst slack:

=========================================== =========
path                                        slack ns
=========================================== =========
SRAM clock pin to read registers, 10 macros +0.53 to +0.68
read registers onwards, worst (cred_ram)    +0.14
accumulator ``acc`` to ``run_room``          -0.019
into ``acc``                                +0.008
branch-gate enable registers to GATE        +5.78 to +7.34
into the enable registers, worst            +0.95
=========================================== =========

