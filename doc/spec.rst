xgtc_ds specification
=====================

xgtc_ds is the downstream side of one XGS-PON port of an OLT. Every 125 us
frame it does two things. It computes the upstream bandwidth map of the next
frame from the T-CONT descriptors, the ONUs' status reports and a fixed
schedule loaded by software. It also sends the downstream FS frame to the PHY
adaptation block, with that map in its header, up to two PLOAM messages, the
traffic manager's SDUs packed into XGEM frames, and a BIP-32 trailer. The
block is one flat level in IHP SG13G2 with ten SRAM macros and about 31,000
cells, and it runs at 124.416 MHz.

We keep it flat because a run of this size takes a few hours on our machine,
and one level keeps the timing and IR-drop budgets whole.

Units and data flow
-------------------

=============== ========== ===================================================
unit            clock      function
=============== ========== ===================================================
``frame_timer`` sys        frame counter (15,552 cycles), frame number and
                           build phase, locked to the PHY's numbered frame start
``dba_engine``  sys        report FIFO, the four grant passes, table access
``map_builder`` sys        start times, ONU groups, allocation HEC, map memory,
                           copy of the map to the upstream receiver
``sdu_stage``   sys        SDU ingress and 8 KB store-and-forward staging
``framer``      sys        HLend, map, PLOAMs, XGEM packing, idle fill, BIP-32
``tx_fifo``     sys, line  8 x 128-bit asynchronous FIFO, 64-bit read side
``phy_if``      line       PHY handshake, 19,440-cycle line frame count, frame
                           alignment, frame start and number towards sys
``cfg_regs``    cfg        AXI4-Lite slave, registers, PLOAM buffers, indirect
                           table access
``clk_ctrl``    all        clock controllers, branch gates, cfg divider, reset
                           synchronizers
=============== ========== ===================================================

The map path runs along the north of the die. Reports arrive on ``usr_rpt_*``
and are written into the credit table. At each frame start the DBA engine
walks its tables four times and leaves a grant in the credit word of every
Alloc-ID. The map builder then turns the grants and the fixed windows into
allocation structures with start times, writes them into one half of the map
memory and sends them north on ``usr_alloc_*``.

The frame path runs west to east along the middle. SDUs arrive on ``tm_*`` and
are staged whole. The framer reads the map of the frame it builds, adds the
PLOAMs and packs the staged SDUs into XGEM frames, one 128-bit beat a cycle.
The beats cross to line_clk in ``tx_fifo`` and leave as 64-bit words on
``phy_*``.

The ports and registers are specified in :doc:`interface`. The DBA passes
and the builder are described in :doc:`dba`, the staging, framer, FIFO and PHY
interface in :doc:`framer`, and the clocks, resets and register file in
:doc:`clocking`.

Sizing
~~~~~~

``ALLOC_IDS`` (in ``xgtc_pkg``) sets the descriptor count, the pass length and
every index counter. It is planned at 512, and any value from 256 to 512 is
acceptable. It is set after the first synthesis to come nearest 31,000 cells.
Ports and table addresses keep 9-bit indices whatever its value.

Frame timeline
--------------

Frame ``N`` is the frame whose synchronized start gives ``frame_number = N``.
During frame ``N`` the DBA builds map ``N+1`` into map half ``(N+1) & 1``, and
the framer builds FS frame ``K`` with the map whose number is ``K``. So the map
carried in FS frame ``K`` is always the map that was copied north for frame
``K``.

The passes run from the ``frame_start`` pulse, and the builder follows
them. :doc:`dba` gives the cycle of every step as measured on the RTL (Pass
timeline, and North copy and completion). With the DBA enabled the passes
end in the same cycle in every map, and the builder's time grows with the
number of groups and of windows that own a group. In the slowest table
measured there with ``ALLOC_IDS`` at 512, 256 windows each owning a group of
two indices, the builder takes 1,842 cycles, and Map deadline below gives
the margin. A map with entries is complete in the cycle of
``usr_alloc_last``, in which ``map_valid`` is set, so the testbench measures
the real figure at the port.

The framer starts the header of FS frame ``K+1`` in the cycle after the last
beat of frame ``K``. At that time map ``K+1`` has been complete for most of a
frame, because frame ``K``'s last beat is written near the end of sys frame
``K``.

Frame starts and numbers
~~~~~~~~~~~~~~~~~~~~~~~~

