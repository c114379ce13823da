Sign-off of route 7 eco
=======================

``signoff run signoff/xgtc_ds.toml -j 8 --record`` (signoff 1.6d) on the
ECO variant of route 7: RTL and bench of commit 44d1d35 (RTL last changed
in 4107b9b), the flow of 037b068 through routing and the ECO stage of
7d39b4b. The run took 27 minutes, the kit's DRC deck (main rules) included,
and wrote its figures to ``signoff.csv``. The clocks row of the pending list
was added after this run, from its result, and a second whole run with that
list (output ``xgtc_ds.confirm``, 21 minutes, the same figures) compared
itself with ``signoff.csv``:

::

   SIGNOFF FAIL xgtc_ds (not signed off): 26 passed; failed: clocks; open: mutants,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

   SIGNOFF OPEN xgtc_ds (not signed off): 27 passed; open: mutants, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, bench (17 of 17), coverage (97.9% lines, 96.8%
branches), gatesim (24 of 24), size, equiv, rtl, structure, crossings (14 of
14), placement, macros, grid, routing, antenna, power (33.2 mW on the
workload), ir, drc, lvs (11 of 11), corners, parasitics, slack (57 of 57),
sdc, constrained, exceptions and goals (``bench_frame_cycles`` 8,465).

Worst slack by mode and corner
------------------------------

======= ========= ======== ========
mode    corner    setup    hold
======= ========= ======== ========
func    slow      +0.041   +0.185
func    typical   +1.540   +0.106
func    fast      +2.196   +0.039
shift   slow      +0.261   +0.185
shift   typical   +2.676   +0.106
shift   fast      +4.024   +0.047
capture slow      +0.041   +0.185
capture typical   +1.540   +0.106
capture fast      +2.196   +0.039
======= ========= ======== ========

What fails
----------

::

   fail slew/func/typ_1p20V_25C: 161.26 ps (at most 150), u_cfg.tbl_wdata[18]$_SDFFCE_PN0P_/CLK;
        1 of 8680 pins over (and the same in shift and capture)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_map.u_map_ram1.u_sram/A_DIN[8] 0.6968 ns
        (at most 0.5952), u_map.u_map_ram1.u_sram/A_DIN[3] 0.5995 ns (at most 0.5952)
   fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The two SRAM inputs are driven directly by hold delay cells
(sg13g2_dlygate4sd3_1), which the flow's extra hold uncertainty at the SRAM
clock pins called for; route 6, without it, had neither the slew miss nor a
hold miss there. The clock-pin slew was already on route 7 before the ECO
stage (168 ps). The mutant survivors are discussed in ``tb/README.rst``.

Figures
-------

Cells: 32,385 logic cells and 60,693 placed cells in all. Cell area 1.193
mm2, 59.7% of the core with the macros. Wire 4.31 m.
IR drop VDD 0.124% (1.48 mV), VSS 0.106% (1.27 mV). Power on the workload
33.2 mW (clock 19.6, macros 6.9, switching 7.2 mW).
