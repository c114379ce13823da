Trial placement 5
=================

The placement of commit dc34a83, with the flow of commit 479bce4, from a
clean build at 8 threads (7 min 12 s). Against trial placement 4 the only
RTL change is the staging branch's wake-up: a register on the free-running
branch now samples ``tm_valid``, because the first clock tree showed the
branch enable register, captured at the clock root, 1.0 ns late on the path
from the port.

=========== ================ ================ ==============
clock       trial 4 WNS (ns) trial 5 WNS (ns) trial 5 TNS
=========== ================ ================ ==============
sys_clk     -0.042           -0.042           -0.144, 9
line_clk    -0.009           -0.004           -0.004, 1
cfg_clk     -0.009           -0.027           -0.027, 1
scan_clk    +0.048           +0.125           0
=========== ================ ================ ==============

Synthesis gave 32,723 cells without buffers, 8,638 flip-flops and 288 clock
gates; standard cells take 0.889 mm2 and utilization is 59.5% of the
planned core. The path from ``tm_valid`` into the staging branch's enable
register is gone; the worst path into a branch enable register is now the
synchronous sys reset (+0.001 ns after repair). The worst paths overall are
the owner-group issue count into the report FIFO's head (-0.042), the
synchronous sys reset into cfg's read data (-0.027), the builder's owner
selection into ``run_room`` (-0.021) and the PLOAM word select into the
header beat (-0.021).

=========================================== =========
named path                                  slack ns
=========================================== =========
SRAM clock pin to read registers, 10 macros +0.53 to +0.68
credit read registers onwards               -0.007
into ``acc`` / from ``acc``                  +0.076 / +0.202
into the branch enable registers, worst     +0.001
branch enable registers to GATE             +5.77 to +7.34
=========================================== =========

``trial5_placed_timing.rpt`` holds the full placed report.

.. image:: trial5_placed.png
