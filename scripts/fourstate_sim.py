#!/usr/bin/env python3
"""Four-state simulation of xgtc_ds after reset (Icarus): no control output may be X or Z."""

import argparse
import sys
from pathlib import Path

import simulation
from simulation import CheckError


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, help="synthesized or final netlist instead of the RTL")
    parser.add_argument("--cycles", type=int, default=14000, help="sys_clk cycles checked after reset")
    # The bad-input run leaves the reset pins high from time 0, so no register is ever cleared.
    # It must end in FOURSTATE FAIL; make check-fourstate-bad shows that.
    parser.add_argument("--no-reset", action="store_true", help="never assert the resets (must fail)")
    args = parser.parse_args()

    folder = simulation.BUILD / "fourstate" / ("netlist" if args.netlist else "rtl")
    folder.mkdir(parents=True, exist_ok=True)
    try:
        if args.netlist:
            if not args.netlist.exists():
                raise CheckError(f"{args.netlist} does not exist")
            # With zero-delay cells the cfg_clk tree and the sys data launched on the divider's own
            # sys_clk edge land in one time step, and on a routed netlist, whose tree has more cells
            # than the data path, the data came first (route 17: cfg toggle registers X from the
            # first clean cfg edge on, where sign-off's hold was +0.39 ns at the fast corner). The
            # divider's flop therefore gets a faster clock-to-output than the sys flops.
            netlist, divider = simulation.faster_clock_sources(folder, args.netlist.resolve())
            design = [netlist]
            clock_sources = [divider]
        else:
            design = [simulation.elaborate_rtl(folder)]
            clock_sources = []

        # The bench goes first so that its timescale also covers the design files
        sources = [simulation.PROJECT / "tests" / "fourstate_tb.sv"] + design
        sources += simulation.cell_models(folder, clock_sources) + simulation.sram_models()
        plusargs = [f"+cycles={args.cycles}"] + (["+no_reset"] if args.no_reset else [])
        log = simulation.icarus(folder, "fourstate_tb", sources, plusargs)
    except CheckError as error:
        print(f"FOURSTATE NOT RUN: {error}")
        return simulation.NOT_RUN

    lines = log.splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("Four-state check")), None)
    verdicts = [line for line in lines if line.startswith("FOURSTATE ")]
    if start is None or len(verdicts) != 1:
        print(f"FOURSTATE NOT RUN: no summary in {folder / 'simulation.log'}")
        return simulation.NOT_RUN
    print(f"Design: {args.netlist or 'RTL'}")
    print("\n".join(line for line in lines[start:] if "$finish" not in line))
    return simulation.PASSED if verdicts[0] == "FOURSTATE PASS" else simulation.FAILED


if __name__ == "__main__":
    sys.exit(main())
