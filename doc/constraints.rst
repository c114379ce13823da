Timing constraints
==================

The block is timed in three modes, each with its own SDC: functional
(``constraints/func.sdc``), scan shift (``constraints/shift.sdc``) and
at-speed capture (``constraints/capture.sdc``). The implementation flow reads
a fourth file, ``constraints/flow.sdc``, which leaves ``test_mode`` and
``scan_en`` free so that one run closes the functional and the shift paths
together. All four source the same pieces:

======================= ==============================================================
file                    contents
======================= ==============================================================
``common.tcl``          clock uncertainty, on-chip variation, and ``matched``, which
                        stops the script when an exception's pattern finds nothing
``ports.tcl``           drivers, loads, port budgets by interface, reset and scan pins
``cdc.tcl``             bounds on the sys_clk and line_clk crossings
======================= ==============================================================

An exception whose ``-from`` or ``-to`` list came out empty would cover every
path of its clock, which is why each pattern goes through ``matched``.

Sign-off reads the mode files through ``signoff/timing.toml``, which also
lists the crossings, the scan insertion and the port and clock entries that
the test modes need beyond the specification's functional ones.

Clocks
------

=============== ================================= ========== ============== ============= =====================
clock           defined on                        period ns  setup unc. ns  hold unc. ns  modes
=============== ================================= ========== ============== ============= =====================
sys_clk         port ``sys_clk``                  8.0376     0.2412         0.05          func, shift, capture
line_clk        port ``line_clk``                 6.4301     0.1930         0.05          func, shift, capture
cfg_clk         ``u_clk.u_cfg_mux.u_mux/X``       16.0751    0.4823         0.05          func
scan_clk        port ``scan_clk``                 40.0       1.2            0.05          shift, capture
cfg_clk_out     port ``cfg_clk_out``              as master  as master      0.05          func, shift, capture
=============== ================================= ========== ============== ============= =====================

cfg_clk is sys_clk divided by 2. cfg_clk_out takes cfg_clk as its master in
the functional mode and scan_clk in the test modes.

The setup uncertainty is 3% of each period, rounded up to the next
picosecond. Cell and net delays are derated by 5% early and late in every
mode. Both SRAM macros have slow and fast views, so they take the same 5%.

cfg_clk is created on the output of the cfg clock mux, one cell after the
divider register. A generated clock on the register's own output stops the
clock tree builder. The mux has nothing on its data inputs except the divider
and scan_clk, and its select is ``test_mode``, so the source latency that
OpenSTA traces runs through the divider's clock-to-output arc only. We
checked this on the synthesized netlist: the latency of the cfg registers
starts at the divider's CLK pin at both the early and the late edge.

cfg_clk_out is the cfg_clk net itself, so the AXI master sees the clock our
cfg registers use. It is declared as a forwarded clock on the port, with the
mux output as its source and the mode's clock as its master. Naming the
master is needed because OpenSTA never returns from the mean-arrival search
when the port's clock is traced back through the mux in the test modes.

In shift, sys_clk and line_clk are defined as well. They keep running from
the chip's clock generator and the PHY, and they clock the divider and the
controllers' capture pulse registers, which are not scanned.

Modes
-----

======== ========== ======== =============================================================
mode     test_mode  scan_en  timed clocks
======== ========== ======== =============================================================
func     0          0        sys_clk, line_clk, cfg_clk on the divider
shift    1          1        scan_clk on every scan flop, sys_clk and line_clk on the
                             pulse registers and the divider
capture  1          0        sys_clk and line_clk through the controllers, scan_clk on the
                             cfg registers
======== ========== ======== =============================================================

``test_mode`` and ``scan_en`` are held by case analysis in every mode file.
In capture we also hold the select of each controller's root mux at 0. The
select is ``test_mode & (scan_en | scan_en_pulse_sync)``, and the
synchronized ``scan_en`` has fallen two functional edges before the gates
pass the launch and capture pulses. Without this case, scan_clk would reach
every sys and line register in capture.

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
quarter of the shift period, for the tester's drive and strobe.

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
check, like the resets.

Exceptions
----------

Every exception is a bound with ``-ignore_clock_latency`` and a hold false
path on the same paths, apart from the case analysis above. There is no
multicycle path, no clock group in a mode file and no false path inside one
clock.

======================================= ======== ================ =====================================================
paths                                   modes    bound ns         reason
======================================= ======== ================ =====================================================
sys_clk to ``u_fifo.g_write_sync*``     func,    6.4301           Gray write pointer into ``sync_2ff``. One line
                                        capture                   period keeps at most one pointer step in flight.
``u_fifo.entry_data*``,                 func,    6.4301           FIFO words and flags, read only after the
``u_fifo.entry_flags*`` to line_clk     capture                   synchronized write pointer shows them written, at
                                                                  least two line edges after the write.
line_clk to ``u_fifo.g_read_sync*``     func,    6.4301           Gray read pointer into ``sync_2ff``.
                                        capture
line_clk to ``u_timer.u_toggle_sync``   func,    6.4301           Frame start toggle into the frame timer's
                                        capture                   ``sync_2ff``.
``u_phy.line_frame_number*`` to sys_clk func,    6.4301           Frame number, held for the whole frame and sampled
                                        capture                   when the synchronized toggle changes.
reset pins                              all      6.4301 or 8.0376 Asynchronous pins, released through ``rst_sync``.
``scan_in*``, ``scan_out*``             func,    6.4301           Unused while ``scan_en`` is low.
                                        capture
