#!/usr/bin/env python3
"""Run one stage of the ORFS flow when the content of its inputs has changed."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
WORK = PROJECT / "build" / "flow"
CONFIG = PROJECT / "flow" / "config.mk"
SCRIPTS = PROJECT / "flow" / "scripts"

# Stage: upstream stage, config.mk sections, own scripts, ORFS targets, result that must exist
STAGES = {
    "synth": (None, ["Design", "Synthesis"], ["synth.tcl"],
              ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], "1_synth.odb"),
    "floorplan": ("synth", ["Floorplan"],
                  ["scan_replace.tcl", "srams.tcl", "macro_place.tcl", "tapcell.tcl", "pdn.tcl", "make_tracks.tcl", "fastroute.tcl",
                   "set_rc.tcl"],
                  ["do-floorplan"], "2_floorplan.odb"),
    "global-place": ("floorplan", ["Placement"],
                     ["srams.tcl", "io_constraints.tcl", "scan_stitch.tcl", "global_connect.tcl", "place_anchors.tcl"],
                     ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"], "3_3_place_gp.odb"),
    # The timing repair after placement is the project's own script, run through the flow's 'run' target
    "place": ("global-place", ["Placement"], ["global_connect.tcl", "place_repair.tcl"],
              ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place.sdc", "run",
               f"RUN_SCRIPT={SCRIPTS / 'place_repair.tcl'}", "RUN_LOG_NAME_STEM=3_6_place_repair_timing"],
              "3_place.odb"),
    "cts": ("place", ["Clock tree"],
            ["cts_setup.tcl", "clock_tree_trunk.tcl", "clock_tree_balance.tcl", "clock_arrivals.tcl", "cts_repair.tcl",
             "sram_inputs.tcl", "global_connect.tcl"],
            ["do-cts"], "4_cts.odb"),
    # Setup and hold in shift are repaired after the stock global route, by the project's own script
    "global-route": ("cts", ["Routing"], ["grt_ndr.tcl", "fastroute.tcl", "shift_repair.tcl", "sram_inputs.tcl", "global_connect.tcl"],
                     ["do-5_1_grt", "run", f"RUN_SCRIPT={SCRIPTS / 'shift_repair.tcl'}",
                      "RUN_LOG_NAME_STEM=5_1_shift_repair"], "5_1_grt.odb"),
    "route": ("global-route", ["Routing"], [], ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
              "5_route.odb"),
    "final": ("route", ["Final"], ["final_names.tcl"], ["do-finish", "do-gds"], "6_final.gds"),
    # Repair of the global route on sign-off's extraction of the final layout, then routing again, as the
    # flow variant "eco"
    "eco": ("final", ["ECO"], ["eco_repair.tcl", "eco_clock.tcl", "eco_slew.tcl", "shift_repair.tcl", "sram_inputs.tcl", "global_connect.tcl",
             "final_names.tcl"],
            ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc", "do-finish", "do-gds"],
            "6_final.gds"),
    # Sizing on sign-off's extraction of the eco variant's layout, rerouting only the changed cells' nets,
    # as the flow variant "patch"
    "patch": ("eco", ["Patch"], ["patch_route.tcl", "patch_clock.tcl", "global_connect.tcl", "final_names.tcl"],
              ["do-finish", "do-gds"], "6_final.gds"),
}
ECO_SPEF = PROJECT / "build" / "signoff" / "xgtc_ds.eco_spef" / "parasitics"
PATCH_SPEF = PROJECT / "build" / "signoff" / "xgtc_ds.patch_spef" / "parasitics"
PATCH2_SPEF = PROJECT / "build" / "signoff" / "xgtc_ds.patch2_spef" / "parasitics"
ECO_CORNERS = ("slow_1p08V_125C.spef", "fast_1p32V_m40C.spef")


def config_sections():
    sections = {}
    name = None
    for line in CONFIG.read_text().splitlines():
        match = re.fullmatch(r"# (Design|Synthesis|Floorplan|Placement|Clock tree|Routing|Final|ECO|Patch)", line)
        if match:
            name = match.group(1)
            continue
        if name:
            sections.setdefault(name, []).append(line)
    return sections


def config_value(name):
    # A variable that the project's own steps read from flow/config.mk
    for line in CONFIG.read_text().splitlines():
        match = re.fullmatch(rf"export {name} = (\S+)", line.strip())
        if match:
            return match.group(1)
    raise SystemExit(f"flow/config.mk sets no {name}")


def design_files(standin):
    if standin:
        rtl = PROJECT / "rtl"
        files = [rtl / "xgtc_pkg.sv"] + sorted(rtl.glob("sram_*.sv"))
        files += [rtl / name for name in ("clk_gate.sv", "clk_mux.sv", "sync_2ff.sv", "rst_sync.sv")]
        files += sorted(Path(standin).glob("*.sv")) + [Path(standin) / "trial.sdc"]
        return files
    design = json.loads((PROJECT / "design.json").read_text())
    files = [PROJECT / name for name in design["files"]]
    return files + sorted((PROJECT / "constraints").glob("*"))


def stage_hash(stage, standin, sections):
    upstream, names, scripts, _, _ = STAGES[stage]
    digest = hashlib.sha256()
    if upstream:
        digest.update(stage_hash(upstream, standin, sections).encode())
    for name in names:
        digest.update("\n".join(sections.get(name, [])).encode())
    for script in scripts:
        digest.update((SCRIPTS / script).read_bytes())
    if stage == "synth":
        # The top and the file list are what synthesis reads of design.json, and paths count from the
        # project's root, so that the bench's settings or another checkout of the same sources reuse a stage
        design = json.loads((PROJECT / "design.json").read_text())
        digest.update(json.dumps([design.get("top"), design["files"]]).encode())
        for path in design_files(standin):
            name = path.relative_to(PROJECT) if path.is_relative_to(PROJECT) else path
            digest.update(str(name).encode())
            digest.update(path.read_bytes() if path.exists() else b"missing")
        digest.update(os.environ.get("CORE_ROWS", "").encode())
    return digest.hexdigest()


def extract_final(output, variant="base", spef=ECO_SPEF):
    # Sign-off's extraction of a variant's final layout, which that variant's stage hash already covers
    status = subprocess.call(["signoff", "run", "signoff/xgtc_ds.toml", "--only", "parasitics",
                              "--out", str(spef.parent.relative_to(PROJECT)),
                              "-D", f"results=build/flow/results/ihp-sg13g2/xgtc_ds/{variant}"],
                             cwd=PROJECT, stdout=output, stderr=subprocess.STDOUT)
    if status == 0:
        for name in ECO_CORNERS:
            if not (spef / name).exists():
                print(f"{variant}: no parasitics {spef / name}", file=output, flush=True)
                return 1
    return status


def start_variant(results, source, patterns, spef):
    """Copy a source variant's results that match the patterns, and its scan chain report, beside the new
    variant for the checks that read them; return the environment that names the extraction to repair on"""
    origin = results.parent / source
    results.mkdir(parents=True, exist_ok=True)
    for pattern in patterns:
        for path in sorted(origin.glob(pattern)):
            shutil.copyfile(path, results / path.name)
    reports = WORK / "reports" / "ihp-sg13g2" / "xgtc_ds"
    (reports / results.name).mkdir(parents=True, exist_ok=True)
    shutil.copyfile(reports / source / "scan_chains.rpt", reports / results.name / "scan_chains.rpt")
    return dict(os.environ, ECO_SPEF_DIR=str(spef), ECO_SPEF_SLOW=ECO_CORNERS[0], ECO_SPEF_FAST=ECO_CORNERS[1])


def run_eco(command, results, output):
    # The variant starts from the base variant's global route
    status = extract_final(output)
    if status != 0:
        return status
    environment = start_variant(results, "base", ("[1-4]_*", "5_1_grt.*"), ECO_SPEF)
    command = command + ["FLOW_VARIANT=eco"]
    for script, stem, result in (("eco_repair.tcl", "5_1_eco", "5_1_grt_eco.odb"),
                                 ("shift_repair.tcl", "5_1_shift_repair", "5_1_grt_shift_repair.odb")):
        status = subprocess.call(command + ["run", f"RUN_SCRIPT={SCRIPTS / script}", f"RUN_LOG_NAME_STEM={stem}"],
                                 stdout=output, stderr=subprocess.STDOUT, env=environment)
        if status != 0:
            return status
        shutil.copyfile(results / result, results / "5_1_grt.odb")
    return subprocess.call(command + STAGES["eco"][3], stdout=output, stderr=subprocess.STDOUT)


def patch_round(command, results, output, environment, stem):
    # One session of flow/scripts/patch_route.tcl on the variant's routed layout, whose result becomes it
    (results / "5_route_patch.odb").unlink(missing_ok=True)
    status = subprocess.call(command + ["run", f"RUN_SCRIPT={SCRIPTS / 'patch_route.tcl'}",
                                        f"RUN_LOG_NAME_STEM={stem}"],
                             stdout=output, stderr=subprocess.STDOUT, env=environment)
    if status != 0:
        return status
    if not (results / "5_route_patch.odb").exists():
        print(f"patch: no {results / '5_route_patch.odb'}", file=output, flush=True)
        return 1
    shutil.copyfile(results / "5_route_patch.odb", results / "5_route.odb")
    return 0


def run_patch(command, results, output):
    # The variant starts from the eco variant's routed layout. The first round sizes on sign-off's
    # extraction of the eco variant under the functional constraints. Its rerouted nets are judged only
    # on the placement estimate, and it does not see the shift mode: on route 20 sign-off then read func
    # setup -0.090 ns and shift setup -0.132 ns on its result. Each later round extracts the round before
    # it again and sizes on that, with a buffer beside each weak driver with a slow edge, under the
    # functional constraints and then under the shift constraints, with the tree left alone. The rounds
    # end when both sessions of one find no slack under PATCH_CLEAN_MARGIN, or after PATCH_ROUNDS.
    status = extract_final(output, "eco", PATCH_SPEF)
    if status != 0:
        return status
    environment = start_variant(results, "eco", ("[1-5]_*",), PATCH_SPEF)
    command = command + ["FLOW_VARIANT=patch"]
    status = patch_round(command, results, output, environment, "5_4_patch")
    if status != 0:
        return status
    status = subprocess.call(command + STAGES["patch"][3], stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        return status
    rounds = int(config_value("PATCH_ROUNDS"))
    for number in range(2, rounds + 1):
        status, clean = patch_later_round(command, results, output, number)
        if status != 0 or clean:
            return status
    return 0


def patch_later_round(command, results, output, number):
    """Return the status, and whether both of the round's sessions found its extraction clean"""
    status = extract_final(output, "patch", PATCH2_SPEF)
    if status != 0:
        return status, False
    environment = dict(os.environ, ECO_SPEF_DIR=str(PATCH2_SPEF), ECO_SPEF_SLOW=ECO_CORNERS[0],
                       ECO_SPEF_FAST=ECO_CORNERS[1], PATCH_SECOND="1")
    clean = []
    for mode, sdc in (("func", None), ("shift", PROJECT / "constraints" / "shift.sdc")):
        if sdc:
            environment["PATCH_SDC"] = str(sdc)
        mark = results / "5_route_patch.clean"
        mark.unlink(missing_ok=True)
        stem = f"5_{2 * number + (1 if mode == 'func' else 2)}_patch_{mode}"
        status = patch_round(command, results, output, environment, stem)
        if status != 0:
            return status, False
        clean.append(mark.exists())
        print(f"patch: round {number}, {mode}: {'clean' if mark.exists() else 'repaired'}", file=output, flush=True)
    if all(clean):
        return 0, True
    return subprocess.call(command + STAGES["patch"][3], stdout=output, stderr=subprocess.STDOUT), False


def write_sdc_wrapper():
    # ORFS copies SDC_FILE into its results folder; the project's SDC sources its neighbours by its
    # own location, so the flow reads it through this wrapper.
    wrapper = WORK / "sdc" / "flow.sdc"
    wrapper.parent.mkdir(parents=True, exist_ok=True)
    text = ("# Generated by flow/scripts/stage.py\n"
            f"source {PROJECT / 'constraints' / 'flow.sdc'}\n")
    if not wrapper.exists() or wrapper.read_text() != text:
        wrapper.write_text(text)


def main():
    # A stage's make of the flow runs its steps in order: under 'make -j' the jobserver would otherwise
    # reach it through MAKEFLAGS and start synthesis steps that read each other's results side by side
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        os.environ.pop(name, None)
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("--standin", default=os.environ.get("STANDIN_DIR", ""))
    args = parser.parse_args()

    variant = "standin" if args.standin else args.stage if args.stage in ("eco", "patch") else "base"
    results = WORK / "results" / "ihp-sg13g2" / "xgtc_ds" / variant
    stamp = WORK / "stamps" / variant / f"{args.stage}.sha256"
    digest = stage_hash(args.stage, args.standin, config_sections())
    _, _, _, targets, result = STAGES[args.stage]

    if stamp.exists() and stamp.read_text().strip() == digest and (results / result).exists():
        print(f"{args.stage}: inputs unchanged, {result} kept")
        return 0

    write_sdc_wrapper()
    command = ["make", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={CONFIG}", f"WORK_HOME={WORK}"]
    if args.standin:
        command.append(f"STANDIN_DIR={Path(args.standin).resolve()}")
    if os.environ.get("CORE_ROWS"):
        command.append(f"CORE_ROWS={os.environ['CORE_ROWS']}")
    log = WORK / f"{variant}_{args.stage}.log"
    print(f"{args.stage}: running {' '.join(targets)} (log {log.relative_to(PROJECT)})", flush=True)
    stamp.unlink(missing_ok=True)
    with open(log, "w") as output:
        if args.stage == "eco":
            status = run_eco(command, results, output)
        elif args.stage == "patch":
            status = run_patch(command, results, output)
        else:
            status = subprocess.call(command + targets, stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        lines = log.read_text(errors="replace").splitlines()
        print("\n".join(lines[-30:]))
        print(f"{args.stage}: failed with status {status}")
        return 1
    if args.stage == "place":
        # The placed database handed to the clock tree is the one after the flow's timing repair
        shutil.copyfile(results / "3_6_place_repair_timing.odb", results / "3_place.odb")
    if args.stage == "global-route":
        shutil.copyfile(results / "5_1_grt_shift_repair.odb", results / "5_1_grt.odb")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(digest + "\n")
    print(f"{args.stage}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
