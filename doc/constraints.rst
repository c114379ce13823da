Timing constraints
==================

The block is timed in three modes, each with its own SDC: functional
(``constraints/func.sdc``), scan shift (``constraints/shift.sdc``) and
at-speed capture (``constraints/capture.sdc``). The implementation flow reads
a fourth file, ``constraints/flow.sdc``, which leaves ``test_mode`` and
``scan_en`` free so that one run closes the functional and the shift paths
together. The files share three pieces:

======================= ============================================================== ========================
file                    contents                                                       sourced by
======================= ============================================================== ========================
``common.tcl``          clock uncertainty, on-chip variation, and ``matched``, which   all four
                        stops the script when an exception's pattern finds nothing
``ports.tcl``           drivers, loads, port budgets by interface, reset and scan pins all four
``cdc.tcl``             bounds on the sys_clk and line_clk crossings                   func, capture, flow
======================= ============================================================== ========================

Shift leaves ``cdc.tcl`` out, because in shift sys_clk and line_clk clock only
the divider and the controllers' pulse logic, which exchange no data.

An exception whose ``-from`` or ``-to`` list came out empty would cover every
path of its clock, which is why each pattern goes through ``matched``. The one
list that is built another way, the branch enable registers in shift, is
checked against the number of branch gates instead.

Sign-off reads the mode files through ``signoff/timing.toml``. That file also
lists the crossings, the scan insertion (the flow stitches the chains between
``scan_in*`` and ``scan_out*`` after synthesis, and ``scan_en`` is 0 in
functional operation), and the port and clock entries that the test modes need beyond the specification's
functional ones.

Clocks
------

=============== ================================= ========== ============== ============= ==================
clock           defined on                        period ns  setup unc. ns  hold unc. ns  files
=============== ================================= ========== ============== ============= ==================
sys_clk         port ``sys_clk``                  8.0376     0.2412         0.05          all four
line_clk        port ``line_clk``                 6.4301     0.1930         0.05          all four
cfg_clk         ``u_clk.u_cfg_mux.u_mux/X``       16.0751    0.4823         0.05          func, flow
scan_clk        port ``scan_clk``                 40.0       1.2            0.05          shift, capture,
                                                                                          flow
cfg_clk_out     port ``cfg_clk_out``              as master  as master      0.05          all four
=============== ================================= ========== ============== ============= ==================

Two of these are generated clocks:

=============== ================================== ============================ ============ ==================
clock           source                             master                       ratio        files
=============== ================================== ============================ ============ ==================
cfg_clk         port ``sys_clk``                   sys_clk                      divide by 2  func, flow
cfg_clk_out     ``u_clk.u_cfg_mux.u_mux/X``        cfg_clk                      divide by 1  func, flow
cfg_clk_out     ``u_clk.u_cfg_mux.u_mux/X``        scan_clk                     divide by 1  shift, capture
=============== ================================== ============================ ============ ==================

The setup uncertainty is 3% of each period, rounded up to the next tenth of a
picosecond. Cell and net delays are derated by 5% early and late in every
mode. Every SRAM macro has slow, typical and fast views, so the macros take
the same 5%.

cfg_clk is created on the output of the cfg clock mux, one cell after the
divider register. A generated clock on the register's own output stops the
clock tree builder. The mux has nothing on its data inputs except the divider
and scan_clk, and its select is ``test_mode``, so the source latency that
OpenSTA traces runs through the divider's clock-to-output arc only. We
checked this on the synthesized netlist: the latency of the cfg registers
starts at the divider's CLK pin at both the early and the late edge. The cfg
root gate (``u_clk.u_cfg_gate``) comes after the mux, so cfg_clk reaches the
gated cfg registers through the gate and the registers on ``cfg_clk_root``
without it, and the gate's enable is checked like any clock gate's.

``cfg_clk_out`` is the mux output net, ``cfg_clk_root``, taken ahead of the
root gate, so the AXI master sees the clock that our cfg registers use and
never sees it stop. It is declared as a forwarded clock on the port, with the
mux output as its source and the mode's clock as its master. Naming the
master is needed because OpenSTA never returns from the mean-arrival search
when the port's clock is traced back through the mux in the test modes.

In shift, sys_clk and line_clk are defined as well. They keep running from
the chip's clock generator and the PHY, and they clock the divider and the
controllers' capture pulse registers, which are not scanned.

