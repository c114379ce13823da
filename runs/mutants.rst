Mutants
=======

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic, and needs 26 and 14 of them caught by the bench.

============ ======================== ========= ============= =================
run          RTL and bench            all (30)  control (20)  note
============ ======================== ========= ============= =================
first        e6465de, bench 141c911   20        15            2 proved equal
second       d31eb35, bench 35e878e   21        18            2 proved equal
CI           89f93a2                  21        18            2 proved equal, 476 s at 8 cores
CI           7965ffb                  22        18            2 proved equal, 557 s at 8 cores
CI           dc34a83                  22        18            2 proved equal, 544 s at 8 cores
capture      72753bb, bench 9786146   24        19            2 proved equal, 804 s at 4 jobs
wake-up      working tree             25        19            2 proved equal, 936 s at 4 jobs
first frame  working tree on 3094047  23        19            2 proved equal, 920 s at 4 jobs
quiet maps   working tree on 2a8d392  23        19            2 proved equal, 906 s at 4 jobs
port search  working tree on 223c408  23        19            2 proved equal, 940 s at 3 jobs
spans        a8322e2, bench 35896af   23        20            2 proved equal, 1,502 s at 4 jobs
span stream  a8322e2, bench 4716368   23        20            2 proved equal, 1,360 s at 4 jobs
clear        a8322e2, bench 4503ea6   24        20            2 proved equal, 1,798 s at 3 jobs
fourth       7badc88, bench b78c9fb   24        20            2 proved equal, 2,607 s in the sign-off of route 18 eco2 patch
============ ======================== ========= ============= =================

The second run followed new bench checks, each stating a behaviour of the
specification: an early pulse at count 9,720 (the early/late boundary), an
index polled in map 16 (poll exponent 5), an owner group after the last
window that names it, an AXI write and read offered in one cycle, and the
report spacing during passes 2 to 4 with the FIFO full. They caught five of
the survivors.

Eight survivors of the 30 remain in the last run. The renaming of the
staging macros moved the draw, so the read register's reset is no longer
drawn and the mutant in its place was caught. A comparison of port traces between the
design and each mutant on the workload, throughput and reset runs found no
difference for five of them, and the reasons for all nine are in
``tb/README.rst``: the capture controller acts only in test mode, the branch
enables held open during reset change only the cycle in which ``tm_ready``
may rise, a line synchronizer clocked on the other edge releases half a
cycle earlier, a read register and a pointer synchronizer are written before
they are read, the map-valid clear is covered by the map number, a trimmed
position is only used by members that are dropped, and the table error flag
is answered by cfg itself. The check stays open with this figure.

While writing these tests an early frame start in the middle of traffic
was tried. The FS frame under way was cut as specified, but afterwards the
framer stayed one frame behind and every frame was dropped for its number.
This was fixed in the framer (commit 6e95f88), and r7_phy now checks the
recovery.

