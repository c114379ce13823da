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

![routed layout of route 18 eco2 patch, the layout of record (macros blue, standard cells orange)](runs/route18eco2_final.png)

The specification is in [doc/](doc/index.rst): [spec](doc/spec.rst),
[interface](doc/interface.rst), [DBA and map builder](doc/dba.rst),
[framer](doc/framer.rst), [clocking](doc/clocking.rst),
[constraints](doc/constraints.rst), the [integration notes](doc/integration.rst)
(hand-off views) and the [design review](doc/design_review.rst).

## Status

The design is not signed off: `signoff run --record` on the layout of
record says **SIGNOFF OPEN**, with 27 checks passed and only the mutants
open (24 of 30 caught, 26 needed). The layout of record is **route 18 eco2
patch**: route 18's base layout (RTL 7badc88, bench b78c9fb) taken through
the ECO stage of d312fad and the patch stage of e973a99
([runs/route-18-eco2.rst](runs/route-18-eco2.rst)). Setup and hold pass in
all three modes at every corner (worst setup +0.064 ns, shift at the slow
corner; worst hold +0.025 ns, shift at the fast corner; TNS 0), and
electrical, clocks, DRC (main rules), LVS, antenna, routing, IR drop (0.05%
VDD, 0.08% VSS), power (16.96 mW), equivalence, the bench, the gate-level
bench, coverage and the crossings pass. Our own checks pass on the final
layout: clock insertion and skew (sys_clk 2.930 / 0.585, cfg_clk
2.920 / 0.491, line_clk 1.969 / 0.482 ns against 3.0 / 0.6), idle power
(15.8% against 18%; 15.2% against 16% on the tree database), utilization
(53.54%), capture, scan shift through the eight chains, four-state on the
RTL and the netlist, and the floorplan check. Release 1.0 is not declared:
`make signoff` has not been run from a clean checkout.

