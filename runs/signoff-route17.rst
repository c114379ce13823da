Sign-off of route 17 patch
==========================

``signoff run signoff/xgtc_ds.toml -j 8`` (signoff 1.6d), started by ``make
-k -j3 signoff`` in a clean clone at 65264ce, on the patch variant of route
17: RTL and bench of a8322e2 and 4503ea6, the flow of 27066db to the final
layout and the ECO and patch stages of 65264ce (``route-17.rst``). It took
37 minutes beside our own checks and the views, and said::

   SIGNOFF FAIL xgtc_ds (not signed off): 26 passed; failed: electrical, record;
     open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Lock is not applicable in a clone with no lock beside it, as in CI.

Worst slack by mode and corner
------------------------------

======= ========= ======== ========
mode    corner    setup    hold
======= ========= ======== ========
func    slow      +0.174   +0.118
func    typical   +1.827   +0.079
func    fast      +2.345   +0.048
shift   slow      +0.551   +0.118
shift   typical   +2.874   +0.079
shift   fast      +4.135   +0.048
capture slow      +0.174   +0.118
capture typical   +1.827   +0.079
capture fast      +2.345   +0.048
======= ========= ======== ========

What failed
-----------

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 1396 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_clk.u_sys_rst.u_stage2/Q 333.1 fF (at most 300), _60936_/Y 325.8 fF (at most 300)
   FAIL  record       14 of 20 items passed, 0 s
         fail power_mw: 17.896, recorded as 33.987 (within 0.68)
         fail synth_cells: 42028, recorded as 39629 (within 793)
   OPEN  mutants      1 of 2 items passed, 2211 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The capacitance misses were already on the base layout: the ECO and patch
stages repair timing, not electrical limits. Record compares with
``signoff.csv``, which still holds route 9 eco3 patch (first freeze,
another outline); this run was not started with ``--record``. The mutants
are the six survivors of ``tb/README.rst``.

Figures
-------

Cells: 42,028 after synthesis, 34,105 logic cells, 8,793 registers, 60,749
placed. Cell area 1.175 mm2, macros 1.505 mm2, 57.6% of the core by
sign-off's count. Die 2,596.8 x 1,829.52 um (4,750,898 um2). Wire 4.48 m,
427,599 vias, no router violation, DRC (main rules) clean, LVS 11 of 11.
IR drop 0.071% (0.85 mV). Power on the workload 17.9 mW (clock network
7.8, macros 4.4 mW), against 34.0 mW on route 9 eco3 patch. Coverage 98.4%
of lines and 97.9% of branches; bench 17 of 17, throughput 8,465 cycles.
