DBA engine and map builder
==========================

During frame ``N`` the DBA engine (``dba_engine``) computes a grant for every
Alloc-ID, and the map builder (``map_builder``) turns these grants and the
active fixed windows into the bandwidth map ``N+1``. The engine walks its
tables in four passes (fixed, assured, non-assured, best effort) and leaves
the final grant of each index in the running grant ``g`` of its credit word.
The builder then walks the descriptors in ONU groups, gives every allocation
its start time around the fixed windows, writes the map into half
``(N+1) & 1`` of the map memory and copies it north on ``usr_alloc_*``. The
table words (descriptor, credit word, fixed entry) and the allocation
structure are specified in :doc:`interface`. This page describes how they are
computed, with the timing that the testbench and the reference model rely on.

``ALLOC_IDS`` is written ``n`` below, and ``p = (N+1) & 1`` is the parity of
the map being built. All word counts are upstream words of 4 bytes.

Grant passes
------------

The passes run from the frame start of frame ``N``. They use the registers as
they are at that frame start: ``dba_enable``, ``FRAME_WORDS``,
``GUARD_WORDS``, the active fixed half and the build phase ``b`` of frame
``N+1``. A window is *active* when its entry is valid and bit ``b`` of its
phase mask is set.

Pass 1 walks the fixed entries of the active half from entry 0 to the end of
its span (see Pass spans below), which is entry 255 unless the entries above
it are known to be invalid. For each active window
``j`` it adds one to ``fixed_count`` and ``size + GUARD_WORDS`` to
``fixed_words``, and it writes the owner tag ``{1, p, j}`` into the credit word
of the window's owner group first index. A later active window with the same
first index overwrites the tag, so a group follows the last of its active
windows in start order. The budget of the dynamic passes is then

* ``words_left = max(0, FRAME_WORDS - fixed_words)``
* ``entries_left = 256 - fixed_count``

Pass 2 walks indices 0 to the end of its span ``L``, which is ``n-1`` unless
the indices above it are known to be clean (see Pass spans below). For every
index it walks it forms the estimate

``E = min(16383, max(0, R - H))``

where ``R`` is the report field and ``H`` the sum of both halves of the
index's history word (the grants placed in the last two maps). ``E`` is
stored for every index, whatever its class. It also clears the owner tag when
the tag is valid and its parity bit is not ``p``. An enabled index of class 1
or 2 gets ``g = min(E, A, words_left)``, or ``g = 0`` when ``entries_left`` is
0. Every other index gets ``g = 0``.

Pass 3 walks all indices again and grows the grant of enabled class 2
indices, and pass 4 does the same for enabled class 3 indices. With
``W`` the ``words_left`` at the start of the pass, the increase is

``G = min(E - g, max(0, M - g), words_left, W >> S)``, taken as 0 when negative.

An index whose ``g`` is still 0 gets nothing in passes 3 and 4 once
``entries_left`` is 0. In every pass, ``words_left`` falls by the words
granted, and ``entries_left`` falls by one whenever a grant goes from 0 to
non-zero.

After its class 3 step, pass 4 polls. An enabled index of class 1, 2 or 3
whose ``g`` is still 0 gets ``g = 1`` (a report-only allocation of one word)
when ``((N+1) + i) mod 2^P = 0`` and both ``entries_left`` and ``words_left``
are non-zero. This uses the cap of neither ``A`` nor ``S``. So an Alloc-ID
whose reports are 0 is asked for its status at least once every ``2^P``
frames.

The passes reserve no guard words for dynamic bursts, because they do not
know the ONU groups. The builder adds them, and trims or drops what no longer
fits. ``passes_done`` pulses once the last write-back of pass 4 is done.

When ``dba_enable`` is 0 at the frame start, the passes do not run and leave
the credit table untouched. ``passes_done`` pulses at once and the builder
publishes an empty map.

The builder takes ``dba_enable``, ``FRAME_WORDS``, ``GUARD_WORDS`` and the map
number from the pass sequencer, which holds them from the frame start until
the map is complete. A CTRL write or a cfg reset inside the DBA window
therefore acts from the next map on, and passes and builder always agree on
the map under way. ``MIN_BURST`` is used by the builder only and is taken
when it starts.

Example
~~~~~~~

