"""Icarus runs of xgtc_ds for the project's own checks, on the RTL or on a netlist."""

import json
import os
import re
import subprocess
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[1]
BUILD = PROJECT / "build" / "checks"

# Exit codes of every check script: a check that could not run is a failure too
PASSED = 0
FAILED = 1
NOT_RUN = 2

SRAM_MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]


class CheckError(Exception):
    """The check could not run: a tool, a file or a line of output is missing."""


def kit():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not path.is_dir():
        raise CheckError(f"{path} does not exist")
    return path


def design_files():
    design = json.loads((PROJECT / "design.json").read_text())
    files = [PROJECT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"design.json names missing files: {', '.join(missing)}")

    # Units that have landed in rtl/ but not yet in design.json are read too, and named
    listed = {path.resolve() for path in files}
    extra = [path for path in sorted((PROJECT / "rtl").glob("*.sv")) if path.resolve() not in listed]
    if extra:
        print(f"note: read from rtl/ but not listed in design.json: {', '.join(path.name for path in extra)}")
    return files + extra


def run(command, log, timeout, cwd=PROJECT):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout)
    return result


def elaborate_rtl(folder, replace=None):
    """The RTL as Yosys reads it, written out as plain Verilog for Icarus.

    Icarus 13 rejects some SystemVerilog that the units use (variable selects into packed arrays,
    enum ternaries), so Yosys (read_slang) elaborates the RTL first. Register enables stay
    if-statements, which take an unknown condition as false just as the RTL does, so the netlist
    run is the stricter one.
    """
    libs = kit()
    liberty = [libs / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    liberty += [libs / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in SRAM_MACROS]
    output = folder / "rtl.v"
    replace = replace or {}
    files = " ".join(str(replace.get(path.name, path)) for path in design_files())
    script = "\n".join([f"read_liberty -lib {path}" for path in liberty] + [
        f"read_slang {files} --top xgtc_ds",
        "hierarchy -top xgtc_ds",
        "proc",
        "bmuxmap",
        "demuxmap",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {output}",
    ])
    (folder / "elaborate.ys").write_text(script + "\n")
    log = folder / "elaborate.log"
    result = run(["yosys", "-q", "-s", str(folder / "elaborate.ys")], log, 600)
    if result.returncode != 0 or not output.exists():
        raise CheckError(f"Yosys could not elaborate the RTL, see {log}")
    return output


def cell_models(folder, clock_sources=()):
    """The kit's cell models, with 0.1 ns from clock to Q on every flip-flop and latch.

    With zero delays Icarus lets a flop behind a buffered or gated clock sample data that another
    flop changed on the same edge, so shifted bits are lost. The copy stays in build/checks.
    Each cell type in clock_sources also gets a copy named <type>_clock_source with 0.05 ns.
    """
    libs = kit()
    source = libs / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    pattern = re.compile(r"^(\s*\((?:pos|neg)edge (?:CLK|GATE|GATE_N) => \((?:Q|Q_N) : D\)\)) = \(0\.0,0\.0\);", re.M)
    text, count = pattern.subn(r"\1 = (0.1,0.1);", source.read_text())
    if count == 0:
        raise CheckError(f"no clock-to-output path found in {source}")

    # Faster copies for flops that launch a clock
    for cell in clock_sources:
        model = re.search(rf"^module {cell} \(.*?^endmodule", text, re.M | re.S)
        if model is None:
            raise CheckError(f"no model of {cell} in {source}")
        copy = model.group(0).replace(f"module {cell} ", f"module {cell}_clock_source ", 1)
        copy = copy.replace(": D)) = (0.1,0.1);", ": D)) = (0.05,0.05);")
        text += f"\n`timescale 1ns/10ps\n`celldefine\n{copy}\n`endcelldefine\n"

    output = folder / "sg13g2_stdcell_delayed.v"
    output.write_text(text)
    return [output, libs / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]


def faster_clock_sources(folder, netlist):
    """A copy of the netlist whose cfg_clk divider flop uses the faster model of cell_models.

    The divider launches cfg_clk on the same sys_clk edge, and with the same clock-to-Q as the sys
    flops a cfg edge and the sys data that it must not capture land in one time step. The longer
    zero-delay cfg tree then loses the race to the data path, although the layout meets hold on
    it. Returns the copy and the divider's cell type.
    """
    text = netlist.read_text()
    mux = re.search(r"^\s*sg13g2_mux2_\w+ \\u_clk\.u_cfg_mux\.u_mux\s*\((.*?)\);", text, re.M | re.S)
    if mux is None:
        raise CheckError(f"no cfg clock mux in {netlist}")
    clock0 = re.search(r"\.A0\((.*?)\)", mux.group(1))
    net = re.escape(clock0.group(1).strip())
    flops = list(re.finditer(rf"^\s*(sg13g2_\w+) (\S+)\s*\([^;]*?\.Q\({net}\s*\)", text, re.M | re.S))
    if len(flops) != 1:
        raise CheckError(f"the flop driving {clock0.group(1).strip()} was not found in {netlist}")
    cell = flops[0].group(1)
    start = flops[0].start(1)
    text = text[:start] + f"{cell}_clock_source" + text[start + len(cell):]
    output = folder / "netlist.v"
    output.write_text(text)
    return output, cell


def sram_models():
    folder = kit() / "sg13g2_sram" / "verilog"
    return [folder / f"{name}.v" for name in SRAM_MACROS + SRAM_CORES]


def icarus(folder, top, sources, plusargs=(), timeout=1800):
    """Compiles and runs a bench; returns the simulation log."""
    binary = folder / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", "-s", top, "-o", str(binary)]
    command += [str(path) for path in sources]
    log = folder / "compile.log"
    result = run(command, log, 600)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if "error" in line.lower()]
        print("\n".join(errors[:20]))
        raise CheckError(f"Icarus could not compile the bench, see {log}")

    log = folder / "simulation.log"
    result = run(["vvp", "-n", str(binary)] + list(plusargs), log, timeout)
    if result.returncode != 0:
        raise CheckError(f"vvp stopped with status {result.returncode}, see {log}")
    return result.stdout
