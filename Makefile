# xgtc_ds: implementation flow, checks and sign-off

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad
STAGE = $(PYTHON) flow/scripts/stage.py

# STANDIN_DIR=<folder> runs the flow on a stand-in top (variant "standin") instead of the RTL
VARIANT = $(if $(STANDIN_DIR),standin,base)
RESULTS = build/flow/results/ihp-sg13g2/xgtc_ds/$(VARIANT)
REPORTS = build/flow/reports/ihp-sg13g2/xgtc_ds/$(VARIANT)
PLACED_GP = $(RESULTS)/3_3_place_gp.odb
PLACED = $(RESULTS)/3_place.odb
RESULTS_PATCH = build/flow/results/ihp-sg13g2/xgtc_ds/patch

.PHONY: synth floorplan global-place place cts global-route route final eco patch trial cts-timing image
.PHONY: ci ci-bench ci-model ci-flow check-floorplan check-floorplan-placed check-floorplan-wrong
.PHONY: signoff signoff-run signoff-checks signoff-early views views-bad clean-stamps

# Flow stages
# Each stage runs only when the hash of its inputs differs from its stamp in build/flow/stamps.
synth:
	$(STAGE) synth

floorplan: synth
	$(STAGE) floorplan

global-place: floorplan
	$(STAGE) global-place

place: global-place
	$(STAGE) place

cts: place
	$(STAGE) cts

global-route: cts
	$(STAGE) global-route

route: global-route
	$(STAGE) route

final: route
	$(STAGE) final

# Sign-off's extraction of the final layout, and the repair and routing on it (variant "eco")
eco: final
	$(STAGE) eco

# Sign-off's extraction of the eco variant's layout, sizing on it and routing only the changed nets
# (variant "patch", the layout that sign-off reads)
patch: eco
	$(STAGE) patch

trial: place image
	$(PYTHON) flow/scripts/synth_count.py $(REPORTS)/synth_stat.txt build/flow/synth_count_$(VARIANT).txt
	TIMING_ODB=$(PLACED) TIMING_SDC=$(RESULTS)/3_place.sdc TIMING_REPORT=$(REPORTS)/placed_timing.rpt \
	  $(OPENROAD) -no_init -exit -threads 8 flow/scripts/placed_timing.tcl

# Timing on the clock tree, with the constraints read again for the tree
cts-timing: cts
	TIMING_ODB=$(RESULTS)/4_cts.odb TIMING_SDC=build/flow/sdc/flow.sdc TIMING_TREE=1 TIMING_REPORT=$(REPORTS)/cts_timing.rpt \
	  $(OPENROAD) -no_init -exit -threads 8 flow/scripts/placed_timing.tcl

# Placed layout picture, 800 px wide
image: place
	$(OPENROAD) -no_init -no_splash -exit -python flow/scripts/layout_dump.py $(PLACED) build/flow/placed_$(VARIANT).json
	$(PYTHON_EXE) flow/scripts/layout_image.py build/flow/placed_$(VARIANT).json build/flow/xgtc_ds_placed_$(VARIANT).png

# CI: the flow through global placement and its checks
ci-flow: global-place
	CHECK_ODB=$(PLACED_GP) CHECK_SDC=$(RESULTS)/2_floorplan.sdc CHECK_LOG=build/flow/ci_checks_$(VARIANT).log \
	  $(OPENROAD) -no_init -exit -threads 8 flow/scripts/ci_checks.tcl > build/flow/ci_checks_$(VARIANT).out 2>&1 \
	  || { tail -40 build/flow/ci_checks_$(VARIANT).out; exit 1; }
	cat build/flow/ci_checks_$(VARIANT).log

# The frozen outline puts the placed design at 53%; before repair and the tree it reads about 52%
check-floorplan:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py $(PLACED_GP) --utilization 50 56

# Shows the floorplan check failing on purpose: a wrong utilization range and orientation must give
# exit status 1 with exactly those two checks marked FAIL. Not part of CI.
check-floorplan-wrong:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py $(PLACED_GP) \
	  --utilization 70 80 --orientations R90 > build/flow/check_floorplan_wrong.out 2>&1; \
	status=$$?; cat build/flow/check_floorplan_wrong.out; \
	test $$status -eq 1 && grep -q '^utilization *FAIL' build/flow/check_floorplan_wrong.out \
	  && grep -q '^orientation *FAIL' build/flow/check_floorplan_wrong.out \
	  && echo "check_floorplan rejected the wrong expectation as it should"

signoff-early: global-place
	signoff run signoff/xgtc_ds.toml --out build/signoff/xgtc_ds.flow_early --early $(PLACED_GP)

check-floorplan-placed: global-place
	$(MAKE) check-floorplan

# The test command of the repository, run by .ci/run as 'make -k ci' so that every part reports
ci-bench:
	signoff run signoff/xgtc_ds.toml --out build/signoff/xgtc_ds.ci -j 8 --only lock,design,bench,coverage,mutants

# Own checks that need only the RTL or the synthesized netlist
ci-checks: global-place
	$(MAKE) checks check-sram-resets

ci-model:
	$(PYTHON) -m pytest model

ci: ci-bench ci-model ci-flow signoff-early check-floorplan-placed ci-checks

# The whole sign-off: the flow to GDS, the signoff command, our own checks beside it, and the hand-off
# views. Run as 'make -k signoff' so that every part reports when one fails.
signoff: signoff-run signoff-checks views

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
signoff-run: patch
	signoff run signoff/xgtc_ds.toml -j 8 $(SIGNOFF_FLAGS)

signoff-checks: patch
	$(MAKE) -k checks checks-layout check-sram-resets check-floorplan

# Hand-off views of the layout that sign-off reads (build/views): GDS, LEF abstract, Liberty and SDC per
# mode and corner, netlist, SPEF per corner and the constraints' sources; build/views/MANIFEST lists them
views: patch
	signoff run signoff/xgtc_ds.toml --only parasitics --out build/signoff/xgtc_ds.views_spef
	$(PYTHON) scripts/views.py --results $(RESULTS_PATCH) --spef build/signoff/xgtc_ds.views_spef/parasitics

# Shows scripts/views.py refusing a results folder without a layout, and a copy of the views whose
# func slow model lacks the phy_ready pin (exit status 2 each). Needs build/views. Not part of CI.
views-bad:
	rm -rf build/views_bad && mkdir -p build/views_bad/results build/views_bad/copy
	$(PYTHON) scripts/views.py --results build/views_bad/results --spef build/views_bad --out build/views_bad/out; \
	test $$? -eq 2 && echo "views.py refused the empty results folder as it should"
	cp build/views/xgtc_ds.lef build/views/xgtc_ds_func_slow_1p08V_125C.lib build/views_bad/copy/
	sed -i '/pin("phy_ready")/,/^    }/d' build/views_bad/copy/xgtc_ds_func_slow_1p08V_125C.lib
	$(PYTHON) scripts/views.py --read-back build/views_bad/copy; \
	test $$? -eq 2 && echo "views.py refused the model without phy_ready as it should"

clean-stamps:
	rm -rf build/flow/stamps

# Our own checks beside sign-off
include mk/checks.mk