Modes and case analysis
-----------------------

======== ========== ======== =============================================================
mode     test_mode  scan_en  timed clocks
======== ========== ======== =============================================================
func     0          0        sys_clk, line_clk, cfg_clk on the divider
shift    1          1        scan_clk on every scan flop, sys_clk and line_clk on the
                             pulse registers and the divider
capture  1          0        sys_clk and line_clk through the controllers, scan_clk on the
                             cfg registers
======== ========== ======== =============================================================

Every case analysis is in a mode file. ``flow.sdc`` has none.

======== ====================================================== ===== ==================================================
mode     pin                                                    value reason
======== ====================================================== ===== ==================================================
func     ``test_mode``                                          0     functional clock in both controllers, the divided
                                                                      clock in the cfg mux
func     ``scan_en``                                            0     D input of every scan flop
shift    ``test_mode``                                          1     scan_clk in both controllers and the cfg mux
shift    ``scan_en``                                            1     scan input of every scan flop
capture  ``test_mode``                                          1     scan_clk on the cfg registers, reset
                                                                      synchronizers bypassed
capture  ``scan_en``                                            0     functional clock in both controllers, which then
                                                                      pass two pulses
capture  ``u_clk.u_sys_ctrl.u_root_mux.u_mux/S``,               0     the controllers' root muxes select the functional
         ``u_clk.u_line_ctrl.u_root_mux.u_mux/S``                     clock at every timed capture edge
======== ====================================================== ===== ==================================================

The root mux select is ``test_mode & (scan_en | scan_en_pulse_sync)``, and
the synchronized ``scan_en`` has fallen two functional edges before the gates
pass the launch and capture pulses. Without the last case, scan_clk would
reach every sys and line register in capture. ``make check-capture`` simulates
this sequence on the RTL and counts exactly two pulses on every branch of an
enabled domain, and none on a disabled one.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers. The SDC
calls ``at_mean_arrival`` from the sign-off SDC procedures, which return ``-clock``
alone before the tree is built and add the register clock pin nearest the
mean arrival as ``-reference_pin`` once it is. The flow must source the SDC
again after clock tree synthesis for that reason. The minimum delays are 0. Every
input is driven by ``sg13g2_buf_4`` and every output drives 10 fF.

The time left inside the block is the period less the budget and the setup
uncertainty. Register setup and the derate come out of that figure too.

============ ========= ========= ============ ============ ============== ===============
interface    ports     clock     input ns     output ns    left for input left for output
============ ========= ========= ============ ============ ============== ===============
west         ``tm_``   sys_clk   3.6          3.6          4.20 ns        4.20 ns
north        ``usr_``  sys_clk   3.2          3.6          4.60 ns        4.20 ns
east         ``phy_``  line_clk  2.9          3.5          3.34 ns        2.74 ns
south        ``axi_``  cfg_clk   8.0          8.0          7.59 ns        7.59 ns
============ ========= ========= ============ ============ ============== ===============

For example, a ``tm_data`` bit arrives 3.6 ns after the sys_clk edge reaches
the mean register, and it must meet the setup of a register clocked one
period later, less 0.2412 ns of uncertainty: 8.0376 - 3.6 - 0.2412 = 4.196 ns
for the input buffer, the wire and the logic in front of the register.

The AXI budgets count from the mean cfg_clk arrival. The clock tree balances
``cfg_clk_out`` to that mean, so the same figures hold from the master's
clock pin.

The test modes keep these budgets on the same interfaces. In shift they count
from scan_clk, and in capture the AXI ports count from scan_clk because the
cfg registers run on it. The scan pins have 10 ns each way in shift, a
quarter of the shift period, for the tester's drive and strobe. In the flow,
``test_mode`` and ``scan_en`` also get 10 ns against scan_clk.

Resets and scan pins
--------------------

The reset pins are asynchronous to every clock. Each has a
``set_max_delay -ignore_clock_latency`` of one period of the fastest clock
that it reaches a synchronizer on, and no hold check, because release is
resynchronized inside. ``sys_rst_n`` and ``line_rst_n`` both reach the
line_clk synchronizer of the crossing reset, so both get 6.4301 ns.
``cfg_rst_n`` reaches the cfg_clk synchronizers and the divider's sys_clk one,
so it gets 8.0376 ns. In the test modes the same bounds apply to the direct
paths through the ``rst_sync`` bypass.

