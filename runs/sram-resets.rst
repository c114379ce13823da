Synchronous reset at the SRAMs
==============================

``scripts/check_sram_resets.py`` traces the fan-in of every input pin of the
SRAM macros back to the driving registers, and the sys registers that cfg_clk registers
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

All ten macros again
--------------------

The narrowing did not hold for a line reset alone. It leaves the staging and
the framer running while ``xfer_sys_rst_n`` clears the FIFO's write side
asynchronously, and ``write_live`` reaches the framer's advance, and through
it the staging and map enables and the framer's stage registers, inside a
clock period. The check traces all ten macros again, and the bad-input target
now also injects a register behind a staging macro's read address.

============================ ========== ============== ======================
netlist                      RTL        result         note
============================ ========== ============== ======================
1_synth.odb                  7badc88    13 violations  all ten macros, exit 1
same, ``--inject``           7badc88    14 violations  ``u_framer.read_ptr[0]``, exit 1
same, ``--inject``           7badc88    14 violations  ``u_dba.u_ports.cred_enable``, exit 1
1_synth.odb, route 19        5d04a76    PASS           all ten macros
same, ``--inject``           5d04a76    1 violation    ``u_framer.read_ptr[0]``, exit 1
same, ``--inject``           5d04a76    1 violation    ``u_dba.u_ports.cred_enable``, exit 1
============================ ========== ============== ======================

The 13 violations are the FIFO's ``write_live``, ``write_gray[2:0]``,
``write_bin[3]`` and ``reserve_left[3:0]`` on ``xfer_sys_rst_n`` and the second
stages of the four read-pointer synchronizers, all reaching
``u_stage.u_sdu_ram0.u_sram/B_MEN`` first::

  SRAM  u_fifo.write_live$_DFF_PN0_ (sys_clk_free) RESET_B on u_clk.u_xfer_sys_rst.rst_out_n from u_clk.u_xfer_sys_rst.u_bypass, reaches u_stage.u_sdu_ram0.u_sram/B_MEN
  SRAM_RESETS FAIL 13 violations

On the mended RTL (route 19's synthesis) the FIFO's write side clears
synchronously two sys edges after ``xfer_sys_rst_n`` falls, and the
read-pointer synchronizers pass one more register before the full test, so
the check passes over all ten macros::

  10 SRAMs, 1484 input pins, 486 sources in their cones
  996 cfg_clk registers sample 55 sys registers
  SRAM_RESETS PASS
