Defects at the ports after release 1.0
======================================

Nine defects of the RTL of release 1.0 (7badc88) were found with legal
input at the ports. Each broke a rule of the requirements or of the
specification. They are mended together on main, each with a bench test
that fails on the RTL of 06f523a (the same RTL as 7badc88) and passes on the
mended RTL. Release 1.0's layout does not contain these mends. Route 20
(runs/route-20.rst) lays out the RTL with these nine mends and the two
below, and is not signed off.

=== ============================================ ================ ===================== ===================================
no. defect                                       mend             test                  on the RTL of 06f523a
=== ============================================ ================ ===================== ===================================
1   a sys reset leaves the cfg/sys toggle pairs  5a2b33a          ``s_table_reset``,    stale DESC answers (12 errors),
    unequal: stale table answers, a write                         ``s_ploam_reset``,    PLOAM lost after 6 of 12 resets;
    carried out after SLVERR, a lost PLOAM                        ``s_table_pending``   a write carried out after SLVERR
2   a PLOAM goes out in two FS frames            10abdcb          ``f_ploam``           FS frame 11 repeats the message
3   the tail of a cut SDU goes out as a whole    299adcd,         ``f_cut_tail``,       FS frame 5 opens with the tail
    XGEM frame after an early frame start        7345a9a,         ``f_cut_sweep``       (LF 1); the sweep fails at 19,410
                                                 f571820                                and 19,435
4   the FS frame runs dry in idle fill after     a122387          ``f_ready_fill``      2 and 4 ready slots without a word,
    short SDUs                                                                          frames cut, 224 SDUs lost
5   the map builder waits for a stalled header   7e0ccbe          ``m_late_map``,       map 6 complete 7,153 cycles after
    read                                                          ``m_early_map``       its start, table wait 3,573 cfg
                                                                                        cycles, map 6 not sent
6   a line reset reaches the framer's pipeline   beba911,         SRAM reset check      13 violations (runs/sram-resets.rst)
    and SRAM enables asynchronously              168e80d,
                                                 6673996
7   a transfer in the last open cycle of the     c80ac4f          ``s_axi_follow``      BVALID or RVALID 3 cycles after the
    cfg gate makes the next one wait                                                    last handshake (73 errors)
8   a stale owner tag keeps a group with grants  d91b7e1          ``s_owner_tag``       maps 6, 8 and 15 leave index 10 or
    out of the map                                                                      20 without its 500 words
9   13 late pulses in a row: an FS frame carries fbfd230          ``m_late_run``        FS frame 7's BWmap differs from
    a BWmap other than the north map                                                    map 7 sent north
=== ============================================ ================ ===================== ===================================

The bench's general checks grew with the tests: every ready slot of an FS
frame must carry a word under real PHY timing, an XGEM frame after a cut
must start an SDU or continue one whose start the PHY sent, a PLOAM repeat
names its buffer, the map deadline counts from the last frame start, a run
whose maps are never empty needs a map in every sys frame, and the bench's
sys count holds at 0 through a line reset, as the frame timer does.

Causes and mends
----------------

1. During a sys reset the sys side drove its half of each toggle pair to a
   constant, while cfg guarded its half only from its registered copy of
   ``sys_srst_n``. The sys side now copies cfg's toggle during the reset and
   one cycle after it, starts no table request until then, and keeps
   ``ploam_sent_toggle``. Case C of the defect (a pending write carried out
   after its SLVERR) shows for a write that has waited about 1,500 cycles
   in the DBA window, with a 1-cycle reset in phase 0, but not after 300
   cycles. ``s_table_pending`` fails on 06f523a in its late attempts of that
   kind.
2. A header ending in word 0 of a beat, with a 12-byte XGEM frame filling the
   rest, left the planner's item at the header kind with no words left, so
   ``header_done`` fired twice. The item now becomes idle.
3. A frame discard (an early frame start, or a TX FIFO reset) kept an SDU
   that had sent a fragment at the head. It is now dropped with its staging
   words when the discard ends. A frame start that finds a beat of an
   earlier frame still in the framer's pipeline now discards as well, which
   covers a pulse at count 19,410 and 19,411, where the framer waited
   between frames. A pulse at count 19,435, the last ready slot, cuts only
   the last word of frame N-1, which the framer cannot see, so ``phy_if``
   now drops frame N too when a frame start drops an untaken word.
   ``f_cut_sweep`` moves the pulse from 19,390 to 19,438 in steps of three
   after a first pulse at 19,410, and passes on main.
