Integration notes
=================

xgtc_ds is handed over as one hard block, a rectangle of 2,596.8 x 1,829.52 um.
Its signal pins sit on all four edges on Metal2 and Metal3, its supply enters
on TopMetal1 straps, and it leaves TopMetal2 to the chip.

Figures read from the layout come from route 18 eco2 patch, the layout of
record: RTL of commit 7badc88, the flow stages up to the final layout of
4f7a05f, the ECO stage of d312fad and the patch stage of e973a99. Its
sign-off, our own checks on the final layout and the hand-off views described
below all read that layout. The outline, the macro rows, the pin sides and
layers and the supply straps are set by the flow scripts, and the other
figures (pin positions within a side, chain lengths, clock, power and IR-drop
figures, and the model values) are those of that one build.

Outline and macros
------------------

The core is inset 10.08 um on the west and east and 11.34 um on the south and
north. The ten SRAMs are placed in four rows by ``flow/scripts/macro_place.tcl``.
Coordinates below are lower-left corners from the die origin, as in the LEF
abstract.

=============================== ================================ =========== ========= =========
instance                        macro                            orientation x (um)    y (um)
=============================== ================================ =========== ========= =========
``u_stage.u_sdu_ram0.u_sram``   RM_IHPSG13_2P_512x32_c2_bm_bist  MX          10.08     11.34
``u_stage.u_sdu_ram1.u_sram``   RM_IHPSG13_2P_512x32_c2_bm_bist  MX          735.57    11.34
``u_map.u_map_ram0.u_sram``     RM_IHPSG13_2P_512x32_c2_bm_bist  MX          1,901.23  11.34
``u_stage.u_sdu_ram2.u_sram``   RM_IHPSG13_2P_512x32_c2_bm_bist  R0          10.08     733.125
``u_stage.u_sdu_ram3.u_sram``   RM_IHPSG13_2P_512x32_c2_bm_bist  R0          735.57    733.125
``u_map.u_map_ram1.u_sram``     RM_IHPSG13_2P_512x32_c2_bm_bist  R0          1,901.23  733.125
``u_dba.u_fixed_ram.u_sram``    RM_IHPSG13_1P_512x64_c2_bm_bist  MX          10.08     1,001.325
``u_dba.u_hist_ram.u_sram``     RM_IHPSG13_2P_512x32_c2_bm_bist  MX          1,901.23  972.895
``u_dba.u_desc_ram.u_sram``     RM_IHPSG13_1P_512x64_c2_bm_bist  R0          10.08     1,626.84
``u_dba.u_cred_ram.u_sram``     RM_IHPSG13_1P_512x64_c2_bm_bist  R0          834.56    1,626.84
=============================== ================================ =========== ========= =========

Pins
----

``flow/scripts/io_constraints.tcl`` sorts the signal pins by prefix and gives
each side a region derived from the macro positions, so the sides follow the
data: SDUs in from the west across the framer channel, the PHY on the east at
the TX FIFO end, reports and allocations on the north over the east part of
the DBA channel, and AXI, clocks, resets and test pins on the south at the
foot of the column. Vertical edges use Metal3 and horizontal edges Metal2.
The pin placer chooses the positions inside each region.

===== ====== ============================================== ===== =======================
side  layer  pins                                           count centres along the edge
===== ====== ============================================== ===== =======================
west  Metal3 ``tm_*``                                       165   y 421.3 to 712.7 um
east  Metal3 ``phy_*``, ``line_clk``, ``line_rst_n``        70    y 260.0 to 666.5 um
north Metal2 ``usr_rpt_*`` (35), ``usr_alloc_*`` (76)       111   x 1,659.4 to 2,179.7 um
south Metal2 ``axi_*`` (114), ``cfg_clk_out``, ``sys_clk``, 137   x 1,461.6 to 1,861.0 um
             ``scan_clk``, ``sys_rst_n``, ``cfg_rst_n``,
             ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
             ``scan_out[7:0]``
===== ====== ============================================== ===== =======================

Every pin is a 0.20 x 0.72 um rectangle on the die edge (0.72 x 0.20 um on
Metal3), at a pitch of at least 0.96 um on Metal2 and 0.84 um on Metal3. The
clock and control pins of route 18 eco2 patch are at these centres:

=============== ====== ==============
pin             side   centre (um)
=============== ====== ==============
``cfg_clk_out`` south  x 1,465.4
``sys_clk``     south  x 1,502.9
``test_mode``   south  x 1,503.8
``scan_clk``    south  x 1,527.8
``sys_rst_n``   south  x 1,529.8
``cfg_rst_n``   south  x 1,541.3
``scan_en``     south  x 1,552.8
``line_clk``    east   y 644.7
``line_rst_n``  east   y 650.6
=============== ====== ==============

The 483 signal pins and the port directions are those of :doc:`interface`
(Ports).

Clocks
------

=========== =============== ======================== ========== ===========================================
clock       pin             source                   period     clocks
=========== =============== ======================== ========== ===========================================
sys_clk     ``sys_clk``     chip clock generator     8.0376 ns  the sys controller (``u_clk.u_sys_ctrl``,
                                                                five branches) and the cfg divider
line_clk    ``line_clk``    PHY, asynchronous        6.4301 ns  the line controller (``u_clk.u_line_ctrl``,
                            to sys_clk                          two branches)
cfg_clk     none            sys_clk / 2 in the block 16.0751 ns ``cfg_regs``
cfg_clk_out ``cfg_clk_out`` cfg_clk ahead of the     16.0751 ns the chip's AXI master
            (output)        cfg root gate
scan_clk    ``scan_clk``    tester                   40.0 ns    every register in shift, the cfg registers
                                                                in capture
=========== =============== ======================== ========== ===========================================

cfg_clk is made by one register (``u_clk.divider``) on the functional sys_clk,
ahead of the sys controller, and passes the cfg mux (``u_clk.u_cfg_mux``),
which selects scan_clk whenever ``test_mode`` is 1. The mux output
(``cfg_clk_root``) clocks the cfg reset synchronizers, the AXI wake registers
and the enable register of the cfg root gate (``u_clk.u_cfg_gate``), and it
leaves the block on ``cfg_clk_out``. The gate follows, and the rest of
``cfg_regs`` runs behind it. cfg_clk is in phase with sys_clk, so every sys to
cfg path is an ordinary timed path.

The AXI master must be clocked by ``cfg_clk_out``. The AXI budgets of 8.0 ns
each way count from the mean arrival at the cfg registers, and the tree
delays ``cfg_clk_out`` to that mean, so the same figures hold at the master's
clock pin. ``cfg_clk_out`` never stops. It is taken before the root gate, so it
runs at idle, and the divider stops only while all three reset pins are low,
so it runs through a reset of any one domain. In shift and capture it carries
scan_clk.

On route 18 eco2 patch, with sign-off's slow extraction and 5% derates,
``make check-clock-skew-final`` reads an insertion delay of 2.930 ns (sys_clk),
1.969 ns (line_clk) and 2.920 ns (cfg_clk) against the specification's 3.0 ns,
and a skew of 0.585, 0.482 and 0.491 ns against its 0.6 ns. Sign-off reads a
skew at the port registers of 0.159 ns (sys), 0.086 ns (line) and 0.062 ns
(cfg) at the slow corner in the functional mode.

Resets
------

``sys_rst_n``, ``line_rst_n`` and ``cfg_rst_n`` are asynchronous and active
low. Each is asserted at once and released through a synchronizer in the
domain that uses it, and each can be pulsed alone, in any order, in the
middle of traffic. While a domain is in reset its ports accept nothing.
:doc:`interface` (Resets at the ports) gives the first edge on which each port
can take a transfer after release, :doc:`clocking` (Resets) the release edge
of every internal reset, and :doc:`spec` (Resets) the whole effect of each.

============== ============================================ =================== ==========================
pin            a reset of this domain alone                 held at 0           after release
============== ============================================ =================== ==========================
``sys_rst_n``  Frame timer, DBA, builder, staging and       ``tm_ready``,       first report and SDU beat
               framer restart. Staged SDUs and both maps    ``usr_rpt_ready``,  on the edges in
               are dropped, the TX FIFO is cleared on both  ``usr_alloc_valid`` :doc:`interface` (Resets
               sides, and a pending table access answers                        at the ports)
               SLVERR. Tables and cfg registers keep their
               contents.
``line_rst_n`` ``phy_if`` restarts its count and word path, ``phy_valid``       FS frames resume at the
               the TX FIFO is cleared, and the FS frame in                      first line frame start
               progress is lost at the PHY. The line frame
               number is kept.
``cfg_rst_n``  Every cfg register returns to its reset      ``axi_awready``,    first AXI transfer on the
               value, so the DBA and the framer stay        ``axi_wready``,     edge in :doc:`interface`
               disabled until software enables them. The    ``axi_arready``     (Resets at the ports)
               sys side drops a pending table request.
============== ============================================ =================== ==========================

Two things reset only at power-up. The line frame number is cleared only while
``sys_rst_n`` and ``line_rst_n`` are both low, and the cfg divider only while
all three pins are low, so the chip should hold all three low together after
power-on. In ``test_mode`` the synchronizers pass their input straight
through, so the tester drives every asynchronous reset from the pins and must
hold them high while it shifts and captures.

Supply and IR drop
------------------

The block has one supply pair. ``flow/scripts/pdn.tcl`` joins the SRAMs'
``VDDARRAY!`` to VDD inside the block, so the chip sees only VDD and VSS.

===== ========== ============================================================================
net   layer      pins
===== ========== ============================================================================
VDD   TopMetal1  34 vertical straps, 2.2 um wide, left edges at x = 60.38 + 75.6 k um
                 (k = 0 to 33), from y 11.1 to 1,818.4 um
VSS   TopMetal1  34 vertical straps, 2.2 um wide, left edges at x = 22.58 + 75.6 k um
                 (k = 0 to 33), from y 11.1 to 1,818.4 um, some of them 0.4 um longer
                 at one end or both
===== ========== ============================================================================

The straps alternate every 37.8 um and run over the full core height, macros
included. Below them the standard cells take their supply from Metal1 rails
joined to the straps by via stacks, and over each SRAM horizontal Metal5
stripes (2.0 um wide, 20 um pitch) cross the macro's Metal4 supply bars and
connect up to the straps. TopMetal2 is empty inside the block. The chip's
TopMetal2 grid must cross the block and connect down to every strap of both
nets.

The specification limits the static drop to 3% of the supply per rail
(36 mV at 1.2 V). xgtc_ds is one level with nothing hardened inside it, so the
whole 3% is its own, measured from its TopMetal1 straps. The drop in the chip's
grid above the straps is outside that figure. Sign-off of route 18 eco2 patch
measured, at the typical corner with the workload's power of 16.96 mW:

===== ================= ============= =========================================================
rail  drop              share of 3%   worst point (um)
===== ================= ============= =========================================================
VDD   0.556 mV (0.046%) about 1.5%    (2,522.2, 680.9), sys framer-branch clock buffers
                                      (``sg13g2_buf_16``) of the read registers of
                                      ``map_ram1``, below that macro
VSS   0.951 mV (0.079%) about 2.6%    (2,576.8, 283.8), a sys framer-branch tap and its
                                      delay buffer, which clock the read registers of
                                      ``map_ram0``, above that macro at the east edge
===== ================= ============= =========================================================

These are estimates in two respects. The run feeds each rail with an ideal
supply over the whole length of its 34 TopMetal1 straps, which are the
block's supply pins, so it assumes that the chip holds every strap at the
supply along its length and leaves out the drop along a strap between the
chip's TopMetal2 crossings. The SRAMs enter the run only through their supply
pins and their Liberty power, with no grid inside the macro.

Keep-outs and blockages
-----------------------

Inside the block, every SRAM has a 40 um placement halo on all four sides,
which keeps standard cells away from its pins and edges. Six soft placement
blockages fill the gaps between facing macros that are narrower than two
halos (between ``desc_ram`` and ``cred_ram``, between ``sdu_ram0`` and
``sdu_ram1``, between ``sdu_ram2`` and ``sdu_ram3``, under ``fixed_ram`` above
``sdu_ram2`` and ``sdu_ram3``, and between ``map_ram1`` and ``hist_ram``), so
that global placement counts them as full. Both stay inside the block, and
the LEF abstract does not show them.

Signals are routed on Metal2 to Metal5 (the flow's ``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER``). In route 18 eco2 patch, Metal1 carries no signal wire,
only the landings of the vias to the cell pins, and the clock trunks run on
Metal4 and Metal5 (49.0 of their 49.8 mm of wire). Sign-off counts 4,432 mm
of signal and clock wire, of which 1,074 mm is on Metal2, 1,596 mm on Metal3,
868 mm on Metal4 and 893 mm on Metal5. TopMetal1 carries only the supply
straps, and nothing at all is drawn on TopMetal2. The LEF abstract obstructs
Metal1 to TopMetal1 over the whole outline, so the chip can route across the
block only on TopMetal2. The block has no metal fill of its own, and density
is not checked at block level.

Idle behaviour
--------------

In normal operation the block sends an FS frame every 125 us whether or not
there is traffic. Only the two free branches and ``cfg_clk_root`` get every
clock edge. Every other branch is gated and opens one cycle after its unit
asks for it (:doc:`clocking`, What runs at idle). None of this changes the
bytes at the PHY port or the throughput, but it shows at the ports in three
ways.

First, ``cfg_clk_out`` keeps running at idle, as described above.

Second, the first transfer after a quiet spell waits, because a port's ready
is 0 while the branch behind it is closed. A master that keeps its valid high
until ready, as every valid/ready interface requires, loses nothing.

====================== ================ =========================================================
port                   branch behind it valid rises in cycle ``c`` while the branch is closed
====================== ================ =========================================================
``usr_rpt_``           ``sys_clk_tbl``  ``usr_rpt_ready`` is 0 in ``c`` and ``c+1``, then follows
                                        the report FIFO
``axi_aw``, ``axi_w``, cfg root gate    the channel's ready is 0 in ``c`` and ``c+1``, then
``axi_ar``                              follows the channel's own rule
``tm_``                ``sys_clk_frm``  ``tm_ready`` rises only after ``tm_valid`` has been seen
====================== ================ =========================================================

Transfers that follow while a transaction or its response is pending do not
wait. :doc:`interface` (Waits after a quiet spell) is the rule that the
testbench checks.

Third, a reset does not add such a wait. After a reset of its domain, the gate
in front of each port's logic stays open until that port's valid inputs have
been 0 for four consecutive cycles of its clock, so an access offered by the
first edge that :doc:`interface` (Resets at the ports) allows is taken on it.

The DBA's quiet map, which keeps its branches closed for most of an idle
frame, needs every credit word without a T-CONT to be 0. The SRAMs power up
with random contents, and a stale report above 0 in an unused word makes the
passes run in full every frame: the map is still right, but the idle power
is not met. Software should therefore write 0 to the whole credit table once
after power-up, before it enables the DBA (:doc:`dba`, Quiet maps).

Capture and scan
----------------

Each fast domain has its own capture enable in TEST_CTRL: bit 0 for sys_clk and
bit 1 for line_clk. The bits are ordinary flops on the cfg chain, loaded by the
last shift, and software can write them too. ``test_mode`` masks them in
functional mode.

After ``scan_en`` falls, the controller of each enabled domain gives every
branch of its domain, the free ones included, exactly two pulses one functional
period apart, on the 4th and 5th functional edges (launch and capture). A domain
whose bit is 0 gets no edge between the two shifts. The cfg registers take
their capture edge from one scan_clk pulse. The tester must keep to these
rules:

* ``test_mode`` is 1 throughout shift and capture, and ``scan_en`` is 1 in shift
  and 0 in capture.
* scan_clk is low while ``scan_en`` falls and while it rises.
* sys_clk and line_clk run at their functional periods from the fall of
  ``scan_en`` until both domains have had their pulses. They may keep running
  in shift, where they clock only the divider and the pulse logic.
* The scan_clk pulse for the cfg registers comes after the fast pulses of both
  domains (``make check-capture`` gives it 20 sys_clk periods after
  ``scan_en`` falls), because the capture constraints assume that no scan_clk
  edge falls between the two sys pulses.
* The reset pins are held high, since ``test_mode`` bypasses the reset
  synchronizers.

The scan chains shift at 25 MHz. Each lies inside one clock domain, so no
lockup latch is needed, and no chain ends on the first stage of a
synchronizer. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The
scan ports have 10 ns each way against scan_clk in shift.

====== ========= ====================================
chains domain    flops each on route 18 eco2 patch
====== ========= ====================================
0 to 5 sys_clk   1,273
6      cfg_clk   996
7      line_clk  141
====== ========= ====================================

======== =========== ========= ===============================================================
mode     test_mode   scan_en   clocks
======== =========== ========= ===============================================================
func     0           0         sys_clk, line_clk, cfg_clk from the divider
shift    1           1         scan_clk on every chain. Every branch gate and synthesis clock
                               gate is opened by ``scan_en``, the cfg root gate by
                               ``test_mode``.
capture  1           0         two sys_clk or line_clk pulses per enabled domain, scan_clk
                               on the cfg registers
======== =========== ========= ===============================================================

A few registers under ``u_clk`` stay out of the chains because they must keep
their state through shift. They run on the functional clocks and make the
capture pulses, or cfg_clk itself. In route 18 eco2 patch they are 18 flops,
against 8,775 scan flops in the chains. The names below are those of the
final netlist.

================================================= =================================================
registers                                         reason
================================================= =================================================
``u_sys_ctrl.u_scan_en_pulse_sync``,              ``scan_en`` synchronizer of the capture window
``u_line_ctrl.u_scan_en_pulse_sync``
``u_sys_ctrl.pulse_count``,                       count of the edges after ``scan_en`` falls
``u_line_ctrl.pulse_count``
``u_sys_ctrl.branch_pulse_enable``,               branch gate enables, which shifted data would
``u_line_ctrl.branch_pulse_enable``               open at the start of capture
``divider``, ``u_divider_rst``                    cfg_clk divider and its reset synchronizer
================================================= =================================================

On route 18 eco2 patch ``make check-scan`` shifts a pattern through all eight
chains of the final netlist without a mismatch, and ``make check-capture``
counts the pulses of every branch on the RTL of 7badc88.

Hand-off views
--------------

``make views`` writes the hand-off views of the layout that sign-off reads
(the flow variant ``patch``) into ``build/views``, with ``MANIFEST`` listing
each file with its SHA-256 and size. ``scripts/views.py`` writes them and
stops with status 2 when one cannot be made; ``flow/scripts/views.tcl`` is its
timing session. At the end the LEF abstract and the nine models are read
back in one OpenROAD session, and each model must list the same signal pins
as the abstract (bus bits by name; the models also list VDD and VSS as pins).
``make views-bad`` shows the script refusing a results folder without a
layout and a model with one pin taken out.

========================================= =====================================================
file                                      contents
========================================= =====================================================
``xgtc_ds.gds``                           the layout, SRAM macros and fill cells included
``xgtc_ds.lef``                           abstract: outline, pins, and an obstruction over the
                                          whole outline on each layer that the block uses
                                          (Metal1 to TopMetal1)
``xgtc_ds.v``                             the routed netlist, without supply pins and fill cells
``xgtc_ds.<corner>.spef``                 sign-off's extraction at the slow, typical and fast
                                          corners
``xgtc_ds_<mode>_<corner>.lib``           timing model of each mode (func, shift, capture) at
                                          each corner
``xgtc_ds_<mode>_<corner>.sdc``           the mode's constraints as sign-off reads them, with
                                          the port budgets resolved at that corner
``constraints/``                          the constraints' sources, with the reason of each
                                          exception (see :doc:`constraints`)
========================================= =====================================================

The chip uses the LEF and GDS to place the block and to run DRC and LVS with
it, the models or the netlist with its SPEF to time the paths that cross the
boundary, and the written SDC files to see the budgets and exceptions that the
block was closed against. On route 18 eco2 patch the LEF and all nine models
read back with the same 483 signal pins. The timing sessions report their
worst slacks without the input driving cells, which the models leave out, so
they read below sign-off's. In func the worst hold is 0.12, 0.05 and 0.01 ns
at the slow, typical and fast corners, against sign-off's 0.25, 0.12 and
0.04 ns. In shift it is -0.03, -0.02 and -0.02 ns, against sign-off's 0.13,
0.06 and 0.03 ns. Sign-off's worst hold in shift is an input path, from
``scan_in[6]`` to the scan input of a cfg flop, where the left-out
``sg13g2_buf_4`` driver counts in full. The shift models give that hold
requirement at ``scan_in[6]``, and the chip must meet it with its own scan
driver and wire.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's Liberty and extraction loaded: with several
corners in one session, a fast model can take the slow corner's
clock-to-output and hide hold misses at the top. The clocks are propagated
through the block's own tree, so the arcs include its insertion delay.

The models time the block from its clock ports: an input's setup and hold
constraints and an output's clock-to-output include the block's own clock
tree (at the slow corner sign-off reads a mean arrival at the registers of
2.61 ns for sys_clk and 1.66 ns for line_clk). In the func models of route 18
eco2 patch at the slow corner, ``phy_frame_start`` therefore needs 1.03 ns of
hold after ``line_clk`` at the pin, ``phy_ready`` 0.89 ns, and
``usr_rpt_index`` up to 2.12 ns after ``sys_clk`` (bit 0).

The AXI registers run on cfg_clk, which the block makes from sys_clk with its own
divider, and the model writer relates arcs only to clock ports. The timing session
therefore gives a copy of cfg_clk the ``sys_clk`` port as a second source,
stopped at that port, so that the func models time all 114 ``axi_`` pins against
``sys_clk`` rising. Every cfg_clk edge is a sys_clk rising edge at the pin, so
the values count from that edge and include the divider and the cfg tree.
``cfg_clk_out`` gets one ``rising_edge`` arc from ``sys_clk`` whose rise and
fall tables are its insertion delay, because the divider toggles on the rising
edge. The session drops the generated clock on ``cfg_clk_out`` for the model,
since the writer would otherwise relate the pin to itself. In the shift and
capture models the ``axi_`` pins and ``cfg_clk_out`` are timed against
scan_clk.

========================= ======================================= ==============
pin (func, slow corner)   arc from ``sys_clk`` rising             value (ns)
========================= ======================================= ==============
``cfg_clk_out``           rise, fall at 1 fF                      2.59, 2.60
``axi_awvalid``           setup, hold (rise)                      -1.18, 2.02
``axi_rdata[0]``          clock to output at 1 fF (rise)          3.22
========================= ======================================= ==============

The chip defines the forwarded clock on the instance's ``cfg_clk_out`` pin and
clocks the AXI master with it::

    create_generated_clock -name cfg_clk_out -source [get_pins u_xgtc/sys_clk] \
        -divide_by 2 [get_pins u_xgtc/cfg_clk_out]

Only every second sys_clk edge is a cfg_clk edge, so the AXI paths between the
master and the block need two sys_clk periods for setup and keep hold on the
launching edge::

    set axi_in [get_pins -filter "direction == input" u_xgtc/axi_*]
    set_multicycle_path 2 -setup -end -from [get_clocks cfg_clk_out] -to $axi_in
    set_multicycle_path 1 -hold -end -from [get_clocks cfg_clk_out] -to $axi_in
    set_multicycle_path 2 -setup -start -from [get_clocks sys_clk] -through [get_pins u_xgtc/axi_*] \
        -to [get_clocks cfg_clk_out]
    set_multicycle_path 1 -hold -start -from [get_clocks sys_clk] -through [get_pins u_xgtc/axi_*] \
        -to [get_clocks cfg_clk_out]

For example, with the func slow model ``cfg_clk_out`` rises 2.59 ns after
sys_clk at the pin, and ``axi_awvalid`` must be set up 1.18 ns after the
sys_clk edge one cfg_clk period later. The master thus has
16.08 + 1.18 - 2.59 = 14.67 ns from its clock edge at the block's pin, and the
budget of 8.0 ns with 0.48 ns of uncertainty leaves 6.2 ns, against 6.0 ns that
sign-off reads on that path (to a clock gate's enable in ``cfg_regs``) with its
derates. The model itself carries no derate or uncertainty.

The mode's constraints are read without their ``set_driving_cell``
(``sg13g2_buf_4`` at every input): the model would otherwise count that
driver into every input arc. The chip applies its own drivers to the input
pin capacitances that the model gives. The written SDC files keep the driving
cell, as sign-off reads the constraints.

The port budgets count from the mean clock arrival at the registers once the
tree is built (:doc:`constraints`); the constraint sources compute that
arrival with the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``),
which a tool without them cannot read. The written SDC files hold the
resulting numbers and need none of it.

Not in the views
----------------

No power intent file: the block has one supply pair (VDD, VSS) on its own
grid, and the LEF shows its pins. No noise or power model. Power on the
workload is 16.96 mW at the typical corner on route 18 eco2 patch (clock
network 6.86 mW, macros 4.40 mW). The activity comes from a simulation without
cell delays, so glitch power is not included. The timing models are as good
as the cell and SRAM Liberty that they come from: the flow and sign-off read
the ORFS platform's copy of the cell Liberty (revision 0.1.3).