``phy_if`` counts 19,440 line_clk cycles by itself. A ``phy_frame_start`` pulse
at count 0 changes nothing. A pulse at count 9,720 or later is an early start
(count and frame both restart, and the number steps). A pulse between 1 and
9,719 is late (the count restarts, the number does not step, and no frame start
is given). Each frame start steps ``line_frame_number`` and flips
``line_frame_toggle``.

``frame_timer`` brings the toggle into sys_clk through ``sync_2ff``, samples the
number when the synchronized toggle changes, and gives a one-cycle
``frame_start`` with that number and ``frame_cycle = 0``. Without a line
start it wraps once after 15,551, stepping the number, and then holds
``frame_cycle`` at 15,551 until the line start comes. The design works
with sys_clk up to 1,000 ppm fast or slow against line_clk, relative to
their rated ratio of 4 to 5. When sys_clk runs fast, the timer wraps just before the line start
arrives. That line start brings the number already shown, so it only sets
``frame_cycle`` back to 0 and no frame starts twice.

``build_phase`` is the fixed-schedule phase of frame ``frame_number + 1``. It
is 0 after a sys reset. At every frame start it steps to ``build_phase + 1``,
or to 0 when that is ``fixed_cycle`` or more (where a ``fixed_cycle`` of 0
counts as 1 and values above 8 as 8). The passes of frame ``N`` use the value
after its step at that frame start, so the first map after a sys reset is
built in phase 1, or in phase 0 when ``fixed_cycle`` is 0 or 1.

A missing or late pulse therefore leaves both sides counting the same frames,
and the number that crosses with each start keeps the map and FS frame
numbers aligned. An early pulse in the middle of traffic cuts the FS frame
under way and loses line frame ``N``, the one it starts. The framer drops the
frame it is still building and resumes with ``N+1`` (with ``N+2`` for a pulse
in the last few dozen cycles of a frame), as :doc:`framer` describes.

Clocks
------

===================== ================ ========== ===============================
clock                 source           period     contents
===================== ================ ========== ===============================
sys_clk               port             8.0376 ns  DBA, builder, staging, framer,
                                                  FIFO write side, all SRAMs
line_clk              port, from PHY   6.4301 ns  FIFO read side, ``phy_if``
cfg_clk               sys_clk / 2      16.0751 ns AXI4-Lite slave, registers,
                                                  PLOAM buffers
scan_clk              port             40.0 ns    every register in shift, cfg
                                                  registers in capture
===================== ================ ========== ===============================

sys_clk and line_clk are asynchronous. cfg_clk is divided from the functional
sys_clk by one register ahead of the sys controller and is in phase with it,
so sys to cfg paths are ordinary timed paths of one sys_clk period. cfg_clk
also leaves the block on ``cfg_clk_out`` so that the AXI master has the clock
of the south port at the boundary. The divider stops only while all three
reset pins are low, so a reset of one domain never stops cfg_clk.

Each fast domain has a controller, a glitch-free mux that selects scan_clk in
shift, followed by one gate for each branch. A branch gate passes the clock
when its idle enable is 1, and in capture it passes exactly two functional
pulses after ``scan_en`` falls. The pulse gate and the idle gate are therefore
one cell.

=============== ======= ========================================================
branch          gated   contents
=============== ======= ========================================================
sys_clk_free    no      frame timer, TX FIFO write pointer, wake registers,
                        branch enable registers, reset synchronizers
sys_clk_dba     yes     DBA pass pipeline, history macro, map builder
sys_clk_frm     yes     staging, framer control and datapath, the map macros
                        and their read registers
sys_clk_fifo    yes     TX FIFO write-side storage
sys_clk_tbl     yes     the three single-port DBA macros and their read
                        registers, report FIFO, table arbiter
line_clk_free   no      ``phy_if`` frame count and handshake, FIFO read pointer
line_clk_dp     yes     TX FIFO read data, line datapath
cfg_clk_root    no      cfg reset synchronizers, AXI wake register, cfg gate
                        enable, ``cfg_clk_out``
cfg_clk         yes     the other cfg registers (scan_clk when ``test_mode`` is 1)
=============== ======= ========================================================

