# OpenROAD-flow-scripts settings of xgtc_ds

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = xgtc_ds
export DESIGN_NICKNAME = xgtc_ds

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow/scripts
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# STANDIN_DIR holds a stand-in top with the ten macros, used until the units synthesize
ifeq ($(STANDIN_DIR),)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/build/flow/sdc/flow.sdc
else
export FLOW_VARIANT = standin
export VERILOG_FILES = $(PROJECT_DIR)/rtl/xgtc_pkg.sv $(wildcard $(PROJECT_DIR)/rtl/sram_*.sv) \
                       $(addprefix $(PROJECT_DIR)/rtl/,clk_gate.sv clk_mux.sv sync_2ff.sv rst_sync.sv) \
                       $(wildcard $(STANDIN_DIR)/*.sv)
export SDC_FILE = $(STANDIN_DIR)/trial.sdc
endif

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

export NUM_CORES = 12
export SKIP_REPORT_METRICS = 1

# Parasitics of the estimates at every stage, per corner, as sign-off extracts them
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# The repairs built fanout trees of sg13g2_buf_1 that drove up to 240 fF of routed wire with 1.5 ns
# slews (route 4), and those slews made the framer's and the reset's paths miss by up to 1.5 ns once
# extracted. The smallest buffer is barred from the repairs, and the platform adds its own list.
export DONT_USE_CELLS = sg13g2_buf_1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8037.6
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4

# ABC maps against the slow corner, the one that sign-off closes setup at
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Floorplan
# Width from the macro rows, height in rows of 3.78 um. The trial placement of the second RTL freeze (004fcee)
# had 0.9719 mm2 of cells after repair and 1.5049 mm2 of macros; 478 rows (1,806.8 um) put them at 53.2% of
# the core, and the die at 4,750,898 um2 under the 4,760,000 limit (479 rows would pass it).
# The margins are whole rows and sites, so the tracks below line up with the rows.
CORE_WIDTH := 2576.64
CORE_ROWS ?= 478
CORE_MARGIN_X := 10.08
CORE_MARGIN_Y := 11.34
CORE_AREA_UM := $(shell $(PYTHON_EXE) -c 'x, y = $(CORE_MARGIN_X), $(CORE_MARGIN_Y); print(x, y, round(x + $(CORE_WIDTH), 2), round(y + $(CORE_ROWS) * 3.78, 2))')
export CORE_AREA = $(CORE_AREA_UM)
export DIE_AREA = 0 0 $(shell $(PYTHON_EXE) -c 'c = "$(CORE_AREA_UM)".split(); print(round(float(c[2]) + $(CORE_MARGIN_X), 2), round(float(c[3]) + $(CORE_MARGIN_Y), 2))')

export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_HALO = 40
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io_constraints.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_anchors.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export SCAN_CHAINS = sys:6 cfg:1 line:1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Timing-driven global placement stays off on this kit while our own scripts swap and stitch scan
export GPL_TIMING_DRIVEN = 0
# Global routing of the placed design found no overflow (Metal2 to Metal5 at 24%) while the placer's
# own estimate marked 30% of its tiles as overflowed, so its routability loop only cost time.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.60

# Route 4 missed hold by up to 0.16 ns at the map macros' data inputs after a repair to 0.05 ns, and
# setup by 1.5 ns after a repair to 0.0 ns, so both repairs keep a margin for the routed wires.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.2

# Every repair_design keeps a fifth of the slew and capacitance limits spare, because the routed nets of
# the first layout came out longer than the estimates (the SDU read registers drove 408 fF against 300).
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Clock tree
# Our own trunk runs from each branch gate through sg13g2_buf_16 repeaters, at most CLOCK_TRUNK_REACH
# microns apart and splitting CLOCK_TRUNK_SPLIT ways on long runs, to taps of at most CLOCK_TAP_LOADS
# registers within CLOCK_TAP_SPAN microns (half perimeter). The unit clock gates and each macro hang on
# the trunk. After the tree, CLOCK_BALANCE_CELL delay buffers (about CLOCK_BALANCE_STEP ns each) go where
# a check needs them: every group's earliest arrival within CLOCK_SKEW_WINDOW ns of its domain's latest,
# and each macro CLOCK_MACRO_LEAD ns ahead of its read registers.
export CLOCK_TRUNK_REACH = 700
export CLOCK_TRUNK_SPLIT = 2
export CLOCK_TAP_LOADS = 64
export CLOCK_TAP_SPAN = 400
export CLOCK_BALANCE_CELL = sg13g2_buf_2
# Delay buffer steps with the 5% derate, placement estimates: 0.12 ns in front of a gate, tap or macro
# buffer, 0.14 ns in front of a root or trunk buffer (medians over 720 buffers on route 9's placement)
export CLOCK_BALANCE_STEP = 0.12
export CLOCK_BALANCE_NODE_STEP = 0.14
# Chains on the always-running trees are built from CLOCK_DELAY_CELL, with CLOCK_BALANCE_CELL for the
# rest below a step. Its delay is 0.54 to 0.73 ns at the slow corner for its loads here. Each one is
# counted at a little over its delay inside a chain, and the next pass makes up a shortfall with delay buffers.
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
export CLOCK_DELAY_CELL_STEP = 0.66
export CLOCK_MACRO_LEAD = 0.1
# The skew target is 0.6 ns with 5% derates on the whole clock path. The window keeps 0.16 ns of it for a
# group's last step, which can take it up to a step past the window's floor, and for the estimate
export CLOCK_SKEW_WINDOW = 0.44
# Sinks farther than this from their leaf buffer get a copy of it (route 7: 161 ps of clock-pin slew at
# typical on a cfg register 357 um from its buffer)
export CLOCK_LEAF_REACH = 250
# The leaf-tree buffers of the free branches, which get every edge at idle (idle power check on the
# clock-tree database: sg13g2_buf_16 there cost 0.6 mW of the 6.2 mW at idle on the trial of the second freeze).
# A leaf buffer with more than CLOCK_IDLE_TREE_LOAD pF of pins and estimated wire gets sg13g2_buf_4 instead
# (sg13g2_buf_2 rises in about 0.1 ns into 0.047 pF at the typical corner). The limit was 0.04 pF up to
# route 17, whose extraction had 0.186 to 0.190 ns of slew at the slow corner on eight register clock pins
# behind sg13g2_buf_2 (four or five loads over 165 to 185 um, about 0.04 pF by the estimate below); the ECO
# stage buffered them, 0.37 ns later each, and one of them became the latest sys sink.
export CLOCK_IDLE_TREE_CELL = sg13g2_buf_2
export CLOCK_IDLE_TREE_LOAD = 0.03
# Roots, trunk repeaters, taps and fanout buffers of the always-running trees (free sys, free line, cfg_clk_root,
# the controller registers) and the line port buffers take the smallest of these cells whose load in pF covers
# their own, and sg13g2_buf_16 above that (sg13g2_buf_2 up to 0.03 pF since route 17, as above)
export CLOCK_IDLE_SIZES = sg13g2_buf_2 0.03 sg13g2_buf_4 0.08 sg13g2_buf_8 0.16
# The leaf trees below the DBA and tables taps run at idle for the passes and arrive well before the latest
# groups, so each of their buffers is sized to its load in pF (route 13's free trees of sg13g2_buf_4 with
# up to 8 registers had at most 67 ps of clock-pin slew at typical)
export CLOCK_TAP_TREE_SMALL = 0.05
export CLOCK_TAP_TREE_LARGE = 0.10
# DBA and tables trunk repeaters become sg13g2_buf_8 where every group below them keeps CLOCK_TRUNK_ROOM ns
# to the latest group of sys_clk, counting CLOCK_TRUNK_SLOWER ns for each sized repeater above it
export CLOCK_TRUNK_ROOM = 0.15
export CLOCK_TRUNK_SLOWER = 0.12
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl

# The builder makes only the leaf trees, below the taps and the unit clock gates. Liberty's fanout limit
# of 8 binds them too: clusters of 8, and buffers at most 200 um apart (at 250 um one net was left
# with 32 loads).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 80
export CTS_BUF_DISTANCE = 200

# CTS_ARGS replaces the flags that the variables above would give, so they are repeated. The hook adds
# -clk_nets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)

# The stock repair after the tree runs before the port budgets follow it, so the project's own hook repairs
# instead, with the constraints read again. SDC_FILE is no longer set at that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export FLOW_SDC = $(PROJECT_DIR)/build/flow/sdc/flow.sdc

# Routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_ndr.tcl

# The repair in shift after global routing reads the shift constraints
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
# On route 19 the global-route estimate of the shift bound into the branch pulse enables came within
# 0.07 ns of sign-off's extraction (-1.067 against -1.060 ns on the base variant, -0.460 against
# -0.396 ns on the eco variant, the estimate the later of the two both times), so setup keeps 0.1 ns
export SHIFT_SETUP_MARGIN = 0.1

# Final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_names.tcl

# ECO
# The final layout is extracted by sign-off, and the global route is repaired again on those parasitics
# (route 6: -0.44 ns at sign-off after +0.20 ns at global route), then routed anew as the variant "eco".
# Routing again moves the slack too: the repair's +0.16 ns at 0.15 ns of margin came out at +0.041 ns on
# route 7 eco and at -0.031 ns on route 9 eco, so setup keeps 0.3 ns.
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_MARGIN = 0.05
# Before the repair, the clock groups are balanced again on the extraction (flow/scripts/eco_clock.tcl).
# On route 9's extraction a CLOCK_BALANCE_CELL put in front of a clock gate added 0.094 to 0.100 ns at the
# slow corner, and sg13g2_buf_4 in its place 0.020 to 0.026 ns more.
export ECO_CLOCK_STEP = 0.10
export ECO_CLOCK_FINE = 0.025
export ECO_CLOCK_FINE_CELL = sg13g2_buf_4
# Each domain's insertion goal for the ECO's balancing, under the 3.0 ns limit. On route 18 the tree stage's
# estimate put the framer branch, the free cluster and the cfg tree 0.24 to 0.30 ns earlier than the
# extraction of the routed layout, and the ECO stage, which kept the shared chains, planned sys_clk at
# 3.211 ns. A dry run of the new balancing on that extraction with a goal of 2.88 ns ended at sys 2.955,
# cfg 2.908 and line 1.894 ns on its estimate; route 18's final extraction read cfg_clk 0.058 ns later
# than the ECO's estimate, so the goal keeps 0.15 ns.
export ECO_CLOCK_GOAL = 2.85
# No domain's target goes past this (ns). Route 19's final extraction read sys_clk 0.081 ns later than the
# ECO's target (3.117 against 3.036 ns), so the limit keeps 0.1 ns under the 3.0 ns insertion limit.
export ECO_CLOCK_LIMIT = 2.90
# Patch
# Setup repair on sign-off's extraction of the eco variant's routed layout, by sizing only,
# with only the changed cells' nets routed again, as the variant "patch" (flow/scripts/patch_route.tcl).
# Cells within the reach of a resized cell may move to make room for it.
# Route 18 eco2's first patch stage (margin 0.1) repaired to +0.112 ns, read +0.05 ns once the cells that it
# moved were estimated, and sign-off found -0.022 ns at the slow corner on a framer clock gate's enable after
# those cells' nets were routed again; the margin is now 0.2 ns.
export PATCH_SETUP_MARGIN = 0.2
export PATCH_HOLD_MARGIN = 0.03
# Sizing only. Pin swaps change which net meets which pin, which the stage did not count as a change, and the
# swapped nets were then judged on the old extraction: on route 21's patch variant the second round swapped
# the inputs of two framer cells (_64171_, _64195_), the swapped net was routed again from 38 to 84 fF, and
# sign-off read -0.161 ns where the round had estimated +0.19 ns.
export PATCH_SEQUENCE = sizeup
# The later rounds (flow/scripts/stage.py) also buffer weak drivers. On route 20's patch variant sign-off read
# func setup -0.090 ns on a framer path through sg13g2_o21ai_1 cells that drive 73 and 88 fF with 0.74 and
# 1.35 ns of slew, a cell without a larger size in the kit; the resizer's rebuffering failed on both nets
# (RSZ-0075). In a later round a driver on a path still under the margin with more than this slew (ns) and
# net capacitance (fF) at the slow corner gets a buffer beside it.
export PATCH_SLOW_DRIVER_SLEW = 0.5
export PATCH_SLOW_DRIVER_CAP = 40
# Later rounds, each on sign-off's extraction of the round before it, run until a round finds no setup or hold
# slack under PATCH_CLEAN_MARGIN (ns) in either mode on that extraction, and at most to this round in all
export PATCH_ROUNDS = 3
export PATCH_CLEAN_MARGIN = 0.02
export PATCH_NEIGHBOUR_X = 10
export PATCH_NEIGHBOUR_Y = 4
# The clock trim (flow/scripts/patch_clock.tcl) acts on a domain whose skew, as it measures it on the
# extraction, is over this (ns); our clock check read 0.005 ns more than that measure on route 18 eco2
export PATCH_CLOCK_SKEW = 0.57
