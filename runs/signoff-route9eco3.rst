Sign-off of route 9 eco3 patch
==============================

``signoff run signoff/xgtc_ds.toml -j 8 --record`` (signoff 1.6d) on the
patch variant of route 9 eco3: RTL and bench of commit 44d1d35 (RTL last
changed in 4107b9b), the flow of 5a24da8 through routing, the ECO stage of
b1caf4a with its clock rebalance, and the patch stage of 9ecbcb9
(``route-9-eco3.rst``). It said SIGNOFF OPEN: 28 checks passed, mutants
stayed open on the pending list, and frozen, rebuilt, levels, faults and
record did not apply (record, because that run wrote its figures to
``signoff.csv``).

Worst slack by mode and corner
------------------------------

======= ========= ======== ========
mode    corner    setup    hold
======= ========= ======== ========
func    slow      +0.019   +0.228
func    typical   +1.628   +0.123
func    fast      +2.223   +0.058
shift   slow      +0.637   +0.228
shift   typical   +2.930   +0.123
shift   fast      +4.213   +0.058
capture slow      +0.019   +0.228
capture typical   +1.628   +0.123
capture fast      +2.223   +0.058
======= ========= ======== ========

The worst setup path at the slow corner is again ``u_framer.item_left[1]``
into the enable of a sys_free clock gate (``_61101_/GATE``), at +0.019 ns.
Recovery and removal pass in every mode.

What stays open
---------------

The mutants, at 23 of 30 caught (26 needed) and 19 of 20 in control logic;
the survivors are discussed in ``tb/README.rst`` and ``mutants.rst``.

Figures
-------

Cells: 32,385 logic cells. Cell area 1.190 mm2, 59.6% of the core with the
macros. Wire 4.34 m. IR drop VDD 0.148%, VSS 0.107%. Power on the workload
34.0 mW (clock network 20.7, macros 6.9, other logic 6.4 mW, as summed from
the power report by cell kind). Worst clock-pin slew 80 ps at the typical
corner; worst SRAM input slew 0.446 ns at the slow corner (``u_map_ram1``
``A_ADDR[6]``, limit 0.595). Port skew 0.072 ns (sys), 0.088 ns (cfg) and
0.035 ns (line). Coverage 97.9% of lines and 96.8% of branches, gate-level
bench 24 of 24, LVS 11 of 11, DRC (main rules) clean.