Outside shift, ``scan_in`` still reaches the scan input of the first flop of
each chain, and ``scan_out`` shows the last one. Both carry nothing with
``scan_en`` low, so they are bounded to the line_clk period without a hold
check, like the resets. Until the flow stitches the chains these ports connect
to nothing, and ``ports.tcl`` leaves the two bounds out.

Exceptions
----------

Apart from the case analysis above, every exception in a mode file is a
``set_max_delay -ignore_clock_latency`` with a ``set_false_path -hold`` on the
same paths. Each runs between two different clocks, or from or to a pin that
has no clock. There is no multicycle path, no ``set_disable_timing``, no setup
false path, no clock group in a mode file, and no exception inside one clock,
so no exception rests on a proof or an assertion of a same-clock path. Sign-off
finds no combinational loop that would need a disabled arc.

The last column names what shows the behaviour that each bound relies on.
Sign-off's crossing check is structural. It finds each synchronizer and
qualifier, but it leaves Gray coding, pulse widths and data stability to the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 10 9 33 26

   * - Paths
     - Files
     - Bound ns
     - Reason
     - Shown by
   * - sys_clk to ``u_fifo.g_write_sync*.u_sync.u_stage1/D``
     - func, capture, flow
     - 6.4301
     - Gray write pointer into ``sync_2ff``. One line period keeps at most one
       pointer step in flight at the synchronizer.
     - Sign-off crossings (synchronizer). The pointer is Gray by construction
       (``write_bin ^ write_bin >> 1``, registered), and no assertion checks
       the one-bit step.
   * - ``u_fifo.entry_data*``, ``u_fifo.entry_flags*`` to line_clk
     - func, capture, flow
     - 6.4301
     - FIFO words and flags (run length included), read only after the
       synchronized write pointer shows them written, at least two line edges
       after the write.
     - Sign-off crossings (qualified). The testbench compares every byte at the
       PHY port with the model in every run.
   * - line_clk to ``u_fifo.g_read_sync*.u_sync.u_stage1/D``
     - func, capture, flow
     - 6.4301
     - Gray read pointer into ``sync_2ff``.
     - As the write pointer.
   * - line_clk to ``u_timer.u_toggle_sync.u_stage1/D``
     - func, capture, flow
     - 6.4301
     - Frame start toggle into the frame timer's ``sync_2ff``. It flips once a
       frame.
     - Sign-off crossings (synchronizer). The testbench's frame numbering
       checks.
   * - line_clk to ``u_timer.u_fresh_sync.u_stage1/D``
     - func, capture, flow
     - 6.4301
     - Frame fresh flag, 1 in the first half of a line frame, into the frame
       timer's ``sync_2ff``.
     - Sign-off crossings (synchronizer). ``rst_sys`` releases the sys reset
       in the first half of a line frame and must see that frame's successor
       as the first FS frame.
   * - line_clk to ``u_timer.u_open_sync.u_stage1/D`` and
       ``u_timer.u_taken_sync.u_stage1/D``
     - func, capture, flow
     - 6.4301
     - Open and first-word levels of the line frame under way into the frame
       timer's ``sync_2ff``. They change once a frame, one line cycle after
       the toggle.
     - Sign-off crossings (synchronizer). ``f_early_sdus`` judges the SDUs
       after an early pulse that drops a frame.
   * - ``u_phy.line_frame_number*`` to sys_clk
     - func, capture, flow
     - 6.4301
     - Frame number, held for the whole frame and sampled when the
       synchronized toggle changes, or after a sys reset while the
       synchronized fresh flag is 1, at least two sys edges after it was
       written either way.
     - Sign-off crossings (qualified). The testbench checks STATUS [15:0]
       against its own count of line frames.
   * - from ``sys_rst_n`` and ``line_rst_n``
     - all four
     - 6.4301
     - Asynchronous pins, released through ``rst_sync``. Both reach the
       line_clk synchronizer of the crossing reset.
     - Sign-off crossings (reset in func). The reset runs of the testbench.
   * - from ``cfg_rst_n``
     - all four
     - 8.0376
     - Asynchronous pin, released through ``rst_sync`` on cfg_clk and, for the
       divider, on sys_clk.
     - As above.
   * - from ``scan_in*``, to ``scan_out*``
     - func, capture (chains stitched)
     - 6.4301
     - The chains carry nothing while ``scan_en`` is low. The tester holds
       ``scan_in`` and reads ``scan_out`` only in shift.
     - Sign-off's scan insertion entry (``scan_en`` = 0).
   * - scan_clk to sys_clk, and sys_clk to scan_clk
     - capture
     - 8.0376
     - cfg registers against the sys pulses. The tester never pulses scan_clk
       between the two sys pulses, so the paths keep their functional length.
     - ``make check-capture`` applies that sequence. The order itself is a
       rule for the test program (:doc:`integration`, Capture and scan), and
       no check sees the tester.
   * - ``u_cfg.capture_enable*`` to line_clk
     - capture, flow
     - 6.4301
     - TEST_CTRL bit 1, loaded by the last shift and held while line_clk gives
       its pulses.
     - ``make check-capture`` (line capture enabled and disabled).
   * - scan_clk to the branch enable registers
     - shift
     - 6.4301
     - With ``test_mode`` high these registers load the capture window, which
       the synchronized ``scan_en`` holds shut, so nothing shifted is taken.
     - ``make check-capture`` (every branch gets exactly one edge per
       scan_clk pulse in shift).
   * - branch enable registers to scan_clk
     - shift
     - 6.4301
     - The branch gates are held open by their test enable in shift and
       ignore the enable pin.
     - As above.

