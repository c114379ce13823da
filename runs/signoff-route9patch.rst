Sign-off of route 9 patch
=========================

``signoff run signoff/xgtc_ds.toml -j 8 --record`` (signoff 1.6d) on the
patch variant of route 9: RTL and bench of commit 44d1d35 (RTL last changed
in 4107b9b), the flow of 5a24da8 through routing, the ECO stage of 5b70d97
and the patch stage of 9ecbcb9 (``route-9-patch.rst``). The run took 28
minutes, the kit's DRC deck (main rules) included, with the pending row of
the former setup miss still listed, and wrote its figures to ``signoff.csv``.
That row was then removed, and a second whole run with the pending list of
this commit (output ``xgtc_ds.confirm2``, 25 minutes) compared itself with
``signoff.csv``::

   SIGNOFF FAIL xgtc_ds (not signed off): 27 passed; failed: slack; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record
         (fail pending/*: nothing fails under the pending row xgtc_ds:slack: remove the row)

   SIGNOFF OPEN xgtc_ds (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults

Passed in the second run: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, slack, sdc, constrained, exceptions, goals, record.

Worst slack by mode and corner
------------------------------

======= ========= ======== ========
mode    corner    setup    hold
======= ========= ======== ========
func    slow      +0.019   +0.259
func    typical   +1.592   +0.140
func    fast      +2.203   +0.062
shift   slow      +0.630   +0.245
shift   typical   +2.927   +0.139
shift   fast      +4.209   +0.060
capture slow      +0.019   +0.259
capture typical   +1.592   +0.140
capture fast      +2.203   +0.062
======= ========= ======== ========

The worst setup path at the slow corner is the one that failed on route 9
eco2, ``u_framer.item_left[1]`` into the enable of a sys_free clock gate
(``_61101_/GATE``). Recovery and removal pass in every mode.

What stays open
---------------

::

   fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The mutant survivors are discussed in ``tb/README.rst`` and
``mutants.rst``.

Figures
-------

Cells: 32,385 logic cells, 8,680 registers and 60,064 placed cells in all.
Cell area 1.180 mm2, 59.4% of the core with the macros. Wire 4.31 m
(Metal2 1.01, Metal3 1.53, Metal4 0.83, Metal5 0.93 m), 421,562 vias. IR
drop VDD 0.148% (1.77 mV), VSS 0.108% (1.30 mV). Power on the workload 33.1
mW (clock 19.5, macros 6.9, switching 7.1 mW). Worst clock-pin slew 107 ps
at the typical corner; worst SRAM input slew 0.479 ns at the slow corner
(``u_map_ram1`` ``A_DIN[22]``, limit 0.595). Port skew 0.262 ns (sys), 0.075
ns (cfg), against 0.5. Coverage 97.9% of lines and 96.8% of branches,
gate-level bench 24 of 24, LVS 11 of 11, DRC (main rules, 590 rules) clean.