Each unit drives the D input of its gate's enable register. A 1 in cycle
``t`` opens the branch in cycle ``t+1``. The enable register sits beside its
gate and has no logic after it, because the enable launches at the end of the
tree and is captured near the root. While the synchronous sys reset is
asserted every sys gate is held open, so that the synchronous resets see
clock edges, and the cfg root gate is held open in the same way during the
cfg reset. Every branch, free ones included, has its gate, so capture gives
each exactly two pulses. :doc:`clocking` (What runs at idle) lists when each
gate opens.

Modes
~~~~~

========= =========== ========= ==========================================================
mode      test_mode   scan_en   timed clocks
========= =========== ========= ==========================================================
func      0           0         sys_clk, line_clk, cfg_clk
shift     1           1         scan_clk on every register
capture   1           0         sys_clk and line_clk at their periods through the
                                controllers, scan_clk on the cfg registers
========= =========== ========= ==========================================================

There are 8 scan chains, each inside one clock domain so that no lockup latch
is needed: 6 on sys_clk, 1 on line_clk and 1 on cfg_clk. No chain ends on the
first stage of a synchronizer. The cfg divider and the controllers' pulse
registers are not scanned, because they generate the clocks that the scanned
registers capture with.

Resets
------

``sys_rst_n``, ``line_rst_n`` and ``cfg_rst_n`` are each asserted
asynchronously and released through a ``rst_sync`` in their own domain. In
``test_mode`` the synchronizers are bypassed. sys registers that drive an SRAM
input, or that cfg_clk logic reads, use the synchronous copy ``srst_n``,
because an asynchronous change beside a running macro clock or under a cfg
sampling edge is not allowed. No port accepts a transfer while the logic behind
it is in reset (``tm_ready``, ``usr_rpt_ready`` and the AXI ready signals are
0), and :doc:`interface` (Resets at the ports) gives the first edge on which
each port can take a transfer after release.

The table says what a reset of one domain alone does, and :doc:`clocking`
gives the release timing of every reset. The SRAM contents are never cleared
by a reset.

============ =================================================================
reset alone  effect
============ =================================================================
sys          Frame timer, DBA, builder, staging and framer restart. Staged
             SDUs and both maps are discarded (``map_valid`` is cleared), and
             the report FIFO is emptied. A pending table access completes at
             once with SLVERR, and a pending fixed-schedule commit is
             cancelled. The TX FIFO is cleared on both sides, and
             ``phy_if`` drops the words of the unfinished FS frame. The frame
             timer restarts at frame number 0, and STATUS shows fixed half 0.
             cfg registers keep their values, and a PLOAM waiting to be sent
             goes out after the reset. When the release comes in the first
             half of a line frame (``phy_if`` count below 9,704), the frame
             timer starts that frame with its number a few cycles after
             release. The first map is then built for the next line frame,
             and FS frames resume at the first line frame start. After a
             later release the timer waits for the next line frame start, and
             FS frames resume one frame after it.
line         ``phy_if`` restarts its frame count and its word path, and the TX
             FIFO is cleared on both sides. The line frame number keeps its
             value, so the first line frame start after release brings the
             next number and the maps built before the reset stay valid. The
             sys frame timer holds its cycle count at 0 during the reset, so
             the frame under way lasts until that line frame start. The FS
             frame in progress is lost at the PHY, and so is the frame under
             way in the framer. The framer completes that frame without
             writing it and without starting an SDU in it, then builds the
             frame for the first line frame start, and FS frames resume
             there. The SDUs that the framer had put into either frame are
             lost with it, even when the PHY had not begun the framer's
             frame. Those that it had not started, and those accepted after
             release, go out in later frames. The DBA and the tables are not
             disturbed.
cfg          Registers return to their reset values, so ``dba_enable`` and
             ``framer_enable`` are 0, the PLOAM valid bits are 0 and
             ``FRAME_WORDS``, ``GUARD_WORDS``, ``MIN_BURST`` and
             ``fixed_cycle`` return to their defaults. sys sees the reset as a
             synchronized request and drops a pending table request, so no
             stale answer can reach a later transaction. The sys side keeps
             running, publishes empty maps and builds no FS frames until
             software enables the DBA and the framer again.
============ =================================================================

The TX FIFO and the frame crossing are cleared when either sys or line is in
reset, and the side that was not reset resumes at a line frame start. The line
frame number is reset only while ``sys_rst_n`` and ``line_rst_n`` are both low,
as at power-up.

Memories
--------

