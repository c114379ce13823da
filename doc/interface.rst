Ports and registers
===================

This page specifies what is seen at the ports and registers of xgtc_ds,
closely enough for the testbench to check it. Bytes are big-endian
everywhere: byte 0 of a 128-bit beat is bits [127:120] and is sent first, and
the first 64-bit PHY word of a beat is bits [127:64]. Upstream sizes are in
words of 4 bytes.

Ports
-----

============================ === ===== ========= ================================================
port                         dir width clock     meaning
============================ === ===== ========= ================================================
``tm_valid``                 in  1     sys_clk   SDU beat offered
``tm_ready``                 out 1     sys_clk   beat accepted when both are 1
``tm_data``                  in  128   sys_clk   SDU bytes, byte 0 in [127:120]
``tm_first``                 in  1     sys_clk   first beat of an SDU
``tm_last``                  in  1     sys_clk   last beat of an SDU
``tm_bytes``                 in  4     sys_clk   valid bytes of the last beat, 0 means 16
``tm_length``                in  13    sys_clk   SDU length in bytes, 1 to 4,096, on the first beat
``tm_port_id``               in  16    sys_clk   XGEM port ID, on the first beat
``usr_rpt_valid``            in  1     sys_clk   status report offered
``usr_rpt_ready``            out 1     sys_clk   report accepted when both are 1
``usr_rpt_index``            in  9     sys_clk   descriptor index that the report belongs to
``usr_rpt_bufocc``           in  24    sys_clk   reported buffer occupancy in words
``usr_alloc_valid``          out 1     sys_clk   allocation of the map being built, no backpressure
``usr_alloc_first``          out 1     sys_clk   entry 0 of the map
``usr_alloc_last``           out 1     sys_clk   last entry of the map
``usr_alloc_index``          out 9     sys_clk   descriptor index of the allocation
``usr_alloc_data``           out 64    sys_clk   allocation structure, with HEC
``line_clk``                 in  1               155.52 MHz from the PHY
``line_rst_n``               in  1     async     line domain reset, low active
``phy_valid``                out 1     line_clk  word offered
``phy_ready``                in  1     line_clk  word taken when both are 1
``phy_data``                 out 64    line_clk  FS frame word, byte 0 in [63:56]
``phy_sof``                  out 1     line_clk  first word of an FS frame
``phy_frame_start``          in  1     line_clk  one-cycle pulse at the PHY's frame start
``cfg_clk_out``              out 1               cfg_clk for the AXI master
``axi_awvalid``              in  1     cfg_clk   write address offered
``axi_awready``              out 1     cfg_clk   write address accepted
``axi_awaddr``               in  16    cfg_clk   write byte address
``axi_wvalid``               in  1     cfg_clk   write data offered
``axi_wready``               out 1     cfg_clk   write data accepted
``axi_wdata``                in  32    cfg_clk   write data
``axi_wstrb``                in  4     cfg_clk   byte enables, bit 3 for [31:24]
``axi_bvalid``               out 1     cfg_clk   write response offered
``axi_bready``               in  1     cfg_clk   write response taken
``axi_bresp``                out 2     cfg_clk   OKAY, SLVERR or DECERR
``axi_arvalid``              in  1     cfg_clk   read address offered
``axi_arready``              out 1     cfg_clk   read address accepted
``axi_araddr``               in  16    cfg_clk   read byte address
``axi_rvalid``               out 1     cfg_clk   read data offered
``axi_rready``               in  1     cfg_clk   read data taken
``axi_rdata``                out 32    cfg_clk   read data
``axi_rresp``                out 2     cfg_clk   OKAY, SLVERR or DECERR
``sys_clk``                  in  1               124.416 MHz
``scan_clk``                 in  1               25 MHz, shift and cfg capture
``sys_rst_n``                in  1     async     sys domain reset, low active
``cfg_rst_n``                in  1     async     cfg domain reset, low active
``test_mode``                in  1     static    1 in shift and capture
``scan_en``                  in  1     scan_clk  1 in shift
``scan_in``                  in  8     scan_clk  scan chain inputs
``scan_out``                 out 8     scan_clk  scan chain outputs
============================ === ===== ========= ================================================

Port budgets count from the mean clock arrival at the registers, and the
minimum input and output delays are 0.

====== ========= ============ =============
edge   prefix    input (ns)   output (ns)
====== ========= ============ =============
west   ``tm_``   3.6          3.6
north  ``usr_``  3.2          3.6
east   ``phy_``  2.9          3.5
south  ``axi_``  8.0          8.0
====== ========= ============ =============

SDU ingress
-----------

An SDU is a run of beats from one with ``tm_first`` to one with ``tm_last``
(both on a one-beat SDU). ``tm_length`` and ``tm_port_id`` are read on the
first beat, and ``tm_bytes`` on the last. Each SDU starts on a new beat. For
example, a 20-byte SDU takes two beats, the second with ``tm_bytes = 4``.
Lengths outside 1 to 4,096, and a ``tm_length`` that disagrees with the beats,
are not allowed.

``tm_ready`` falls when the staging memory has no room for another beat. The
framer sends SDUs in arrival order, and it starts an SDU only when its last
beat is staged. While ``framer_enable`` is 0 SDUs are still staged, and the
staging memory fills and stops accepting.

Status reports and allocations
------------------------------

A report writes ``usr_rpt_bufocc`` into the report field of the credit word
``usr_rpt_index``. Reports are applied in arrival order, so the later of two
reports for one index holds. A report sets the value the DBA uses. It is not
added to anything.

Reports wait in a 16-entry FIFO. ``usr_rpt_ready`` is 0 while the FIFO's
clock branch is closed, which it is at idle, so a report that arrives then
waits two cycles: if ``usr_rpt_valid`` rises in cycle ``c`` with the branch
closed, ``usr_rpt_ready`` is 0 in ``c`` and ``c+1``. While a report is
offered, ``usr_rpt_ready`` is otherwise low only while the FIFO is full and
around a sys reset (Resets at the ports). The FIFO drains whenever the
credit macro is free. Outside the pass window that is every cycle, in pass 1
every free odd edge, and in passes 2 to 4 one step in every 16 indices, which
is one report every 34 cycles. So ``usr_rpt_ready`` stays low for at most 40
consecutive sys_clk cycles in which ``usr_rpt_valid`` is high: 34 cycles between report steps, plus the drain of
a pass's last write-backs at a pass boundary and the FIFO's own latency. This
bound is derived from the pass timing, and the DBA unit document gives the
exact figure of the RTL.

The allocations of map ``N+1`` leave on ``usr_alloc_*`` during frame ``N``, in
map order, at most one a cycle, with ``usr_alloc_first`` on entry 0 and
``usr_alloc_last`` on the final entry. An empty map sends nothing.
``usr_alloc_index`` is the descriptor index of a dynamic allocation, and the
owner descriptor index of a fixed window. The map sent north is exactly the
map that FS frame ``N+1`` carries.

PHY port
--------

A word moves when ``phy_valid`` and ``phy_ready`` are both 1. The first word of
an FS frame carries ``phy_sof``. ``phy_if`` holds that word until its own frame
count reaches 0 and sends the frame in that line frame only if the frame's
number matches the low 4 bits of the line frame number. Otherwise the frame is
dropped up to the next ``sof``. Words of an unfinished frame still in the FIFO
at a frame start are dropped. No register counts the drops.

With real PHY timing the FS frame exactly fills the ready slots of one line
frame: 3 PSBd words with ``phy_ready`` low after the frame start, then 627
codewords of 27 ready words and 4 not-ready words.

FS frame
~~~~~~~~

An FS frame is 135,432 bytes, sent as 16,929 words. Its parts follow each other
with no gaps:

================ ============= ==============================================================
part             bytes         contents
================ ============= ==============================================================
HLend            4             [31:21] map entries ``N``, [20:13] PLOAM count ``P`` (0 to 2),
                               [12:0] HEC over the 19 count bits, upper data bits 0
BWmap            8N            the allocation structures of map ``K`` in map order
PLOAMs           48P           buffer 0 first when both are sent
payload          135,424 - 8N  XGEM frames
                 - 48P
trailer          4             BIP-32, the XOR of every 32-bit word before it
================ ============= ==============================================================

An XGEM header is 8 bytes: [63:50] PLI (payload bytes of this frame or
fragment), [49:48] key index 0, [47:32] XGEM port ID, [31:14] options 0, [13]
LF (1 on the last or only fragment) and [12:0] HEC. The payload follows, padded
with zero bytes to a multiple of 4. An idle XGEM frame has port ID 0xFFFF,
LF 1 and a payload of zeros.

The payload space is always a multiple of 8 bytes, and every XGEM frame is
8 plus a multiple of 4 bytes. The packer works on the bytes left ``Rm`` and,
for the SDU at the head, its remaining bytes ``L`` and
``need = 8 + 4*ceil(L/4)``. It applies the first rule that matches:

=== ================================== ==========================================================
#   condition                          action
=== ================================== ==========================================================
1   ``need <= Rm - 8`` or              send the whole remainder with LF 1
    ``need = Rm``
2   ``need > Rm`` and ``Rm >= 12``     send a fragment of ``Rm - 8`` bytes with LF 0, the frame
                                       is full
3   ``need = Rm - 4`` and ``Rm >= 20`` send a fragment of ``Rm - 16`` bytes with LF 0, then one
                                       8-byte idle frame
4   otherwise (``Rm`` is 8 to 16)      send one idle frame of ``Rm`` bytes, the SDU waits
=== ================================== ==========================================================

With no SDU staged at an XGEM boundary the packer sends an 8-byte idle frame,
or a 12-byte one when ``Rm = 12``. So the packer never leaves exactly 4
bytes. The packer also starts at most one SDU, or one fragment continuation,
in a beat (16 bytes counted from the frame start), and it treats any further
boundary in that beat as if no SDU were staged. Only SDUs of 4 bytes or less
can meet this, and it costs them no throughput, because their ingress takes a
beat each. For example, with ``Rm = 40`` and a 28-byte SDU (``need = 36``), rule 3
sends 24 bytes and an idle frame, and the last 4 bytes open the next frame's
payload. A fragment always continues at the start of the next frame's payload.

Registers
---------

The AXI4-Lite slave uses 16-bit byte addresses and 32-bit data. Reserved bits
read as 0 and ignore writes.

============= ============== ====== ================================================================
address       name           access fields
============= ============== ====== ================================================================
0x0000        ID             RO     0x58475443
0x0004        CTRL           RW     [0] ``dba_enable`` (reset 0), [1] ``framer_enable`` (reset 0)
0x0008        STATUS         RO     [15:0] sys frame number, [16] active fixed half, [17] commit pending
0x000C        FRAME_WORDS    RW     [15:0] upstream words in a frame, reset 38,880
0x0010        GUARD_WORDS    RW     [7:0] words after each burst, reset 0
0x0014        FIXED_CTRL     RW     [3:0] ``fixed_cycle`` (reset 1), [8] commit, write 1 to set,
                                    reads 1 while pending
0x0018        MIN_BURST      RW     [15:0] smallest trimmed burst in words, reset 16
0x0020        PLOAM_CTRL     RW     [1:0] valid, write 1 sets a bit, hardware clears it when sent
0x0024        TEST_CTRL      RW     [0] sys capture enable, [1] line capture enable, reset 0
0x0100-0x012C PLOAM0         RW     12 words, word ``w`` holds bytes 4w to 4w+3 of the message
0x0140-0x016C PLOAM1         RW     12 words, same layout
0x4000-0x4FFF DESC table     RW     index ``i`` at 0x4000 + 8i, +0 is bits [63:32], +4 bits [31:0]
0x5000-0x5FFF CRED table     RW     same layout
0x6000-0x6FFF FIXED table    RW     entry ``h*256 + j`` at 0x6000 + 8(h*256 + j), same layout
============= ============== ====== ================================================================

Register writes honour ``WSTRB`` byte by byte. A write to ID or STATUS answers
OKAY and changes nothing. Any other address, and any address whose bits [1:0]
are not 0, answers DECERR (2'b11) with read data 0, and a write to it changes
nothing. The PLOAM words and the tables are not reset. TEST_CTRL selects the
domains that get capture pulses in the capture mode, and it has no effect
while ``test_mode`` is 0.

A table access is carried out by the sys side. A write honours ``WSTRB`` byte
by byte through the SRAM bit mask, so the other bytes of the 64-bit word keep
their values. The response is OKAY, or SLVERR when a sys reset ended the
access.

The fixed schedule is double-buffered. Software fills the inactive half
(STATUS [16] names the active one), then writes 1 to FIXED_CTRL [8]. The
block switches halves at the next frame start and clears the pending bit.
Writes to the active half take effect at once and are not allowed while the
DBA is enabled.

PLOAM buffer ``b`` is sent when ``PLOAM_CTRL [b]`` is 1. The framer takes every
valid buffer into the header of the FS frame that it starts next, buffer 0
first, and clears the valid bit when that header is done. So each message is
sent in exactly one FS frame. Software writes a buffer only while its valid
bit is 0.

Table words
-----------

Software sees three tables of 64-bit words. Fields marked reserved are
written 0.

A descriptor describes one T-CONT. A T-CONT keeps its index for its whole
life, and the indices of one ONU are consecutive, because the map builder
forms ONU groups from runs of equal ``onu_id``. Software changes
``onu_id`` only while ``dba_enable`` is 0.

======= ========================================================================
bits    descriptor field
======= ========================================================================
63      enable
62:49   Alloc-ID
48:39   ONU-ID
38:37   class: 0 fixed only, 1 assured, 2 non-assured, 3 best effort
36:24   assured words per frame ``A``
23:11   maximum words per frame ``M``
10:8    share shift ``S``: a pass 3 or 4 grant is at most the words left at the
        pass start shifted right by ``S``
7:5     poll exponent ``P``: a class 1 to 3 index without a grant gets one word
        when ``(N+1+i) mod 2^P = 0``
4:0     reserved
======= ========================================================================

The credit word of an index is written by reports and by the passes, each
through the bit mask on its own fields only. Software normally writes it only
to initialize the table.

======= ===================================== =======================
bits    credit field                          written by
======= ===================================== =======================
63:40   report ``R`` in words                 reports
39:24   running grant ``g`` in words          passes 2, 3 and 4
23:10   request estimate ``E``, saturated     pass 2
9:0     owner tag: [9] valid, [8] parity of   pass 1 sets, pass 2
        the map number, [7:0] fixed entry     clears a stale one
======= ===================================== =======================

After the map of a frame is complete, ``g`` holds the final grant of each
index, and ``E`` the estimate ``max(0, R - H)``, where ``H`` is the sum of the
grants placed for the index in the last two maps.

A fixed entry describes one window. Entry ``j`` of half ``h`` is at table
address ``h*256 + j``. Within a half, valid entries are kept in start order and
must not overlap.

======= ========================================================================
bits    fixed entry field
======= ========================================================================
63      valid
62:55   phase mask, bit ``p`` set when the window is active in phase ``p``
54:39   start word
38:23   size in words
22:14   owner descriptor index, which gives the window's Alloc-ID
13:5    first descriptor index of the owner's ONU group
4:0     owner group length minus 1 (0 to 15)
======= ========================================================================

An allocation structure, as sent north and in the FS frame header, holds:

======= ========================================================================
bits    allocation field
======= ========================================================================
63:50   Alloc-ID
49      DBRu flag, 1 for dynamic allocations and 0 for fixed windows
48      PLOAMu flag, 0
47:32   start time in words
31:16   grant size in words
15      FWI, 0
14:13   burst profile, 0
12:0    HEC over bits [63:13]
======= ========================================================================

The HEC is the 12-bit BCH(63,12) remainder of the 51 data bits, with bit 50
divided first and the generator x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1,
followed by one parity bit that makes the 64-bit word even. The XGEM header
and HLend use the same code.

Requests that meet
------------------

The table lists every place where two requests can reach one address or
resource, and what the testbench sees.

===================================== ==================================================================
requests                              outcome
===================================== ==================================================================
report write against a pass on one    Both take effect, because every pass write and every report write
credit word                           uses the bit mask and touches only its own fields. Reports use only
                                      the free odd edges, and one step in every 16 indices of passes 2
                                      to 4, so the credit macro never gets two requests in one cycle.
                                      A report written before pass 2 reads its index is used for map
                                      ``N+1``, and a later one for map ``N+2``. Pass 2 reads an index
                                      above its span end only when a report or a write has raised the
                                      span in time (see Pass spans in :doc:`dba`). For a report that
                                      arrives inside the pass window the order is free.
AXI table access against the DBA      The access waits until the map is complete, with no ``BVALID`` or
window                                ``RVALID`` in the meantime. It then completes in a few cycles. The
                                      longest wait is 6,019 sys_clk cycles (3,010 cfg_clk cycles, 48.4 us)
                                      from the AXI handshake to the response, for an access that arrives
                                      just after a frame start: 6,000 cycles of window at most, plus 19
                                      for the request and done toggles, the wake of the tables' clock
                                      branch, the SRAM access and the response.
                                      This bound is derived from the map deadline.
AXI CRED write against a report on    The two writes are served one after the other in the order the
one credit word                       arbiter sees them, and the later one holds for the bytes it writes.
                                      The order is free.
builder against framer on the map     The builder writes the half that the framer does not read. A
ports                                 framer read takes port A first, and a builder write in that cycle
                                      waits one cycle. The framer starts a header read only while
                                      ``map_wr_active`` is 0.
                                      In normal operation they never meet, because the builder writes
                                      map ``N+1`` before cycle 6,000 of frame ``N`` and the framer reads
                                      it near the end of that frame.
staging write against staging read    The addresses are disjoint. A row is written only while it is free
                                      and read only after its SDU is staged whole, and it is freed after
                                      its last read.
AXI read against AXI write            Each channel holds one transfer at a time. A register read and a
                                      register write executed in the same cycle are independent, and the
                                      read returns the value before the write. When a table read and a
                                      table write wait for the table interface in the same cycle, the
                                      write goes first. Otherwise AXI4-Lite gives no order between the
                                      channels, and a master that needs the written value waits for the
                                      write response.
PLOAM_CTRL write against the framer   Setting a bit that is already set changes nothing. A set in the
taking a buffer                       same cfg cycle as the hardware clear wins, because it announces a
                                      new message, so that message goes out in the next frame.
commit against a frame start          The switch happens at the first frame start after the commit is
                                      seen by sys, and STATUS [16] changes with it. A commit written
                                      while one is pending is ignored, and a sys reset cancels it.
===================================== ==================================================================

Waits after a quiet spell
-------------------------

The cfg registers are clocked only while there is work for them (see
:doc:`clocking`, What runs at idle). If ``axi_awvalid``, ``axi_wvalid`` or
``axi_arvalid`` rises in cfg cycle ``c`` while the cfg clock is stopped, the
ready of that channel is 0 in ``c`` and ``c+1`` and then follows the
channel's own rule, so the first transfer of a transaction waits two cfg
cycles. It waits one cycle when a sys reset opens the cfg clock in ``c+1``
for its own work. Transfers that follow while the transaction or its response is
pending do not wait. The same holds for ``usr_rpt_ready`` and the tables'
clock branch. The wake-up of ``tm_ready`` is given in :doc:`framer`
(Staging).

Resets at the ports
-------------------

While a domain is in reset its ports accept nothing: ``tm_ready`` and
``usr_rpt_ready`` are 0 during a sys reset, and ``axi_awready``,
``axi_wready`` and ``axi_arready`` are 0 during a cfg reset. After the reset
pin rises, the first transfer can be taken on the clock edge in the table,
edge 1 being the first edge of the port's clock after the pin rises.

========================== ========== ==========================================================
port                       first edge reason
========================== ========== ==========================================================
``usr_rpt_``               sys 4      the report FIFO leaves reset with ``sys_rst_n_s`` on edge 2,
                                      and its ready rises on edge 3
``tm_``                    sys 6      ``tm_ready`` rises on edge 5, after ``sys_srst_n``, because
                                      the staging registers that drive the SRAM inputs reset
                                      synchronously
``axi_aw``, ``axi_w``,     cfg 5      the readies rise on edge 4 with ``cfg_srst_n``, so that the
``axi_ar``                            synchronous reset cannot undo an accepted write
========================== ========== ==========================================================

The clock gate behind each port stays open after a reset until the port has
been idle for four cycles, so a transfer that is offered by that edge is
taken on it. ``usr_alloc_valid`` and ``phy_valid`` are 0 in reset. A
sys reset completes a pending table access at once with SLVERR, a table
access that arrives while sys is in reset answers SLVERR without reaching
the tables, and a cfg reset drops a pending access. The effect of each reset
on the rest of the block is given in :doc:`spec`.