Take ``FRAME_WORDS`` = 1,000, ``GUARD_WORDS`` = 4, ``MIN_BURST`` = 16, map
number 7 (``p`` = 1), an empty history and these descriptors:

===== ======== ===== ===== ===== ===== === =====
index Alloc-ID ONU   class A     M     S   R
===== ======== ===== ===== ===== ===== === =====
0     1024     1     1     200   0     0   300
1     1025     1     3     0     500   1   400
2     1026     2     2     50    300   0   250
3     1027     2     0     0     0     0   0
===== ======== ===== ===== ===== ===== === =====

Fixed entry 0 is a window at word 400 of 100 words, owned by index 3, with
owner group first index 2 and length 2. Pass 1 counts it
(``fixed_words`` = 104) and writes tag ``0x300`` into credit word 2, which
leaves 896 words and 255 entries. Pass 2 gives index 0 ``min(300, 200, 896)
= 200`` and index 2 ``min(250, 50, 696) = 50``, leaving 646 words. Pass 3
raises index 2 by ``min(200, 250, 646, 646) = 200`` to 250, leaving 446 words.
Pass 4 gives index 1 ``min(400, 500, 446, 446 >> 1) = 223``. The final grants
are 200, 223, 250 and 0.

Pass timeline
-------------

A pass handles one item in a slot of two cycles. In the first cycle of the
slot the pass asks for the credit word of item ``i`` and, in the same cycle,
for the descriptor and (in pass 2) the history word of item ``i+1``. The
request is registered in front of the macro, so the macro reads in the next
cycle ``t`` and the data is usable in cycle ``t+2``. The new credit fields are
written back in cycle ``t+3``, through the bit mask, so reads and writes of
the credit macro fall on alternate cycles and every write-back finds its port
free. Pass 1 reads the fixed entry in the same way and writes the owner tag in
cycle ``t+3``.

Each pass starts with one slot that fetches the descriptor of item 0, and
ends with two empty slots so that its last write-back and its budget are
settled before the next pass reads. In passes 2 to 4 the slot after every 16
items is left empty, which gives the report FIFO two free cycles of the
credit macro (the empty read cycle and the empty write cycle three cycles
later).

The cycle counts below are taken from the RTL, with the cycle of the
``frame_start`` pulse as cycle 0.

=================================== ================ ================
step                                ``n`` = 512      ``n`` = 256
=================================== ================ ================
pass 1 starts                       3                3
pass 1 (259 slots)                  518 cycles       518 cycles
each of passes 2 to 4               1,092 cycles     548 cycles
``passes_done``                     3,796            2,164
builder starts                      3,799            2,167
=================================== ================ ================

Each of passes 2 to 4 takes ``1 + n + (n/16 - 1) + 2`` slots. A frame start
that comes while the window of the previous frame is still open is ignored.
This cannot happen in steady operation, because the shortest frame (an early
PHY frame start) lasts 7,776 sys_clk cycles and the window at most 6,000. A
sys frame can only be shorter right after a sys reset, when the timer joins
a line frame under way and the PHY then gives an early start. The map under
way keeps the number ``N+1`` that its passes were started for.

Quiet maps
~~~~~~~~~~

At idle every report is 0, so pass 2 finds every estimate at 0 and grants
nothing. Pass 3 then has nothing to add, and pass 4 can change an index only
by its poll, which needs an enabled descriptor of class 1 to 3. During pass 2
the sequencer records whether any estimate was above 0, and the lowest and the
highest index whose descriptor is enabled with a class other than 0. If no
estimate was above 0, it leaves out pass 3 and walks pass 4 only over that
span, with the usual first slot, empty slots and two closing slots. A full
pass 4 leaves the grant of every index outside the span as it is, and no pass
after pass 2 reads the report field, so the credit words, the budgets and the
map are exactly those of the full passes. If no index qualifies, pass 4 is
left out as well.

The sequencer then sleeps with the DBA branch closed. A pass timer on the free
branch counts the cycles since the sequencer left idle and wakes it for the
cycle in which the full passes would have ended, so ``passes_done`` and the
builder keep the cycles of the table above, and so does everything that the
block sends. While the sequencer sleeps, the credit macro takes reports in
every cycle, and table accesses still wait for the window to close.

