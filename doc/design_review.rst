Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding below comes with
the concrete case that failed. The plan was changed as stated, and no
requirement was eased. Bench runs are named by their ``+test=`` argument,
and the model cases in ``tests/cases/`` give the expected maps and frames that
they check. "passes" means that the run passed on the RTL of commit a67cf66,
the RTL freeze (``signoff run --only bench`` in the CI run of b3ddadc, all
twelve runs). The layout covers of R9 come from route 4, the layout of the
frozen RTL (runs/route-4.rst), and those of R10 and R12 from route 6 and its
ECO variant (runs/route-6.rst, runs/route-6-eco.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - 
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - In an idle frame a report arrives at cycle 5,000 while software reads
       descriptor 7. With the report FIFO and the table arbiter behind the DBA
       gate, the report is lost or ``usr_rpt_ready`` stays low for 11,400
       cycles, and the AXI read hangs.
     - high
     - The DBA gate covers only the pass pipeline, the history macro and the
       builder. The report FIFO, the table arbiter and the three single-port
       DBA macros with their read registers are on the free-running branch.
     - ``test=r1_idle``, passes
   * - R2
     - Windows at 12,000 (400 words) and 12,500 (300 words), the accumulator
       at 11,700 and a group of 600 words. Comparing only the next window puts
       the group at 12,400, over the second window.
     - high
     - After passing a window the builder loads the next one and compares
       again, one cycle per window. A window owner's group is placed directly
       after its window.
     - ``test=r2_windows``, passes (model case ``map_windows``)
   * - R3
     - A full frame with windows at start, middle and end and 300 requesting
       Alloc-IDs. The last groups run past the frame end, the map overflows
       256 entries, and the passes have recorded grants that were never sent.
     - high
     - The passes cap dynamic entries at 256 less the windows and the words at
       the free words. The builder trims or drops what does not fit and
       records only the grant it placed, which is all the estimate uses.
     - ``test=r3_overload``, passes (model case ``map_overload``)
   * - R4
     - Software inserts a T-CONT and shifts indices, so a report for an old
       index lands on another T-CONT. A fixed-list edit across a frame start
       leaves the list unordered for one frame.
     - high
     - A T-CONT keeps its descriptor index for life, and each ONU has a
       consecutive index range. The fixed list is double-buffered and switched
       at a frame start after a commit.
     - ``test=r4_edits``, passes
   * - R5
     - Index ``i`` is read at edge ``2i``, its data is registered at ``2i+1``,
       and the new value would be written at ``2i+2``, the read of ``i+1``.
     - medium
     - Reads on even edges, write-back three edges later on odd edges, through
       the bit mask. Report writes use the free odd edges.
     - ``test=r5_reports``, passes, with assertions in ``dba_ports`` that the
       credit macro never gets two requests in a cycle
   * - R6
     - A 1-byte SDU makes a 12-byte XGEM frame and can leave 4 bytes at the
       payload end, where no XGEM frame fits.
     - high
     - The packer never leaves exactly 4 bytes. It cuts a fragment or sizes an
       idle frame so that 0 or at least 8 bytes remain.
     - ``test=r6_ends``, passes (model case ``frame_ends``)
   * - R7
     - The PHY's frame start for frame ``N+1`` is missing. The sys side
       free-runs and builds map ``N+2`` while ``phy_if`` waits, so every later
       FS frame carries the map one frame after the one sent north.
     - high
     - ``phy_if`` counts its own line frames and resynchronizes to the pulse.
       Frame starts carry a number, and the framer picks the map by number.
     - ``test=r7_phy``, passes
   * - R8
     - A table read is pending when ``cfg_rst_n`` is pulsed alone. A new read
       is accepted after release, and the old read's data returns as its
       answer. cfg registers that reset asynchronously change at any time
       relative to sys.
     - medium
     - The cfg reset reaches sys as a synchronized request that drops pending
       table requests. cfg registers that sys reads reset synchronously.
     - ``test=rst_cfg``, passes
   * - R9
     - The stated core of 2,535 x 1,600 um is too small. The macro rows with
       halos are 2,576 um wide, and the column did not contain the die centre.
     - high
     - The floorplan is derived from the macro sizes, 2,576 um wide with the
       height set by the 53% target, and the column and root are placed where
       they are drawn.
     - floorplan check, passes on the frozen outline (51.7% at global
       placement, 52.9% placed), in CI
   * - R10
     - With the pin-to-root run and the root gate's buffer included, the sys
       insertion delay came to 3.07 ns with derate, against 3.0 ns.
     - medium
     - The pulse gate and the idle gate are one cell, the trunk is built by our
       own script on Metal4 and Metal5, and the budget lists every part
       (2.42 ns with derate).
     - ``scripts/clock_skew.tcl`` on route 6: on the clock-tree database
       skew met in every domain (0.57, 0.37, 0.44 ns) and insertion missed
       (sys 3.12, line 3.04, cfg 3.07 ns); extracted on route 6 eco, sys
       skew 0.96 ns and insertion 3.20, 3.12, 3.08 ns, open
   * - R11
     - In a write-back pass the credit macro is busy for 1,024 cycles, while
       16.9 reports arrive on average and a burst of two groups brings 32.
     - medium
     - Reports are written on every free odd edge of pass 1 and in one step
       of every 16 indices of passes 2 to 4, so ``usr_rpt_ready`` is low for
       at most 30 cycles (the bench allows 40).
     - ``test=r5_reports`` with a check of that bound, passes
   * - R12
     - The scan flop's setup at the DOUT slew is 0.33 ns and the macro's
       branch adds 0.06 ns of derate, so the read margin is 0.42 ns, not 0.6 ns.
     - medium
     - The budget says 0.42 ns. Each macro's clock pin is kept within 0.2 ns
       of its read registers, early but never late.
     - ``scripts/clock_skew.tcl`` on route 6: on the clock-tree database
       every read port leads by 0.003 to 0.086 ns; extracted on route 6
       eco, the credit and fixed-list ports are 0.240 and 0.033 ns late,
       open

Second review
-------------

A second pass over the plan, working through the DBA and reset rules with
concrete cases, found five more faults. All are fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - 
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - An Alloc-ID reports 0 once and is never granted again, so the ONU can
       never report that data has arrived.
     - high
     - Every enabled class 1 to 3 index left with no grant after pass 4 gets a
       one-word grant when ``(N+1+i) mod 2^P = 0`` and an entry and a word are
       left. It is asked for its status at least every ``2^P`` frames.
     - ``test=r1_idle``, passes (model case ``map_poll``)
   * - S2
     - One large ONU group cannot fit before the next window and skips it,
       every frame. The gaps before the windows stay empty, and the same group
       always comes first.
     - medium
     - A group that does not fit is trimmed to the gap when the gap holds
       ``min_burst`` plus the guard words, and the walk starts each frame at
       the group after the one that started the previous frame.
     - ``test=r3_overload``, passes (model case ``map_overload``)
   * - S3
     - A window owner's group comes late in index order. By the time the
       builder reaches it, the accumulator has passed the window, so the
       group cannot be placed after its window.
     - high
     - The builder runs after pass 4. Pass 1 tags the owner group, the
       index-order walk skips tagged groups, and the builder fetches the owner
       group when it places the window.
     - ``test=r2_windows``, passes (model case ``map_windows``)
   * - S4
     - Pass 4 must cap an index by its grant so far and the maximum rate, but
       the grants of passes 2 and 3 are not stored anywhere pass 4 can read.
     - high
     - The credit word keeps a running grant field that passes 2, 3 and 4
       write through the bit mask, and the final grant is left there for the
       builder.
     - ``test=r5_reports``, passes (model case ``map_basic``)
   * - S5
     - An asynchronous sys reset changes SRAM enables, addresses and data
       beside a running macro clock, and changes sys data that cfg_clk
       registers are sampling.
     - medium
     - Every sys register that drives an SRAM input or is read by cfg logic
       uses the synchronous sys reset, and the gated branches stay open while
       it is asserted.
     - ``test=rst_sys``, passes, and ``scripts/check_sram_resets.py`` on the
       synthesized netlist over all ten macros and the cfg-sampled registers
       (runs/sram-resets.rst)

Review of the idle power revision
---------------------------------

The first layout read 47.3% of full-load standard-cell power at idle against
18% (``runs/idle-power.rst``), and the clock structure was changed: a free
sys cluster of about 300 registers, a gated tables branch, the framer's
control on the framer branch, a cfg root gate and idle fill as runs
(:doc:`clocking`, What runs at idle, and :doc:`framer`, Idle fill). The
revision was reviewed in the same way, by a reviewer who read only the
requirements and the revised plan. R1's case must still pass, now with the
tables branch closed when the report and the table read arrive. "passes"
below means on the RTL of the second freeze, in the run that the README
names for it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - 
     - failing case
     - severity
     - fix
     - cover
   * - R13
     - In capture, a free sys cluster and a free line branch without a gate
       cell get the functional clock for as long as ``scan_en`` is low,
       about five sys and six line edges per 40 ns scan period, and a
       line-only capture clocks the sys cluster too.
     - high
     - Every branch has its gate cell, the free ones with the functional
       enable tied to 1, so each gets exactly the two pulses.
     - ``make check-capture`` counts the pulses of all seven branches in
       each domain alone and both together, passes
   * - R14
     - The free cluster beside the controller has about 1.2 ns of insertion
       against about 2.9 ns on the gated branches. Without delay cells on
       it, hold fails on every path from the frame timer or the FIFO write
       pointer into a gated branch and at chain steps in shift.
     - high
     - A branch near the root is brought up to its domain's insertion by one
       delay chain at its root, ahead of its fanout, and its power is counted
       in the estimate.
     - ``make check-clock-skew`` on the clock-tree database and
       ``make check-clock-skew-final`` on the final layout, with the free
       cluster's registers listed
   * - R15
     - Software fills a PLOAM buffer and the cfg gate closes after the write
       response. The framer sends the message and clears the buffer's bit
       from sys, but no cfg edge comes, so the bit stays set and the message
       goes out in every frame. A pending fixed-list commit fails the same
       way.
     - high
     - The cfg gate stays open while a PLOAM bit is set or a commit is
       pending.
     - ``test=r2_windows`` (both buffers and a commit at idle, with the gate
       closed before each event), passes. Only the PLOAM half is visible at
       the ports: with the commit term removed, the run still passes,
       because cfg reads the commit's acknowledgement at its next access.
   * - R16
     - The plan took 21% as the ratio with the idle-running trees free, but
       removing them lowers full load too and leaves about 29%. The tables
       branch, open for the whole DBA window, would add about 1.2 mW at
       idle.
     - high
     - The tables branch opens only while the pipeline uses the tables, a
       report waits or a table access is pending. The ratio is estimated on
       the clock-tree database and must be at most 16% there before routing.
     - ``make check-idle-power-cts`` and ``make idle-breakdown-cts`` on the
       clock-tree database, ``make check-idle-power`` on the final layout
   * - R17
     - A master raises ``awvalid`` in the first cycle after the cfg reset's
       release. The cfg gate has closed at the end of the synchronous clear,
       so ``awready`` rises two cycles later, against the rule that the
       first cycle after release accepts a transfer. A report after a sys
       reset waits the same way.
     - medium
     - The gates in front of a port's logic stay open after a reset until
       the port has been idle for four cycles.
     - ``test=rst_sys``, ``test=rst_cfg`` and ``test=rst_line``, with an
       access in the first cycle after each reset ends, passes; R1's case in
       ``test=r1_idle`` with the tables branch closed, passes

Hazards of the pass spans
-------------------------

The idle ratio on the clock-tree database of the second freeze was 20.6%
against 16%, with the DBA and tables branches running about 2,470 cycles of
an idle frame. Pass 1 and pass 2 were therefore cut to their spans
(:doc:`dba`, Pass spans). Before the RTL was written, the spans were checked
against the full walks for every way an index or entry above the span could
still matter. Each case below broke a simpler span rule, and each has a bench
case that failed on an RTL copy with that fault planted (``tb/README.rst``,
Pass spans). "passes" means on the RTL of a8322e2 with the bench of 35896af.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - 
     - failing case
     - severity
     - fix
     - cover
   * - P1
     - Software enables index 511 between frames while the span ends at 63.
       A span kept from the enabled descriptors of an earlier frame never
       reads 511, so it is never granted.
     - high
     - A table write to a descriptor or credit word raises the span end to
       its index.
     - ``test=r4_edits``, passes
   * - P2
     - Software disables the highest enabled index while its grant is not 0.
       A span taken from the enabled descriptors stops below it, its grant
       is never cleared, and the builder, which does not read the enable
       bit, places it in every later map.
     - high
     - The span ends at the highest index that is not clean, and a grant
       above 0 makes an index unclean.
     - ``test=r4_edits``, passes
   * - P3
     - A report above 0 for an unused index above the span. The full walk
       writes its estimate and leaves the map out of the quiet case; a short
       walk does neither.
     - medium
     - A report above 0 raises the span end, also while pass 2 walks.
     - ``test=r1_idle`` and ``test=r4_edits``, pass
   * - P4
     - A fixed window whose owner group starts above the span. Pass 1 tags
       it, the next short pass 2 does not clear the stale tag, and two maps
       later the builder skips that group when another group owns the
       window.
     - high
     - An owner tag from pass 1 raises the span end, and a valid tag makes
       an index unclean.
     - ``test=r2_windows``, passes
   * - P5
     - A sys reset leaves the tables with random or half-updated words. A
       span that resets to empty never clears them.
     - high
     - Both span ends reset to the last index or entry.
     - ``test=rst_sys``, passes
   * - P6
     - A valid fixed entry written above the end of pass 1, into the active
       half or into the other half before a commit. A single end for both
       halves, or one that ignores writes, misses the window's budget and
       its owner tag.
     - high
     - One end for each half, raised by every write to that half.
     - ``test=r4_edits`` and ``test=rst_cfg``, pass
   * - P7
     - A short walk that ends early moves every later pass, the report
       slots, ``passes_done`` and the builder, and with them the map's
       timing and the AXI answers.
     - high
     - The sequencer sleeps after a short pass 1 until pass 2 is due, and
       after the last pass until the full passes would end.
     - assertions in ``dba_ports`` and ``dba_passes``, which hold in the
       twelve runs; the twelve runs were also compared side by side with the
       previous RTL in a scratch harness that is not in the repository, and
       every port was equal except ``usr_rpt_ready``
   * - P8
     - A report above the span end raises it in the cycle in which pass 2
       issues its last item. The walk has already ended, pass 2 is not
       marked short, and passes 3 and 4 run without the sleep, so
       ``passes_done`` and the builder come about 1,080 cycles early, and
       the statement of Pass spans that the walk still reaches the index
       does not hold in that cycle. Found by reading the RTL of the third
       change and seen in a harness of the DBA engine alone (descriptor 0 of
       class 1 with a report of 1,000, a report of 5 to index 511 taken two
       cycles after the span: ``passes_done`` at cycle 2,712 instead of
       3,796, and the pass timer assertion fails).
     - high
     - A raise in the issue cycle of the last item makes that item not the
       last, and the walk goes on to the raised end (fourth RTL change).
       Route 17 lays out the RTL of a8322e2, which still has the fault.
     - ``test=r5_reports`` (reports to index 511 in cycles 521 to 528 and to
       index 300 in 524 to 526, the builder's start judged at the report
       port), fails on a8322e2 also with assertions off, passes