scan_clk to sys_clk and back            capture  8.0376           cfg registers against the sys pulses. The tester
                                                                  never pulses scan_clk between the two sys pulses,
                                                                  and the paths keep their functional length.
``u_cfg.capture_enable*`` to line_clk   capture  6.4301           TEST_CTRL bit 1, loaded by the last shift and held.
scan_clk to the ``pulse_enable``        shift    6.4301           With ``test_mode`` high these registers load the
registers                                                         capture window, which the synchronized ``scan_en``
                                                                  holds shut, so nothing shifted is taken.
``pulse_enable`` registers to scan_clk  shift    6.4301           The branch gates are held open by their test
                                                                  enable in shift and ignore the enable pin.
======================================= ======== ================ =====================================================

Every sys_clk and line_clk bound is the line_clk period, the shorter of the
two. Gray coding only needs the skew between bits to stay under one period of
the faster clock, and the qualified words have two destination edges of
slack, so the one figure serves all of them. The pointers and the toggle are
bounded from the launching clock to the first synchronizer stage, and the
held data from its launching registers to the receiving clock. Both pick out
exactly the crossing paths. The second form matters because the FIFO's read
data is combinational out of ``tx_fifo`` and is first registered in
``phy_if``.

Flow constraints
----------------

``flow.sdc`` defines all five clocks at once, times the scan pins, ``scan_en``
and ``test_mode`` against scan_clk, and puts scan_clk in a logically exclusive
group with the functional clocks. The two only meet behind the controllers'
root muxes and the cfg mux, and no register is clocked by both at once. This
lets the flow repair hold on most shift paths, which the functional clocks
alone never see. The mode files then hold both pins by case analysis at
sign-off.

Note that cfg_clk is defined on the cfg mux output, which stops scan_clk
there, so the flow constraints do not time scan_clk into the cfg registers.
The AXI inputs into cfg, the scan paths into and out of cfg and the
controllers' own registers are therefore repaired once more after global
routing, in a session that reads ``shift.sdc`` (``flow/scripts/shift_hold.tcl``).
Route 5 had missed hold there by up to 0.06 ns.

Two more bounds are added in the flow only. ``flow.sdc`` limits every data
net to 0.75 ns of slew, because nets repaired only to the cells' own limit of
2.5 ns came out of routing with slews of 1 to 1.5 ns and cost the framer's
paths over a nanosecond (route 4). After the clock tree the flow asks 0.35 ns
of hold uncertainty at the SRAM clock pins, because route 5 missed hold at
the map macros' data inputs by up to 0.23 ns where the flow had read
+0.13 ns. The SDC written after the tree carries it into global routing.
Neither bound reaches sign-off, which reads the mode files.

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
``u_fifo.write_gray*``, ``u_fifo.read_gray*``,       synchroniser  func, capture   Gray pointers through ``sync_2ff``
``u_fifo.write_bin*``, ``u_fifo.read_bin*``
``u_fifo.entry_data*``, ``u_fifo.entry_flags*``      qualified     func, capture   FIFO entries behind the write pointer
``u_phy.line_frame_toggle*``                         synchroniser  func, capture   frame start toggle
``u_phy.line_frame_number*``                         qualified     func, capture   frame number, sampled on the toggle
``sys_rst_n``, ``line_rst_n``, ``cfg_rst_n``         reset         func            released through ``rst_sync``
the same pins                                        other         shift, capture  ``rst_sync`` bypassed by ``test_mode``
``u_cfg.capture_enable*``                            static        shift, capture  TEST_CTRL, loaded by shift and held
``u_cfg.*``, ``u_clk.u_cfg_srst*``                   other         capture         cfg on scan_clk, pulsed after the sys pulses
sys registers that cfg samples                       other         capture         they change only at the two sys pulses
==================================================== ============= =============== ===============================================

Synthesis merges the top bit of each Gray pointer with the top bit of its
binary count, so that crossing starts at ``write_bin[3]`` or ``read_bin[3]``.
The SDC therefore bounds the pointers at the synchronizer inputs rather than
at named launching registers.

The capture controllers' ``scan_en`` synchronizer has no entry. Every mode
holds ``scan_en`` by case analysis, so the sign-off search never sees it as
a crossing, and an entry for it matches nothing. The capture simulation
covers that synchronizer instead.

Checks run
----------

The runs used the flow's first full synthesis of the block and its placed
database, in which the chains are stitched. Our own OpenROAD sessions ran at
one thread, sign-off at two.

=============================================== =================================================================
run                                             result
=============================================== =================================================================
each mode file read at the slow corner          reads cleanly, and every path between two clocks falls under one
                                                of the bounds above (listed with ``find_timing_paths``)
``signoff run --early`` on the netlist          lock, sdc (31 items), constrained (26) and exceptions pass,
                                                SIGNOFF PARTIAL
``signoff run --early`` on the placed database  the same, with 37 exceptions matched including the scan-port
                                                bounds, SIGNOFF PARTIAL
``signoff run --only crossings`` on the placed  13 of 13 items pass
database
``flow.sdc`` read before and after the tree     reads cleanly, and ``check_setup`` lists only the reset pins
                                                (bounded by ``set_max_delay``), ``cfg_clk_out`` and the
                                                registers that see both a functional clock and scan_clk
=============================================== =================================================================

Slack was not judged. The synthesized netlist has no buffering, so its reset
and enable nets are tens of nanoseconds slow, and the whole run needs the
routed database and its parasitics.