For example, with 64 enabled T-CONTs at indices 0 to 63 and every report at 0,
pass 4 takes 70 slots (140 cycles) and pass 3 none. Together with the pass
spans below, the DBA branch runs for about 1,010 cycles of the frame instead
of about 4,510.

Pass spans
~~~~~~~~~~

Most of pass 1 and pass 2 is spent on entries and indices that nothing uses.
Each of the two passes therefore walks from the first entry or index up to
the last one that can matter, and leaves the rest alone, because a walk over
them would change nothing.

For pass 1, the sequencer keeps one span end ``F`` for each fixed half. When
pass 1 has walked half ``h``, ``F`` of that half becomes the highest entry
whose valid bit was set, or 0 when none was. A write to entry ``j`` of half
``h`` raises ``F`` of that half to ``j`` if it is lower, whatever the bytes
written. Entries above ``F`` are therefore invalid, and pass 1 over entries 0
to ``F`` gives the same counts, owner tags and active windows as a walk over
all 256. Both ends are 255 after a sys reset. The half can switch under a
running pass 1 only at a frame start just after a sys reset, and the end of
the half that the walk started on then goes back to 255.

For pass 2, an index is *clean* when its report, grant and estimate are 0, its
owner tag is not valid, and its descriptor is not enabled with class 1, 2 or
3. All four passes leave a clean index as it is. The span end ``L`` is the
highest index that the last pass 2 found not clean, raised by every event
since that pass 2 started that can make an index unclean:

* a report above 0 for the index;
* a table write to its descriptor or its credit word, whatever the bytes;
* an owner tag that pass 1 writes into its credit word.

``L`` is ``n-1`` after a sys reset. A report above 0 for an index above ``L``
that the FIFO takes while pass 2 is still walking raises ``L`` in the next
cycle, so the walk still reaches that index. A raise that comes in the cycle
in which the walk issues the item at ``L`` counts too: that item is then not
the last one, and the walk goes on to the new end. A report taken after that
cycle waits for the next pass 2, as it would if it had come after the pass. Whether the walk's read of the
index comes before or after the report's write is the same as in a walk over
all ``n``, and inside the pass window that order is free anyway. Pass 2
always starts at index 0 and keeps its empty slot after every 16 items, so
every index that it walks is read in the same cycle as in a walk over all
``n``. Passes 3 and 4 walk every index as before, apart from the quiet
map's pass 4.

The spans change no cycle of the timeline above. After a pass 1 that ends
before entry 255, the sequencer sleeps until the cycle in which the full pass
1 would have ended, and pass 2 then starts in cycle 521 as in the table.
After a pass 2 that ends before index ``n-1``, passes 3 and 4 follow at once,
and the sequencer sleeps until the cycle of the full passes, so
``passes_done`` and the builder keep their cycles in loaded maps too. The DBA
and tables branches are closed while it sleeps, and the pass timer wakes it
as in a quiet map.

A report written before pass 2 reads its index is used for map ``N+1``, as
before. For an index above ``L``, a report that comes after the shortened
pass 2 has ended is used from map ``N+2``, where a walk over all ``n`` could
still have read it for ``N+1``. Inside the pass window that order is free.

Take the workload's idle frame: 64 enabled T-CONTs at indices 0 to 63, one
fixed window in entry 0 of the active half owned by the group whose first
index is 64, and every report at 0. Pass 1 walks entry 0 (4 slots), pass 2
walks indices 0 to 64 because of the owner tag (72 slots), pass 3 is left
out, and pass 4 walks the poll span 0 to 63 (70 slots). The builder then
takes about 715 cycles.

Unused credit words must be 0 for the spans to stay short. The SRAMs power
up with random contents, so software writes the whole credit table once
before it enables the DBA. A stale report above 0 only keeps ``L`` high and
the map out of the quiet case. The maps stay right.

Map builder
-----------

ONU groups
~~~~~~~~~~

An ONU group is a maximal run of consecutive descriptor indices with the same
``onu_id``, at most 16 indices long. The builder walks the indices once, from
the rotation index ``r`` up to ``n-1`` and then from 0 to ``r-1``. A group
also ends at the wrap to index 0, so no group spans index 0. The next frame
starts at the index after the first group of this frame, so the walk start
moves by one group a frame. ``r`` is 0 after a sys reset and does not move in
a frame built with ``dba_enable`` clear. Members whose grant is 0 give no
allocation. A group whose first index carries the owner tag ``{1, p, j}`` is
skipped by the walk when window ``j`` is active in this map and this group is
its owner group, because it is placed with that window.

A tag counts only at an index where pass 1 of this map wrote it. Pass 1 keeps
one bit per index for this check. The tag then names the last active window
whose owner group begins there. An older tag can carry parity ``p`` as well.
No pass 2 runs in a map built with ``dba_enable`` clear, so after an odd
number of such maps the tags of the last map before them have parity ``p``
again, and a sys reset restarts the parity. Such a tag may name a window
that is active now with another owner group (after a commit while the DBA
was off, or after a sys reset returned the schedule to half 0). It is
ignored, and its group is walked like any other.

Software must give each window an owner group (first index and length) that
is exactly one ONU group of the walk. The builder writes the history of a
skipped group only through the window's owner group.

Placement
~~~~~~~~~

The builder keeps the accumulator ``acc``, the next free word, which starts at
0, and the next active window ``w`` (start ``S_w``, size ``Z_w``), which is the
first active window in start order not yet placed. The gap of a group is
``[acc, S_w)``, or ``[acc, FRAME_WORDS)`` when no window is left. With
``gap = max(0, gap end - acc)`` and ``T`` the sum of the member grants plus
``GUARD_WORDS``, a walk group with ``T > GUARD_WORDS`` is handled as follows:

1. If ``T <= gap``, the members are placed one after the other from ``acc``,
   each with its own grant, and ``acc`` grows by ``T``.
2. Else, if ``gap >= MIN_BURST + GUARD_WORDS``, the group is trimmed to
   ``gap - GUARD_WORDS`` words. The members take their grants in index order,
   the member that crosses the end gets the words that are left, and any
   member left with 0 words is dropped. ``acc`` becomes ``acc + gap``.
3. Else, if a window is left, window ``w`` is placed (see below) and the group
   is compared again with the next gap, one decision at a time.
4. Else the group is dropped.

A window is placed at ``S_w`` with grant ``Z_w``, the DBRu flag 0 and the
Alloc-ID of its owner descriptor, and ``acc`` becomes ``S_w + Z_w +
GUARD_WORDS``. If the credit word of the window's owner group first index
holds the tag ``{1, p, j}`` of this window, the owner group is placed at once,
directly after the window, with rules 1 and 2 against the next gap. An owner
group never passes another window: when neither rule applies it is dropped.
The owner group is the ``length`` indices from the first index, cut at
``n-1``.

A group whose grants are all 0 changes nothing and places no window. After the
last walk group, the windows that are left are placed in start order, each
with its owner group.

In the example above, the walk finds group {0, 1} with ``T`` = 427 against a
gap of 400, so it is trimmed to 396 words: index 0 gets 200 words at 0 and
index 1 gets 196 at 200, and ``acc`` becomes 400. Group {2, 3} carries the
tag and is skipped. Then the window is placed at 400 with 100 words, and its
owner group (``T`` = 254) fits before the frame end, so index 2 gets 250
words at 504. The map is:

===== ======== ===== ====== ====== ===== ======================
entry Alloc-ID index start  grant  DBRu  allocation structure
===== ======== ===== ====== ====== ===== ======================
0     1024     0     0      200    1     ``1002000000C8159F``
1     1025     1     200    196    1     ``100600C800C40706``
2     1027     3     400    100    0     ``100C019000640AD6``
3     1026     2     504    250    1     ``100A01F800FA0878``
===== ======== ===== ====== ====== ===== ======================

The history of map 7 gets 200, 196, 250 and 0 for indices 0 to 3, and the next
frame's walk starts at index 2.

History and map memory
~~~~~~~~~~~~~~~~~~~~~~

The history word of index ``i`` holds in [31:16] the grant placed for ``i`` in
the map of odd number, and in [15:0] the grant in the map of even number. The
builder writes only half ``p``, through the bit mask. Every member of every
walk group and of every owner group that is reached gets its placed grant
written, or 0 when it was dropped or had no grant. Fixed windows are not
recorded, so a window owner should be a class 0 descriptor of its own. When
``dba_enable`` is 0 the builder writes 0 into half ``p`` of every index.