================================== ================================ ===== =========================================
instance                           macro                            bits  contents
================================== ================================ ===== =========================================
``u_dba/u_desc_ram``               RM_IHPSG13_1P_512x64_c2_bm_bist  64    T-CONT descriptors
``u_dba/u_cred_ram``               RM_IHPSG13_1P_512x64_c2_bm_bist  64    report, running grant, estimate, owner tag
``u_dba/u_fixed_ram``              RM_IHPSG13_1P_512x64_c2_bm_bist  64    fixed windows, two halves of 256
``u_dba/u_hist_ram``               RM_IHPSG13_2P_512x32_c2_bm_bist  32    placed grants of the last two maps
``u_map/u_map_ram0``, ``ram1``     RM_IHPSG13_2P_512x32_c2_bm_bist  32    map, upper and lower allocation words
``u_stage/u_sdu_ram0`` to ``ram3`` RM_IHPSG13_2P_512x32_c2_bm_bist  32    8 KB staging, one 32-bit lane each
================================== ================================ ===== =========================================

Every macro sits behind a wrapper (``sram_sp512x64``, ``sram_tp512x32``) that
ties the delay inputs and BIST inputs and registers the read data in flops
placed at the DOUT pins. An address applied at edge ``k`` gives read data
after edge ``k+1``. The table words are given in :doc:`interface`.

Each map half holds allocation ``k`` in word ``half*256 + k`` of both map
macros, so the framer reads two allocations a cycle through both ports and
the builder writes through port A outside the framer's header read.

Floorplan
---------

The floorplan is derived from the macro sizes, 685.49 x 219.77 um for the
two-port and 784.48 x 191.34 um for the single-port macro. Macros are placed
in R0 or MX only, so that the Metal2 pins on one long edge face a logic
channel. No macro is rotated.

The core width comes from the widest row, two two-port macros with a 40 um
halo between them, a 400 um column inside 40 um halos, and one more two-port
macro. That gives 3 x 685.49 + 40 + 40 + 400 + 40 = 2,576.47 um.

The height is set at RTL freeze so that standard cells plus macros fill 53% of
the core. The macros take 3 x 784.48 x 191.34 + 7 x 685.49 x 219.77 =
1.505 mm2. With the planned 0.625 mm2 of cells the core is
(0.625 + 1.505) / 0.53 = 4.019 mm2, and its height 4.019 mm2 / 2,576.47 um =
1,559.7 um. The macro rows take 191.34 + 3 x 219.77 = 850.65 um, and the two
back-to-back rows are 20 um apart. The remaining 689.1 um go to the two
channels, 320 um for the DBA channel and 369.1 um for the framer channel. With
less cell area the framer channel shrinks first.

.. code-block:: text

       north edge: usr_ pins on x 1,650 to 2,576
     +-------------------------------------------------------------------+ 1,559.7
     | desc_ram R0        | cred_ram R0        | builder, usr_ I/O        |
     +-------------------------------------------------------------------+ 1,368.4
     |            DBA channel: dba_engine, map_builder                   |
     +-------------------------------------------------------------------+ 1,048.4
     | fixed_ram MX       |   logic      |       |   hist_ram MX          |
     +--------------------+--------------+       +------------------------+   828.6
     | sdu_ram2 R0 | sdu_ram3 R0         |column |   map_ram1 R0          |   808.6
  W  +-------------------------------------------------------------------+   588.9  E
 tm_ |  framer channel: staging, packer, header, BIP    tx_fifo, phy_if  | phy_
     +-------------------------------------------------------------------+   219.8
     | sdu_ram0 MX | sdu_ram1 MX         | cfg   |   map_ram0 MX          |
     +-------------------------------------------------------------------+     0
       0         725.5              1,451.0  1,851.0                 2,576.5
       south edge: axi_, scan, clock and reset pins on x 1,451 to 1,851

============== =========== ========= ========= ======================
macro          orientation x (um)    y (um)    pins face
============== =========== ========= ========= ======================
sdu_ram0       MX          0         0         framer channel
sdu_ram1       MX          725.49    0         framer channel
map_ram0       MX          1,890.98  0         framer channel
sdu_ram2       R0          0         588.85    framer channel
sdu_ram3       R0          725.49    588.85    framer channel
map_ram1       R0          1,890.98  588.85    framer channel
fixed_ram      MX          0         857.05    DBA channel
hist_ram       MX          1,890.98  828.62    DBA channel
desc_ram       R0          0         1,368.39  DBA channel
cred_ram       R0          824.48    1,368.39  DBA channel
============== =========== ========= ========= ======================

The coordinates are the lower-left corners in the core. fixed_ram is lower
than hist_ram, so it is raised to put its pin edge on the channel boundary at
1,048.39 um.

The framer channel follows the data. SDUs enter at the west edge, six macros
face the channel from both sides, and the TX FIFO and ``phy_if`` sit at its
east end beside the PHY pins. The DBA channel holds the DBA engine and the
builder between the four DBA macros, with the north pins over its east part.
The 400 um column runs from the south edge to the DBA channel. It holds
``cfg_regs`` at the bottom, the clock controllers and tree roots at
mid-height, and it carries the builder's map writes and the table accesses
between the two channels. Its centre is at x = 1,651 um, 363 um east of the
core centre, because three macros share each framer row. The placer gets soft
blockages in the gaps between macros.

The power grid uses Metal1 rails, Metal5 stripes and TopMetal1 straps. The
Metal5 stripes also cross the SRAMs' Metal4 supply pins. Signals use Metal2 to
Metal5, and TopMetal2 stays empty for the chip. VDDARRAY of the SRAMs joins
VDD.

Clock tree budget
-----------------

The sys_clk pin is on the south edge below the column, and the root sits in
the column at mid-height. The budget for the longest sys branch is:

================================================ ============
part                                             delay (ns)
================================================ ============
pin to root, 0.75 mm                             0.30
scan mux                                         0.25
branch gate and its buffer                       0.45
trunk to the farthest tap, 1.5 mm on Metal4/5    0.45
four tree levels of fanout 8                     0.85
total                                            2.30
with the 5% derate                               2.42
limit                                            3.00
spare                                            0.58
================================================ ============

line_clk and cfg_clk stay local to the east end and the column, well inside
the same 3.0 ns.

Main sizes and margins
----------------------

Cells and area
~~~~~~~~~~~~~~

The plan was about 6,000 flip-flops and 25,000 other cells. A scan flop with
reset (sg13g2_sdfrbpq_1) is 63.5 um2, so the flops would take about 0.38 mm2,
and at an average of 10 um2 the logic 0.25 mm2. Together that is the
0.625 mm2 used for the floorplan above.

The first synthesis of the whole RTL gave 31,214 cells without buffers, with
8,322 flip-flops and 289 clock gates (run record "First synthesis and the
choice of ALLOC_IDS"), so the cell count was on plan. The timing fixes after
the first placement and the owner-tag check against the active windows
brought the trial netlist to 32,709 cells, with 8,637 flip-flops and 288
clock gates (run record "Trial placement 4"). The design therefore has about
2,600 more flip-flops than planned. The largest register groups are the
builder's owner-group buffers (about 960 bits), the TX FIFO (8 x 128 data
bits and flags), the two PLOAM buffers (768 bits), the report FIFO (16 x 33
bits), the builder's member ring (432 bits), the SRAM read registers (416
bits), the window activity register (256 bits) and the framer's 128-bit
pipeline stages. After buffering and timing repair at placement the
standard cells take 0.888 mm2, so the planned 0.625 mm2 is corrected to
0.888 mm2 and the planned 31,000 cells to 32,700. At 53% the core then needs
(0.888 + 1.505) / 0.53 = 4.515 mm2, a height of about 1,752 um at the same
width.

The outline was fixed at RTL freeze (commit a67cf66). Synthesis gives 32,117
cells without buffers, and after placement and repair the standard cells take
0.883 mm2. The core is 464 rows of 3.78 um, 2,576.64 x 1,753.92 um
(4.519 mm2), which puts cells and macros at 52.9%. With margins of 10.08 um at
the sides and 11.34 um at the top and bottom the die is 2,596.8 x 1,776.6 um,
or 4,613,475 um2. The 194 um over the planned height go to the two channels
in the planned ratio of 37 to 32, so the framer channel is 473.6 um high and
the DBA channel 409.6 um.

SRAM read margin
~~~~~~~~~~~~~~~~

At the slow corner the macro's clock to DOUT is 6.65 ns, or 6.98 ns with the
5% derate. From the 8.04 ns period we take 0.24 ns of uncertainty, 0.33 ns
of scan-flop setup at the DOUT slew, and 0.06 ns of derate on the three
unshared tree levels of the macro's branch. That leaves 0.42 ns for the wire
from DOUT to the read register and for skew. So the read registers are placed
at the DOUT pins with no logic in front of them, each macro shares one branch
with its read registers, and the clock script keeps the macro's clock pin
within 0.2 ns of its read registers, early but never late.

Accumulator
~~~~~~~~~~~

The builder's start-time accumulator closes in one cycle: a 16-bit add of
the current burst, a compare with the next window's start, held in a
register, and a select. We budget about 4.5 ns for it: clock to output
0.5 ns, the add 1.9 ns, the compare 1.0 ns, the select 0.35 ns and scan-flop
setup 0.33 ns, plus 5% derate. This leaves about 3.5 ns of the period for wire
and skew. These figures are estimates until synthesis.

Skew
~~~~

Skew within a domain is held to 0.6 ns, macro clock pins included. Because
the column is 363 um east of centre, the trunk to the west end is the longest
run, and the tree balances the west taps with delay at the east taps rather
than by moving the root.

Branch gate enable
~~~~~~~~~~~~~~~~~~

An enable register at the end of the tree launches up to 2.42 ns late, and
its gate sits near the root. From the 8.04 ns period we subtract that
insertion, 0.5 ns of clock to output, about 0.55 ns of gate setup and the
0.24 ns uncertainty, and about 4.3 ns remain for the wire from the register
to the gate. We do not count the gate's own clock delay, so that the figure
holds wherever the gate is. No logic may sit between the enable register and
the gate.

IR drop
~~~~~~~

The limit is 3% per rail, 36 mV at the nominal 1.2 V. The block is one level,
so the whole limit is its own. The IR-drop run feeds VDD and VSS on TopMetal1
where the chip's TopMetal2 straps will cross.

Idle power
~~~~~~~~~~

At idle frames are still sent, but there are no SDUs and every report is
zero. The limit is 18% of full-load standard-cell power. Pass 1 walks only
up to the last fixed entry that can be valid, and pass 2 only up to the last
index that is not clean. When pass 2 finds no estimate above zero, pass 3 is
left out and pass 4 walks only the span of enabled class 1 to 3 indices. The
sequencer sleeps through the cycles saved, so the DBA branch runs about 1,010
of the 15,552 cycles of an idle frame (4,511 with full passes) and the data
it moves is mostly zero. The framer carries idle beats
as a flag, so its 128-bit registers and the staging macros are neither loaded
nor toggled, and the line datapath only expands the flag. What remains at
idle is the free-running branches, the clock trees of the gated branches
while they run, and leakage. The figure is measured from the workload run's
activity in a full-load window and an idle window.

Map deadline
~~~~~~~~~~~~

The limit is 6,000 cycles from the frame start. The slowest table measured
on the RTL (:doc:`dba`, North copy and completion) completes the map 359
cycles before it.

Throughput
~~~~~~~~~~

An FS frame is 135,432 bytes, or 8,464.5 beats of 16 bytes, so it takes 8,465
beats and the last beat holds 8 bytes. At one beat a cycle that is 8,465 of the
frame's 15,552 sys cycles (54%). The header of 256 allocations fills 128 beats
at two allocations a cycle, so the header never slows the beat rate.

On the line side the FS frame fills exactly the PHY's ready slots. After the
frame start there are 3 PSBd words with ``phy_ready`` low, then 627 codewords of
27 ready words and 4 not-ready words. 627 x 27 = 16,929 words of 8 bytes is
135,432 bytes, and 3 + 627 x 31 = 19,440 line cycles is the whole frame.

The TX FIFO holds 16 words. After a gap the PHY takes 27 words in 174 ns,
while the framer supplies 43 words in the same time. The refill is seen by the
read side about 45 ns after a word is taken (two sys and three line
synchronizer stages, and the write), and the PHY takes 7 words in that time,
so 16 words leave room for more than twice the crossing delay.

The throughput run measures ``FIGURE frame_cycles``, the sys cycles from the
first to the last beat of one FS frame at the PHY port, counted inclusively,
with line_clk at twice the sys_clk frequency and ``phy_ready`` high. The
expected figure is 8,465.

References
----------

The fixed schedule follows the deterministic DBA of *Deterministic passive
optical networking*, section 4. The split into demand estimate, assignment and
scheduling, and the estimate that subtracts the grants sent since the report,
follow *Dynamic Bandwidth Allocation in EPON and GPON*, sections 8.5.3.1 to
8.5.3.3.
