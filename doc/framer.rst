Framer, staging, TX FIFO and PHY interface
==========================================

These four units carry the downstream traffic. ``sdu_stage`` stores the
traffic manager's SDUs, ``framer`` builds each FS frame from the map, the
PLOAM buffers and the staged SDUs as 128-bit beats on ``sys_clk``,
``tx_fifo`` moves the beats to ``line_clk`` as 64-bit words, and ``phy_if``
sends every FS frame in the line frame whose number it carries. The framer
sustains one beat per cycle inside a frame, so an FS frame takes 8,465
cycles of the 15,552 in a frame.

All fields are big-endian. Byte 0 of a beat is bits [127:120] and the first
64-bit word of a beat is bits [127:64].

FS frame layout
---------------

An FS frame is 135,432 bytes, or 33,858 words of 32 bits. With N allocations
in the map and P PLOAM messages it is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - First byte
     - Bytes
     - Content
   * - HLend
     - 0
     - 4
     - [31:21] N, [20:13] P, [12:0] HEC of the 19 count bits
   * - BWmap
     - 4
     - 8N
     - allocation structures of map K in entry order
   * - PLOAM
     - 4 + 8N
     - 48P
     - buffer 0 first when both are valid
   * - Payload
     - 4 + 8N + 48P
     - 135,424 - 8N - 48P
     - XGEM frames
   * - BIP
     - 135,428
     - 4
     - XOR of the 33,857 words before it

The payload always ends at byte 135,428, which is word 0 of the last beat
(beat 8,464). The BIP is word 1 of that beat, and the beat is written with
``wr_half`` so that only its upper 64 bits are sent.

An XGEM header is [63:50] PLI, [49:48] key index 0, [47:32] port ID, [31:14]
options 0, [13] LF and [12:0] HEC over bits [63:13]. The payload follows with
zero bytes up to a multiple of 4. An idle XGEM frame has port ID 0xFFFF, LF 1
and a payload of zero bytes. The framer uses idle frames of 8, 12 and 16 bytes
(PLI 0, 4 and 8).

Packing rules
-------------

The packer works at XGEM boundaries. Rm is the number of payload bytes left
in the frame, always a multiple of 4. For the SDU at the head of the queue,
L is the number of bytes still to send and need = 8 + 4 * ceil(L / 4).
The rules are applied in order:

1. If need <= Rm - 8 or need = Rm, the remainder is sent whole with LF 1.
2. If need > Rm and Rm >= 12, a fragment of Rm - 8 bytes is sent with LF 0.
   The frame is then full, and the rest of the SDU starts the next frame's
   payload.
3. If need = Rm - 4 and Rm >= 20, a fragment of Rm - 16 bytes is sent with
   LF 0, followed by one 8-byte idle frame.
4. Otherwise Rm is 8 or 16, and one idle frame of Rm bytes fills the payload.
   The SDU starts the next frame.

With no SDU at the head, the packer places an 8-byte idle frame, or a 12-byte
one when Rm = 12. These rules never leave exactly 4 bytes.

The following examples show the end of a payload.

.. list-table::
   :header-rows: 1

   * - Rm
     - Head SDU
     - need
     - Result
   * - 40
     - L = 25
     - 36
     - Rule 3: a 24-byte fragment (PLI 24, LF 0) and an 8-byte idle frame.
       The last byte goes out in the next frame in a 12-byte XGEM frame.
   * - 40
     - L = 30
     - 40
     - Rule 1: the SDU fills the payload exactly.
   * - 16
     - L = 1
     - 12
     - Rule 4: need would leave 4 bytes and Rm is below 20, so a 16-byte idle
       frame (PLI 8) is sent and the SDU waits for the next frame.
   * - 12
     - L = 100
     - 108
     - Rule 2: a 4-byte fragment.
   * - 12
     - none
     -
     - A 12-byte idle frame (PLI 4).
   * - 8
     - L = 1
     - 12
     - Rule 4: an 8-byte idle frame (PLI 0).

SDUs leave in arrival order. An SDU is taken only when its last beat is
staged, and the packer sees only the SDU in its head register. A descriptor
reaches that register no earlier than four cycles after the SDU's last beat
is accepted. The packer also starts at most one SDU, or the continuation of
a fragment, in a beat. At any other boundary it places idle fill as if no SDU
were staged. This matters only for short SDUs, whose ingress rate of one beat
each is below the packer's, so it costs no throughput.

Idle fill
---------

A beat whose four words are two whole 8-byte idle frames carries no data of
its own. It travels as a flag (``wr_idle``) from the planner through the TX
FIFO and never through the 128-bit data path, so the datapath does not toggle
while no SDUs arrive. ``wr_idle_phase`` = 0 means that the beat starts with an
idle header (words H, L, H, L), and 1 means that it starts with the second
half of one (L, H, L, H). Such a beat adds nothing to the BIP, because its
four words XOR to zero. Idle frames that share a beat with other content, and
12 or 16-byte idle frames, go through the data path.

Idle beats move in runs. Where the planner would place whole idle beats, it
writes one FIFO entry that stands for a run of 1 to 16 such beats of one
phase, with the run's length less one in ``wr_run``, and then looks at the
staging again. A run of ``min(16, (Rw - 25) / 4)`` beats is planned, where
``Rw`` is the number of payload words left at the run's first beat, so the
last quiet beat still starts 29 words before the payload's end. The planner
starts a run only when its pipeline is empty, no SDU is in the head or second
register, and the FIFO reports room for it (``wr_room``). While a quiet
planner has that room, a run is due, and an SDU that reaches the staging
output is taken only after the run is written. Otherwise the run would be
lost and the PHY would empty the FIFO before the SDU's first beat arrived.
The run takes the phase of the beat before it. A run
ends where the packing rules would place anything else: an SDU in the second
register, the last payload words before the frame's end (where the planner
stops being quiet), and the BIP trailer. So the run holds exactly the beats
that would otherwise have been planned one by one, and the bytes at the PHY
port, the BIP and the frame length are the same. The line side expands a run
of ``n`` beats into ``2n`` words from its own word counter, and ``phy_data``
holds the idle word through the run: it is loaded only when the register
does not hold that word already. An idle entry loads only the flags of each
pipeline stage, so the framer's branch, the FIFO's write branch and the line
datapath branch see about one edge per run at idle instead of one per beat.

The framer keeps at most one run in the TX FIFO at a time. An SDU whose last
beat is staged during idle fill therefore waits behind one run at most, and
it starts at the PHY port within 96 words of the point that the PHY had
reached when its last beat was accepted (64 words of pipeline and FIFO, as
for beats, and one run of 32 words).

Staging
-------

The staging holds 8 KB as a ring of 2,048 words in four ``sram_tp512x32``
lanes (``u_sdu_ram0`` to ``u_sdu_ram3``). Word address w is in lane w mod 4
at row w / 4, and lane l carries bits [127-32l -: 32] of a beat. SDUs are
packed word by word: each SDU starts in the word after the previous one, and
the bytes after its end in its last word are written as zeros. Any four
consecutive words are in four different lanes, so the framer reads the next
four words of the stream in one cycle whatever their alignment.

Port A writes. An accepted beat is rotated to the write pointer in the next
cycle and written with one enable per lane. The SDU's length is counted from
its beats (``tm_bytes`` on the last one, 0 meaning 16), so ``tm_length`` is
not used. When the last beat is written, the port ID and length are queued
in a 16-entry descriptor queue with one output register.

``tm_ready`` is a register. It is 1 when at most 2,036 words are in use, so
that the beat being written, the beat accepted now and the next one all fit,
and when the descriptor queue and its output register have room for three
more SDUs. While the framer takes none, the staging therefore fills up to
19 whole SDUs (16 in the descriptor queue, one in its output register and
two in the framer's head and second registers) or to its 2,048 words,
whichever comes first.

The ready is 0 in reset, and it is 1 only in cycles whose clock edge the
unit has requested. The wake-up request comes from a register on the
free-running branch that samples ``tm_valid``, because the branch enable
register is captured at the clock root, too early for a path from the port.
If ``tm_valid`` rises in cycle ``c`` after a cycle without it, ``tm_ready``
can be 0 up to ``c+2``, or up to ``c+1`` while ``sys_clk_frm`` runs for
other work. From then on it is 1 while ``tm_valid`` stays 1 and there is
room. Whether it is 1 earlier is not fixed. After a sys reset this rule
applies only once ``tm_valid`` has been 0 for four consecutive cycles,
because the branch is held open until then.

Beat pipeline
-------------

The framer has four stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Planner
     - decides the content of every slot of the next beat and counts its
       data words
   * - 1
     - holds the plan and drives the staging and map reads; the staging read
       pointer advances as the beat leaves; the XGEM header's HEC is formed
   * - 2
     - forms every slot word that does not come from an SRAM (headers, idle
       headers, HLend, PLOAM words, zeros)
   * - 3
     - takes the data and map words from the SRAM read registers, inserts the
       BIP and updates the BIP sum

The planner keeps, for the SDU at the head and the one after it, delta =
(words left in the payload at the start of the beat) - need / 4. Because the
slot of a boundary inside a beat is 0 to 3, every packing rule then reduces to
a compare of delta with a constant of 0 to 6, which keeps the planner inside
one cycle. The HECs of the XGEM headers and of HLend come from ``hec13``, whose check
bits are XOR reductions over constant masks, six gates deep.

The pipeline advances when the output register is empty or the FIFO accepts
it. The read enables of the staging and map macros are qualified with the
advance, so a beat issues its read once. The SRAM wrappers register their
read data at every edge, so a beat that reaches stage 3 in a stall is
assembled into a hold register in the next cycle and written from there.
Staging words are released to the writer once their read has been issued.

Map read
--------

The framer reads map K for FS frame K from half K mod 2, two allocations a
beat. In a cycle with ``map_rd_en`` high the macros sample ``map_rd_half``
and ``map_rd_pair`` = k (entries 2k on port A and 2k+1 on port B of both map
macros), and ``map_rd_data`` is used two cycles later. ``map_rd_en`` is
combinational from a stage-1 register and the advance, so the builder must
connect it to the macros without a register.

The framer starts a header read when the next map is complete (``map_valid``
of its half with the right number) and ``map_wr_active`` is 0, either in the
last 64 beats of a frame or while it waits between frames. The read then goes
on while the builder writes the next map into the other half, which happens
when the header waits in the FIFO for a line frame that late pulses hold
back. The builder writes port A of both macros. A framer read takes the port
first, and a write in that cycle waits one cycle in the builder's register.

PLOAM messages
--------------

The framer samples ``ploam_valid`` when it starts a frame and places the
valid buffers in the header, buffer 0 first. When the last header beat has
been assembled it flips ``ploam_sent_toggle`` of each buffer that it sent.
The buffer contents must not change before that toggle is seen. A sys reset
keeps the toggles, so a message that waits in a valid buffer goes out after
the reset. They are cleared only while cfg is in reset as well
(``cfg_rst_sys_n`` low).

Frame numbering
---------------

The framer builds FS frame K with map K. After reset, or after
``framer_enable`` rises, it waits for a frame start with frame number N and
then builds frame N+1, whose map is built during frame N. A frame start that
comes while the framer is disabled does not count. Frame K+1 starts in
the cycle after the last beat of frame K when map K+1 is ready, so the framer
runs ahead of the line and is paced by the FIFO. While it waits for a map, a
frame start whose number is not K-1 moves its target to that number plus 1,
because frame K can no longer be sent on time. After a flush of the FIFO the
target becomes the current sys frame number plus 1 in the same way. With
``framer_enable`` at 0 no new frame is started, and a frame under way is
finished.

A frame start with number N normally finds the framer on frame N, because
the framer runs at most the FIFO and its own pipeline ahead of the PHY and
so starts frame N near the end of line frame N-1. If the frame
under way is behind N instead (K - N negative modulo 2^16), an early
``phy_frame_start`` has begun line frame N before frame K was sent. The
framer then discards the rest of frame K as after a flush of the FIFO (see
Resets) and targets frame N+1. Without this it would go on to frame N, whose
first word would reach the FIFO head after its line frame had begun, so
``phy_if`` would drop it, and every later frame would miss its line frame in
the same way. The framer does the same when a beat of a frame before N is
still in its pipeline at the frame start, also between frames. ``phy_if``
drops that beat, so its frame is cut, and it holds the first word of frame N,
which comes behind it, to the next frame start.

The frame timer also shows, for the line frame under way, whether ``phy_if``
opened it with its first word and whether that word was at the FIFO head at
the frame start (:doc:`clocking`, Frame timer). When line frame K began
without its first word and the framer is still on frame K, the framer
discards the rest of frame K at once, within eight sys cycles of the line
start. If it had already written the first beat of frame K and that word was
not at the FIFO head at the frame start, ``phy_if`` holds the word there to
the next frame start and drops frame K+1 too, so the target becomes K+2.
Otherwise it is K+1.

The first beat of a frame carries ``wr_sof`` and ``wr_number`` = K[3:0].

TX FIFO
-------

The FIFO holds eight beats of 128 bits with their flags (run length, start
of frame, half beat, idle, phase and frame number). Its 4-bit Gray pointers
cross through ``sync_2ff``. The write pointer and the synchronizers of the
read pointer run on ``sys_clk_free``, and the storage on ``sys_clk_fifo``,
written only on a push. The read pointer and the synchronizers of the write
pointer run on ``line_clk_free``, so that ``rd_valid`` can wake the gated
line datapath.

``wr_ready`` reaches the framer's stage registers and the staging and map
read enables, so every register behind it changes only on a sys edge. The
write side takes ``xfer_sys_rst_n`` through a ``sync_2ff`` and clears
synchronously, two sys edges after the reset falls, as the framer begins to
discard (see Resets). ``wr_ready`` is 0 during that clear and in the first cycle after it.
The synchronized read pointer passes one more register before the full test.
The read side gets its own copy of the write pointer, which the reset clears
at once and holds at 0 until the write side has been cleared, so a read side
that leaves its reset first never sees the old pointer.

A run entry takes one slot when it is written. The write side then reserves
one more slot in each cycle in which one is free, until the run's beats are
all counted, so the FIFO still holds at most eight beats and a run ahead of
an SDU never puts more than eight beats in front of it. ``wr_room`` is 1 when
the FIFO could take a run now, or when the last slot of the run under
reservation is being taken and one more stays free. The read side gives two
64-bit words for a beat and one for a half beat. It expands an idle beat from
its flag (H, L or L, H in each word), and a run from its own beat counter,
without reading the reserved slots, and it shows both on ``rd_idle`` and
``rd_idle_phase``. ``rd_sof`` marks the first word of a frame, with
``rd_number``.

PHY interface
-------------

``phy_if`` counts 19,440 ``line_clk`` cycles. A ``phy_frame_start`` pulse
resynchronizes the count as follows.

.. list-table::
   :header-rows: 1

   * - Count at the pulse
     - Effect
   * - 0
     - none
   * - 1 to 9,719
     - late pulse: the pulse's cycle becomes count 0, no frame start
   * - 9,720 to 19,439
     - early start: the pulse's cycle becomes count 0, frame start

Without pulses the count wraps from 19,439 to 0, which is a frame start. A
frame start increments ``line_frame_number`` and flips
``line_frame_toggle``, and the number is held for the whole frame. A line
reset clears the count but not the number, which is reset only while the sys
and line reset pins are both low.

``line_frame_fresh`` is a register that is 1 while the count is below 9,704,
and during a line reset, which sets the count to 0. It rises one cycle after
the number changes and falls 16 cycles before an early pulse could change it,
so the frame timer can sample the number whenever the synchronized level is
1. The timer uses it after a reset to join the frame under way.

``line_frame_open`` is 1 while the frame under way was opened with its first
word at the frame start. ``line_first_taken`` is 1 if the word at the FIFO
head at the frame start was that frame's first word, loaded or dropped. Both
change one cycle after the number and hold to the next frame start. A line
reset clears them.

A word with ``rd_sof`` waits at the FIFO head. At the next frame start it is
loaded if ``rd_number`` equals the new frame number's low 4 bits, and
``phy_valid`` and ``phy_sof`` are then high from count 1 (count 2 after an early
pulse). If the number differs, the word is dropped and the frame's words are
dropped up to the next ``rd_sof``. Words without ``rd_sof`` are sent only
while the frame that they belong to is open. A frame start closes the open
frame, and its words that are still in the FIFO, or in the output register
and not taken by the PHY, are dropped. The drops are not counted in a
register, because the register map has no field for them.

An early pulse in the middle of an FS frame cuts that frame at the PHY, and
starts line frame N while the framer is still on frame N-1. The sys frame
start with number N makes the framer discard the rest of frame N-1 (see
Frame numbering). For a pulse at count 12,000 about 3,200 beats are left,
which it plans in about 3,200 cycles without writing them. It then waits for
map N+1, which is complete no later than 6,000 cycles after the frame start,
and builds frame N+1. Its first word reaches the FIFO head long before line
frame N+1 begins, so FS frames resume there and only line frame N goes
without one. An SDU that the framer had started in frame N-1 and that the
PHY had not sent whole is lost. The SDUs that it had not started yet are
sent from frame N+1 on.

A pulse in the last few dozen cycles of a line frame comes after the framer
has planned all of frame N-1, and usually after it has started frame N, whose first
beats then wait behind the rest of frame N-1. While a beat of that rest is
still in the framer's pipeline at the sys frame start, the framer discards
frame N (see Frame numbering) and FS frames resume in line frame N+1. Once
the rest is all in the FIFO, ``phy_if`` drops it at the frame start, and it
holds the first word of frame N to the next frame start and drops frame N
there. The framer discards frame N as soon as the frame timer shows that line
frame N began without its first word, and targets frame N+2 (see Frame
numbering), so FS frames resume in line frame N+2. A PLOAM in the header of
frame N is lost in this case, because its buffer was released when the header
was assembled, and so are the SDUs that the framer had put into frame N up to
eight sys cycles after the pulse. The SDUs accepted after that are sent from
frame N+2 on. In the top-level testbench a pulse at count 19,400 still
gives FS frames from line frame N+1, and one at 19,420 from N+2. A pulse at
count 19,435, the last ready slot, finds the last word of frame N-1 in
``phy_data`` not yet taken. ``phy_if`` drops that word and frame N with it,
since frame N may open with the rest of an SDU that the word ended, and FS
frames resume in line frame N+1. A pulse at count 19,436 to 19,439 comes
after the last word of frame N-1, and frame N is sent in line frame N.

Clock branches
--------------

The staging, the map macros and the whole framer, control and datapath, run
on ``sys_clk_frm``. The FIFO's write-side storage runs on ``sys_clk_fifo``,
and its write pointer with the synchronizers of the read pointer on
``sys_clk_free``, so that the framer can ask for its branch when the FIFO has
room. The FIFO read data and the PHY word path run on ``line_clk_dp``, and the
frame counter, the read pointer and the synchronizers of the write pointer on
``line_clk_free``. Where a pulse from the free branch (a frame start) must not
be missed while ``sys_clk_frm`` is closed, a wake register on the free branch
holds it. The requests are:

.. list-table::
   :header-rows: 1

   * - Request
     - High while
   * - ``framer_clk_en_next``
     - always, except in two waiting states: between frames, and during idle
       fill while the FIFO has no room for the next run. A waiting framer asks
       again on a frame start (a copy one cycle late on the free branch), a
       change of ``framer_enable``, of the map to read or of the FIFO's
       reset, an SDU at the staging output, or room for a pending run
   * - ``stage_clk_en_next``
     - ``tm_valid`` one cycle earlier (a register on the free branch), a beat
       is being written, a descriptor is queued or in the output register, or
       the sys reset is asserted
   * - ``fifo_clk_en_next``
     - a beat is in stage 3, the hold or the output register, or a run is
       written
   * - ``line_dp_clk_en_next``
     - the FIFO holds a word that ``phy_data`` must load, that is any word
       except an idle word that the register already holds

The planner is quiet when the beat that it plans is idle fill in all four
slots. It becomes quiet after planning one such beat, if no SDU is in the
head or second register and at least 32 payload words are left, because the
item that continues into the next beat then repeats unchanged. It stops being
quiet when an SDU reaches the second register, near the end of the payload
and at the end of the frame. A simulation assertion checks every beat planned
while the planner is quiet. A beat other than idle fill moves at most one
stage an edge, so a request raised while it is planned or in stages 1 to 3
covers its SRAM reads, the capture of the read data and every load of a data
register. In an idle frame the branch is therefore open for the header, the
last eight beats and the BIP, and for the builder's map writes, which request
it one cycle ahead of each write (``map_wr_clk_en_next``).

Leaving the quiet state costs no throughput. An SDU whose last beat is staged
while the payload is being filled starts at the PHY port within 96 words of
the point the PHY had reached at that moment (the pipeline and the eight
entries of the TX FIFO, one of which may be a run of 16 beats), and
``test=r6_ends`` checks that bound on 24 SDUs that arrive during idle fill.

A queued descriptor is part of the stage request because the framer can pop
it at any edge. ``tm_ready`` still rises only after ``tm_valid`` has been seen.
The sys reset is part of the frm request because the registers that drive the
SRAM inputs reset synchronously and need a clock edge to do so.

Resets
------

A sys reset alone clears the staging (its SDUs are lost), the framer and the
FIFO, and it resets ``phy_if``'s word path, which drops any frame in progress
at the PHY. The line frame count and number keep running. After the reset the
framer starts again as after power-up, with the frame after the next frame
start. ``tm_ready`` is 0 during the reset.

A line reset alone clears ``phy_if``'s count and word path and the FIFO. The
line frame number is kept, so the first line frame start after the reset
carries the next number. The framer is not reset, but it sees the FIFO reset
(``fifo_rst_n``) through a ``sync_2ff`` and discards the rest of its frame.
It still plans every remaining beat (a run in one cycle), so that an SDU under way
ends cleanly, but it starts no SDU, writes no beat to the FIFO and flips no
``ploam_sent_toggle``. An SDU accepted after the reset is therefore never
put into a frame that the PHY drops, and a PLOAM that was in the discarded
header goes out in the next frame. When the pipeline is empty, the framer
targets the frame after the current sys frame. An SDU at the head that has
sent a fragment is dropped at that point with its staging words, because
the PHY has not sent it whole. The frame timer holds its
cycle count at 0 during the reset, so that frame is the one for the first
line frame start and its map is already built. In the top-level testbench
(run ``rst_line``) the first FS frame after the reset goes out at the first
line frame start. We got the same result in a copy of that run with the reset
moved to count 19,436, after the framer had started the next frame, and with
a reset of 45,000 line cycles.

Interface between the units
---------------------------

These signals connect ``sdu_stage`` and ``framer``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``sdu_valid``, ``sdu_port_id``, ``sdu_length``
     - 1, 16, 13
     - descriptor queue output register
   * - ``sdu_pop``
     - 1
     - the framer takes the descriptor
   * - ``stage_rd_en``
     - 4
     - read enable of each lane, combinational with the advance
   * - ``stage_rd_addr``
     - 11
     - word address of the first of four words; lane l reads row
       (address + 3 - l) / 4
   * - ``stage_rd_data``
     - 128
     - lane read registers, lane l in bits [127-32l -: 32]
   * - ``stage_release_addr``
     - 12
     - word pointer (with wrap bit) up to which the reads are issued

``tx_fifo`` has the extra input ``rd_clk_free`` (``line_clk_free``) for its
write pointer synchronizer. ``phy_if`` has ``clk_dp`` (``line_clk_dp``) for its
word path, ``number_rst_n`` (``line_number_rst_n``) for the frame number and
the outputs ``line_frame_fresh``, ``line_frame_open`` and ``line_first_taken``
to the frame timer. The framer has
``fifo_rst_n`` (``xfer_sys_rst_n``), the reset of the FIFO's write side.

Unit test
---------

A unit testbench (Verilator, not part of the repository's bench) runs the four
units with behavioural SRAMs, a map builder and frame timer model, PLOAM
buffers and a PHY, with ``line_clk`` at twice ``sys_clk`` in a fixed phase.
Every frame at the PHY is parsed: HLend and allocation HECs, the map's number
against the line frame, PLOAMs, every XGEM header and its HEC, the packing
rule at each boundary, the reassembled SDUs against those sent, and the BIP.
The frame cycles are counted from the first to the last word of a frame.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Frame cycles
     - Result
   * - mixed SDU sizes, ``phy_ready`` high, 20 seeds
     - 6 each
     - 8,465
     - no error
   * - SDUs of 1 to 24 bytes, 20 seeds
     - 6 each
     - 8,465
     - no error
   * - traffic then idle
     - 5
     - 8,465
     - no error
   * - PHY ready pattern with PSBd and FEC gaps
     - 5
     - 9,717
     - no error, the frame fills the ready slots
   * - sys reset in mid-traffic
     - 6
     - 8,465
     - the frame at the PHY is cut, the next frames are complete
   * - line reset in mid-traffic
     - 6
     - 8,465
     - the frame at the PHY is cut, the next frames are complete
   * - one ``phy_frame_start`` pulse missing
     - 6
     - 8,465
     - no error, numbering unchanged

Across the seeds every packing rule, the exact fit and the 12 and 16-byte idle
frames were seen.