4. In quiet idle fill an SDU reaching the staging output cancelled the due
   idle run. The SDU now waits at the staging output until the run is
   written.
5. The builder waited for the framer's header read to end, and that read
   stalls behind a full TX FIFO after a late pulse. The two use different
   map halves, so the builder now only loses the cycles in which a framer
   read takes port A.
6. The TX FIFO's write side now clears synchronously two sys edges after
   ``xfer_sys_rst_n`` falls, and the read-pointer synchronizers pass one more
   register before the full test.
7. The cfg gate enable now takes the next values of the channel hold flags.
8. Pass 1 marks the indices where it writes an owner tag, and only a marked
   tag counts. It costs 512 flops (25,082 um2 in synthesis).
9. The sys frame timer wraps once without a line start and then waits at
   cycle 15,551, so a map number is never built twice.

The bench has at most twelve runs, so each of the ten runs after
``workload`` and ``throughput`` goes on after its first phase with one or
more of the new tests as further phases, after a restart of the block and
the bench (tb/README.rst, Runs).

Synthesis of the mended RTL (before the tail drop of item 3 was extended)
gave 44,091 cells and 2,277,777 um2, against 41,893 and 2,248,338 for
06f523a, and global placement 51.46% of the core (0.891 mm2 of cells).

Two more defects
----------------

Two more defects at the ports were found on the mended RTL (66f5e8a), and
the test of case C of item 1 was found not to fail before its mend. Each
test below is a bench phase, run alone with Verilator on the RTL named.

=== ============================================ ========= =================== ============================== ==================
no. defect                                       mend      test                before the mend                after the mend
=== ============================================ ========= =================== ============================== ==================
10  SDUs accepted after an early pulse in the    bba8763   ``f_early_sdus``    66f5e8a: FAIL, 10 errors, the  bba8763: PASS
    last few dozen cycles of a line frame are                                  first SDU after the pulse lost
    lost                                                                       in each of the 5 attempts that
                                                                               resume in N+2
11  a line reset at count 0 to 4 of a line       18dd3bc   ``f_line_reset``    66f5e8a: FAIL, 10 errors, the  18dd3bc and
    frame loses the FS frame of the next line                                  first FS frame after the reset bba8763: PASS,
    frame                                                                      in M+2 in 10 of 20 cases       20 of 20
1   case C of item 1 (a table write pending at   5a2b33a   ``s_table_pending`` 06f523a: FAIL, 2 errors, a     main: PASS, 36 of
    a sys reset)                                                               write carried out after SLVERR 36 writes pending
=== ============================================ ========= =================== ============================== ==================

10. After an early pulse at counts 19,418 to 19,421, ``phy_if`` drops the rest
    of frame N-1 and holds the first word of frame N at the FIFO head to
    frame start N+1. The framer learned that frame N was lost only at that
    frame start, while the room that ``phy_if`` made there by dropping frame
    N reached the planner one cycle before or in the same cycle, so the SDU
    at the head was started in the discarded frame. ``phy_if`` now shows
    whether the line frame under way was opened with its first word and
    whether that word was at the FIFO head at the frame start. The frame
    timer synchronizes both levels and takes them with the frame number, and
    the framer discards a dropped frame within eight sys cycles of the pulse.
    If its first word blocks the FIFO head, the target is the frame after
    the next one, as before. f_early_sdus also fails on 18dd3bc, which holds
    only the mend of item 11.
11. A line reset in the first line cycles of a frame clears the toggle edge in
    flight at the frame timer's synchronizer, so the timer's only chance to
    start that frame is its resume after the reset. ``phy_if`` cleared
    ``line_frame_fresh`` in the reset and raised it only on the third line
    edge after the release, so the resume could see it at 0. The flag is now
    1 in the reset, where the count is 0. On 66f5e8a one FS frame was lost
    (first FS frame in M+2, not M+1).

For case C of item 1, ``s_table_pending`` now also resets the sys side for
one cycle about 1,511 cycles after the frame start that a waiting DESC write
follows, in both cfg phases and both toggle parities, and clears the credit
table at bring-up. On 06f523a the resets in cfg phase 0 fail.

The bench still has twelve runs: ``f_early_sdus`` runs after
``r4_edits,m_early_map`` and ``f_line_reset`` after ``r6_ends,f_ready_fill``.

Left open
---------

A probe showed that the bench samples ``line_rst_n`` only on clock
edges, so a pulse shorter than a line cycle, which the design does see, can
be missed by the bench's line model or its sys numbering. The bench's runs
apply no such pulse.
