Sign-off of route 18 patch
==========================

``signoff run signoff/xgtc_ds.toml -j 8 --record`` (signoff 1.6d), started by
``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone at 4f7a05f,
on the patch variant of route 18: RTL of 7badc88 (the fourth change), bench
of b78c9fb, the tree and ECO stages of d241d20 and 4f7a05f
(``route-18.rst``). It took about 55 minutes beside our own checks and the
views, and said::

   SIGNOFF FAIL xgtc_ds (not signed off): 26 passed; failed: electrical, record;
     open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Both failures are pending rows that no longer matched a failure::

   FAIL  electrical   28 of 29 items passed, 2669 s
         fail pending/capacitance*: nothing fails under the pending row xgtc_ds:electrical:capacitance*: remove the row
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row xgtc_ds:record: remove the row
   OPEN  mutants      1 of 2 items passed, 3242 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The run recorded its figures in ``signoff.csv`` (``--record``). The two rows
are removed from signoff/pending. With the two rows removed, ``signoff run --only electrical,record --out
build/signoff/xgtc_ds.recheck`` in the same clone passed electrical (28 of
28 items); record gave ERROR, "the checks that ran gave no figure", since it
needs a whole run. A whole run with the rows removed was not made in this
session, so the SIGNOFF OPEN that they leave (mutants only) is expected, not
measured.
Lock is not applicable in a clone with no lock beside it, as in CI.

Worst slack by mode and corner
------------------------------

======= ========= ======== ========
mode    corner    setup    hold
======= ========= ======== ========
func    slow      +0.014   +0.152
func    typical   +1.658   +0.094
func    fast      +2.173   +0.049
shift   slow      +0.071   +0.145
shift   typical   +2.510   +0.094
shift   fast      +3.896   +0.049
capture slow      +0.014   +0.152
capture typical   +1.658   +0.094
capture fast      +2.173   +0.049
======= ========= ======== ========

Figures
-------

Cells: 41,941 after synthesis, 34,071 logic cells, 8,793 registers, 60,584
placed. Cell area 1.174 mm2, macros 1.505 mm2, 57.5% of the core by
sign-off's count. Die 2,596.8 x 1,829.52 um (4,750,898 um2). Wire 4.46 m,
427,505 vias, no router violation, DRC (main rules) clean, LVS 11 of 11,
antenna pass. IR drop 0.080% (0.96 mV). Power on the workload 17.8 mW
(clock network 7.7, macros 4.4 mW). Clock-pin slew 93 ps at worst (clocks
check passed). Coverage 98.4% of lines and 98.0% of branches; bench 17 of
17, throughput 8,465 cycles; gate-level bench 24 of 24; equivalence 6 of 6;
crossings 14 of 14.
