Runs
====

One row a flow run, newest last. WNS and TNS are setup figures at the slow
corner in ns (sys_clk unless the note says otherwise), hold is not yet
analysed (ideal clocks), and area is the standard-cell area after the stage.
Overflow and DRC count need routing, which no run has reached yet.

=========== ======= ========= ======== ======== ====== ======== ===== ========= ============================
run         commit  stage     WNS      TNS      hold   overflow DRC   area mm2  record
=========== ======= ========= ======== ======== ====== ======== ===== ========= ============================
synthesis 1 972eac5 synthesis n/a      n/a      n/a    n/a      n/a   n/a       first-synthesis.rst
trial 1     972eac5 placement -3.446   -65.1    n/a    n/a      n/a   0.864     trial-placement-1.rst
trial 2     479bce4 placement -0.022   -0.054   n/a    n/a      n/a   0.866     trial-placement-2.rst
=========== ======= ========= ======== ======== ====== ======== ===== ========= ============================

Other records: ``mutants.rst`` (the bench against mutants) and
``sram-resets.rst`` (the synchronous reset at the DBA tables).
