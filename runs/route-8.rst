Route 8: SRAM input buffers and copies of far leaf buffers
=========================================================

Route 7 eco missed two sign-off items, both from the flow. Two data inputs
of ``u_map_ram1`` had 0.70 and 0.60 ns of slew at the slow corner against
the macro's 0.595 ns. Each was driven straight from an
``sg13g2_dlygate4sd3_1`` across the 40 um macro halo, where the hold repair
had met the 0.35 ns of hold uncertainty at the SRAM clock pins. The 0.35 ns
slew bound that the tree's hook was meant to set on the SRAM inputs had never
acted, as the tree log shows::

   [WARNING STA-0363] pin '*/u_sram/A_*' not found.
   [WARNING STA-0363] pin '*/u_sram/B_*' not found.

The instance names are flat (``u_map.u_map_ram1.u_sram``), and OpenSTA
refuses a transition bound on pins anyway (STA-0100 once the pattern
matched). The second miss was 161 ps of slew at the typical corner on the
clock pin of ``u_cfg.tbl_wdata[18]``. Its leaf buffer stood 357 um away and
drove 252 fF of routed wire. The tree builder had put all four leaf buffers
of that gated branch within 40 um of each other, while the branch's 32
registers are spread over 680 um.

Route 8 keeps route 7's placement and changes the flow from the tree on
(commits 7d9fb26 and 223c408):

* after every hold repair (tree, global route, ECO), an SRAM input that is
  driven by a delay cell gets an ``sg13g2_buf_4`` beside the delay cell
  (``flow/scripts/sram_inputs.tcl``). 196 nets at the tree, none later;
* sinks more than 250 um from their leaf buffer move to a copy of that
  buffer, fed from the same input net, while that net keeps 8 loads or fewer.
  47 copies.

Results
-------

The tree took 9 minutes, global routing with both repairs 11, detailed
routing 64 (two other runs shared the machine) and the final stage 4. The
ECO stage then ran as on route 7. Sign-off with ``--only
slack,clocks,electrical`` on the base layout (output ``r8a_timing``) and on
the ECO variant (``r8eco_timing``):

================================= ================= ================= =================
figure                            route 7 eco       route 8           route 8 eco
================================= ================= ================= =================
setup, func, slow                 +0.041            -0.484 (16)       +0.017
hold, worst over all modes        +0.039            -0.014 (1, fast)  +0.039
clock-pin slew, typical           161 ps (1 pin)    199 ps (1 pin)    175 ps (1 pin)
SRAM input slew, slow             2 pins, 0.70 ns   1 pin, 0.607 ns   1 pin, 0.616 ns
================================= ================= ================= =================

The buffers after the delay cells cleared both of route 7's SRAM pins, but a
third input (``A_DIN[28]``) missed by 0.012 ns. It hangs behind a repeater
677 um away, which the flow's estimate had judged fast enough because it
puts Metal5 at 0.086 fF/um where the extraction gives 0.16. The clock pin got
worse. The copies had filled the input net of the leaf buffer that drives
``tbl_wdata[18]`` to eight loads before its own turn came, so that register
stayed behind and its leaf buffer now takes a slower edge from a longer net::

   slew/func/typ_1p20V_25C  199.08 ps (at most 150), u_cfg.tbl_wdata[18]$_SDFFCE_PN0P_/CLK; 1 of 8680 pins over

Both misses come from wires that the flow sees as shorter or lighter than
they are. Route 9 ran side by side with estimates fitted to the extraction,
and its ECO stage buffers the remaining slow SRAM inputs and clock pins on
the extracted parasitics. Route 8 is kept only as this record.
