# xgtc_ds: XGS-PON downstream framer and bandwidth-map scheduler

xgtc_ds is the downstream side of one XGS-PON port of an industrial OLT. Every
125 us frame it computes the upstream bandwidth map of the next frame in four
DBA passes (fixed, assured, non-assured, best effort) over 512 T-CONT
descriptors and the ONUs' status reports, places software-loaded fixed
windows and the dynamic grants around them, and sends the downstream FS frame
(HLend, map, PLOAM messages, XGEM-packed SDUs with fragmentation and idle
fill, BIP-32) to the PHY adaptation block at one 128-bit beat a cycle. It is
one flat block in IHP SG13G2 at 124.416 MHz with ten SRAM macros, taken from
SystemVerilog through OpenROAD-flow-scripts with our own floorplan, grid,
scan, clock-tree and repair scripts.

![routed layout, route 7 eco](runs/route7eco_final.png)

The specification is in [doc/](doc/index.rst): [spec](doc/spec.rst),
[interface](doc/interface.rst), [DBA and map builder](doc/dba.rst),
[framer](doc/framer.rst), [clocking](doc/clocking.rst),
[constraints](doc/constraints.rst) and the [design review](doc/design_review.rst).

## Status

The layout is not signed off. `signoff run` on route 7 eco, the layout that
`make -k signoff` builds from this commit's flow, says SIGNOFF OPEN: 27
checks pass, and three items stay open on the pending list. One clock pin's
slew misses its limit (161 ps against 150), the slew at two data inputs of
one map SRAM misses the macro's limit by up to 0.10 ns, and the mutants check
catches 23 of 30 (26 needed). Setup and hold pass in all three modes at every
corner. The passing checks include routing, antenna, DRC (the kit's main
rules), LVS, IR drop, equivalence, the RTL match, the gate-level bench and
the crossings. Of our own checks, clock insertion and skew, the idle power
ratio and the placed utilization miss their targets.

The figures below come from route 7 eco unless a row names another run: RTL
and bench of commit 44d1d35 (RTL last changed in 4107b9b), the flow of
037b068 through routing, then the ECO stage of 7d39b4b, which repairs the
global route on sign-off's extraction of the first routed layout and routes
again. Records: [runs/route-7.rst](runs/route-7.rst) and
[runs/signoff-route7eco.rst](runs/signoff-route7eco.rst), with the runs that
led there in [runs/runs.rst](runs/runs.rst) (routes 5 and 6, and route 6
eco, which ran the ECO stage on route 6 and left -0.112 ns of setup).
CI (`.ci/run` from a clean clone with an empty HOME) passed on commit
413cce4 in 639 s. That commit moved the ECO stage's extraction into the stage
itself after route 7 eco was built; the layout and its figures are the same.

**RTL freeze: commit a67cf66**, with two later changes, each with its reason:
b0fb466 makes the first FS frame after `framer_enable` follow the next frame
start, as the framer document states (the new first-frame checks failed on
the RTL before it), and 4107b9b lets the DBA passes do less when no estimate
is above zero (the idle power check failed at 53%). The outline is sized from
the freeze: a core of 464 rows, 2,576.64 x 1,753.92 um, and a die of 2,596.8
x 1,776.6 um (4,613,475 um2).

Closed:
- The whole RTL of every unit of the plan at full size, and the twelve bench
  runs with the capture bench; every finding of the design review and the five
  cases of its second pass ([doc/design_review.rst](doc/design_review.rst)).
- Throughput: 8,465 sys_clk cycles for one FS frame at the PHY port.
- Scan: eight chains stitched by location and domain (6 sys, 1 cfg, 1 line),
  shifted through on the final netlist; no chain ends on a synchronizer.
- Setup and hold in func, shift and capture at the slow, typical and fast
  corners; recovery and removal. The global-route estimate
  read long framer paths 0.4 to 0.6 ns early; the ECO stage repairs them on
  the routed layout's extraction.
- Routing with no overflow and no router violation, antenna repair, fill and
  the GDS; DRC with the kit's main rules, LVS, IR drop, grid, equivalence and
  the gate-level bench pass.
- Our own clock trees in the plan's structure: scan mux and branch gates at
  the root in the column, a trunk of sg13g2_buf_16 repeaters on Metal4 and
  Metal5, each macro on its read registers' branch, no clock net over the
  fanout limit of 8, scan_clk buffered at its port, and cfg balanced against
  sys under scan_clk as in function.

Open (each in signoff/pending):
- Electrical: two data inputs of `u_map.u_map_ram1` reach 0.697 and 0.600
  ns of slew at the slow corner against the macro's 0.595 ns. Each is driven
  directly by a hold delay cell that the flow's hold margin at the SRAM clock
  pins added; route 6, without that margin, had no slew miss and passed hold
  too, so the margin or the delay cell's drive is the next thing to change.
