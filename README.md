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

<img src="runs/route18eco2_final.png" width="480" alt="routed layout of release 1.0, route 18 eco2 patch (macros blue, standard cells orange)">

The routed layout of release 1.0 (macros blue, standard cells orange). The
release run drew the same picture, byte for byte, as route 18 eco2 patch.

The specification is in [doc/](doc/index.rst): [spec](doc/spec.rst),
[interface](doc/interface.rst), [DBA and map builder](doc/dba.rst),
[framer](doc/framer.rst), [clocking](doc/clocking.rst),
[constraints](doc/constraints.rst), the [integration notes](doc/integration.rst)
(hand-off views) and the [design review](doc/design_review.rst).

## Main after release 1.0

Main holds the mends of eleven defects at the ports that were found after
release 1.0 with legal input, each with a test that fails on the RTL before
its mend and passes on main, a phase of the bench or, for the line reset
crossing, the SRAM reset check
([runs/port-defects.rst](runs/port-defects.rst)): the cfg/sys handshakes
across a sys reset, a PLOAM sent in two FS frames, the tail of a cut SDU
sent as a whole XGEM frame, an FS frame running dry in idle fill, late and
lost maps behind a stalled header read, a line reset reaching the framer's
pipeline and SRAM enables asynchronously, a wait after the cfg gate's last
open cycle, a stale owner tag, a BWmap other than the north map after a run
of late pulses, SDUs lost after an early pulse in the last few dozen cycles
of a line frame, and the FS frame of the next line frame lost after a line
reset in the first line cycles of a frame. The SRAM reset check traces all
ten macros ([runs/sram-resets.rst](runs/sram-resets.rst)).

Route 22 ([runs/route-22.rst](runs/route-22.rst)) lays out this RTL. It
keeps route 21's stages up to and including the ECO stage by their stamps (route 20's
synthesis, placement and tree, [runs/route-20.rst](runs/route-20.rst), and
route 21's global route, routing and ECO with the tree's cells locked,
[runs/route-21.rst](runs/route-21.rst)), and runs the patch stage of
fc3f72e: sizing alone, in rounds on sign-off's extraction of the round
before, under the functional and then the shift constraints, until a round
finds both modes clean. Route 21 had missed func setup by 0.161 ns after its
second round swapped pins on the failing framer path and routed the swapped
net again at more than twice its load. The patch stage, sign-off, our checks
and the views ran from `make patch` and `make -k -j3 signoff
SIGNOFF_FLAGS=--record` on fc3f72e (12 threads, 25 December); the record
run of sign-off was repeated on 2217f6a, which only takes the two pending
rows of route 21's miss out. The layout that sign-off reads is route 22
patch.

<img src="runs/route22patch_final.png" width="480" alt="routed layout of route 22 patch (macros blue, standard cells orange)">

**Route 22 is not signed off, and mutants is the one open item.**
`signoff run` says SIGNOFF OPEN: 27 checks pass, among them slack at every
mode and corner (57 of 57), equivalence, the gate-level bench, crossings,
DRC, LVS, antenna, IR, electrical, clocks and power; mutants is open at 25
of 30 caught (26 needed), as signoff/pending says. Our own clock check on
the final layout, the idle estimate on the tree database and the
utilization check fail (below). Route 21's layout and its patch stage, with
pin swaps and a fixed second round, are those of 0157a4d.

Measured on main:

| check | result | run |
|---|---|---|
| bench, design check | 12 runs of 26 phases pass; the design check passes | CI dry run on 2217f6a (1,865 s with sign-off beside it) |
| coverage | pass: 98.5% of lines and 97.7% of branches by the design's own bench | CI dry run on 2217f6a |
| mutants | open: 25 of 30 caught (26 needed; one more proved equivalent by the tool), survivors 10, 13, 27, 29 and 30, listed in tb/README.rst | CI dry run on 2217f6a; route 22 sign-off, 2217f6a |
| synthesis, placement | 35,836 logic cells and 9,086 flip-flops (release 1.0: 34,071 and 8,793); 51.49% of the core at global placement, 54.38% placed | route 20 (bba8763), kept by routes 21 and 22 |
| setup / hold, all modes and corners | pass: func setup +0.112 / +1.305 / +1.813 ns, hold +0.253 / +0.141 / +0.068 ns; shift setup +0.105 / +2.557 / +3.871 ns, hold +0.232 / +0.123 / +0.068 ns; capture as func (slow / typical / fast) | route 22 sign-off, fc3f72e; the same on 2217f6a |
| DRC (main rules), LVS, antenna, routing, electrical, IR, clocks | pass (IR VDD 0.07%, 0.84 mV; VSS 0.08%, 0.94 mV; clocks 27 of 27) | route 22 sign-off, fc3f72e |
| equivalence, gate-level bench, crossings | pass: 6 of 6, 24 of 24, 15 of 15 | route 22 sign-off, fc3f72e |
| power, workload | 18.52 mW | route 22 sign-off, fc3f72e |
| clock tree database | pass: sys 2.833 / 0.509, line 2.150 / 0.428, cfg 2.736 / 0.428 ns | route 20's tree (bba8763), `make check-clock-skew` in route 22, fc3f72e |
| clock, final layout | fail: sys 3.251 / 0.937 ns, cfg 3.048 ns, line 2.109 / 0.376 ns (3.0 / 0.6 ns) | route 22, `make check-clock-skew-final`, fc3f72e |
| idle power | tree database fail: 16.9% (limit 16%); final layout pass: 17.3% (limit 18%) | route 22, fc3f72e |
| scan shift, four-state netlist, capture, SRAM reset check, floorplan | pass | route 22, fc3f72e |
| hand-off views | built and read back, 483 pins | route 22, fc3f72e |

Release 1.0 stays the last release. Its layout, release run and targets
table below are of the RTL of 7badc88 and hold none of these mends.

Open on main:
- Mutants: 25 of 30 caught, 26 needed (above), the one item that keeps
  route 22 from SIGNOFF PASS.
- Our clock check on the final layout fails: sys_clk 3.251 ns of insertion
  and 0.937 ns of skew, cfg_clk 3.048 ns, against 3.0 and 0.6 ns (route 22;
  route 21 3.247 / 0.933 ns). Locking the tree gained about 0.2 ns on route
  20 (3.544 / 1.164 ns); the latest sink,
  `u_framer.accumulator[1]`, stays behind the framer's trunk through the
  congested column near x = 1,760 um, which the tree stage's estimate does
  not see ([runs/route-21.rst](runs/route-21.rst), Clock insertion).
- Idle power on the tree database: 16.9% against 16% (release 1.0 15.2%);
  not traced: route 22's record splits it by clock branch, but there is no
  breakdown of release 1.0's tree to compare with. The final layout passes
  at 17.3% against 18%.
- The specification allows sys_clk 1,000 ppm fast or slow against
  line_clk. No bench run here applies such an offset: the bench's clocks
  keep their rated ratio, to within their rounding to 1 ps.
- The bench samples `line_rst_n` only on clock edges, so a line reset pulse
  shorter than a line cycle, which the design does see, can be missed by the
  bench's line model. The bench's runs apply no such pulse.
- Utilization: route 20's placement, which routes 21 and 22 keep, reads 54.38% (route 19 54.32%), above
  the range of our check (52 to 54%, release 1.0 53.54%), so
  `make check-utilization` fails. The mends add about 1.3% of synthesized
  area, most of it the 512 flops that mark written owner tags, and the
  outline stays as frozen.

## Release 1.0

Release 1.0 is commit c695d90. Its figures come from `make -k -j3 signoff`
in a clean checkout of that commit with an empty build folder at 12
threads (the **release run**, [runs/release-1.0.rst](runs/release-1.0.rst)).
The flow stages took 3 h 47 min, and the last check ended 5 h 18 min after
the start. `signoff run` refused the flags `--release --record` together, so
its release run was started again as `make signoff-run
SIGNOFF_FLAGS=--release` in the same checkout (53 min), while our checks
and the views went on. The run rebuilt route 18 eco2 patch, the layout of
record, file for file: the synthesized, placed, clock-tree, routed and
final databases and the final netlists of the base, ECO and patch variants
have the MD5 sums of that build, the synthesized Verilog differs only in
the source paths that Yosys writes into it, and the views differ only in
the date of the SPEF files and the GDS time stamps. The commits from c695d90
to 06f523a changed only documents, run records and the reason text of
signoff/pending, and no file that the flow reads.

**The design is not signed off.** `signoff run --release` says **SIGNOFF FAIL**, with 28 checks passed and
only the mutants failed: the bench catches 23 of 30 (26 needed) at a
release, because the capture bench, which catches a 24th, does not count
there, and a release fails an open item. The six survivors change no port value by our
analysis and a side-by-side simulation (tb/README.rst, Mutants), and a
mutant that no test can catch stays listed, so this item stays open in
signoff/pending. The block is handed over from this layout, as the
[integration notes](doc/integration.rst) describe, with that check open.

Closed at release 1.0, each with its figure in the table below: setup and
hold in all three modes at every corner, DRC (main rules), LVS, antenna,
routing, electrical, IR drop, the clocks check, equivalence, the gate-level
bench, the crossings, coverage, the bench's throughput, and our own checks
on the final layout (clock insertion and skew, idle power, utilization,
capture, scan shift through the eight chains, four-state on the RTL and the
netlist, and the floorplan). The hand-off views are built and read back.

Open:
- Mutants: 24 of 30 with the capture bench (23 at a release), 26 needed;
  20 of 20 in control logic (19 at a release), 14 needed
  ([runs/mutants.rst](runs/mutants.rst)).
- DRC with the kit's extra rules (latch-up among them) is not run: those
  decks ran past sign-off's 180-minute time-out on the first layout, so
  `decks.extra_rules = false` leaves them out, as a release of over 10,000
  cells does. Density is not checked (no metal fill in the block).

## Targets and results

Every figure is from the release run on c695d90 (RTL 7badc88, bench
b78c9fb), unless the row names another run and commit.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| cells | about 31,000 | 34,071 logic cells, 8,793 registers (41,941 after synthesis with buffers) | release run, synthesis | c695d90 |
| die outline | at most 4,760,000 um2 | 2,596.8 x 1,829.52 um, 4,750,900 um2 | release run | c695d90 |
| utilization, (cells + macros) / core | 53% (52 to 54) at placement | 53.54% placed | release run, `make check-utilization` | c695d90 |
| throughput, `bench_frame_cycles` | at most 8,465 | 8,465 | release run | c695d90 (RTL 7badc88, bench b78c9fb) |
| setup WNS, func | no negative slack | slow +0.072, typical +1.560, fast +2.143 ns; TNS 0 | release run | c695d90 |
| hold WNS, func | no negative slack | slow +0.249, typical +0.116, fast +0.044 ns | release run | c695d90 |
| setup / hold, shift | no negative slack | setup +0.064, +2.546, +3.920 ns; hold +0.127, +0.065, +0.025 ns | release run | c695d90 |
| setup / hold, capture | no negative slack | setup as func; hold +0.184, +0.090, +0.031 ns | release run | c695d90 |
| router violations, DRC (main rules), LVS, antenna | clean | 0, clean, 11 of 11, pass | release run | c695d90 |
| static IR drop | 3% per rail | 0.05% VDD (0.56 mV), 0.08% VSS (0.95 mV) | release run | c695d90 |
| electrical | within the cell limits | pass, 28 of 28 | release run | c695d90 |
| power, workload | | 16.96 mW | release run | c695d90 |
| clock insertion / skew, final layout | 3.0 / 0.6 ns | pass: sys 2.930 / 0.585, cfg 2.920 / 0.491, line 1.969 / 0.482 ns | release run, `make check-clock-skew-final` | c695d90 |
| clock insertion / skew, tree database | 3.0 / 0.6 ns | pass: sys 2.905 / 0.530, line 1.990 / 0.403, cfg 2.911 / 0.481 ns | release run, `make check-clock-skew` | c695d90 |
| clock-pin slew and the clocks check | 150 ps at typical | pass, 27 of 27, worst 117.7 ps | release run | c695d90 |
| scan shift, final netlist | every chain | pass, 8 chains | release run, `make check-scan` | c695d90 |
| four-state, final netlist | no control output unknown | pass | release run, `make check-fourstate-netlist` | c695d90 |
| capture, four-state RTL | two pulses per enabled controller | pass | release run, `make check-capture`, `make check-fourstate` | c695d90 |
| idle power, tree database | at most 16% | pass: 15.2% | release run, `make check-idle-power-cts` | c695d90 |
| idle power, final layout | at most 18% | pass: 15.8% (3.868 / 24.410 mW of standard cells) | release run, `make check-idle-power` | c695d90 |
| gate-level bench, equivalence, crossings | | 24 of 24, 6 of 6, 14 of 14 | release run | c695d90 |
| coverage | 90% lines and branches | pass, 3 of 3 (98.2% lines, 97.8% branches by the design's own bench alone) | release run | c695d90 (RTL 7badc88, bench b78c9fb) |
| mutants | 26 of 30, 14 of 20 | open: 23 of 30, 19 of 20 at the release; 24 and 20 with the capture bench | release run; route 18 eco2 patch | c695d90 (RTL 7badc88, bench b78c9fb); e973a99 for route 18 eco2 patch |
| hand-off views | GDS, LEF, Liberty and SDC per mode and corner, netlist, SPEF | built and read back, 483 pins | release run, `make views` | c695d90 |

## How the layout of record was reached

The second RTL freeze (004fcee) brought a small free sys cluster, a gated
tables branch, the framer's control on the framer branch, a cfg root gate
with `cfg_clk_out` before it, and idle fill sent as TX FIFO runs
([doc/clocking.rst](doc/clocking.rst), What runs at idle). The outline is
sized from its trial placement: a core of 478 rows, 2,576.64 x 1,806.84 um,
and a die of 2,596.8 x 1,829.52 um
([runs/trial-placement-6.rst](runs/trial-placement-6.rst)). The third
change (a8322e2), made because the idle estimate on the tree of the second
freeze read 20.6% against 16% ([runs/route-11.rst](runs/route-11.rst)),
walks pass 1 only up to the last fixed entry that can be valid and pass 2
only up to the last index that is not clean, and the sequencer sleeps
through the cycles saved ([doc/dba.rst](doc/dba.rst), Pass spans). The
fourth change (7badc88) mends a fault of the third: a report that raised
the pass 2 span in the issue cycle of pass 2's last item ended the walk
unmarked, and `passes_done`, the builder, `usr_alloc_*` and the AXI answers
came about 1,080 cycles early (design review P8). `r5_reports` of the bench
(b78c9fb) sweeps such reports and fails on a8322e2.

Route 18 ([runs/route-18.rst](runs/route-18.rst)) took the fourth change
through the flow with a mended clock tree (d241d20: the sys root mux drives
one buffer among its branch gates) and an ECO stage that repairs
capacitance with a 10% margin (4f7a05f). Its clock check failed on the
final layout (sys 3.188 / 0.626 ns), because sign-off's extraction read
the framer branch, the free cluster and the cfg tree 0.24 to 0.30 ns later
than the tree stage's estimate. Route 18 eco2
([runs/route-18-eco2.rst](runs/route-18-eco2.rst)) mends this in the ECO
stage (d312fad: shared delay chains trimmed from the top down, root buffers
beside their gates, late leaf trees flattened) and in the patch stage (a
clock trim for the macro that sets its domain's skew, 89bc86f; a setup
margin of 0.2 ns, 50e9a9a; cells on paths under that margin held in place,
e973a99). The patch stage was then refactored without a change in
behaviour (7d04670), and the release run ran it as committed.

The routed layouts before are described in their records, and their
figures are kept in [runs/earlier-results.md](runs/earlier-results.md).
CI (`.ci/run` from a clean clone with an empty HOME) passed on commit
cd9775b in 1,841 s (exit status 0), and on c4d18cc in 1,949 s while the
release run's sign-off shared the machine. On 3376e7e, the code of the mended RTL with its bench, CI passed in
2,039 s (exit status 0) while route 19 shared the machine, and on 95a0654,
whose later commits change only documents and run records, in 2,192 s. On
11fb50f, the code of route 20's RTL with its bench, CI passed in 2,344 s
while route 20 shared the machine. On 0157a4d, the flow of route 21, CI
passed in 2,808 s (exit status 0) while route 21's patch stage and
sign-off shared the machine; the later commits change only documents, run
records, runs/signoff.csv and signoff/pending (`signoff run --only
lock,design` passes on them). On 2217f6a, the flow of route 22 with its
pending rows, CI passed in 1,865 s (exit status 0) while route 22's record
run of sign-off shared the machine, and on ea2c5a6 in 1,863 s; the later
commits change only documents and run records.

## Weaknesses and notes

- Flat timing across a hierarchy does not apply: xgtc_ds is one flat level.
- The flow estimates parasitics as sign-off extracts them (via resistance,
  the 1.12 and 0.88 corner scaling), per layer from a fit over route 7 eco's
  extraction (flow/scripts/set_rc.tcl, scripts/fit_wire_rc.py).
- The flow and sign-off time with the ORFS platform's copy of the cell
  Liberty (revision 0.1.3); the kit's own revision (0.1.4) reads up to 0.3 ns
  slower on the longest paths. Our clock skew script follows the platform's.
- A map built after a frame shorter than the passes is labelled correctly,
  but no bench run produces such a frame.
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
- Weaknesses of the flow left as they are: the tree stage's estimate puts
  the sys framer branch, the free cluster and the cfg tree about 0.25 ns
  early against sign-off's extraction, and the ECO stage absorbs it (236
  delay buffers added and 263 leaf buffers taken out on route 18 eco2);
  the patch stage chooses the cells that it holds in place only after its
  repair, so a path that the repair brings under the margin is not held;
  the message numbers FLW 990 and 991 are used by both the ECO clock step
  and the final naming script; and the ECO stage's clock-pin slew limit of
  0.186 ns is written out in two scripts.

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
| `make -k signoff` | (with `SIGNOFF_FLAGS=--release` for a release; `signoff run` refuses it together with `--record`) the whole flow to the GDS with the ECO and patch variants, the whole `signoff run`, our own checks on that layout (`make checks checks-layout check-sram-resets check-floorplan`) and the hand-off views |
| `make final` | the flow alone: synthesis, floorplan and grid, scan, placement, our clock tree, routing, fill and the GDS |
| `make eco` | after `make final`: sign-off's extraction of the final layout, the repair of the global route on it, and routing again as the variant `eco` |
| `make patch` | after `make eco`: sign-off's extraction of the eco layout, sizing on it, and routing again only the changed cells' nets; then later rounds, each on sign-off's extraction of the round before, under the functional and then the shift constraints, by sizing and with a buffer beside each weak driver with a slow edge on a path under the margin, until both modes are clean on an extraction (at most three rounds in all); as the variant `patch`, which sign-off and our layout checks read |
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
| tb/ | the self-checking top-level testbench, twelve runs of 26 phases |
| model/ | the Python reference model and the generator of tests/cases |
| tests/ | generated cases and the benches of our own checks, and the capture bench |
| constraints/ | SDC by mode (func, shift, capture) and for the flow |
| flow/ | ORFS settings and our scripts as hooks |
| scripts/ | our own checks (floorplan, utilization, four-state, capture, scan shift, clock skew, idle power, SRAM resets), the hand-off views, the wire RC fit, the clock-group analysis, the idle power breakdown and the count of the placement repair's buffers |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| doc/ | the specification |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts |
