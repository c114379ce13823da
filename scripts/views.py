#!/usr/bin/env python3
"""Hand-off views of the routed block: GDS, LEF abstract, Liberty per mode and corner, netlist, SPEF per
corner and the constraints by mode, in one folder with a list of its files.

The Liberty models are written by flow/scripts/views.tcl, one OpenROAD session per mode and corner. The
SPEF files are sign-off's extraction of the same layout. Exit status 0 when every view is written, 2 when
one could not be made (a missing input, a failed session, an empty model, a model whose AXI pins have
no clock arc).
"""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[1]
MODES = ("func", "shift", "capture")
# Sign-off's corner names, with the standard-cell and SRAM Liberty of each
CORNERS = {
    "slow_1p08V_125C": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}
MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")


class ViewError(Exception):
    pass


def liberty(corner):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ViewError("PDK_ROOT is not set")
    cells, sram = CORNERS[corner]
    files = [flow_home / "platforms" / "ihp-sg13g2" / "lib" / cells]
    files += [Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib" / f"{m}_{sram}.lib" for m in MACROS]
    for path in files:
        if not path.exists():
            raise ViewError(f"no Liberty {path}")
    return files


def need(path):
    if not path.exists():
        raise ViewError(f"no {path}")
    return path


def run(command, log, environment=None):
    with open(log, "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, **(environment or {})))
    text = log.read_text(errors="replace")
    if status != 0 or "[ERROR" in text:
        raise ViewError(f"{' '.join(command[:4])} failed with status {status}, see {log}")
    return text


def timing_view(odb, spef_dir, out, logs, mode, corner):
    environment = {
        "VIEWS_ODB": str(odb),
        "VIEWS_LIBS": " ".join(str(path) for path in liberty(corner)),
        "VIEWS_SPEF": str(need(spef_dir / f"{corner}.spef")),
        "VIEWS_SDC": str(need(PROJECT / "constraints" / f"{mode}.sdc")),
        "VIEWS_MODE": mode,
        "VIEWS_CORNER": corner,
        "VIEWS_DIR": str(out),
    }
    log = logs / f"timing_{mode}_{corner}.log"
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(PROJECT / "flow" / "scripts" / "views.tcl")],
        log, environment)
    model = out / f"xgtc_ds_{mode}_{corner}.lib"
    if not model.exists() or "cell (xgtc_ds)" not in model.read_text(errors="replace").replace('"', ""):
        raise ViewError(f"{model} is missing or has no cell xgtc_ds")
    return model


def clock_arcs(model):
    """Every AXI pin and cfg_clk_out must have an arc related to a clock port: sys_clk in function, where
    cfg_clk comes from the block's own divider, and scan_clk in the test modes"""
    clock = "sys_clk" if "_func_" in model.name else "scan_clk"
    pins = re.findall(r'^    pin\("((?:axi_|cfg_clk_out)[^"]*)"\) \{(.*?)^    \}', model.read_text(errors="replace"),
                      re.MULTILINE | re.DOTALL)
    missing = [name for name, body in pins if f'related_pin : "{clock}";' not in body]
    if not pins or missing:
        raise ViewError(f"{model.name}: {len(missing)} of {len(pins)} AXI and cfg_clk_out pins have no arc from {clock}"
                        + (f" ({', '.join(missing[:4])}...)" if missing else ""))


def read_back(out, logs, models):
    """Each model and the abstract must read back with the same signal pins, bus bits by name (the
    models also list the supplies as pins, which are left out)"""
    script = logs / "read_back.tcl"
    lines = [f"read_lef {os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
             f"read_lef {out / 'xgtc_ds.lef'}",
             "set master [[ord::get_db] findMaster xgtc_ds]",
             "set lef [lsort [lmap m [$master getMTerms] { expr { [$m getSigType] in {POWER GROUND} ? [continue] : [$m getName] } }]]",
             "puts \"lef xgtc_ds pins [llength $lef]\""]
    for model in models:
        lines += [f"read_liberty {model}",
                  f"set cell [get_lib_cells {model.stem}/xgtc_ds]",
                  "set bits [lsort [lmap p [get_lib_pins -of_objects $cell] "
                  "{ expr { [$p is_bus] || [get_name $p] in {VDD VSS} ? [continue] : [get_name $p] } }]]",
                  f"puts \"lib {model.stem} ports [llength $bits] differ [expr {{$bits eq $lef ? 0 : 1}}]\""]
    script.write_text("\n".join(lines) + "\n")
    text = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], logs / "read_back.log")
    lef = re.findall(r"^lef xgtc_ds pins (\d+)$", text, re.MULTILINE)
    libs = re.findall(r"^lib (\S+) ports (\d+) differ ([01])$", text, re.MULTILINE)
    if len(lef) != 1 or len(libs) != len(models):
        raise ViewError(f"read back {len(lef)} abstract and {len(libs)} of {len(models)} models, see {logs / 'read_back.log'}")
    differ = [name for name, _, flag in libs if flag != "0"]
    if differ:
        raise ViewError(f"pins of {', '.join(differ)} differ from the LEF abstract's {lef[0]}")
    for model in models:
        clock_arcs(model)
    print(f"views: the LEF and {len(models)} models read back with the same {lef[0]} signal pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, help="the flow's results folder")
    parser.add_argument("--spef", type=Path, help="sign-off's parasitics folder of that layout")
    parser.add_argument("--out", type=Path, default=PROJECT / "build" / "views")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--read-back", type=Path, help="only read back the LEF and models of a views folder")
    args = parser.parse_args()

    if args.read_back:
        logs = args.read_back / "logs"
        logs.mkdir(exist_ok=True)
        try:
            read_back(args.read_back, logs, sorted(args.read_back.glob("xgtc_ds_*.lib")))
        except ViewError as error:
            print(f"views: {error}", file=sys.stderr)
            return 2
        return 0
    if args.results is None or args.spef is None:
        parser.error("--results and --spef are needed to write the views")

    try:
        odb = need(args.results / "6_final.odb")
        gds = need(args.results / "6_final.gds")
        netlist = need(args.results / "6_final.v")
        if args.out.exists():
            shutil.rmtree(args.out)
        logs = args.out / "logs"
        logs.mkdir(parents=True)
        shutil.copyfile(gds, args.out / "xgtc_ds.gds")
        shutil.copyfile(netlist, args.out / "xgtc_ds.v")
        for corner in CORNERS:
            shutil.copyfile(need(args.spef / f"{corner}.spef"), args.out / f"xgtc_ds.{corner}.spef")
        shutil.copytree(PROJECT / "constraints", args.out / "constraints")

        lef_script = logs / "lef.tcl"
        lef_script.write_text(f"read_db {odb}\nwrite_abstract_lef -bloat_occupied_layers {args.out / 'xgtc_ds.lef'}\n")
        run(["openroad", "-no_init", "-no_splash", "-exit", str(lef_script)], logs / "lef.log")
        if "MACRO xgtc_ds" not in need(args.out / "xgtc_ds.lef").read_text(errors="replace"):
            raise ViewError("the LEF abstract has no MACRO xgtc_ds")

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(timing_view, odb, args.spef, args.out, logs, mode, corner)
                    for mode in MODES for corner in CORNERS]
            models = [job.result() for job in jobs]
        read_back(args.out, logs, models)
    except ViewError as error:
        print(f"views: {error}", file=sys.stderr)
        return 2

    lines = ["# Hand-off views of xgtc_ds, written by scripts/views.py; sha256 and size of each file"]
    for path in sorted(args.out.rglob("*")):
        if path.is_file() and logs not in path.parents:
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            lines.append(f"{digest}  {path.stat().st_size:>10}  {path.relative_to(args.out)}")
    (args.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"views: {len(MODES) * len(CORNERS)} timing models, LEF, GDS, netlist, SPEF and constraints in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
