Clocks, resets and registers
============================

The block has two fast clocks from outside, sys_clk (124.416 MHz) and line_clk
(155.52 MHz), which are asynchronous to each other. cfg_clk is sys_clk divided
by two inside the block, so the two are related and every path between them
is timed. scan_clk (25 MHz) shifts the scan chains and clocks the cfg
registers in both test modes. All of this sits in ``clk_ctrl`` (instance
``u_clk``), together with every reset synchronizer.

Clock branches
--------------

Each fast domain has one controller (``clk_domain_ctrl``). Its root mux picks
scan_clk in shift and the functional clock otherwise, and one clock gate
(``clk_gate``) per branch follows the mux. The gate's enable comes straight
from a register beside it, with no logic in between, because the enable path
has only about 4.3 ns once the tree is built. The gate's test enable is
``scan_en``, so shift passes every branch.

=============== ========= ======================================================= ===========================
branch          domain    loads                                                   enable register input
=============== ========= ======================================================= ===========================
sys_clk_free    sys_clk   frame timer, TX FIFO write pointer and its               1
                          synchronizers, wake registers of the ports and of
                          table requests, branch enable registers, reset
                          synchronizers
sys_clk_dba     sys_clk   DBA pass pipeline, history macro, map builder           ``dba_clk_en_next``
sys_clk_frm     sys_clk   staging, framer control and datapath, map macros and    ``frm_clk_en_next``
                          their read registers
sys_clk_fifo    sys_clk   TX FIFO write-side storage                              ``fifo_clk_en_next``
sys_clk_tbl     sys_clk   descriptor, credit and fixed-schedule macros with       ``tbl_clk_en_next``
                          their read registers and ports, report FIFO, table
                          arbiter
line_clk_free   line_clk  ``phy_if`` frame count and control, FIFO read pointer,  1
                          reset synchronizers
line_clk_dp     line_clk  TX FIFO read data, line datapath                        ``line_dp_clk_en_next``
cfg_clk_root    cfg_clk   cfg reset synchronizers, AXI wake registers, the cfg    not gated
                          gate's enable register, ``cfg_clk_out``
cfg_clk         cfg_clk   the rest of ``cfg_regs``, behind the cfg root gate      ``cfg_clk_en_next``
=============== ========= ======================================================= ===========================

The sys gates are ``u_clk.u_sys_ctrl.g_branch[0]`` to ``[4]`` in the order of
the table, and the line gates ``u_clk.u_line_ctrl.g_branch[0]`` and ``[1]``.
The two free branches have a gate too, with the functional enable tied to 1,
so that in capture they get exactly the two pulses like every other branch.
The cfg root gate (``u_clk.u_cfg_gate``) follows the cfg mux. Its test enable
is ``test_mode``, so it is open in both test modes.

A unit asks for its branch one cycle ahead. When ``*_clk_en_next`` is 1 in
cycle ``t``, the enable register is 1 in cycle ``t+1``, the gate's latch opens
in the low phase of that cycle, and the branch gets the rising edge that ends
cycle ``t+1``. So the registers on the branch load the values that their logic
computed in cycle ``t+1``, exactly as if they were on the free branch.

::

   sys_clk            _/-\_/-\_/-\_/-\_/-\_
   edge                 k   k+1 k+2 k+3
   dba_clk_en_next    ___/---\_____________     cycle t
   enable register    _______/---\_________     cycle t+1
   sys_clk_dba        ___________/-\_______     edge k+2 only

The four gated sys branches stay open while ``sys_srst_n`` is low, whatever
their units ask, so that the registers with a synchronous reset on those
branches see clock edges during a reset. The cfg root gate stays open in the
same way while ``cfg_rst_n_s`` or ``cfg_srst_n`` is low.

The DBA engine asks for its branch from the cycle after a frame start until
the DBA window closes. Its pass sequencer sleeps after a shortened pass 1
until the cycle in which pass 2 is due, and after shortened later passes until
the cycle in which full passes would end, and the DBA and tables branches are
closed meanwhile. A pass timer on ``sys_clk_free`` then asks for the two edges
that wake the sequencer (see Pass spans and Quiet maps in the DBA engine and
map builder document). Its request is one term of
``dba_clk_en_next``, so it still reaches the gate through the enable register.

What runs at idle
~~~~~~~~~~~~~~~~~

In an idle frame (frames sent, no SDUs, reports zero) only the two free
branches and ``cfg_clk_root`` get every edge, so they hold as little as
possible. ``sys_clk_free`` keeps the frame timer, the TX FIFO's write pointer
and the synchronizers of the read pointer, one wake register per port and
per request from cfg, the enable registers and the reset synchronizers, about
300 registers placed as one cluster beside the sys controller. Every other
unit asks for its branch one cycle ahead, from its own held state and from
these free registers.

The tables branch carries the three single-port DBA macros, their read
registers and ports, the report FIFO and the table arbiter. It is open while
the pass pipeline or the builder reads or writes those tables, while the
report FIFO holds an entry, while a report waits at the port (a free register
that samples ``usr_rpt_valid``), while a table request or its answer is
pending, and while the sys reset or its synchronous clear is active. The
history macro stays with the passes on ``sys_clk_dba``.

The cfg root gate is open while an AXI transaction, a table request or its
answer is pending, while a PLOAM buffer is marked valid (the framer clears the
bit from sys, so cfg must see edges until it does), while a fixed-schedule
commit is pending, while the cfg reset or its synchronous clear is active, and
whenever ``test_mode`` is 1. Three free registers on ``cfg_clk_root`` sample
``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` and open it.
``cfg_clk_out`` leaves before the gate and never stops.

A port's ready is 0 while the branch behind it is closed, so an access never
meets a register that gets no edge. The cost is a short wait on the first
transfer after a quiet spell:

====================== ================= ====================================================
port                   branch            when valid rises in cycle ``c`` with the branch
                                         closed
====================== ================= ====================================================
``usr_rpt_``           ``sys_clk_tbl``   ``usr_rpt_ready`` is 0 in ``c`` and ``c+1``, then
                                         follows the report FIFO
``axi_aw``, ``axi_w``, ``cfg_clk``       the ready is 0 in ``c`` and ``c+1``, then follows
``axi_ar``                               the channel's own rule
``tm_``                ``sys_clk_frm``   ``tm_ready`` rises only after ``tm_valid`` has been
                                         seen (see the framer document)
====================== ================= ====================================================

After a reset, a closed gate would make the first access wait in the same
way, although a port may take a transfer as soon as its logic leaves reset
(:doc:`interface`, Resets at the ports). The gate in front of each port's
logic (the tables branch for ``usr_rpt_``, the cfg root gate for ``axi_``,
``sys_clk_frm`` for ``tm_``) therefore stays open after the synchronous
clear of its domain ends, until that port's valid inputs have been 0 for four
consecutive cycles of its clock, counted from the first cycle after the
clear. Only later transfers can meet a closed gate.

Behind the branch gates, synthesis puts a leaf clock gate (``sg13g2_slgcp_1``)
in front of every group of at least four registers that share a load enable,
so a register that loads only with valid data gets no edge in between. Yosys
does this only where the enable takes priority over a synchronous reset. A
register with a synchronous reset that holds its value therefore has the reset
in its enable:

::

   always_ff @(posedge clk) begin
     if (!srst_n || load) begin
       if (!srst_n) begin
         address <= '0;
       end else begin
         address <= next_address;
       end
     end
   end

Written the usual way, with the reset first and the enable below it, the same
register is clocked on every edge.

The divider is one register on the functional sys_clk, ahead of the scan mux,
toggling on every edge. Its output drives only the cfg mux, which selects
scan_clk when ``test_mode`` is 1. The constraints create cfg_clk on that mux,
and ``cfg_clk_out`` is the mux's output net (``cfg_clk_root``), ahead of the
cfg root gate, so an AXI master on ``cfg_clk_out`` sees the clock that our
registers use and never sees it stop. The divider has its own reset synchronizer,
whose input is low only while all three reset pins are low. A reset of one
domain alone therefore never stops cfg_clk.

Clock tree
----------

The clock tree is built by our own scripts in the flow's clock-tree stage
(``flow/scripts/cts_setup.tcl`` with ``clock_tree_trunk.tcl`` before the
tree, ``cts_repair.tcl`` with ``clock_tree_balance.tcl`` after it). Each
clock pin gets an ``sg13g2_buf_16`` beside the pad, so the run of about
0.63 mm (sys_clk) or 0.93 mm (line_clk) to the controllers in the column is
driven hard. The branch gates, the cfg mux and the cfg root gate sit
together at the root. The sys root mux drives one buffer among its five
branch gates, which drives them, since the mux alone gave their clock pins
0.267 ns of slew at the slow corner over the 198 um that the crowded root
spreads them (route 17). Behind each gate a root buffer starts a trunk of
``sg13g2_buf_16`` repeaters at most 700 um apart, where the branch's
registers are spread; long runs split two ways, and near the end a repeater
fans out to groups of up to eight nearby loads. The trunk ends at taps
(``sg13g2_buf_8``), each serving at most 64 registers within 400 um (half
perimeter). The unit clock gates from synthesis and each SRAM's clock pins
hang on the trunk directly, because a gate's own tree is the deepest part of
the domain and a macro must be early. A branch whose registers sit close to
the root (the free sys cluster, the cfg front end on ``cfg_clk_root``) gets a
root buffer and one or two taps. Below the taps and the unit gates the
flow's builder makes the leaf trees, in clusters of at most 8 sinks within
80 um, the Liberty fanout limit. The builder gives every leaf buffer
``sg13g2_buf_16``. In the free sys and free line branches, which get every
edge at idle, those buffers are sized down before the balancing, to
``sg13g2_buf_2`` up to 0.03 pF of pins and estimated wire and to
``sg13g2_buf_4`` above that. The rest of the trees that run on every edge
(the free sys cluster, the free line branch, the cfg front end on
``cfg_clk_root`` and the controller registers) are sized to their loads in
the same way: each root buffer, trunk repeater, tap, fanout buffer and line
port buffer there becomes the smallest of ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_buf_8`` rated for its load (0.03, 0.08 and
0.16 pF), or stays ``sg13g2_buf_16``. The limit of ``sg13g2_buf_2`` was
0.04 pF up to route 17, whose extraction had up to 0.190 ns of slew at the
slow corner behind it. These branches arrive early and are
delayed to their domain's latest group anyway, so the balancing, which runs
after the sizing, only needs less delay in front of them. The sys port
buffers keep ``sg13g2_buf_16``, because every sys group is behind them.
The leaf trees below the DBA and tables taps run for the passes
at idle and arrive 0.3 to 0.9 ns before the latest groups, so each of their
buffers is sized to its load: ``sg13g2_buf_4`` up to 0.05 pF of pins and
estimated wire, ``sg13g2_buf_8`` up to 0.10 pF. A DBA or tables trunk
repeater becomes ``sg13g2_buf_8`` where every group below it keeps 0.15 ns to
the latest sys group, plus 0.12 ns for each sized repeater above it. The
trees behind the unit clock gates keep ``sg13g2_buf_16``, because the latest
groups of sys_clk are among them, and the cfg root gate sits beside the cfg
mux with no buffer in front of it. Sinks more than 250 um from their leaf buffer are moved to a copy
of that buffer, placed among them and fed from the same input (route 7 had a
cfg register 357 um from its buffer, with 161 ps of clock-pin slew at the
typical corner against 150), and the ECO stage puts a buffer beside any
register clock pin whose extracted slew is over 0.16 ns at the slow corner
(``flow/scripts/eco_slew.tcl``). The trunk repeaters and taps are placed
outside the macro halos, and the global router keeps the clock nets that
drive no register directly on Metal4 and Metal5.

After the tree, delay buffers (``sg13g2_buf_2``, about 0.12 ns each in
front of a gate, tap or macro and 0.14 ns in front of a root or trunk buffer
at the slow corner) go only where a check needs them:

======================================== =============================================
delay                                    check that needs it
======================================== =============================================
every group's earliest arrival within    skew of 0.6 ns in each domain, with 0.16 ns
0.44 ns of its domain's latest, never    kept for a group's last step and for the
past that latest                         estimates
each SRAM 0.1 ns ahead of the earliest   the SRAM read margin (early, never late)
of its read registers
the divider, while cfg arrives before    the timed paths between sys and cfg
sys
``cfg_clk_out`` at the mean arrival of   the AXI port budgets
the cfg registers
the scan inputs of the cfg and line      hold in shift from cfg and line into sys,
root muxes                               and the east ports' budgets under scan_clk
======================================== =============================================

A delay that every group below a root or trunk buffer needs is put once in
front of that buffer, so a branch near the root is brought up to its
domain's insertion by one chain at its root rather than by delay cells at its
leaves. Before any delay goes in, the latest sys and cfg groups are moved
up the trunk, each to the nearest trunk net above it with fewer than 8 loads.
Every group within half a delay step of its domain's latest moves in the same
round, because moving only the latest of several tied groups makes no domain
earlier. A move is kept only if the group and its domain's latest arrival both
get earlier. Up to
five passes are then run on a legalized placement, because a chain of delay
buffers that is dropped on one spot spreads out when it is legalized. The
targets stay at the first pass's latest arrivals, so a chain that comes out
slower than planned does not raise them. The tree cells stay locked from the
last pass to the end of the repair, so that the repair's legalization cannot
move a chain, and are locked again before the global route and kept so
through every later stage, so that no legalization after a repair moves a
tree cell and reroutes its trunk net; the ECO stage's clock step places
again only the cells that it moves, resizes or removes. The balancing reads the slow corner's late arrival at each
clock pin and takes 0.95/1.05 of it as the early one, which is how
``scripts/clock_skew.tcl`` derates; in the flow's two-corner session the
early arrivals that the timer gives come from the fast corner, and those of a
generated clock mix the corners. The branch enable registers are
delayed to the leaf arrival like any other register, which is what the
enable budget above assumes. line_clk is asynchronous to sys_clk in function
and capture, and its crossings are bounded without clock latency, so its
tree follows only its own latest arrival (about 2.0 ns on route 11) and is
no longer brought up to the sys tree. In shift every register runs on
scan_clk, so the line mux's scan input gets the delay that the line tree
lacks there.

On the trees that get every edge (the free sys cluster, the free line
branch, the cfg front end, the controller registers and ``cfg_clk_out``)
the delay chains are built from delay cells (``sg13g2_dlygate4sd3_1``, 0.54 to
0.73 ns at the slow corner with 1.47 fF of input), and ``sg13g2_buf_2`` only
makes up the rest. One delay cell replaces about five delay buffers and
switches far less capacitance. Inside a chain a delay cell takes about
0.61 ns, so each is planned at 0.66 ns with the derate. The first pass
rounds a chain to the nearest whole cell, as far as its groups have room
before the latest group, and the later passes add buffers where it came out
short. The delay cell and ``sg13g2_buf_2`` both take about 0.45 times their
slow-corner delay at the fast corner, so such a chain stays balanced there
too. Chains in the gated branches stay ``sg13g2_buf_2``.

The divider is the exception. cfg_clk is counted from the sys_clk pin, so the
cfg registers see the divider's own clock arrival, its clock-to-output time
(0.46 ns), the cfg mux and the cfg tree, which with its unit gates is as deep
as a sys branch. Moving the divider from about 0.5 ns to the sys leaf arrival
would put the cfg registers near 5.1 ns, over the 3.0 ns limit and 2.3 ns
after the sys registers that they exchange data with. We therefore clock the
divider and its reset synchronizer at the port side of the controller (about
0.5 ns), and the balancing lines the cfg registers up with the sys registers
instead. These three registers exchange no data with the other sys
registers, so ``scripts/clock_skew.tcl`` keeps them out of the sys_clk skew
and lists their arrivals on their own, after it has checked that their
outputs reach only the cfg mux and the divider's reset. Note that the script
applies the 5% derates to the whole path, so about 0.27 ns of every skew
figure below is derate on the shared part of the tree.

The trees of the second freeze are measured in ``runs/route-11.rst``. The
rest of this section describes the trees of the first freeze, whose balance
brought every group to the latest of its domain and line up to sys.

The table gives the tree of route 6 (RTL of 4107b9b) on the clock-tree
database, at the slow corner with 5% derates and placement parasitics, as
``scripts/clock_skew.tcl`` measures it. The same script on the routed layout
with its extracted parasitics gives the figures in the README.

========= ============== ========= =========================================
clock     insertion (ns) skew (ns) latest group
========= ============== ========= =========================================
sys_clk   3.12           0.57      every sys group is delayed to 3.12 ns
line_clk  3.04           0.37      brought up to the sys tree
cfg_clk   3.07           0.44      cfg registers of the PLOAM buffers
========= ============== ========= =========================================

All three miss the 3.0 ns insertion target, while the skew meets 0.6 ns in
each domain. The balancing brings every group up to the latest of its domain,
so the deepest few groups set the insertion of all; feeding those from their
own trunk buffers, rather than delaying everything else, is the next step.
The divider and its reset synchronizer, now at the root, arrive at 0.41 to
0.45 ns. Every SRAM read port is clocked 0.003 to 0.086 ns ahead of its read
registers (both at their late arrival), so none is late on this database.

Extracted, the same tree spreads further: the late arrivals of sys_clk span
0.73 ns instead of 0.30, the sys skew is 0.96 ns and the credit SRAM is
clocked 0.24 ns after its read registers. Up to route 8 the flow estimated
Metal5 at 0.086 fF/um, where the extraction gives 0.16, and clock wires
before routing at 2.49 ohm/um, where the trunk's long runs have 1.6. Route 9
estimates both from a fit to the extraction, and its balancing ends at
2.90 ns instead of 3.15 with 2,208 delay buffers instead of 2,627.
Extracted, route 9 eco2 has 2.98 ns of sys insertion and 0.82 ns of sys skew.
Its late arrivals still spread over 0.59 ns, so the balancing still
misjudges part of the tree. Route 9 patch has the same tree; with
sign-off's extraction at the slow corner (which ``make
check-clock-skew-final`` reads from this commit on, in place of the flow's
own extraction at nominal capacitance) it has 3.063 ns of sys insertion,
3.249 ns of cfg insertion and 0.835 ns of sys skew. Sink by sink, the
extracted late arrival differs from the tree database's, with the flow's
fitted estimates, by -0.189 to +0.032 ns (5th to 95th percentile), and on
those estimates the built tree reads 0.559 ns of sys skew. The balance is
made on the estimates, so the sinks' different errors become skew. The
global route's estimate follows the extraction more closely
(``runs/clock-estimates.rst``). That analysis took the controller registers
for a group without a chain, though their 20 delay buffers stand in front of
their root buffer, and so put a floor of 3.04 ns under the insertion that is
not there.

The ECO stage therefore balances the tree again on sign-off's extraction of
the first routed layout (``flow/scripts/eco_clock.tcl``), before its timing
repair. Routing the whole design again moves a sink's extracted arrival by
less than 0.02 ns (5th to 95th percentile, route 9 against route 9 patch), so
an extracted balance holds through the second routing. The script finds the
groups again from the netlist (each load of the port runs, root and trunk
buffers, through its chain of delay buffers) and computes the latest arrival
each domain could have with no delay buffers at all: 2.795 ns for sys_clk
on route 9, set by a DBA gate group. Every group is brought to that target.
Chain buffers come out where a group is late, ``sg13g2_buf_2`` go in where it
is early (0.10 ns each in front of a gate), and an ``sg13g2_buf_4`` in place
of a chain's ``sg13g2_buf_2`` adds 0.025 ns, which gives the fine step. Each
macro is aimed 0.1 ns ahead of the earliest of its read registers after their
moves and is never planned behind them, ``cfg_clk_out`` follows the cfg
registers' mean, and the cfg mux's scan input is set as in the tree stage.
Before that, the divider's feedback inverter, which route 9 placed 300 um
from the divider, is put behind a buffer beside it. The divider's output net
then reaches only the cfg mux, and cfg_clk leaves the mux 0.43 ns earlier.

On route 9 the script changed 437 groups (203 delay buffers added, 127 taken
out, 601 made larger). Route 9 eco3 patch, the layout that sign-off reads,
then measures as follows with sign-off's slow extraction
(``make check-clock-skew-final``):

========= ============== ========= ============================================
clock     insertion (ns) skew (ns) route 9 patch, before (insertion / skew)
========= ============== ========= ============================================
sys_clk   2.928          0.544     3.063 / 0.835
line_clk  2.853          0.392     2.874 / 0.394
cfg_clk   2.929          0.570     3.249 / 0.529
========= ============== ========= ============================================

Every SRAM read port is clocked 0.062 to 0.124 ns ahead of its read
registers; on route 9 patch the credit SRAM was 0.228 ns late. About 0.42 ns
of the sys skew is the spread inside the largest gated group (282 registers
under one clock gate, 5% derates included), which no balancing of whole
groups can remove. The tree database itself, before this stage, still reads
3.140 ns of cfg insertion and three macros up to 0.028 ns late on the flow's
estimates (``make check-clock-skew``).

Route 18's tree stage estimated sys_clk at 2.905 ns, but sign-off's
extraction of its base layout put the framer branch, the free cluster and
the whole cfg tree 0.24 to 0.30 ns later than that estimate, while the DBA
and tables branches came within 0.03 ns of it. The delay buffers in front of
the framer branch's root and trunk buffers had been chosen on the estimate,
and the ECO stage of that run left such shared chains as they were: it
brought every sys group up to 3.211 ns, over the 3.0 ns limit, although the
sys groups could reach 2.863 ns without their delay buffers. The cfg tree
itself reached 3.03 ns there, and 0.17 ns of delay stood in front of the
divider. Since d312fad the ECO stage does more, in this order:

* A root buffer that a branch gate drives alone moves beside the gate when
  it stands 20 um or more from it. The cfg root buffer was 92 um from the cfg
  root gate, whose ``sg13g2_slgcp_1`` took 0.385 ns to drive it.
* A root or trunk buffer above a group later than the goal is sized again
  for its extracted load, by the same table (``CLOCK_IDLE_SIZES``) that the
  tree stage applies to the placement estimate. On route 19 the sys root
  buffer in front of the branch gates, an ``sg13g2_buf_4`` for up to
  0.08 pF, drove 0.064 pF by the estimate and 0.083 pF extracted, and the
  cfg front end's root buffer drove 0.313 pF as an ``sg13g2_buf_8``.
* A group later than the goal whose sinks, eight at most, hang on two
  levels of leaf buffers loses the lower level, and the upper buffer drives
  them itself (the latest cfg group took 0.33 ns in two levels of
  ``sg13g2_buf_16`` for eight registers).
* Each domain's target is its goal (``ECO_CLOCK_GOAL``, 2.85 ns), or, if that
  is later, the latest arrival that its groups could reach with every
  removable delay buffer out, their own and those of the shared chains above
  them. It is never later than ``ECO_CLOCK_LIMIT`` (2.90 ns). A group that
  cannot come back to the limit stays late by itself and does not raise the
  others.
* A group later than its target loses the fewest chain buffers that bring it
  to the target, as long as its earliest sink stays inside the skew window.
* The shared chains, in front of a root or trunk buffer, a branch gate, a
  root mux or the divider, are trimmed from the top down: balancing buffers
  come out from the bottom of a chain until every group below it, with its
  own chain out, is back at its target. Delay cells stay.
* A group with a macro's read registers keeps ``CLOCK_MACRO_LEAD`` more
  inside the skew window, so that the macro, that far ahead of them, is
  inside it too.
* Two rounds of balancing: the second corrects the first on the estimate of
  the nets that it changed. In front of a tap buffer a new ``sg13g2_buf_2``
  took 0.15 to 0.25 ns where the plan counted 0.10.

The patch stage (89bc86f) then trims what the extraction of the ECO layout
still shows (``flow/scripts/patch_clock.tcl``): a macro that is its
domain's earliest clock pin, with the skew over 0.57 ns on the trim's own
measure, gets one new balancing buffer in front of its macro buffer, then
smaller cells, while it stays 0.02 ns ahead of its read registers.

Route 18 eco2 patch (RTL 7badc88, flow e973a99), the layout of record, then
measures as follows with sign-off's slow extraction (``make
check-clock-skew-final``, ``runs/route-18-eco2.rst``):

========= ============== ========= ============================================
clock     insertion (ns) skew (ns) route 18 patch, before (insertion / skew)
========= ============== ========= ============================================
sys_clk   2.930          0.585     3.188 / 0.626
line_clk  1.969          0.482     1.953 / 0.437
cfg_clk   2.920          0.491     3.336 / 0.614
========= ============== ========= ============================================

In shift scan_clk enters the cfg mux directly and skips the divider, whose
clock-to-output the cfg arrival includes in function. The balancing
therefore delays the cfg mux's scan input until cfg trails sys under
scan_clk by as much as it does in function (0.88 ns, 8 delay buffers on
route 6). Route 4, without this, missed hold in shift by 0.32 ns on every
path from cfg into sys.

Resets
------

Every reset pin reaches only the first stages of synchronizer chains. Each
reset is asserted as soon as its pin falls (or, for the synchronous ones, two
edges later) and released on a clock edge of the domain that uses it. In
``test_mode`` the ``rst_sync`` wrappers pass their input straight through, so
the tester controls every asynchronous reset from the pins.

===================== =========== ========================= ============================ ==========================
reset                 domain      low while                 asserted                     released
===================== =========== ========================= ============================ ==========================
``sys_rst_n_s``       sys_clk     ``sys_rst_n``             at once                      2nd sys edge after the pin
``sys_srst_n``        sys_clk     ``sys_rst_n_s``           2 sys edges later            4th sys edge after the pin
``line_rst_n_s``      line_clk    ``line_rst_n``            at once                      2nd line edge after the pin
``line_number_rst_n`` line_clk    ``sys_rst_n`` and         at once                      2nd line edge after either
                                  ``line_rst_n``                                         pin is high
``cfg_rst_n_s``       cfg_clk     ``cfg_rst_n``             at once                      2nd cfg edge after the pin
``cfg_srst_n``        cfg_clk     ``cfg_rst_n_s``           2 cfg edges later            4th cfg edge after the pin
``xfer_sys_rst_n``    sys_clk     ``sys_rst_n`` or          at once                      2nd sys edge after both
                                  ``line_rst_n``                                         pins are high
``xfer_line_rst_n``   line_clk    ``sys_rst_n`` or          at once                      2nd line edge after both
                                  ``line_rst_n``                                         pins are high
``cfg_rst_sys_n``     sys_clk     ``cfg_rst_n_s`` or        2 sys edges later            2 sys edges after
                                  ``cfg_srst_n``                                         ``cfg_srst_n``
===================== =========== ========================= ============================ ==========================

The asynchronous resets (``*_rst_n_s``, ``xfer_*``) clear control state.
``line_number_rst_n`` clears only the line frame number and toggle in
``phy_if``, so the numbering runs on through a reset of sys or line alone. The
synchronous ones (``sys_srst_n``, ``cfg_srst_n``) clear every register that
drives an SRAM input or that the other side of the sys and cfg pair samples.
Such a register then changes only on a clock edge.

``cfg_rst_sys_n`` tells the sys side that cfg is in reset. It stays low until
two sys edges after ``cfg_srst_n`` is released, so it covers every cycle in
which a cfg register that sys reads can still hold a stale value. This matters
when all three pins were low together. cfg_clk is then stopped, and the
synchronous cfg reset only takes effect once cfg_clk runs again.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

**sys reset.** ``sys_rst_n_s``, ``sys_srst_n`` and both ``xfer_*`` resets are
asserted. The DBA engine, map builder, staging and framer return to idle,
``map_valid`` is cleared, and the frame timer restarts at frame number 0 and
cycle 0. If the line frame under way is still in its first half at release,
the timer starts it with its number a few cycles later, so the DBA builds the
map for the next line frame at once. The TX FIFO is flushed on both sides and ``phy_if`` drops the frame in
progress, then restarts with the next FS frame at a frame start. ``tm_ready``
and ``usr_rpt_ready`` are 0 and ``usr_alloc_valid`` is 0. cfg_clk keeps
running and every cfg register keeps its value. A table access that is
pending answers SLVERR at once, and one that arrives during the reset answers
SLVERR without reaching the sys side. A pending fixed-schedule commit is
cancelled (FIXED_CTRL [8] reads 0), and STATUS shows half 0 and frame number 0.
The PLOAM valid bits are kept, so a message waiting to be sent goes out after
the reset. :doc:`interface` (Resets at the ports) gives the edges on which the
first report and the first SDU beat can be taken after release.

**line reset.** ``line_rst_n_s`` and both ``xfer_*`` resets are asserted.
``phy_if`` restarts its frame count and ``phy_valid`` is 0, and it keeps the
line frame number. The TX FIFO is flushed on both sides, and the framer
discards the rest of the frame under way. The frame timer holds
``frame_cycle`` at 0 while ``xfer_sys_rst_n`` is low and gives no frame start,
so its frame lasts until the first line start after the reset. That start
brings the next number. The DBA, the builder and cfg are not affected.

**cfg reset.** ``cfg_rst_n_s`` clears the AXI channels at once. The ready
outputs fall with it and stay 0 until ``cfg_srst_n`` is released
(:doc:`interface`, Resets at the ports), because a write accepted earlier
would be undone by the synchronous reset. Every register then returns to
its reset value, including CTRL, so the DBA and the framer are disabled
until software enables them again. The PLOAM valid bits are cleared, and
the PLOAM message words keep their contents. The table request toggle is set
equal to the answer toggle, which withdraws any request in flight, and
``cfg_rst_sys_n`` makes the sys side drop it without an answer.

Synchronous reset at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An asynchronous reset clears its registers as soon as the pin falls, at any
point of the clock period. That is what we want for control state, but not
for a register that drives an SRAM input. The macro clocks keep running
through a sys reset, and an enable or address that changes beside a macro
clock edge can corrupt a word of a table that software loaded. The same holds
for a sys register that a cfg_clk register samples, because cfg_clk keeps
running as well. Timing analysis only covers launches from a clock edge, and
RTL simulation shows a clean change, so neither of them finds this case.

Every register whose output reaches an SRAM input (enable, write, read,
address, data or bit mask) through logic alone must therefore have no
asynchronous set or reset, and neither may a sys register that a cfg_clk
register samples. These registers are cleared by ``sys_srst_n`` (or
``cfg_srst_n`` on the cfg side) as a synchronous reset, so they change only on
a clock edge. Note that ``xfer_sys_rst_n`` is asynchronous too, and a line
reset alone asserts it. It reaches the framer's read enables through the TX
FIFO's ``wr_ready``, so the FIFO's write side takes it through a ``sync_2ff``
and clears synchronously (see TX FIFO in the framer document). A synchronizer
output should not reach an SRAM input without a register in between.

``scripts/check_sram_resets.py`` holds the netlist to this rule. It reads the
database of synthesis or of any later stage and traces every SRAM input,
except the clocks, the tied ``*_DLY`` pins and the BIST pins, back through
combinational cells to the registers that drive it. Each of them must have
``RESET_B`` (and ``SET_B`` where present) tied high. The check then traces
the data pins of the cfg_clk registers, and the enables of the clock gates in
front of them, back to the registers on the sys branches, which must meet the
same condition. It finds the clock of a register by following its clock pin
back through buffers and clock gates to ``clk_ctrl``.

``make check-sram-resets`` runs it on the synthesized netlist.
``make check-sram-resets-bad`` runs it twice, having first moved the reset
of ``u_framer.read_ptr[0]`` (behind the staging macros' read address), then
that of ``u_dba.u_ports.cred_enable`` (behind the credit macro's enable), to
``sys_rst_n_s`` in memory. It passes only when each run reports that register
and exits with 1.

====== ===============================================================
status result
====== ===============================================================
0      ``SRAM_RESETS PASS``
1      ``SRAM_RESETS FAIL`` with one line for each register in error
2      ``SRAM_RESETS NOT RUN``, for example no SRAM, an undriven net or
       a clock that does not trace back to ``clk_ctrl``
====== ===============================================================

Test modes
----------

================ =========== ========= =====================================================
mode             test_mode   scan_en   clocks
================ =========== ========= =====================================================
functional       0           0         sys_clk, line_clk, cfg_clk from the divider
shift            1           1         scan_clk on every branch and on cfg_clk
capture          1           0         two sys_clk or line_clk pulses per enabled domain,
                                       scan_clk on cfg_clk
================ =========== ========= =====================================================

The capture enable of each domain is a bit of TEST_CTRL (bit 0 for sys, bit 1
for line). It is an ordinary scan flop on the cfg chain, loaded by the last
shift, and software can also write it. In functional mode ``test_mode`` masks
it.

The pulse logic runs on the functional clock of its domain. A two-stage
synchronizer samples ``scan_en``, and a two-bit counter counts the edges after
the synchronized ``scan_en`` has fallen. The root mux returns to the
functional clock only after that synchronizer output has fallen, two edges
after ``scan_en``. By then every gate has closed, because its test enable fell
with ``scan_en``. If the mux switched together with the test enable, a
functional clock that was high at that moment could pass a runt edge. The
enable registers open for the counter values 0 and 1, so the branch gets the
rising edges E4 (launch) and E5 (capture), one functional period apart.

::

   scan_en         ---________________________________________-------------
   scan_clk        /\__________________________________________/-\_/-\_/-\_
   functional clk  _/-\_/-\_/-\_/-\_/-\_/-\_/-\_/-\_/-\_/-\_/-\_/-\_/-\_/-\
                        E1  E2  E3  E4  E5  E6  E7  E8
   scan_en sync    ----------________________________________________------
   root mux        scan_clk  | functional clock               | scan_clk
   pulse_count           0   0   1   2   3   3   3   3
   enable register ______________--------__________________________________
   every branch    _________________/-\_/-\____________________/-\_/-\_/-\_

A domain whose capture bit is 0 gets no edge at all between the two shifts.
scan_clk must be low while ``scan_en`` falls and while it rises. The cfg
registers take their capture edge from scan_clk between the two, after the
fast pulses, and that edge reaches no sys or line branch because both root
muxes then select the functional clocks.

These registers are left out of the scan chains, because they must keep their
state through shift. Their instance names under ``u_clk`` contain ``pulse`` or
``div``:

=============================================== ==============================================
registers                                       reason
=============================================== ==============================================
``u_sys_ctrl.u_scan_en_pulse_sync``,            ``scan_en`` synchronizer of the capture window,
``u_line_ctrl.u_scan_en_pulse_sync``            on the functional clock
``u_sys_ctrl.pulse_count``,                     capture edge counters
``u_line_ctrl.pulse_count``
``u_sys_ctrl.pulse_enable``,                    branch gate enables, which shift data would
``u_line_ctrl.pulse_enable``                    open at the start of capture
``divider``, ``u_divider_rst``                  cfg_clk divider and its reset synchronizer,
                                                on the functional sys_clk
=============================================== ==============================================

Frame timer
-----------

``frame_timer`` runs on sys_clk_free. It synchronizes ``line_frame_toggle``
with ``sync_2ff``, and when the synchronized toggle changes it samples
``line_frame_number``, which ``phy_if`` holds for the whole frame. In the next
cycle it starts that frame: ``frame_start`` is 1 for one cycle, with
``frame_number`` set to the sampled number and ``frame_cycle`` at 0. Without
a line start the timer wraps once after cycle 15,551, gives ``frame_start``
and counts the number on. It then holds ``frame_cycle`` at 15,551 until the
line start, however long late pulses hold the line frame. A second wrap would
start a frame that the line never has, and the next line start would take
the number back, so two maps would be built and sent north under one number.

Because sys_clk and line_clk drift slowly against each other, our own wrap
can come a few cycles before the line start of the same frame. A line start
that brings the number already shown therefore sets ``frame_cycle`` back to 0
and gives no second ``frame_start``. Units must start frame work on
``frame_start``, and never on ``frame_cycle`` being 0.

The synchronizer, the edge detector and ``frame_cycle`` are cleared by
``xfer_sys_rst_n``. After that reset the timer takes the first synchronized
toggle as its reference, so the toggle that ``phy_if`` kept gives no edge.
It also synchronizes ``line_frame_fresh``. If that level is 1 when the
synchronizers first hold valid data, the frame under way is in its first half,
so the timer samples the number and starts that frame as if its line start had
just arrived. After a line reset this brings the number already shown and only
sets ``frame_cycle`` to 0. After a sys reset it starts the line's frame. With
the pulses on time at least 9,720 line cycles, and with them the map deadline,
then remain before the next line start.

The timer also synchronizes ``line_frame_open`` and ``line_first_taken``
from ``phy_if`` (:doc:`framer`, PHY interface). They change one line cycle
after the toggle, so their synchronized values belong to the new frame from
the sys edge after the line start is seen. The timer takes them with the
low four bits of the line frame number one edge later, and shows the three
to the framer until the next line start. After ``xfer_sys_rst_n`` they show
no frame as dropped.

``build_phase`` steps at every frame start by the rule of :doc:`spec`
(Frame starts and numbers).

Registers
---------

``cfg_regs`` is an AXI4-Lite slave on cfg_clk with 16-bit byte addresses and
32-bit data. Reserved bits read 0 and ignore writes, and every register write
honours ``WSTRB`` byte by byte.

============= ============== ====== =========================================================== ==============
address       name           access fields                                                      reset
============= ============== ====== =========================================================== ==============
0x0000        ID             RO     0x58475443                                                  0x58475443
0x0004        CTRL           RW     [0] ``dba_enable``, [1] ``framer_enable``                   0
0x0008        STATUS         RO     [15:0] sys frame number, [16] active fixed half,            0
                                    [17] commit pending
0x000C        FRAME_WORDS    RW     [15:0] upstream words in a frame                            38,880
0x0010        GUARD_WORDS    RW     [7:0] words after each burst                                0
0x0014        FIXED_CTRL     RW     [3:0] ``fixed_cycle``, [8] write 1 to commit,               1
                                    reads 1 while the commit is pending
0x0018        MIN_BURST      RW     [15:0] smallest trimmed burst in words                      16
0x0020        PLOAM_CTRL     RW     [1:0] valid, write 1 sets a bit, the framer clears it       0
0x0024        TEST_CTRL      RW     [0] sys capture enable, [1] line capture enable             0
0x0100-0x012C PLOAM0         RW     12 words, word ``w`` holds bytes 4w to 4w+3, big-endian     not reset
0x0140-0x016C PLOAM1         RW     12 words, same layout                                       not reset
0x4000-0x4FFF DESC table     RW     index ``i`` at 0x4000 + 8i, +0 bits [63:32], +4 bits [31:0] not reset
0x5000-0x5FFF CRED table     RW     same layout                                                 not reset
0x6000-0x6FFF FIXED table    RW     entry ``h*256 + j``, same layout                            not reset
============= ============== ====== =========================================================== ==============

STATUS [15:0], STATUS [16] and the commit acknowledge are sys registers that
cfg samples directly, which is a timed path because cfg_clk is derived from
sys_clk. A write to ID or STATUS answers OKAY and changes nothing. A write of
0 to PLOAM_CTRL changes nothing, and a set in the same cfg cycle as the
hardware clear wins, because it announces a new message. A commit written
while one is pending is ignored.

AXI behaviour
-------------

Each channel takes one transfer at a time. ``axi_awready`` and ``axi_wready``
are 1 while the block holds no write address or write data and the cfg root
gate is open (see What runs at idle), and they stay 0
from the handshake until the write response has been taken. AW and W may come
in either order, or together. ``axi_arready`` behaves the same way for reads.
The slave registers the address and data at the handshake and works from
those registers, so the AXI inputs see a whole cfg_clk period.

A register access answers one cfg_clk cycle after the slave holds both its
address and, for a write, its data. A read and a write executed in the same
cycle are independent, and the read returns the value before the write.

A table access becomes a request to the sys side. In the cycle after the
address (and data) are held, ``cfg_regs`` loads ``tbl_write``, ``tbl_sel``,
``tbl_index``, ``tbl_upper``, ``tbl_wdata`` and ``tbl_wstrb``, and flips
``tbl_req_toggle``. The fields stay unchanged while the request is pending,
which is while ``tbl_req_toggle`` differs from ``tbl_done_toggle``. The sys
side serves the access outside the DBA window and then sets
``tbl_done_toggle`` equal to the request toggle, with ``tbl_rdata`` and
``tbl_error``. ``cfg_regs`` samples ``tbl_done_toggle`` into a register of
its own, and the response is given in the cfg cycle after the request toggle
equals that sampled copy. ``BVALID`` or ``RVALID`` stays 0 until then, so an access that arrives
inside the DBA window waits until the map of that frame is complete. The
longest wait follows from the map deadline of 6,000 sys_clk cycles after a
frame start, and :doc:`interface` states it. Only one table request is
outstanding. When a table read and a table write both wait for it in the same
cycle, the write goes first.

================================================ ========================================
case                                             response
================================================ ========================================
register or PLOAM word                           OKAY
table access served by the sys side              OKAY, or SLVERR when ``tbl_error`` is 1
table access pending when sys enters reset       SLVERR at once, read data 0
table access arriving while sys is in reset      SLVERR at once, no request to sys
address not in the map, or bits [1:0] not 0      DECERR, read data 0, nothing written
================================================ ========================================

``cfg_regs`` samples ``sys_srst_n`` into a register of its own, and counts
sys as in reset while that copy is low and for one cfg cycle after. Every sys
signal that cfg decides on passes through such a cfg register first, so that
all cfg registers and the clock gates in front of them act on the same value.
Without it, the zero-delay simulation of the netlist gave the clock gate of the
read response registers the value before a coinciding sys edge and the
registers beside it the value after, and table reads returned the previous
word.

A sys reset changes none of the toggles that cfg keeps, and cfg never copies
a toggle from sys while sys is in reset. The sys side instead copies
``tbl_req_toggle`` into ``tbl_done_toggle`` and ``fixed_commit_toggle`` into
``fixed_commit_seen`` while ``sys_srst_n`` is low and in the sys cycle after,
and it keeps ``ploam_sent_toggle``. A table request that cfg made before its
copy of ``sys_srst_n`` fell is therefore answered with SLVERR on both sides
and never served, a commit made then is cancelled, and a request made after
the cfg cycle that follows the reset is served. Neither side acts on a change
that the reset made, and a PLOAM buffer that is valid at the reset stays valid
and goes out after it.
