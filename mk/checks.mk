# The project's own checks beside sign-off, with outputs in build/checks

PYTHON ?= python3
CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/xgtc_ds/patch
CHECKS_REPORTS ?= build/flow/reports/ihp-sg13g2/xgtc_ds/patch
CHECKS_OPENROAD = openroad -no_init -no_splash -exit

.PHONY: checks checks-layout
.PHONY: check-fourstate check-fourstate-netlist check-fourstate-bad
.PHONY: check-capture check-capture-bad
.PHONY: check-scan check-scan-bad
.PHONY: check-clock-skew check-clock-skew-final check-clock-skew-bad
.PHONY: check-idle-power check-idle-power-bad check-saif-window idle-breakdown
.PHONY: check-idle-power-cts check-idle-power-cts-bad idle-breakdown-cts
.PHONY: check-utilization check-utilization-bad repair-buffers
.PHONY: check-sram-resets check-sram-resets-bad

# What runs on the RTL, and what needs the flow's results
checks: check-fourstate check-capture check-saif-window

checks-layout: check-fourstate-netlist check-scan check-clock-skew check-clock-skew-final check-idle-power-cts \
  check-idle-power check-utilization

# Each *-bad target runs its check against a deliberately bad input and passes only when the
# check fails with status 1 (a missed target). Status 2 (the check could not run) fails it too.

# No control output unknown after reset
check-fourstate:
	$(PYTHON) scripts/fourstate_sim.py

check-fourstate-netlist:
	$(PYTHON) scripts/fourstate_sim.py --netlist $(CHECKS_RESULTS)/6_final.v

check-fourstate-bad:
	$(PYTHON) scripts/fourstate_sim.py --no-reset; test $$? -eq 1

# Two capture pulses per enabled domain
check-capture:
	$(PYTHON) scripts/capture_check.py

check-capture-bad:
	$(PYTHON) scripts/capture_check.py --three-pulses; test $$? -eq 1

# Scan shift through every chain
check-scan:
	$(PYTHON) scripts/scan_shift.py --odb $(CHECKS_RESULTS)/6_final.odb --chains $(CHECKS_REPORTS)/scan_chains.rpt

check-scan-bad:
	$(PYTHON) scripts/scan_shift.py --odb $(CHECKS_RESULTS)/6_final.odb --chains $(CHECKS_REPORTS)/scan_chains.rpt \
	  --cut-chain 0; test $$? -eq 1

# Clock skew and insertion delay, after the tree (the flow's estimates) and on the final layout with
# sign-off's extraction at the slow corner (its own run of the parasitics check)
check-clock-skew:
	CLOCK_ODB=$(CHECKS_RESULTS)/4_cts.odb $(CHECKS_OPENROAD) scripts/clock_skew.tcl

CLOCK_SPEF_DIR = build/signoff/xgtc_ds.clock_spef/parasitics

check-clock-skew-final:
	signoff run signoff/xgtc_ds.toml --only parasitics --out $(dir $(CLOCK_SPEF_DIR)) -D results=$(CHECKS_RESULTS)
	CLOCK_ODB=$(CHECKS_RESULTS)/6_final.odb CLOCK_SPEF=$(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef \
	  $(CHECKS_OPENROAD) scripts/clock_skew.tcl

# The placed database has no clock tree yet
check-clock-skew-bad:
	CLOCK_ODB=$(CHECKS_RESULTS)/3_place.odb $(CHECKS_OPENROAD) scripts/clock_skew.tcl; test $$? -eq 1

# Idle over full-load standard-cell power, on the final layout with the flow's extraction
IDLE_POWER_INPUTS = --odb $(CHECKS_RESULTS)/6_final.odb --netlist $(CHECKS_RESULTS)/6_final.v \
  --spef $(CHECKS_RESULTS)/6_final.spef

check-idle-power:
	$(PYTHON) scripts/idle_power.py $(IDLE_POWER_INPUTS)

check-idle-power-bad:
	$(PYTHON) scripts/idle_power.py $(IDLE_POWER_INPUTS) --swap-windows; test $$? -eq 1

# The same on the clock-tree database with the flow's placement estimates. The design estimate before
# routing must be at most 16% there. The netlist is written from the database.
IDLE_POWER_CTS_INPUTS = --odb $(CHECKS_RESULTS)/4_cts.odb --estimate --limit 16 --folder power_cts

check-idle-power-cts:
	$(PYTHON) scripts/idle_power.py $(IDLE_POWER_CTS_INPUTS)

check-idle-power-cts-bad:
	$(PYTHON) scripts/idle_power.py $(IDLE_POWER_CTS_INPUTS) --swap-windows; test $$? -eq 1

# The idle power check's reading of Verilator's SAIF on a known trace (tests/saif_window.sv), with a
# window that ends early, which it must refuse
check-saif-window:
	$(PYTHON) scripts/idle_power.py --window-test

# Not a check: the two windows' power by clock branch, in the session and with the activity that
# check-idle-power (or check-idle-power-cts) left in build/checks
idle-breakdown:
	BREAKDOWN_DIR=build/checks/power BREAKDOWN_SCOPE=xgtc_ds_tb/dut $(CHECKS_OPENROAD) scripts/idle_breakdown.tcl

idle-breakdown-cts:
	BREAKDOWN_DIR=build/checks/power_cts BREAKDOWN_SCOPE=xgtc_ds_tb/dut $(CHECKS_OPENROAD) scripts/idle_breakdown.tcl

# Not a check: the repair's buffers after placement by kind, and the least that the fanout limit forces
repair-buffers:
	$(CHECKS_OPENROAD) scripts/repair_buffers.tcl

# (standard cells + macros) / core
check-utilization:
	$(CHECKS_OPENROAD) -python scripts/utilization.py $(CHECKS_RESULTS)/3_place.odb --range 52 54

check-utilization-bad:
	$(CHECKS_OPENROAD) -python scripts/utilization.py $(CHECKS_RESULTS)/3_place.odb --range 70 80; test $$? -eq 1

# No asynchronous reset at SRAM inputs or on sys registers that cfg_clk samples
# Synthesis belongs to the base variant, which CI builds as far as placement
SRAM_RESETS_ODB ?= build/flow/results/ihp-sg13g2/xgtc_ds/base/1_synth.odb

check-sram-resets:
	$(CHECKS_OPENROAD) -python scripts/check_sram_resets.py $(SRAM_RESETS_ODB)

# An asynchronous reset put on a register behind a staging macro's read address, then on one behind the
# credit table's enable: each run must end in exit status 1 with that register flagged
check-sram-resets-bad:
	$(CHECKS_OPENROAD) -python scripts/check_sram_resets.py $(SRAM_RESETS_ODB) --inject 'u_framer.read_ptr[0]'; test $$? -eq 1
	$(CHECKS_OPENROAD) -python scripts/check_sram_resets.py $(SRAM_RESETS_ODB) --inject u_dba.u_ports.cred_enable; test $$? -eq 1