The capture run added the capture bench (``tests/capture_ports_tb.sv``) as an
extra bench, and cycle-by-cycle readiness checks around every reset release
to the bench. The capture bench caught the two sys capture-controller
mutants (``scan_en_pulse_sync`` in the counter's clear, ``pulse_count[0]``)
and the inverted SCE pin of the frm branch gate. The readiness checks caught
none of the survivors, but each of their limits failed on a copy of the RTL
whose ready rose early or one edge late. The bench's 12 runs took 18.4 s of
simulation. Six survivors of the 30 and one of the 20 remain, with their
reasons in ``tb/README.rst``. Four of them (the DBA branch's reset hold, the
line synchronizer's release phase, the pointer synchronizer's reset and the
map-valid clear) change no port output under any input we found, and the
trim position is only used by dropped members. The frm branch request held
open shows at the ports only in when ``tm_ready`` rises after idle and in
which frame follows ``framer_enable``, and both depend on when the branch
gate opens. An extra bench is not counted at a release, where the figures
are 22 and 18.

The wake-up run added two checks to the bench and no run. The first is the
wake-up of ``tm_ready`` from the framer document: with the staging empty and
the framer and DBA off, the ready is 1 from the third cycle after the one in
which ``tm_valid`` rose, and 0 before. It caught ``~sys_srst_n`` stuck at 1
in the frm branch request, which gives the ready a cycle sooner. The second
offers the data of the MIN_BURST write four cycles before its address and
reads the four registers back. It caught the GUARD_WORDS load enable stuck
at 1 (control), which loads the data of that write into GUARD_WORDS while
the address of the GUARD_WORDS write is still registered. That mutant also
survives the bench of commit 02f1fcf, so the control draw of this run had
two survivors before the change.

The check stays open at 25 of 30, one short of the bar. At a release, where
the capture bench does not count, the figures are 24 and 18. The five
survivors of the 30 are the trim position, the line synchronizer's
release phase, the DBA branch's reset hold, the pointer synchronizer's
reset and the map-valid clear mask, with their reasons in
``tb/README.rst``. The trim position is only used by members that get 0
words, so it never reaches a map entry.

The first-frame run moved the checks of the framer document's first-frame
rule into the twelve runs, so the bench is back to twelve entries. The RTL
now has the framer fix for that rule and the DBA's quiet maps. Every enable of
the framer more than 100 cycles from a frame start is judged, with
``tm_valid`` low in ``r1_idle``, ``r2_windows``, ``r5_reports`` and
``r7_phy`` and high in ``r3_overload``, ``r6_ends`` and the re-enable after
the cfg reset in ``rst_cfg``. ``rst_sys`` now also
clears and sets ``framer_enable`` with the staging full, and holds the first
FS frame after its sys reset to exactly the frame that the specification
gives. Each check failed on a copy of the RTL: the framer without
``start_seen``, the framer that keeps ``start_seen`` while disabled, and a
frame timer that never joins the frame under way. The twelve runs took
18.2 s of simulation.

The check stays open at 23 of 30 and 19 of 20. At a release, where the
capture bench does not count, the figures are 22 and 18. The survivors of
the 30 are the trim position, the line synchronizer's release phase, the DBA
branch's reset hold, the pointer synchronizer's reset, the map-valid clear
mask, and two new ones in the quiet-map logic of the DBA passes
(``desc_issued[2]`` stuck at 1, and ``issue_cycle`` inverted in the clear of
``demand_seen``), which are not analysed yet. The survivor of the 20 is
``tbl_error`` stuck at 0. Report of the run:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 920 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
         note: all: 73.3% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 95 (control): rtl/dba_ports.sv:228: u_dba.u_ports.tbl_error stuck at 0

The quiet-maps run changed no RTL and no bench, and it drew the same
mutants. It answers the two survivors in the quiet-map logic of the DBA
passes and looks again at the trim position. All three change registers
whose values never reach a port, for reasons that hold under any input:

* ``desc_issued[2]`` stuck at 1 makes the descriptor and history registers
  of the passes load in every cycle. The macros hold their read data, and
  nothing but the passes reads them while the sequencer runs, so the extra
  loads copy the same word.
* ``issue_cycle`` inverted in the clear of ``demand_seen`` moves the clear
  of the quiet-map flags to the other cycle of the slot that opens pass 2,
  and no credit word arrives in that slot.
* ``decide_trims`` stuck at 0 in ``decide_run_limit`` moves only the start
  of the members after a trimmed one, and all of them have 0 words.

To check the argument rather than rely on it, the twelve runs were also
simulated on a copy of the RTL that keeps the mutated registers beside the
real ones and compares them where they are used. It found no difference in
about 91,800 credit words of passes 2 to 4, and in ``r3_overload`` the 45
members whose start moved all had 0 words. No new check was added, because
none can fail on these mutants. The twelve runs took 15.2 s of simulation.

The check stays open at 23 of 30 and 19 of 20, and at a release at 22 and
18. No test can reach the bar of 26 with this draw, because by our analysis
none of the seven survivors of the 30 changes a port. The reasons are in
``tb/README.rst``. Report of the run:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 906 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
         note: all: 73.3% by the design's own bench alone, which is what binds at a release
         note: survivor 26 (all): rtl/dba_passes.sv:359: u_dba.u_passes.desc_issued[2] stuck at 1 (Yosys's $aldff, pin Q, bit 2 of 3)
         note: survivor 28 (all): rtl/dba_passes.sv:495: u_dba.u_passes.issue_cycle inverted in '(sequence_state == SEQUENCE_RUN) && issue_cycle', in the logic of u_dba.u_passes.demand_seen
         note: control: 90.0% by the design's own bench alone, which is what binds at a release

The port-search run changed no RTL and no bench code, and it drew the same
mutants. It looked for inputs that the specification allows and the bench
does not apply, under which one of the eight survivors changes a port value
in any cycle. Three searches were made, as ``tb/README.rst`` describes:

* the twelve runs, and runs with short sys resets at varied phases around
  table accesses, short line resets while the framer streams and while it is
  off, and runs of late ``phy_frame_start`` pulses, each simulated with the
  design and the mutated netlist side by side and every output compared on
  every falling clock edge;
* a bounded check of a miter of the design and a survivor, with free
  inputs, sys_clk and line_clk at a 5 to 4 period ratio and four-word SRAMs,
  to step 174 for the line synchronizer and step 204 for the DBA reset hold
  (a step is a tenth of a sys_clk period), after it had found a caught
  mutant's difference at step 145 as a control;
* a trace of each mutated signal to the ports by hand.

The simulations found no difference for any survivor. The bounded check
found one for ``tbl_error`` stuck at 0 (control): a table write that the sys
side completes just before ``sys_rst_n`` falls is answered SLVERR by the
design and OKAY by the mutant, when cfg samples the answer toggle one cfg
cycle after the sys edge that sets it, as the timed hardware does. RTL and zero-delay netlist
simulation take the toggle at the common sys and cfg edge and answer OKAY
before the flag is set, so the bench cannot see it, and the specification
does not fix the answer in that window. No check was added. The reasons, and
what each survivor was tried with, are in the survivor table of
``tb/README.rst``.

The late-pulse runs showed one thing in the design itself. When late pulses
in a row hold a line frame for more than two frame periods, the sys frame
timer wraps twice and then steps back to the line number, one frame start
meets a busy DBA sequencer, and with 13 late pulses at count 6,000 an FS
frame carried a BWmap that differs from the map copied north for it. The
specification's statement that a late pulse leaves both sides counting the
same frames holds only while the delay stays under one frame, so this case is
left out of the bench. The twelve runs took 17.1 s of simulation.

The check stays open at 23 of 30 and 19 of 20, and at a release at 22 and
18. Report of the run:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 940 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
         note: all: 73.3% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 95 (control): rtl/dba_ports.sv:228: u_dba.u_ports.tbl_error stuck at 0

Patience
--------

sign-off's help says that ``patience = N`` multiplies every tool's time-out
for a large design. A copy of the configuration with ``patience = 10``
(not kept) ran ``signoff run ... --only mutants -j 8`` on the RTL and bench
of 44d1d35: the same 30 mutants were drawn, mutants 6 and 29 were again
proved equivalent, and the same seven survived (OPEN, 23 of 30, 515 s).
Each proof's command in ``mutants/proofs`` kept ``prlimit --cpu=20``, as in
the run without the setting, and the proof logs of six survivors end before
any verdict; that of the line synchronizer (9) found a difference in the
model with its latches and instances cut out. The setting therefore does
not reach the proofs, and the configuration stays without it.

Second freeze
-------------

The RTL of the second freeze (004fcee) gives a new draw. On it and the bench
of 439be48, ``signoff run ... --only mutants -j 4`` caught 24 of 30 over all
modules and 17 of 20 in control logic. Two control mutants survived that
the new clock structure brought into reach: ``tbl_error`` stuck at 0
(95, ``rtl/dba_ports.sv``) and ``!full_after`` stuck at 0 in the TX FIFO's
``wr_room`` (100, ``rtl/tx_fifo.sv``). The bench of 2899a7c catches both:
``test=throughput`` now also times an FS frame of idle fill alone, which the
second mutant stretches to 8,989 cycles with one empty cycle after each run,
and ``test=rst_sys`` cuts a table read with a sys reset so that the sys side
answers it on the reset's third edge, where the first mutant answers OKAY
with data 0 instead of SLVERR::

   PASS  bench        17 of 17 items passed, 450 s
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Control logic is now 20 of 20 (95% by the design's own bench alone). The
six survivors over all modules are the earlier ones less the DBA reset hold,
which this draw did not take. A shadow run of the new bench with the RTL and
each mutated netlist side by side, comparing every output on each falling
clock edge, found no difference in any of the twelve runs for the six, and
the expected differences for 95 and 100. The stimulus searches and the
bounded miter check above were not repeated on the new RTL.

The third RTL change (a8322e2, the pass spans) moved the draw. Its new
survivor is the choice of index when a report arrives in the same cycle as
another span event (``span_event_index`` in ``dba_ports``): the mutant keeps
the report's index even when the other one is higher, so that index can be
left out of the next pass 2. The bench of 4716368 catches it in
``r4_edits``, where a credit write to an unused word is made while the report
FIFO takes a report in every cycle; with the mutant planted in a copy of the
RTL that run fails ("index 500 granted 77 words, expected 0"). signoff's
mutant runs still list it as a survivor, because they start every memory
and register at all ones (``+verilator+rand+reset+1``; we first took this
for a random start). The bench writes only the credit words of its enabled
descriptors, the words above them are never clean, and pass 2 then walks
all 512 indices, so no span fault shows.
The bench of 4503ea6 therefore clears the whole credit table in the seven
runs that hold span cases, as the integration notes ask software to do, and
the mutant run then counts the survivor as caught (24 of 30). The other six
survivors are the earlier ones, so the check stays open.

The fourth change (7badc88) moved the draw again. Its six survivors are 8,
10, 20, 27, 28 and 29 in the ``mutants.csv`` of the sign-off of route 18 eco2
patch (and of the CI runs since). Five are the earlier ones under new
numbers. Survivor 20 is new: the second stage of bit 0 of the TX FIFO's
write-pointer synchronizer loses its reset, where the draw before had the
first stage of a read-pointer synchronizer. A shadow copy of the bench of
b78c9fb with the RTL and that run's mutated netlist side by side, comparing
all 20 outputs on every falling edge of sys_clk, line_clk and
``cfg_clk_out``, found no difference for the six in any of the twelve runs,
none with no mutant on, and differences in 10 of the 12 runs for the caught
mutant 0. The reason for each survivor is in the survivor table of
tb/README.rst. The check stays open at 24 of 30 and 20 of 20, and at a
release at 23 and 19, because the capture bench does not count there.
