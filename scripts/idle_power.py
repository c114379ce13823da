#!/usr/bin/env python3
"""Idle power of xgtc_ds: standard-cell power in the workload's idle window over its full-load window."""

import argparse
import json
import re
import sys
from pathlib import Path

import simulation
from simulation import CheckError

RESULTS = simulation.PROJECT / "build" / "flow" / "results" / "ihp-sg13g2" / "xgtc_ds" / "base"
LIMIT_PERCENT = 18.0
KIT_LIBERTY = ["sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"] + \
    [f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in simulation.SRAM_MACROS]
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
WINDOWS = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]


def liberty_cells(folder):
    """Verilog models of the kit's cells, made by Yosys from the typical Liberty."""
    liberty = simulation.kit() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    output = folder / "liberty_cells.v"
    log = folder / "liberty_cells.log"
    result = simulation.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {output}"],
                            log, 300)
    if result.returncode != 0 or not output.exists():
        raise CheckError(f"Yosys could not read {liberty}, see {log}")
    return output


def build(folder, netlist):
    design = json.loads((simulation.PROJECT / "design.json").read_text())
    bench = design["bench"]
    packages = [simulation.PROJECT / name for name in design["files"] if name.endswith("_pkg.sv")]

    # Only the netlist is traced: not the bench's own signals, and not the package, which would
    # be a second top instance in the SAIF that openroad can't read
    config = folder / "trace.vlt"
    lines = ["`verilator_config", f'tracing_off -scope "{bench["top"]}" -levels 1']
    lines += [f'tracing_off -file "{path}"' for path in packages]
    config.write_text("\n".join(lines) + "\n")

    sources = [config] + packages + [liberty_cells(folder), simulation.PROJECT / "tests" / "clock_gate_models.v", netlist]
    sources += simulation.sram_models()
    sources += [simulation.PROJECT / name for name in bench["files"]]
    sources.append(simulation.PROJECT / "tests" / "power_trace.sv")
    includes = [f"-I{simulation.PROJECT / name}" for name in bench["inc"]]
    # With tracing on, Verilator 5.046 stops with an internal error in V3Localize on the bench's
    # forked tasks unless every signal is public.
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--public", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-j", "2",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench"]
    command += includes + [str(path) for path in sources]
    log = folder / "verilator.log"
    result = simulation.run(command, log, 7200)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        raise CheckError(f"Verilator could not build the netlist bench, see {log}")
    return binary


def simulate(binary, folder, name, plusargs):
    log = folder / f"{name}.log"
    result = simulation.run([str(binary)] + plusargs, log, 7200)
    if result.returncode != 0:
        raise CheckError(f"the {name} run stopped with status {result.returncode}, see {log}")
    return result.stdout