**Mends in this layout** (runs/route-18-eco2.rst, doc/clocking.rst):
- ECO clock step (d312fad): shared delay chains trimmed from the top down
  (the divider's among them) against a goal of 2.85 ns, root buffers beside
  their gates, late leaf trees of eight sinks flattened, the macro lead kept
  inside the skew window, two balancing rounds. Route 18's ECO stage had
  planned sys_clk at 3.211 ns from shared chains alone.
- Patch stage: a clock trim for a macro that sets its domain's skew
  (89bc86f; the DBA history SRAM had put sys skew at 0.616 ns), a setup
  margin of 0.2 ns (50e9a9a) and cells on paths under that margin held in
  place (e973a99). The first patch of this run missed setup by 0.022 ns at
  sign-off after moving a buffer of a framer path.

**RTL.** The second freeze (004fcee) brought a small free sys cluster, a
gated tables branch, the framer's control on the framer branch, a cfg root
gate with `cfg_clk_out` before it, and idle fill sent as TX FIFO runs
([doc/clocking.rst](doc/clocking.rst), What runs at idle); the outline is
sized from its trial placement: a core of 478 rows, 2,576.64 x 1,806.84 um,
and a die of 2,596.8 x 1,829.52 um (4,750,898 um2, limit 4,760,000)
([runs/trial-placement-6.rst](runs/trial-placement-6.rst)). The third
change (a8322e2), made because the idle estimate on the tree of the second
freeze read 20.6% against 16% ([runs/route-11.rst](runs/route-11.rst)),
walks pass 1 only up to the last fixed entry that can be valid and pass 2
only up to the last index that is not clean, and the sequencer sleeps
through the cycles saved, so no cycle of the pass timeline moves
([doc/dba.rst](doc/dba.rst), Pass spans). The fourth change (7badc88) mends
a fault of the third: a report that raised the pass 2 span in the issue
cycle of pass 2's last item ended the walk unmarked, and `passes_done`, the
builder, `usr_alloc_*` and the AXI answers came about 1,080 cycles early
(design review P8). `r5_reports` of the bench (b78c9fb) sweeps such reports
and fails on a8322e2; the twelve runs pass on 7badc88 with the throughput at
8,465 cycles.

**Mends in this layout.**
- Clock tree (d241d20): on route 17 the sys root mux drove its five branch
  gates over 198 um with 0.267 ns of slew at the slow corner, and the ECO
  stage's slew buffers in front of the gates (0.37 ns each) delayed the
  whole sys domain. The mux now drives one buffer among the gates, and the
  free trees take `sg13g2_buf_2` only up to 0.03 pF. On route 18's
  extraction no clock pin was over the ECO stage's 0.186 ns, so no slew
  buffer went in (13 on route 17).
- Electrical (4f7a05f): the ECO stage runs `repair_design` with a 10%
  capacitance margin on sign-off's extraction; the two pins over 300 fF of
  route 17 are mended.
- Four-state check on a netlist (d21bc8f): route 17's failure was a race
  of the zero-delay simulation between the cfg_clk divider's edge and the
  sys data launched on the same edge, where sign-off's hold is +0.39 ns.
  The divider flop now has 0.05 ns from clock to Q in the check, against
  0.1 ns for the other flops; route 17's and route 18's netlists pass, and
  the check still fails with the resets held off.

Open (the sign-off items stand in signoff/pending with their figures):
- Mutants: 24 of 30 caught over all modules (26 needed), 20 of 20 in control
  logic, on 7badc88 with the bench of b78c9fb (sign-off of route 18 eco2 patch,
  and the CI dry runs). The six survivors change no port value by our analysis
  ([runs/mutants.rst](runs/mutants.rst), tb/README.rst).
- Release 1.0: `make signoff` from a clean checkout and `signoff run
  --release` have not been run.
- DRC with the kit's extra rules (latch-up among them) is not run: those
  decks ran past sign-off's 180-minute time-out on the first layout, so
  `decks.extra_rules = false` leaves them out, as a release of over 10,000
  cells does. Density is not checked (no metal fill in the block).

The routed layouts before, route 18 patch (RTL 7badc88, [runs/route-18.rst](runs/route-18.rst)), route 17 patch (RTL a8322e2, [runs/route-17.rst](runs/route-17.rst))
and route 9 eco3 patch (RTL 4107b9b, [runs/signoff-route9eco3.rst](runs/signoff-route9eco3.rst)),
are described in their records; route 9 eco3 patch's figures are kept in the
last table below for comparison. CI (`.ci/run` from a clean clone with an
empty HOME) passed on commit 99a683a in 1,568 s (exit status 0), and on
50e9a9a in 1,714 s. The targets table below gives route 18 eco2 patch's figures.

Notes:
- Flat timing across a hierarchy does not apply: xgtc_ds is one flat level.
- The flow estimates parasitics as sign-off extracts them (via resistance,
  the 1.12 and 0.88 corner scaling), per layer from a fit over route 7 eco's
  extraction (flow/scripts/set_rc.tcl, scripts/fit_wire_rc.py).
- A weakness found by a probe: late `phy_frame_start` pulses in a row that
  hold a line frame for more than two frame periods make the sys frame timer
  wrap twice and step back; in one such run (13 late pulses at count 6,000)
  an FS frame carried a BWmap that differed from the map sent north for it.
  The specification's rule on late pulses holds only while the total delay
  stays under one frame, and the bench applies no such run
  ([runs/mutants.rst](runs/mutants.rst)).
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
- Weaknesses of the second freeze found by reasoning and left as they are:
  the tables branch closes one edge after its last request, which assumes
  that the DBA never leaves a table access asserted while the branch is
  closed (true in the RTL, but no assertion checks it); a sys reset while
  the cfg gate is closed gives the registers behind it exactly one edge in
  the reset window, and no bench case aims at that; `phy_if` keeps a copy of
  the line datapath gate's enable register (`dp_open`) instead of using the
  controller's; the idle-run assertion checks only the first beat of each
  run; the commit half of R15 cannot be seen at the ports, because cfg reads
  the acknowledgement at its next access.
- Scan insertion leaves a register out of the chains by its name (`pulse` or
  `div` under `u_clk`), so a renamed controller register would be scanned;
  the constraints find the branch enable registers from the gates instead.
- The IR-drop run of sign-off feeds each rail over the whole length of its
  TopMetal1 straps, not only where the chip's TopMetal2 straps will cross as
  the specification describes; `[power] sources` in the sign-off
  configuration is not set.
- The quiet map and the pass spans, and so the idle power, need every
  unused credit word to be 0: a random word left from power-up can hold a
  report above 0, and the passes then run in full. Software should clear the
  credit table once after power-up ([doc/integration.rst](doc/integration.rst),
  Idle behaviour). Seven bench runs do so; the other five write only the
  credit words of the enabled descriptors.
- The hand-off models relate the AXI arcs to sys_clk, so the chip needs the
  two multicycle pairs that the integration notes give to time them over one
  cfg_clk period.

## Targets and results

Route 18 eco2 patch (RTL 7badc88, bench b78c9fb, flow e973a99; the stages
up to route 18's final layout of 4f7a05f), the layout of record, from `make -k
-j3 signoff SIGNOFF_FLAGS=--record` in a clean clone at e973a99 with a copy of
route 18's build ([runs/route-18-eco2.rst](runs/route-18-eco2.rst)). Cell
counts and the outline come from route 18's synthesis and floorplan, which
this run kept.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| cells | about 31,000 | 34,071 logic cells, 8,793 registers (41,941 after synthesis with buffers) | sign-off of route 18 (synthesis kept by route 18 eco2) | 7badc88, 4f7a05f |
| die outline | at most 4,760,000 um2 | 2,596.8 x 1,829.52 um, 4,750,900 um2 | sign-off of route 18 eco2 patch | 4f7a05f, e973a99 |
| utilization, (cells + macros) / core | 53% (52 to 54) at placement | 53.54% placed | `make check-utilization`, sign-off of route 18 eco2 patch | 4f7a05f, e973a99 |
| throughput, `bench_frame_cycles` | at most 8,465 | 8,465 | sign-off of route 18 eco2 patch | 7badc88, b78c9fb |
| setup WNS, func | no negative slack | slow +0.072, typical +1.560, fast +2.284 ns; TNS 0 | sign-off of route 18 eco2 patch | e973a99 |
| hold WNS, func | no negative slack | slow +0.249, typical +0.116, fast +0.044 ns | sign-off of route 18 eco2 patch | e973a99 |
| setup / hold, shift | no negative slack | setup +0.064, +2.546, +3.920 ns; hold +0.127, +0.065, +0.025 ns | sign-off of route 18 eco2 patch | e973a99 |
| setup / hold, capture | no negative slack | setup as func; hold +0.184, +0.090, +0.031 ns | sign-off of route 18 eco2 patch | e973a99 |
| router violations, DRC (main rules), LVS, antenna | clean | 0, clean, 11 of 11, pass | sign-off of route 18 eco2 patch | e973a99 |
| static IR drop | 3% per rail | 0.05% VDD (0.56 mV), 0.08% VSS (0.95 mV) | sign-off of route 18 eco2 patch | e973a99 |
| electrical | within the cell limits | pass, 28 of 28 | sign-off of route 18 eco2 patch | e973a99 |
| power, workload | | 16.96 mW | sign-off of route 18 eco2 patch | e973a99 |
| clock insertion / skew, final layout | 3.0 / 0.6 ns | pass: sys 2.930 / 0.585, cfg 2.920 / 0.491, line 1.969 / 0.482 ns | `make check-clock-skew-final`, route 18 eco2 patch | e973a99 |
| clock insertion / skew, tree database | 3.0 / 0.6 ns | pass: sys 2.905 / 0.530, line 1.990 / 0.403, cfg 2.911 / 0.481 ns | `make check-clock-skew`, route 18 eco2 patch (route 18's tree) | 4f7a05f |
| clock-pin slew and the clocks check | 150 ps at typical | pass, 27 of 27 (the worst slew was not read out) | sign-off of route 18 eco2 patch | e973a99 |
| scan shift, final netlist | every chain | pass, 8 chains | `make check-scan`, route 18 eco2 patch | e973a99 |
| four-state, final netlist | no control output unknown | pass | `make check-fourstate-netlist`, route 18 eco2 patch | e973a99 |
| capture, four-state RTL | | pass | `make check-capture`, `make check-fourstate`, route 18 eco2 patch | 7badc88 |
| idle power, tree database | at most 16% | pass: 15.2% | `make check-idle-power-cts`, route 18 eco2 patch (route 18's tree) | 4f7a05f |
| idle power, final layout | at most 18% | pass: 15.8% (3.868 / 24.410 mW of standard cells) | `make check-idle-power`, route 18 eco2 patch | e973a99 |
| gate-level bench, equivalence, crossings | | 24 of 24, 6 of 6, 14 of 14 | sign-off of route 18 eco2 patch | e973a99 |
| coverage | 90% lines and branches | pass, 3 of 3 (98.2% lines, 97.8% branches by the design's own bench alone) | sign-off of route 18 eco2 patch | 7badc88, b78c9fb |
| mutants | 26 of 30, 14 of 20 | open: 24 of 30, 20 of 20 | sign-off of route 18 eco2 patch | 7badc88, b78c9fb |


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
| `make ci` | the test command (`.ci/run` calls `make -k ci`): `signoff run --only lock,design,bench,coverage,mutants`, the model's self-checks, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, and the four-state, capture and SRAM-reset checks and the idle power check's reading of a known SAIF trace |
| `make -k signoff` | the whole flow to the GDS with the ECO and patch variants, the whole `signoff run`, our own checks on that layout (`make checks checks-layout check-sram-resets check-floorplan`) and the hand-off views |
| `make final` | the flow alone: synthesis, floorplan and grid, scan, placement, our clock tree, routing, fill and the GDS |
| `make eco` | after `make final`: sign-off's extraction of the final layout, the repair of the global route on it, and routing again as the variant `eco` |
| `make patch` | after `make eco`: sign-off's extraction of the eco layout, sizing on it, and routing again only the changed cells' nets, as the variant `patch`, which sign-off and our layout checks read |
| `make views` | after `make patch`: the hand-off views in build/views ([doc/integration.rst](doc/integration.rst)) |
| `make trial` | the flow through placement, the placed timing report and the layout picture |
| `make repair-buffers` | after `make place`: the buffers of the repair after placement by kind, and the least that the cells' fanout limit forces (an analysis, not a check) |
| `make idle-breakdown` | after `make check-idle-power`: standard-cell power in the full-load and idle windows by clock branch (an analysis, not a check) |
| `make check-idle-power-cts` | after `make cts`: the idle ratio on the clock-tree database with the placement estimates, against the design estimate's 16%; `make idle-breakdown-cts` splits it by branch |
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
| scripts/ | our own checks (floorplan, utilization, four-state, capture, scan shift, clock skew, idle power, SRAM resets), the hand-off views, the wire RC fit, the clock-group analysis, the idle power breakdown and the count of the placement repair's buffers |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| doc/ | the specification |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts |
