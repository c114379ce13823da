Synchronous reset at the DBA tables
===================================

``scripts/check_sram_resets.py`` traces the fan-in of every input pin of the
four DBA table macros (descriptor, credit, fixed schedule, grant history)
back to the driving registers, and the sys registers that cfg_clk registers
sample, and fails on any such register with an asynchronous reset.

============================ ========== ============== ======================
netlist                      RTL        result         note
============================ ========== ============== ======================
1_synth.odb, 06:37 and 06:44 e029d81    29 violations  all ten macros checked
1_synth.odb                  d31eb35    PASS           four DBA macros
same, ``--inject``           d31eb35    1 violation    bad-input run, exit 1
============================ ========== ============== ======================

The first run found the pass sequencer's ``pass_number`` reaching the credit
macro's data pins and ``map_parity`` reaching the history macro's mask, both
with the asynchronous sys reset, and ``frame_number``, which STATUS shows to
cfg. They now reset on ``srst_n``, as does the framer's ``discard`` flag.

The other violations of the first run came from the TX FIFO's write-side
pointers and synchronizers, whose reset (``xfer_sys_rst_n``, asserted by a
line reset too) reaches the staging and map macros' read enables through the
FIFO's ready and the framer's pipeline advance. We narrowed the rule to the
macros that software loads or the passes keep. The staging and map macros
hold frame data that the same reset discards, the framer only reads them on
those enables, and the builder's writes to the map are kept apart from the
framer's reads. A synchronous reset there would need a clock on the gated FIFO
branch during a line reset, which it does not always have.
