Trial placement 4
=================

The placement of commit 1bb2770, with the flow of commit 479bce4, from a
clean build at 8 threads (6 min 55 s). The RTL adds to trial placement 3
the framer's recovery from an early frame start, the builder taking its
settings and map number from the pass sequencer, and the owner-tag check
against the windows active in the map (a 256-bit register and a 256-to-1
select after the credit macro's read registers). Timing is at the slow
corner (1.08 V, 125 C) with placement parasitics and ideal clocks.

=========== ================ ================ ==============
clock       trial 3 WNS (ns) trial 4 WNS (ns) trial 4 TNS
=========== ================ ================ ==============
sys_clk     -0.002           -0.042           -0.103, 4
line_clk    -0.010           -0.009           -0.016, 2
cfg_clk     -0.020           -0.009           -0.009, 1
scan_clk    +0.453           +0.048           0
=========== ================ ================ ==============

Synthesis gave 32,709 cells without buffers (31,993 in trial 3), 8,637
flip-flops and 288 clock gates; standard cells take 0.888 mm2 and
utilization is 59.5% of the planned core. The tag check costs about 256
flip-flops and brings the path from the credit macro's read registers into
the walk to -0.006 ns. The other worst paths are the builder's state decode
into the owner-group muxes (-0.042), the pass number into the report FIFO's
head and the credit write data (-0.041 and -0.013), the FIFO entry select
into ``phy_data`` (-0.009) and the synchronous sys reset into cfg's read data
(-0.009). The specification's placement targets (-0.40 ns for sys_clk,
-0.32 ns for line_clk) are met.

=========================================== =========
named path                                  slack ns
=========================================== =========
SRAM clock pin to read registers, 10 macros +0.53 to +0.68
credit read registers onwards               -0.006
into ``acc`` / from ``acc``                  +0.088 / +0.315
into the branch enable registers, worst     +1.19 (from ``tm_valid``)
branch enable registers to GATE             +5.78 to +7.34
=========================================== =========

``trial4_placed_timing.rpt`` holds the full placed report.

