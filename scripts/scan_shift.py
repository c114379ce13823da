#!/usr/bin/env python3
"""Scan shift through every chain of a stitched xgtc_ds netlist (Icarus, kit cell models)."""

import argparse
import re
import sys
from pathlib import Path

import simulation
from simulation import CheckError

FLOW = simulation.PROJECT / "build" / "flow"
DEFAULT_ODB = FLOW / "results" / "ihp-sg13g2" / "xgtc_ds" / "base" / "6_final.odb"
DEFAULT_CHAINS = FLOW / "reports" / "ihp-sg13g2" / "xgtc_ds" / "base" / "scan_chains.rpt"
CHAINS = 8


def netlist_from_odb(odb, folder):
    netlist = folder / "netlist.v"
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    log = folder / "write_netlist.log"
    result = simulation.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], log, 600)
    if result.returncode != 0 or not netlist.exists():
        raise CheckError(f"openroad could not write the netlist of {odb}, see {log}")
    return netlist


def report_lengths(path):
    """Chain lengths from the flow's scan_chains.rpt: chain, domain, flops, first / last."""
    lengths = {}
    for line in path.read_text().splitlines()[1:]:
        match = re.match(r"\s*(\d+)\s+(\w+)\s+(\d+)\s", line)
        if not match:
            raise CheckError(f"unreadable line in {path}: {line}")
        lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def cut_chain(netlist, chain, folder):
    """A copy of the netlist whose scan_in[chain] drives nothing, for the bad-input run."""
    port = f"(scan_in[{chain}])"
    text = netlist.read_text()
    if text.count(port) == 0:
        raise CheckError(f"scan_in[{chain}] drives no pin in {netlist}")
    copy = folder / "netlist_cut.v"
    copy.write_text(text.replace(port, "(1'b0)"))
    return copy


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", type=Path, help=f"database with chains (default {DEFAULT_ODB})")
    source.add_argument("--netlist", type=Path, help="Verilog netlist with chains")
    parser.add_argument("--chains", type=Path, help=f"the flow's chain report (default {DEFAULT_CHAINS})")
    # The bad-input run disconnects one scan input in a copy of the netlist. The check must then
    # fail on that chain; make check-scan-bad shows that.
    parser.add_argument("--cut-chain", type=int, metavar="K", help="disconnect scan_in[K] (must fail)")
    args = parser.parse_args()

    folder = simulation.BUILD / "scan"
    folder.mkdir(parents=True, exist_ok=True)
    try:
        if args.netlist:
            if not args.netlist.exists():
                raise CheckError(f"{args.netlist} does not exist")
            netlist = args.netlist.resolve()
        else:
            odb = (args.odb or DEFAULT_ODB).resolve()
            if not odb.exists():
                raise CheckError(f"{odb} does not exist")
            netlist = netlist_from_odb(odb, folder)
        if args.cut_chain is not None:
            netlist = cut_chain(netlist, args.cut_chain, folder)

        chains = args.chains or DEFAULT_CHAINS
        if not chains.exists():
            raise CheckError(f"chain report {chains} does not exist")
        expected = report_lengths(chains)

        sources = [simulation.PROJECT / "tests" / "scan_shift_tb.sv", netlist]
        sources += simulation.cell_models(folder) + simulation.sram_models()
        bound = max(expected.values()) + 16
        log = simulation.icarus(folder, "scan_shift_tb", sources, [f"+bound={bound}"], timeout=3600)
    except CheckError as error:
        print(f"SCAN SHIFT NOT RUN: {error}")
        return simulation.NOT_RUN

    found = {}
    for line in log.splitlines():
        match = re.fullmatch(r"chain (\d+) length (-?\d+) mismatches (\d+)", line)
        if match:
            found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(found) != list(range(CHAINS)) or "SCAN SHIFT DONE" not in log:
        print(f"SCAN SHIFT NOT RUN: incomplete log {folder / 'simulation.log'}")
        return simulation.NOT_RUN

    print(f"Netlist: {netlist}")
    print(f"{'chain':>5} {'report':>7} {'shifted':>8} {'mismatches':>11}  result")
    failed = 0
    for k in range(CHAINS):
        length, mismatches = found[k]
        if length < 0:
            result = "marker never came out"
        elif length == 0:
            result = "X or Z on scan_out"
        elif length != expected[k]:
            result = "length differs from the report"
        elif mismatches:
            result = "pattern corrupted"
        else:
            result = "pass"
        failed += result != "pass"
        print(f"{k:>5} {expected[k]:>7} {length:>8} {mismatches:>11}  {result}")
    if failed:
        print(f"SCAN SHIFT FAIL: {failed} of {CHAINS} chains")
        return simulation.FAILED
    print("SCAN SHIFT PASS")
    return simulation.PASSED


if __name__ == "__main__":
    sys.exit(main())