The branch enable registers are those that drive the ``GATE`` pins of
``u_clk.u_sys_ctrl.g_branch*.u_gate.u_icg`` and
``u_clk.u_line_ctrl.g_branch*.u_gate.u_icg``, found as the start points of
those pins' fan-in, one per gate. Synthesis may name a register after the
port that it drives, so ``shift.sdc`` does not match them by name, and it
stops when the number of registers differs from the number of gates. The cfg root gate is not among them. Its test enable is
``test_mode``, and its enable register runs on ``cfg_clk_root``, which is
scan_clk in shift.

Every sys_clk and line_clk bound is the line_clk period, the shorter of the
two. Gray coding only needs the skew between bits to stay under one period of
the faster clock, and the qualified words have two destination edges of
slack, so the one figure serves all of them. The pointers, the toggle and the
frame levels are bounded from the launching clock to the first synchronizer
stage, and the held data from its launching registers to the receiving clock.
Both pick out exactly the crossing paths. The second form matters because the
FIFO's read data is combinational out of ``tx_fifo`` and is first registered
in ``phy_if``. Synthesis merges the top bit of each Gray pointer with the top
bit of its binary count, which is why the pointers are bounded at the
synchronizer inputs rather than at named launching registers.

Flow constraints
----------------

``flow.sdc`` defines all five clocks at once, times the scan pins, ``scan_en``
and ``test_mode`` against scan_clk, and puts scan_clk in a logically exclusive
group with the functional clocks (sys_clk, line_clk, cfg_clk and
cfg_clk_out). The two only meet behind the controllers' root muxes and the cfg
mux, and no register is clocked by both at once. This lets the flow repair hold
on most shift paths, which the functional clocks alone never see. The mode
files then hold both pins by case analysis at sign-off.

With ``test_mode`` free, cfg_clk would also be timed against the asynchronous
line_clk at the line controller's pulse registers, which TEST_CTRL bit 1 feeds.
``flow.sdc`` therefore keeps the capture mode's bound on
``u_cfg.capture_enable*`` to line_clk (6.4301 ns, no hold check).

Note that cfg_clk is defined on the cfg mux output, which stops scan_clk
there, so the flow constraints do not time scan_clk into the cfg registers.
The exclusive group also hides the shift bound from the scan registers into
the branch pulse enables (6.4301 ns without clock latency). These paths are
therefore repaired once more after global routing, and again in the ECO stage,
in a session that reads ``shift.sdc`` (``flow/scripts/shift_repair.tcl``).
It repairs setup with a margin of 0.1 ns, without taking buffers out
because it cannot see func, and then hold. Route 5 had missed
hold there by up to 0.06 ns, and route 19 missed the pulse enable bound by
1.060 ns at sign-off. On route 19 the global-route estimate of that path was
within 0.07 ns of sign-off's extraction, and on the pessimistic side.

