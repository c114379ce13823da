First synthesis and the choice of ALLOC_IDS
===========================================

The first synthesis ran on the RTL as it stood at 04:49, before the
framer units were complete, and the second on the whole RTL of commit
972eac5. Both used the flow's synthesis (``make synth``: Yosys with
``read_slang``, inferred clock gates, ABC_AREA = 1, REMOVE_ABC_BUFFERS = 1,
slow corner). Counts come from ``flow/scripts/synth_count.py`` on the
synthesis statistics and leave out buffers.

================================= ========= ============ ============
figure                            04:49     972eac5      972eac5
                                  (partial) ALLOC_IDS 512 ALLOC_IDS 256
================================= ========= ============ ============
standard cells without buffers    30,590    31,214       31,187
flip-flops                        7,866     8,322        8,322
clock gates                       268       289          289
buffers (not counted)             7,394     7,250        7,215
SRAM macros                       10        10           10
================================= ========= ============ ============

The cell count hardly depends on ALLOC_IDS: halving it removes 27 cells,
because the tables live in the SRAMs and only a few counters and indices
lose a bit. Both settings lie within 0.7% of the planned 31,000 cells. We
keep ALLOC_IDS at the planned 512. The 27 cells that 256 would save are
below the variation between two synthesis runs of slightly different RTL,
and 256 would halve the number of T-CONTs the block serves.

The flip-flop count is 8,322, not the planned 6,000. The largest groups are
the PLOAM buffers (768 bits), the report FIFO (528), the builder's owner-group
buffers (about 960) and the framer's pipeline. The specification's cell and
area budget was corrected to the measured figures.
