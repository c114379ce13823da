Route 19: dry runs of the shift repair and the ECO clock balancing
==================================================================

Route 19 (runs/route-19.rst) left two misses that the flow itself caused:
setup in shift at the slow corner, and the clock check on the final layout.
Both mends are script changes, and both were run on copies of route 19's
databases and sign-off's extractions, not through routing.

Shift-mode setup
----------------

Sign-off bounds the paths from the scan registers into the branch pulse
enables at 6.4301 ns without clock latency (the shift constraints, "Scan
registers into the pulse logic"). ``flow.sdc`` puts scan_clk in a logically
exclusive group, so no repair of the flow saw that bound::

  fail setup/shift/slow_1p08V_125C: -1.0599 ns, u_fifo.write_gray[0]$_SDFFE_PN0P_/Q to u_clk.u_sys_ctrl.branch_pulse_enable[2]$_DFF_P_/D   (base)
  fail setup/shift/slow_1p08V_125C: -0.39645 ns, u_fifo.read_gray_seen[3]$_DFF_P_/Q to u_clk.u_sys_ctrl.branch_pulse_enable[2]$_DFF_P_/D  (patch)

The session that read ``shift.sdc`` for hold after the global route, and
again in the ECO stage, now repairs setup first with a margin of 0.1 ns
(``flow/scripts/shift_repair.tcl``, ``SHIFT_SETUP_MARGIN``). The margin
comes from the global route's estimate of this endpoint against sign-off:

============================= ================ ==========
database                      estimate (ns)    sign-off
============================= ================ ==========
base ``5_1_grt.odb``          -1.067           -1.060
eco ``5_1_grt.odb``           -0.460           -0.396
============================= ================ ==========

The global-route stage was then run again from a copy of route 19's
``4_cts.odb`` (stock global route and repair, then the new step):

======================== =============== ================ ============
figure (estimate, slow)  route 19        this run         note
======================== =============== ================ ============
shift setup              -1.067          +0.14            1 endpoint
shift hold               +0.10           +0.10            40 buffers
func setup WNS / TNS     -0.08 / -0.28   -0.04 / -0.05
======================== =============== ================ ============

The setup repair removed 2 buffers, inserted 5, sized up 3 cells and swapped
4 pins on the one path. The func figure for route 19 is its own
``5_1_grt.odb``, read with the flow's constraints.

The same step on a copy of the eco variant's ``5_1_grt_eco.odb``, as the ECO
stage runs it, mended shift setup (-0.452 to +0.16 ns) but lost func setup
(+0.06 to -0.01 ns at ``u_framer.beat[13]``), because the repair cannot see
func and took 2 buffers out. The step therefore runs without buffer removal
(``-sequence "sizeup,swap,buffer"``), which gave:

=============================== ================ ================ ==============
database (copy)                 shift setup      func WNS / TNS   before (func)
=============================== ================ ================ ==============
base ``5_1_grt.odb``            -1.067 to +0.09  +0.03 / 0        -0.08 / -0.28
eco ``5_1_grt_eco.odb``         -0.452 to +0.11  +0.06 / 0        +0.06 / 0
=============================== ================ ================ ==============

The run from ``4_cts.odb`` above used the first form of the step.

Clock insertion on the final layout
-----------------------------------

``make check-clock-skew-final`` on route 19 patch::

  sys_clk     7961      2.512      3.117      3.117      0.604
  cfg_clk      996      2.609      3.131      3.131      0.522
  CLOCK SKEW FAIL: sys_clk insertion 3.117 ns over 3.000; sys_clk skew 0.604 ns over 0.600; cfg_clk insertion 3.131 ns over 3.000; u_dba.u_cred_ram.u_sram port A clocked 0.057 ns after its read registers

The same check on the base variant with its extraction read sys 3.156 /
0.971 and cfg 3.296 / 0.768, so the ECO improved on its input but planned
past the limit. On that extraction the framer trunk repeater
``clk_trunk_sys_frm_16`` took 0.303 ns against 0.181 ns on the tree stage's
estimate, and the framer's unit gates (``_68927_``, 128 registers) reached
3.001 ns with no delay buffer above them. The ECO took that as its sys
target, cfg followed sys, and two rounds added 293 and 268 delay buffers::

  Clock ECO: targets sys 3.001, line 2.002, cfg 3.001 ns (without the shared chains' buffers at least 3.001, ...
  Clock ECO: targets sys 3.036, line 2.002, cfg 3.036 ns ...
  Clock ECO: sys_clk over 8450 sinks, latest 3.137 ns, skew 0.585 ns after the changes.

The latest sinks of the final layout are those that the ECO delayed: the SDU
macro 1 read registers (tap ``sys_frm_17``, one shared buffer out and two
new ones in, 3.039 to 3.117 ns), ``u_cfg.tbl_wdata`` (two new buffers in
front of its gate, 2.990 to 3.131 ns) and the free cluster
(``u_timer.frame_number``, 3.107 ns), which kept its own 0.211 ns buffer
because doing nothing was the plan closest to a 0.073 ns gap. No clock-pin
slew buffer was added.

``flow/scripts/eco_clock.tcl`` now holds every target at or under
``ECO_CLOCK_LIMIT`` (2.90 ns), sizes the roots and trunk repeaters above a
late group for their extracted load by ``CLOCK_IDLE_SIZES``
(``clk_root_sys_gates`` from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` for
0.083 pF, ``clk_root_cfg_root`` from ``sg13g2_buf_8`` to ``sg13g2_buf_16``
for 0.313 pF), and brings a late group under its target when its window
allows. A dry run of the ECO's clock steps on a copy of the base
``5_1_grt.odb`` with the base extraction gives, on the ECO's own estimate:

========= ================= ================= ==========================
clock     route 19 ECO      this change       route 19 final (check)
========= ================= ================= ==========================
sys_clk   3.137 / 0.585     2.942 / 0.551     3.117 / 0.604
line_clk  2.002 / 0.381     2.002 / 0.381     2.031 / 0.394
cfg_clk   3.121 / 0.496     2.955 / 0.525     3.131 / 0.522
========= ================= ================= ==========================

Figures are insertion / skew in ns at the slow corner with the 5% derates.
The unchanged script gave route 19's log figures exactly on the same copy,
and on route 19 the ECO's estimate came within 0.02 ns of the final check.

Not run: routing after either change, the patch stage, sign-off and the
final clock check on the changed ECO, and the idle power with the two larger
root buffers. The credit SRAM's port A (0.057 ns behind its read registers
on route 19's final, 0.017 ns on the base) was not traced.