Allocation ``k`` of the map (``k`` from 0) is written at address
``p*256 + k`` of both map macros, bits [63:32] in ``u_map_ram0`` and [31:0]
in ``u_map_ram1``. The framer reads entries ``2k`` and ``2k+1`` together: with
``map_rd_en`` high in cycle ``c``, ``map_rd_data`` holds ``{entry 2k,
entry 2k+1}`` of half ``map_rd_half`` in cycle ``c+2``. At most 256 entries
are written. The passes limit the dynamic entries to ``256 - fixed_count``,
so this limit is never reached by a consistent table.

North copy and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every placed allocation is sent on ``usr_alloc_*`` in map order, at most one a
cycle: ``usr_alloc_data`` is the allocation structure and
``usr_alloc_index`` the descriptor index (the owner descriptor index for a
window). The copy runs one entry behind the map write so that the final entry
can carry ``usr_alloc_last``. ``usr_alloc_first`` marks entry 0, and both are
set on the only entry of a one-entry map. Nothing is sent for an empty map.

When the last entry is sent, ``map_valid[p]`` is set and ``map_numberP`` and
``map_countP`` take ``N+1`` and the entry count, all in the same cycle. The
number is the one the passes were started for, not the frame number at the
end of the passes.
``map_valid[p]`` is cleared when the builder starts, before the first write
into that half. The DBA window closes one cycle after ``map_valid[p]`` is set.

The builder raises ``map_wr_active`` one cycle before its run starts and
keeps it high until the map is complete. The framer starts a header read only
while ``map_wr_active`` is 0. A header read that is already under way goes
on, because it reads the other half. Its reads use port A of both macros,
which the builder also writes. A write that meets a framer read (``map_rd_en``)
waits one cycle in its register, and the placer stops for that cycle, so the
map is only late by the cycles lost. A header read takes at most 128 of them.

The builder reads one descriptor and credit word a cycle, and leaves every
17th cycle to the report FIFO. Its time grows with the number of groups and
of windows that own a group, because each takes a decision cycle and each
owner group is read a second time. The table gives the cycle in which
``map_valid[p]`` is set, measured on the RTL with cycle 0 being the
``frame_start`` pulse:

=================================================== ========== ==========
table                                               ``n`` 512  ``n`` 256
=================================================== ========== ==========
empty (all descriptors 0)                           4,524      2,540
every index requesting, 237 entries                 4,640      2,662
every index its own ONU, 256 entries                4,846      2,945
128 windows, each owning a group of 2 indices       5,110      3,879
256 windows, each owning a group of 2 indices       5,641      4,841
=================================================== ========== ==========

Report FIFO
-----------

A report writes ``usr_rpt_bufocc`` into the report field of credit word
``usr_rpt_index``, through the bit mask. Reports wait in a 16-entry FIFO on
the tables branch. ``usr_rpt_ready`` is a register. It is 0 while the FIFO
holds 16 reports, while the sys domain is in reset and in the first cycle
after the reset is released, and while the tables branch is closed, so that a
report offered to a closed branch waits two cycles (:doc:`interface`, Waits
after a quiet spell).

The head of the FIFO is written in any cycle in which neither the passes,
the builder nor a table access asks for the credit macro. Outside the DBA
window that is every cycle except the one cycle of a table access. In pass 1
it is every other cycle. In passes 2 to 4 the credit macro is busy for 16
items at a time, and the empty slot gives two free cycles three cycles apart,
so two free cycles are at most 31 cycles apart. The builder leaves one cycle
in 17 free. Therefore ``usr_rpt_ready`` is never low for more than **30
consecutive sys_clk cycles** after the first cycle that follows a reset. The
unit testbench measured exactly 30 with reports offered in every cycle
through a whole DBA window.

Table access
------------

cfg_regs asks for a table access by flipping ``tbl_req_toggle`` and holds the
access fields stable until the sys side flips ``tbl_done_toggle``.
``tbl_sel`` 0 selects the descriptor table, 1 the credit table and 2 the fixed
table (3 also selects the fixed table). The fixed table is addressed by
``tbl_index = h*256 + j``. A write honours ``tbl_wstrb`` byte by byte on the
half selected by ``tbl_upper`` (1 for bits [63:32]), through the SRAM bit
mask. A read returns that half on ``tbl_rdata``.