Two more bounds are added in the flow only. ``flow.sdc`` limits every data
net to 0.75 ns of slew, because nets repaired only to the cells' own limit of
2.5 ns came out of routing with slews of 1 to 1.5 ns and cost the framer's
paths over a nanosecond (route 4). After the clock tree the flow asks 0.35 ns
of hold uncertainty at the SRAM clock pins (``flow/scripts/cts_repair.tcl``),
because route 5 missed hold at the map macros' data inputs by up to 0.23 ns
where the flow had read +0.13 ns. The SDC written after the tree carries it
into global routing. Neither bound reaches sign-off, which reads the mode
files.

The hold repair meets that margin with delay cells, and a delay cell that
drives an SRAM input across the 40 um halo has too slow an edge for the
macro (route 7: 0.70 ns against 0.595 ns at the slow corner). OpenSTA takes
no transition bound on a pin, so after every hold repair the flow puts an
``sg13g2_buf_4`` between each such delay cell and the SRAM
(``flow/scripts/sram_inputs.tcl``). Up to route 7 the flow also set a 0.35 ns
bound on the SRAM inputs, but its pattern matched no pin, so it never acted.

Crossings
---------

``signoff/timing.toml`` lists every crossing that the sign-off search finds
in the functional and capture modes. Shift only moves the chains and is not
searched.

==================================================== ============= =============== ===============================================
launching registers or pins                          scheme        modes           reason
==================================================== ============= =============== ===============================================
``u_fifo.write_gray*``, ``u_fifo.read_gray*``        synchronizer  func, capture   Gray pointers through ``sync_2ff``
``u_fifo.entry_data*``, ``u_fifo.entry_flags*``      qualified     func, capture   FIFO entries behind the write pointer
``u_phy.line_frame_toggle*``                         synchronizer  func, capture   frame start toggle
``u_phy.line_frame_fresh*``                          synchronizer  func, capture   frame fresh flag
``u_phy.line_frame_open*``,                          synchronizer  func, capture   open and first-word levels of the line frame
``u_phy.line_first_taken*``
``u_phy.line_frame_number*``                         qualified     func, capture   frame number, sampled on the toggle or after a
                                                                                   sys reset while the fresh flag is 1
``sys_rst_n``, ``line_rst_n``, ``cfg_rst_n``         reset         func            released through ``rst_sync``
the same pins                                        other         shift, capture  ``rst_sync`` bypassed by ``test_mode``
``u_cfg.capture_enable*``                            static        shift, capture  TEST_CTRL, loaded by shift and held
``u_cfg.*``, ``u_clk.u_cfg_srst*``                   other         capture         cfg on scan_clk, pulsed after the sys pulses
``u_clk.u_sys_srst*``, ``u_dba.u_ports.tbl_*``,      other         capture         sys registers that cfg samples, which change
``u_dba.u_ports.fixed_*``,                                                         only at the two sys pulses
``u_framer.ploam_sent_toggle*``,
``u_timer.frame_number*``
==================================================== ============= =============== ===============================================

The pointer entry lists the binary names too, because the top Gray bit
leaves from ``write_bin[3]`` or ``read_bin[3]``.

The capture controllers' ``scan_en`` synchronizer has no entry. Every mode
holds ``scan_en`` by case analysis, so the sign-off search never sees it as
a crossing, and an entry for it matches nothing. The capture simulation
covers that synchronizer instead.

Checks run
----------

Sign-off of route 18 eco2 patch, the layout of record, read the three mode
files at the slow, typical and fast corners.

================ ================================================================================
check            result
================ ================================================================================
sdc              every mode file reads cleanly at three corners, with the specification's
                 periods, uncertainties, derates, drivers, loads and port budgets
constrained      no unconstrained endpoint, no clock pin without a clock, no loop without a
                 disabled arc, every generated clock reaches its master, and every path between
                 clocks is timed or bounded, in every mode
exceptions       39 exceptions, each with a reason and each matching paths in some mode, and no
                 blanket exception
crossings        every crossing in func and capture is listed. The entries ``other`` and
                 ``static`` are listed with their reason and are not verified.
================ ================================================================================

That run read ``shift.sdc`` as it stands, with the branch enable registers
found from the branch gates. The search found the seven registers of the five
sys and two line branch gates (``branch_pulse_enable`` in the netlist), and
its four exceptions are among the 39 that match paths.