def window_saif(saif, start, end):
    """Sets the times of a SAIF file that Verilator dumped from start to end (ns) to that window.

    Verilator 5.046 writes the duration from time 0 even when the dump starts later, and counts
    the time before the dump as time at 0. The times at 1, Z and X and the toggle counts are the
    window's own (a signal that is 1 when the dump starts gets one toggle). So the duration becomes
    the window's, the time at 0 is what the window leaves, and each entry must add up to the time
    from 0 to the window's end, else the file is not read. make check-saif-window shows both on a
    known trace (tests/saif_window.sv).
    """
    text = saif.read_text()
    scale = re.search(r"\(TIMESCALE 1(ps|ns)\)", text)
    if not scale:
        raise CheckError(f"{saif} has no TIMESCALE of 1ps or 1ns")
    units = 1000 if scale.group(1) == "ps" else 1
    duration = round((end - start) * units)
    since_zero = round(end * units)
    text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", text, count=1)
    if count != 1:
        raise CheckError(f"{saif} has no DURATION")

    wrong = []

    def window_times(match):
        low, high, floating, unknown = (int(match.group(index)) for index in range(1, 5))
        if abs(low + high + floating + unknown - since_zero) > 2 or high + floating + unknown > duration + 2:
            wrong.append(match.group(0))
        low = max(duration - high - floating - unknown, 0)
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    text, count = re.subn(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", window_times, text)
    if count == 0:
        raise CheckError(f"{saif} has no times at 0 and 1")
    if wrong:
        raise CheckError(f"{saif}: {len(wrong)} entries do not add up to the {since_zero} units from time 0 to the "
                         f"window's end, such as {wrong[0]}")
    saif.write_text(text)


def trace(binary, folder, name, plusargs, start, end):
    """One window's activity as SAIF, with its times set to the window."""
    saif = folder / f"{name}.saif"
    output = simulate(binary, folder, name, plusargs + [f"+trace_from_ns={start}", f"+trace_to_ns={end}",
                                                          f"+trace_file={saif}"])
    if "TRACE DONE" not in output or not saif.exists():
        raise CheckError(f"the {name} run wrote no activity")
    window_saif(saif, start, end)
    return saif


def window_test():
    """Reads the known trace of tests/saif_window.sv: the right window must give the expected
    times, and a window that ends 100 ns early must be refused."""
    folder = simulation.BUILD / "saif_window"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "verilator.log"
    result = simulation.run(["verilator", "--binary", "--timing", "--trace-saif", "--timescale", "1ns/1ps",
                             "-Wno-fatal", "--top-module", "saif_window", "--Mdir", str(folder / "obj"), "-o", "trace",
                             str(simulation.PROJECT / "tests" / "saif_window.sv")], log, 600)
    binary = folder / "obj" / "trace"
    if result.returncode != 0 or not binary.exists():
        raise CheckError(f"Verilator could not build tests/saif_window.sv, see {log}")
    expected = {"clk": (250000, 250000, 100), "held_high": (0, 500000, 1), "rises_late": (200000, 300000, 1)}
    saif = folder / "right.saif"
    saif.unlink(missing_ok=True)
    output = simulate(binary, folder, "trace", [f"+trace_file={saif}"])
    if "TRACE DONE" not in output or not saif.exists():
        raise CheckError(f"the trace of tests/saif_window.sv wrote no file, see {folder / 'trace.log'}")
    # The same trace, read below as if its window ended 100 ns early
    (folder / "wrong.saif").write_text(saif.read_text())
    window_saif(saif, 1000, 1500)
    text = (folder / "right.saif").read_text()
    failed = False
    for net, (low, high, toggles) in expected.items():
        entry = re.search(rf"\({net} \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB \d+\) \(TC (\d+)\)\)", text)
        if not entry:
            raise CheckError(f"{folder / 'right.saif'} has no entry for {net}")
        found = tuple(int(value) for value in entry.groups())
        print(f"{net}: T0 {found[0]} T1 {found[1]} TC {found[2]} (expected {low} {high} {toggles})")
        failed = failed or found != (low, high, toggles)
    try:
        window_saif(folder / "wrong.saif", 1000, 1400)
        print("a window that ends 100 ns early was read")
        failed = True
    except CheckError as error:
        print(f"a window that ends 100 ns early was refused: {error}")
    print("SAIF WINDOW FAIL" if failed else "SAIF WINDOW PASS")
    return simulation.FAILED if failed else simulation.PASSED


def load_script(folder, odb, spef):
    """The session that both report_power and make idle-breakdown start from: the layout, the typical
    Liberty, the functional constraints and the parasitics (a SPEF file, or the flow's estimates from
    placement when spef is None)."""
    kit = simulation.kit()
    script = [f"read_db {odb}"] + [f"read_liberty {kit / name}" for name in KIT_LIBERTY]
    script += ["set ::clock_tree_built 1",
               f"read_sdc {simulation.PROJECT / 'constraints' / 'func.sdc'}"]
    if spef:
        script.append(f"read_spef {spef}")
    else:
        # set_rc.tcl gives a session without corners the slow corner's wire capacitance (1.12 times the
        # fit), so the estimate puts a little more power into the wires than the typical extraction does.
        script += [f"source {simulation.PROJECT / 'flow' / 'scripts' / 'set_rc.tcl'}",
                   "estimate_parasitics -placement"]
    path = folder / "load.tcl"
    path.write_text("\n".join(script) + "\n")
    return path


def netlist_from_odb(folder, odb):
    """The database's netlist without its physical-only cells, as the flow writes 6_final.v."""
    kit = simulation.kit()
    netlist = folder / "netlist.v"
    script = [f"read_db {odb}"] + [f"read_liberty {kit / name}" for name in KIT_LIBERTY]
    script += ["set physical {}",
               "foreach library [[ord::get_db] getLibs] {",
               "  foreach master [$library getMasters] {",
               "    if {![llength [get_lib_cells -quiet */[$master getName]]]} {",
               "      lappend physical [$master getName]",
               "    }",
               "  }",
               "}",
               f"write_verilog -remove_cells $physical {netlist}"]
    (folder / "write_netlist.tcl").write_text("\n".join(script) + "\n")
    netlist.unlink(missing_ok=True)
    log = folder / "write_netlist.log"
    result = simulation.run(["openroad", "-no_init", "-no_splash", "-exit", str(folder / "write_netlist.tcl")], log, 1800)
    if result.returncode != 0 or not netlist.exists():
        raise CheckError(f"openroad could not write the netlist of {odb}, see {log}")
    return netlist


def power(folder, load, activities, scope):
    """Standard-cell power (W) of each activity file, from openroad's report_power."""
    script = [f"source {load}"]
    for name, saif in activities.items():
        script += [f"read_saif -scope {scope} {saif}", f"puts \"WINDOW {name}\"", "report_power"]
    (folder / "power.tcl").write_text("\n".join(script) + "\n")
    log = folder / "power.log"
    result = simulation.run(["openroad", "-no_init", "-no_splash", "-exit", str(folder / "power.tcl")], log, 3600)
    if result.returncode != 0:
        raise CheckError(f"openroad stopped with status {result.returncode}, see {log}")

    found = {}
    for part in result.stdout.split("WINDOW ")[1:]:
        name = part.split()[0]
        groups = {}
        for line in part.splitlines():
            fields = line.split()
            if len(fields) >= 5 and fields[0] in CELL_GROUPS + ["Macro", "Total"]:
                groups[fields[0]] = float(fields[4])
        missing = [group for group in CELL_GROUPS + ["Total"] if group not in groups]
        if missing:
            raise CheckError(f"report_power for {name} has no row {', '.join(missing)}, see {log}")
        found[name] = groups
    if sorted(found) != sorted(activities):
        raise CheckError(f"report_power gave windows {sorted(found)}, see {log}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=RESULTS / "6_final.odb")
    parser.add_argument("--netlist", type=Path, help="the database's netlist (default: written from --odb)")
    parasitics = parser.add_mutually_exclusive_group()
    parasitics.add_argument("--spef", type=Path, default=RESULTS / "6_final.spef")
    parasitics.add_argument("--estimate", action="store_true",
                            help="the flow's estimates from placement (flow/scripts/set_rc.tcl) instead of a SPEF file")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="idle over full load, percent")
    parser.add_argument("--folder", default="power", help="folder under build/checks for the activity and logs")
    # The bad-input run takes the full-load activity as the idle one, which must miss the limit.
    # make check-idle-power-bad shows that.
    parser.add_argument("--swap-windows", action="store_true", help="judge the load window as idle (must fail)")
    parser.add_argument("--window-test", action="store_true", help="read the known trace of tests/saif_window.sv")
    args = parser.parse_args()
    if args.window_test:
        try:
            return window_test()
        except CheckError as error:
            print(f"SAIF WINDOW NOT RUN: {error}")
            return simulation.NOT_RUN

    folder = simulation.BUILD / args.folder
    folder.mkdir(parents=True, exist_ok=True)
    spef = None if args.estimate else args.spef
    try:
        for path in (args.odb, args.netlist, spef):
            if path and not path.exists():
                raise CheckError(f"{path} does not exist")
        netlist = args.netlist.resolve() if args.netlist else netlist_from_odb(folder, args.odb.resolve())
        binary = build(folder, netlist)

        # The first run gives the windows, two more trace them
        plusargs = ["+test=workload", "+period_ns=8.0376"]
        output = simulate(binary, folder, "workload", plusargs)
        figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", output, re.M))
        missing = [name for name in WINDOWS if name not in figures]
        if missing:
            raise CheckError(f"the workload run printed no {', '.join(missing)}")
        if "BENCH PASS" not in output or "BENCH FAIL" in output:
            raise CheckError(f"the workload run on the netlist did not pass, see {folder / 'workload.log'}")
        window = {name: int(figures[name]) for name in WINDOWS}
        activities = {
            "load": trace(binary, folder, "load", plusargs, window["load_start_ns"], window["load_end_ns"]),
            "idle": trace(binary, folder, "idle", plusargs, window["idle_start_ns"], window["idle_end_ns"]),
        }
        if args.swap_windows:
            print("note: windows swapped, the load activity is judged as idle")
            activities = {"load": activities["idle"], "idle": activities["load"]}
        scope = json.loads((simulation.PROJECT / "design.json").read_text())["bench"]["top"] + "/dut"
        load = load_script(folder, args.odb.resolve(), spef.resolve() if spef else None)
        groups = power(folder, load, activities, scope)
    except CheckError as error:
        print(f"IDLE POWER NOT RUN: {error}")
        return simulation.NOT_RUN

    print(f"Database: {args.odb}")
    print(f"Netlist: {netlist}")
    print(f"Parasitics: {spef or 'estimated from placement (flow/scripts/set_rc.tcl)'}")
    print(f"{'window':8s} {'from ns':>10s} {'to ns':>10s} {'cells mW':>10s} {'macros mW':>10s}")
    cells = {}
    for name in ("load", "idle"):
        cells[name] = sum(groups[name][group] for group in CELL_GROUPS)
        start = window[f"{name}_start_ns"]
        end = window[f"{name}_end_ns"]
        print(f"{name:8s} {start:10d} {end:10d} {cells[name] * 1e3:10.3f} {groups[name].get('Macro', 0.0) * 1e3:10.3f}")
    if cells["load"] <= 0:
        print("IDLE POWER NOT RUN: no standard-cell power at full load")
        return simulation.NOT_RUN
    ratio = 100.0 * cells["idle"] / cells["load"]
    print(f"idle / load {ratio:.1f}% (limit {args.limit:g}%)")
    if ratio > args.limit:
        print("IDLE POWER FAIL")
        return simulation.FAILED
    print("IDLE POWER PASS")
    return simulation.PASSED


if __name__ == "__main__":
    sys.exit(main())