The sys side serves a request only outside the DBA window, which opens with
the ``frame_start`` pulse and closes one cycle after the map is complete. A
write flips ``tbl_done_toggle`` 2 cycles after it is served and a read 4
cycles after, with ``tbl_rdata`` in the same cycle and ``tbl_error`` 0. A
request that arrives in the cycle of a frame start therefore waits for the
whole window. With the slowest table above, a read requested in the cycle of
the frame start is answered in cycle 5,646. For any map that meets its limit
of 6,000 cycles the answer comes at most 6,006 sys_clk cycles after the
request.

While ``srst_n`` is low and in the cycle after it rises, ``tbl_done_toggle``
follows ``tbl_req_toggle`` and ``tbl_error`` is 1, and no request starts from
the fall of ``rst_n`` to the end of that cycle. A request pending at a sys
reset, or made during it, therefore completes at once with SLVERR and is never
carried out after the reset. The extra cycle takes in a request that cfg made
just before it saw the reset. While ``cfg_rst_sys_n`` is low,
``tbl_done_toggle`` also follows ``tbl_req_toggle``. A request pending at a
cfg reset is therefore dropped without an answer, and the two toggles are
equal when cfg leaves its reset. With both resets active, as at power-up,
``tbl_done_toggle`` is 0.

Fixed half
----------

``fixed_half`` selects the half that pass 1 and the builder read. At a frame
start with ``fixed_commit_toggle`` different from ``fixed_commit_seen`` the
block flips ``fixed_half`` and copies the toggle into ``fixed_commit_seen``,
so the new list is used for the map that this frame builds. While ``srst_n``
or ``cfg_rst_sys_n`` is low, and in the cycle after ``srst_n`` rises,
``fixed_commit_seen`` follows ``fixed_commit_toggle``, so a pending commit is
cancelled. With both resets active it is 0. ``fixed_half`` is 0 after a sys
reset.

Clocks and resets
-----------------

The report FIFO, the table arbiter with the request registers of the three
single-port macros, the DBA window and the fixed half run on
``sys_clk_free``. The pass sequencer and its datapath, the history macro and
the builder run on ``sys_clk_dba``. ``dba_clk_en_next`` is 1 from the cycle
after a frame start until the DBA window closes, except while the sequencer
sleeps after the passes of a quiet map, and while ``srst_n`` is low, so that
the branch runs during a sys reset and its synchronous resets act. The pass
timer asks for the branch in the two cycles before the sleeping sequencer has
to act. At idle the DBA branch runs only during the window. The map macros and their read
registers are on the framer branch, and ``map_wr_clk_en_next`` is 1 in the
cycle before each map write.

Registers that drive an SRAM input, and ``tbl_done_toggle``, ``tbl_rdata``,
``tbl_error``, ``fixed_half`` and ``fixed_commit_seen``, use the synchronous
``srst_n`` or no reset. The credit macro's write data for passes 2 to 4 comes
from the pass's last grant step without a register, so the registers of that
step have no reset. All other registers use ``rst_n``. A sys reset empties the
report FIFO, stops the passes and the builder, clears ``map_valid``, resets
the rotation index to 0 and leaves the SRAM contents alone. The history keeps
its contents, so software that wants a clean history runs two frames with
``dba_enable`` clear.

Implementation
--------------

===================== ================================================================
module                contents
===================== ================================================================
``dba_engine``        the four DBA macros, the builder's view of the tables
``dba_report_fifo``   16-entry report FIFO and ``usr_rpt_ready``
``dba_ports``         request registers of the single-port macros, table handshake,
                      DBA window, pass timer, fixed half
``dba_passes``        pass sequencer, grant steps, budget, pass 1 totals and
                      window activity, quiet map span
``map_builder``       map macros, port A sharing, builder sequence, read slots
``map_walk``          group walk, member ring (16), closed-group queue (8)
``map_window``        fixed-entry scan, window queue (4), owner tag and Alloc-ID
                      lookups, owner group fetch order
``map_owner``         one owner group buffer (16 members), used twice
``map_place``         accumulator, placement decisions, member cut, history values
``map_emit``          HEC, map write, history write, north copy, map publication
===================== ================================================================

An assertion in ``dba_ports`` checks that the passes and the builder never ask
for the credit macro in one cycle, one in ``dba_passes`` that full passes end
in the cycle at which the pass timer wakes a sleeping sequencer, and one in
``map_builder`` that a framer read and a builder write never meet on port A.
