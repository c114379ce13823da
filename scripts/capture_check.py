#!/usr/bin/env python3
"""Capture pulses of every clock branch and of cfg_clk, simulated on the RTL (Icarus)."""

import argparse
import sys

import simulation
from simulation import CheckError

# The bad-input run widens the capture window of clk_domain_ctrl from two edges to three, in a copy
# under build/checks. The check must then fail on three pulses; make check-capture-bad shows that.
CONTROLLER = "clk_domain_ctrl.sv"
WINDOW = "~pulse_count[1]"
WIDE_WINDOW = "(pulse_count != 2'd3)"


def wide_controller(folder):
    text = (simulation.PROJECT / "rtl" / CONTROLLER).read_text()
    if text.count(WINDOW) != 1:
        raise CheckError(f"'{WINDOW}' does not occur once in rtl/{CONTROLLER}, so the bad copy can't be made")
    path = folder / CONTROLLER
    path.write_text(text.replace(WINDOW, WIDE_WINDOW))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--three-pulses", action="store_true", help="controller with a three-edge window (must fail)")
    args = parser.parse_args()

    folder = simulation.BUILD / "capture" / ("three_pulses" if args.three_pulses else "rtl")
    folder.mkdir(parents=True, exist_ok=True)
    try:
        replace = {CONTROLLER: wide_controller(folder)} if args.three_pulses else None
        sources = [simulation.PROJECT / "tests" / "capture_tb.sv", simulation.elaborate_rtl(folder, replace)]
        sources += simulation.cell_models(folder) + simulation.sram_models()
        log = simulation.icarus(folder, "capture_tb", sources, timeout=600)
    except CheckError as error:
        print(f"CAPTURE NOT RUN: {error}")
        return simulation.NOT_RUN

    lines = [line for line in log.splitlines() if "$finish" not in line]
    verdicts = [line for line in lines if line.startswith("CAPTURE ")]
    cases = [line for line in lines if line.startswith("Case:")]
    print("\n".join(lines))
    if len(verdicts) != 1 or len(cases) != 4:
        print(f"CAPTURE NOT RUN: incomplete log {folder / 'simulation.log'}")
        return simulation.NOT_RUN
    return simulation.PASSED if verdicts[0] == "CAPTURE PASS" else simulation.FAILED


if __name__ == "__main__":
    sys.exit(main())
