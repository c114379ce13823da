# Earlier results

These tables were the README's figures before the layout of record. They
describe earlier RTL and layouts and are kept for comparison. The table of
runs (runs/runs.rst) and each run's record give the context.

Third RTL change (RTL a8322e2, bench 4503ea6), before detailed routing:

| target | specification | measured | run | commit |
|---|---|---|---|---|
| cells | about 31,000 | 34,107 without buffers, 8,793 flip-flops, 342 clock gates (7,921 buffers not counted) | synthesis of route 14 | a8322e2 |
| die outline | 53% utilization, at most 4,760,000 um2 | 2,596.8 x 1,829.52 um, 4,750,898 um2 (core 2,576.64 x 1,806.84 um), sized at the second freeze | trial placement 6 | 004fcee, d965b40 |
| utilization, (cells + macros) / core | 53% (52 to 54) | 53.50% placed (`make check-utilization`) | route 14 placement | a8322e2 |
| throughput, `bench_frame_cycles` | at most 8,465 | 8,465 | `signoff run --only bench` | a8322e2, 4503ea6 |
| setup WNS after placement, ideal clocks | | sys +0.090, line +0.730, cfg +3.182 ns | route 14 placement (`make trial`) | a8322e2 |
| setup and hold after the tree's repair (placement estimate) | | setup -0.08 ns, worst hold +0.07 ns | route 15 clock tree | a8322e2, 56437a0 |
| clock insertion and skew on the tree database (flow's estimates) | 3.0 / 0.6 ns | sys 2.725 / 0.497, line 1.992 / 0.437, cfg 2.806 / 0.447 ns, every SRAM 0.054 to 0.138 ns ahead (pass) | `make check-clock-skew`, routes 15 and 16 (the same figures) | a8322e2, 56437a0 and 4eb61d3 |
| clock-pin slew on the tree database | 150 ps at typical | 88.8 ps worst (placement estimate) | route 15, a slew report of the tree | a8322e2, 56437a0 |
| idle power, design estimate on the tree database | at most 16% | 15.6% (3.811 / 24.440 mW of standard cells, pass; route 16 the same); 16.9% on route 14 with the earlier trees | `make check-idle-power-cts`, routes 15, 16 and 14 | a8322e2, 56437a0 and a21e0b6 |
| idle power, final layout | at most 18% | routed as route 17 and route 18; see the table above | | |
| global-route overflow | none | route 16b: 0 on the first route and after every repair, no setup endpoint below the 0.2 ns margin, worst hold +0.10 ns (86 hold buffers); route 15 stopped with GRT-0232 and route 16 with GRT-0183 | route 16b (detailed routing not started) | a8322e2, a7b3f09 |
| capture | two pulses per enabled controller, none to the other | pass: every branch of both controllers, free ones included, two pulses or none | `make check-capture` | a8322e2 |
| four-state, RTL | no control output unknown | pass | `make check-fourstate` | a8322e2 |
| coverage | 90% lines and branches | 98.2% lines, 97.7% branches by the design's own bench | `signoff run --only coverage` | a8322e2, 35896af |
| mutants | 26 of 30, 14 of 20 | 24 of 30 (open), 20 of 20 | `signoff run --only bench,mutants` | a8322e2, 4503ea6 |
| floorplan and scan targets | | pass at global placement (CI) | `make check-floorplan` | d965b40 |

Route 9 eco3 patch, of the first freeze (RTL 4107b9b,
bench 44d1d35); these figures do not describe the second freeze:

| target | specification | measured | run | commit |
|---|---|---|---|---|
| cell area | | 1.190 mm2 final | sign-off of route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 |
| setup WNS, func | no negative slack | slow +0.019, typical +1.628, fast +2.223 ns | sign-off of route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 |
| hold WNS, func | no negative slack | slow +0.228, typical +0.123, fast +0.058 ns | sign-off of route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 |
| setup, shift | no negative slack | +0.637, +2.930, +4.213 ns (slow, typical, fast) | sign-off of route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 |
| hold, shift | no negative slack | +0.228, +0.123, +0.058 ns, output hold passes | sign-off of route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 |
| setup, capture | no negative slack | slow +0.019, typical +1.628, fast +2.223 ns | sign-off of route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 |
| hold, capture | no negative slack | +0.228, +0.123, +0.058 ns | sign-off of route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 |
| recovery and removal | no negative slack | pass in every mode | sign-off of route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 |
| clock-pin slew | 150 ps | 80 ps worst, at the typical corner | sign-off of route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 |
| slew at macro inputs | the macro's 0.595 ns | pass (worst 0.446 ns, `u_map_ram1` `A_ADDR[6]`, at the slow corner) | sign-off of route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 |
| global-route overflow | none | 0 (Metal2 45.6%, Metal3 42.9%) | route 9 | 5a24da8 |
| router violations, antenna | none | 0, and no antenna violation (the patch stage's reroute of 37 nets too) | route 9 eco3 patch, sign-off | b1caf4a, 9ecbcb9 |
| DRC (kit deck, main rules) | clean | pass (extra rules not run, density not checked) | sign-off of route 9 eco3 patch | b1caf4a, 9ecbcb9 |
| LVS | clean | pass (11 of 11) | sign-off of route 9 eco3 patch | b1caf4a, 9ecbcb9 |
| static IR drop | 3% per rail | VDD 0.148%, VSS 0.107% | sign-off of route 9 eco3 patch | b1caf4a, 9ecbcb9 |
| power, workload | | 34.0 mW (clock 20.7, macros 6.9) | sign-off of route 9 eco3 patch | b1caf4a, 9ecbcb9 |
| clock insertion (sign-off's extraction, slow, 5% derate) | 3.0 ns | sys 2.928, line 2.853, cfg 2.929 ns | `make check-clock-skew-final`, route 9 eco3 patch | b1caf4a, 9ecbcb9 (layout), 290343c (check) |
| clock skew (same) | 0.6 ns | sys 0.544, line 0.392, cfg 0.570 ns | the same | the same |
| clock insertion and skew on the tree stage's database (flow's estimates) | 3.0 / 0.6 ns | sys 2.993 / 0.559, line 2.905 / 0.361, cfg 3.140 / 0.478 ns | `make check-clock-skew`, route 9 | 5a24da8 (layout), 290343c (check) |
| SRAM read port against its read registers | early, never late | every SRAM 0.062 to 0.124 ns early on the final layout; credit 0.026, map1 0.028 and one SDU SRAM 0.001 ns late on the tree stage's database | `make check-clock-skew-final` and `make check-clock-skew` | as the two rows above |
| scan shift, final netlist | every chain | 8 of 8 chains, no mismatch | `make check-scan`, route 9 eco3 patch | b1caf4a, 9ecbcb9 |
| four-state, final netlist | no control output unknown | pass | `make check-fourstate-netlist`, route 9 eco3 patch | b1caf4a, 9ecbcb9 |
| gate-level bench | every run, both netlists | 24 of 24 | sign-off of route 9 eco3 patch | b1caf4a, 9ecbcb9 |
| idle power | at most 18% of full load | 47.3% (19.11 / 40.41 mW of standard cells) | `make check-idle-power`, route 9 eco3 patch | 4107b9b, b1caf4a, 9ecbcb9 (layout), 32fbefb (check) |