- Clock-pin slew: one cfg register's clock pin (`u_cfg.tbl_wdata[18]`) has
  161 ps at the typical corner against 150 ps; route 7 had 168 ps there
  before the ECO stage, route 6 passed.
- Mutants: 23 of 30 caught over all modules (26 needed), 19 of 20 in control
  logic (14 needed). The seven survivors and why no port shows them are in
  tb/README.rst, with a shadow comparison over all bench runs for the three
  in the DBA.
- Clock insertion misses 3.0 ns (sys 3.15, line 3.11, cfg 3.03 ns
  extracted) and the sys skew 0.6 ns (0.96 ns, with 0.73 ns between the late
  arrivals alone); four SRAMs are clocked up to 0.216 ns (credit) after their
  read registers. On the clock-tree database the skew meets 0.6 ns in every
  domain; the flow underestimates the trunk's Metal5 capacitance by half
  ([doc/clocking.rst](doc/clocking.rst)).
- Idle power: 46.4% of full load (18.3 against 39.4 mW of standard cells)
  against 18% (route 4: 53.0%). The quiet maps took the DBA branch from
  4,511 to about 2,470 cycles of an idle frame; the ungated branch, the
  DBA table read registers and the clock trunk still run at idle, and the
  limit needs a change to the plan's clock structure, not just the DBA.
- Utilization of the placed design: 54.75% (0.969 mm2 of cells and 1.505
  mm2 of macros on the 4.519 mm2 core), over the 52 to 54% that
  `make check-utilization` allows around the 53% the outline was sized for.
  The repair after placement inserts about 2,900 more buffers under the
  flow's 0.75 ns slew bound than without it (0.883 mm2 of cells on route
  4); the floorplan check at global placement reads 51.9%.
- DRC with the kit's extra rules (latch-up among them) is not run: those
  decks ran past sign-off's 180-minute time-out on this die, so
  `decks.extra_rules = false` leaves them out, as a release of over 10,000
  cells does. Density is not checked (no metal fill in the block).

Notes:
- Flat timing across a hierarchy does not apply: xgtc_ds is one flat level.
- The flow estimates parasitics as sign-off extracts them (via resistance,
  the 1.12 and 0.88 corner scaling), from a fit over route 4's extraction
  (flow/scripts/set_rc.tcl).
- The flow and sign-off time with the ORFS platform's copy of the cell
  Liberty (revision 0.1.3); the kit's own revision (0.1.4) reads up to 0.3 ns
  slower on the longest paths. Our clock skew script follows the platform's.
- A weakness left by reasoning: a stale owner tag still counts if its window
  becomes active again with another owner group, which needs a fixed-list
  commit while the DBA is disabled; software can clear the tags by a CRED
  write ([doc/dba.rst](doc/dba.rst)). A map built after a frame shorter than
  the passes is labelled correctly, but no bench run produces such a frame.
- `tm_ready` rises one cycle sooner after `tm_valid` rises from idle whenever
  another request keeps the framer's branch clock running; the bench judges
  the wake-up only when none does, as the framer document describes it.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| cells | about 31,000 | 32,387 without buffers, 8,680 flip-flops, 336 clock gates (39,639 with buffers) | route 6, synthesis (route 7 reuses it) | 4107b9b |
| die outline at freeze | 53% utilization | 2,596.8 x 1,776.6 um, 4,613,475 um2 (core 2,576.64 x 1,753.92 um) | route 4 | a67cf66 |
| utilization, (cells + macros) / core | 53% | 54.75% placed (`make check-utilization`, outside its 52 to 54%; open), 59.7% in the final layout with the tree | route 7 eco | 4107b9b, 7d39b4b |
| cell area | | 1.193 mm2 final | sign-off of route 7 eco | 4107b9b, 7d39b4b |
| throughput, `bench_frame_cycles` | at most 8,465 | 8,465 | sign-off of route 7 eco | 44d1d35 |
| setup WNS, func | no negative slack | slow +0.041, typical +1.540, fast +2.196 ns | sign-off of route 7 eco | 4107b9b, 7d39b4b |
| hold WNS, func | no negative slack | slow +0.185, typical +0.106, fast +0.039 ns | sign-off of route 7 eco | 4107b9b, 7d39b4b |
| setup, shift | no negative slack | +0.261, +2.676, +4.024 ns (slow, typical, fast) | sign-off of route 7 eco | 4107b9b, 7d39b4b |
| hold, shift | no negative slack | +0.185, +0.106, +0.047 ns, output hold passes | sign-off of route 7 eco | 4107b9b, 7d39b4b |
| setup, capture | no negative slack | slow +0.041, typical +1.540, fast +2.196 ns | sign-off of route 7 eco | 4107b9b, 7d39b4b |
| hold, capture | no negative slack | +0.185, +0.106, +0.039 ns | sign-off of route 7 eco | 4107b9b, 7d39b4b |
| recovery and removal | no negative slack | pass in every mode | sign-off of route 7 eco | 4107b9b, 7d39b4b |
| clock-pin slew | 150 ps | 161 ps on one cfg register at the typical corner (open) | sign-off of route 7 eco | 4107b9b, 7d39b4b |
| slew at macro inputs | the macro's 0.595 ns | 0.697 and 0.600 ns at two inputs of `u_map_ram1` (open) | sign-off of route 7 eco | 4107b9b, 7d39b4b |
| global-route overflow | none | 0 (Metal2 45.8%, Metal3 43.3%) | route 7 | 037b068 |
| router violations, antenna | none | 0, and no antenna violation after one antenna round | route 7 eco, sign-off | 7d39b4b |
| DRC (kit deck, main rules) | clean | pass (extra rules not run, density not checked) | sign-off of route 7 eco | 7d39b4b |
| LVS | clean | pass (11 of 11) | sign-off of route 7 eco | 7d39b4b |
| static IR drop | 3% per rail | VDD 0.124% (1.48 mV), VSS 0.106% (1.27 mV) | sign-off of route 7 eco | 7d39b4b |
| power, workload | | 33.2 mW (clock 19.6, macros 6.9) | sign-off of route 7 eco | 7d39b4b |
| clock insertion (extracted, slow, 5% derate) | 3.0 ns | sys 3.15, line 3.11, cfg 3.03 ns | `make check-clock-skew-final`, route 7 eco | 7d39b4b |
| clock skew (same) | 0.6 ns | sys 0.96, line 0.55, cfg 0.50 ns | the same | 7d39b4b |
| SRAM read port against its read registers | early, never late | credit 0.216, map1 0.044, fixed-list 0.016, map0 0.006 ns late, the others early | the same | 7d39b4b |
| idle power | at most 18% of full load | 46.4% (18.3 / 39.4 mW of standard cells; macros 0.08 / 6.18 mW) | `make check-idle-power`, route 7 eco | 4107b9b, 7d39b4b |
| scan shift, final netlist | every chain | 8 of 8 chains, no mismatch | `make check-scan`, route 7 eco | 7d39b4b |
| four-state, final netlist | no control output unknown | pass | `make check-fourstate-netlist`, route 7 eco | 7d39b4b |
| capture | two pulses per enabled controller, none to the other | pass (RTL), and the capture bench at the ports | `make check-capture`, sign-off bench | 4107b9b |
| floorplan and scan targets | | pass (51.9% at global placement) | `make check-floorplan` | 037b068 |
| gate-level bench | every run, both netlists | 24 of 24 | sign-off of route 7 eco | 7d39b4b |
| coverage | 90% lines and branches | 97.9% lines, 96.8% branches (97.6 and 96.3 by the design's own bench) | sign-off of route 7 eco | 44d1d35 |
| mutants | 26 of 30, 14 of 20 | 23 of 30 (open), 19 of 20 | sign-off of route 7 eco | 44d1d35 |
| synchronous reset at the DBA tables | pass | pass | `make check-sram-resets` | 4107b9b |

## Tools

The project needs these tools on the PATH, as the machine image provides
them: `signoff` (the sign-off command: only its SIGNOFF PASS counts as signed
off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.
`.ci/run` installs pytest and the Debian packages it uses.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls `make -k ci`): `signoff run --only lock,design,bench,coverage,mutants`, the model's self-checks, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the four-state, capture and SRAM-reset checks |
| `make -k signoff` | the whole flow to the GDS with the ECO variant, the whole `signoff run`, and our own checks on that layout (`make checks checks-layout check-sram-resets check-floorplan`) |
| `make final` | the flow alone: synthesis, floorplan and grid, scan, placement, our clock tree, routing, fill and the GDS |
| `make eco` | after `make final`: sign-off's extraction of the final layout, the repair of the global route on it, and routing again as the variant `eco`, which sign-off and our layout checks read |
| `make trial` | the flow through placement, the placed timing report and the layout picture |
| `python3 model/cases.py` | regenerates the bench's expected maps and frames in tests/cases |

Each flow stage reruns only when the content of its inputs changes (the hash
is kept in build/flow/stamps). `build` may be a link to a cache folder. Each
own check has a `*-bad` target in `mk/checks.mk` that shows it failing on a
bad input.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; wrappers hold the kit cells and SRAMs |
| tb/ | the self-checking top-level testbench, twelve runs |
| model/ | the Python reference model and the generator of tests/cases |
| tests/ | generated cases and the benches of our own checks, and the capture bench |
| constraints/ | SDC by mode (func, shift, capture) and for the flow |
| flow/ | ORFS settings and our scripts as hooks |
| scripts/ | our own checks (floorplan, utilization, four-state, capture, scan shift, clock skew, idle power, SRAM resets) |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| doc/ | the specification |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts |
