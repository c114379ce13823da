"""Floorplan and scan targets of xgtc_ds, checked on a placed database (openroad -python)."""

import argparse
import re
import sys
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parents[1]
HALO_UM = 40.0
ROW_UM = 3.78
CHAIN_DOMAINS = {"sys": 6, "cfg": 1, "line": 1}

# Pin sides, with the x range of the north and south pins in core coordinates (um)
NORTH_RANGE = (1640.0, 2577.0)
SOUTH_RANGE = (1450.0, 1852.0)


def pin_side(name):
    if name.startswith("tm_"):
        return "west"
    if name.startswith("usr_"):
        return "north"
    if name.startswith("phy_") or name in ("line_clk", "line_rst_n"):
        return "east"
    return "south"


class Report:
    def __init__(self):
        self.rows = []
        self.failed = []

    def add(self, name, ok, detail, lines=()):
        self.rows.append(f"{name:14s} {'pass' if ok else 'FAIL'}  {detail}")
        self.rows.extend(f"    {line}" for line in list(lines)[:20])
        if not ok:
            self.failed.append(name)


def um(value, dbu):
    return value / dbu


def check_utilization(block, dbu, limits, report):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getType() == "BLOCK":
            macros += area
        elif master.isCore() and not master.isFiller():
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    low, high = limits
    report.add("utilization", low <= utilization <= high,
               f"{utilization:.1f}% (cells {cells / dbu / dbu / 1e6:.3f} mm2, macros {macros / dbu / dbu / 1e6:.3f} mm2, "
               f"core {core_area / dbu / dbu / 1e6:.3f} mm2), expected {low:g} to {high:g}%")


def macro_pin_edge(inst):
    box = inst.getBBox()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "A_CLK":
            pin = iterm.getBBox()
            return "south" if pin.yMin() - box.yMin() < box.yMax() - pin.yMax() else "north"
    return None


def check_macros(block, dbu, orientations, report):
    core = block.getCoreArea()
    halo = int(HALO_UM * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    problems = []
    for inst in macros:
        name = inst.getName()
        if inst.getOrient() not in orientations:
            problems.append(f"{name} is {inst.getOrient()}, expected {' or '.join(orientations)}")
        edge = macro_pin_edge(inst)
        box = inst.getBBox()
        if edge == "south" and box.yMin() - core.yMin() < halo:
            problems.append(f"{name} has its pins on the south core edge")
        if edge == "north" and core.yMax() - box.yMax() < halo:
            problems.append(f"{name} has its pins on the north core edge")
        keepout = inst.getHalo()
        if keepout is None or min(keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax()) < halo:
            problems.append(f"{name} has no {HALO_UM:g} um halo")
    report.add("orientation", not [p for p in problems if "expected" in p or "core edge" in p],
               f"{len(macros)} macros, pin edges facing the channels",
               [p for p in problems if "expected" in p or "core edge" in p])

    # The rows must stop at every halo. Cells are checked as well once they are legal, since a
    # globally placed cell is not on a row yet and may sit inside a halo until legalization.
    bloated = []
    for inst in macros:
        box = inst.getBBox()
        bloated.append((inst.getName(), box.xMin() - halo + 1, box.yMin() - halo + 1,
                        box.xMax() + halo - 1, box.yMax() + halo - 1))

    def inside(box, zone):
        _, x0, y0, x1, y1 = zone
        return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0

    intruders = []
    for row in block.getRows():
        box = row.getBBox()
        for zone in bloated:
            if inside(box, zone):
                intruders.append(f"row {row.getName()} reaches into the halo of {zone[0]}")
                break

    row_height = int(round(ROW_UM * dbu))
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() != "BLOCK" and inst.getMaster().isCore() and inst.isPlaced()]
    legal = all((inst.getLocation()[1] - core.yMin()) % row_height == 0 for inst in cells)
    if legal:
        for inst in cells:
            for zone in bloated:
                if inside(inst.getBBox(), zone):
                    intruders.append(f"{inst.getName()} within the halo of {zone[0]}")
                    break
    scope = "rows and cells" if legal else "rows (cells not legalized yet)"
    halo_problems = [p for p in problems if "halo" in p] + intruders
    report.add("halos", len(macros) == 10 and not halo_problems,
               f"{HALO_UM:g} um on every side, {scope} checked, {len(intruders)} inside", halo_problems)


def check_pins(block, dbu, report):
    die = block.getDieArea()
    core = block.getCoreArea()
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        box = bterm.getBBox()
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMax() >= die.yMax():
            side = "north"
        elif box.yMin() <= die.yMin():
            side = "south"
        else:
            side = "inside"
        expected = pin_side(name)
        x = um(box.xCenter() - core.xMin(), dbu)
        if side != expected:
            wrong.append(f"{name} on the {side} edge, expected {expected}")
        elif side == "north" and not NORTH_RANGE[0] <= x <= NORTH_RANGE[1]:
            wrong.append(f"{name} at x {x:.1f}, outside {NORTH_RANGE}")
        elif side == "south" and not SOUTH_RANGE[0] <= x <= SOUTH_RANGE[1]:
            wrong.append(f"{name} at x {x:.1f}, outside {SOUTH_RANGE}")
    report.add("pin sides", count > 0 and not wrong, f"{count} signal pins, {len(wrong)} misplaced", wrong)


def is_register(master_name):
    return re.match(r"sg13g2_s?df", master_name) is not None


def clock_sources(net, memo):
    key = net.getName()
    if key in memo:
        return memo[key]
    memo[key] = set()
    sources = set()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            sources.add(bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if is_register(master):
            sources.add("register:" + inst.getName())
            continue
        if "lgcp" in master:
            pins = ["CLK"]
        elif "mux2" in master:
            pins = ["A0", "A1"]
        else:
            pins = [i.getMTerm().getName() for i in inst.getITerms() if i.isInputSignal()]
        for pin in pins:
            input_net = inst.findITerm(pin).getNet()
            if input_net is not None:
                sources |= clock_sources(input_net, memo)
    memo[key] = sources
    return sources


def clock_domain(inst, memo):
    net = inst.findITerm("CLK").getNet()
    sources = clock_sources(net, memo) if net else set()
    if any(s.startswith("register:u_clk.") and "div" in s for s in sources):
        return "cfg"
    if "line_clk" in sources:
        return "line"
    if "sys_clk" in sources:
        return "sys"
    return "none"


def next_in_chain(net, seen):
    """Scan inputs and scan-out ports fed by a net, looking through buffers and hold delay cells."""
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD":
                found.append(iterm)
            elif re.match(r"sg13g2_(buf|dlygate)", master):
                output = [i for i in inst.getITerms() if i.isOutputSignal()][0]
                if output.getNet() is not None:
                    stack.append(output.getNet())
    return found


def check_scan(block, report):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    memo = {}
    problems = []
    domains_found = {}
    stitched = 0
    for k in range(8):
        scan_in = block.findBTerm(f"scan_in[{k}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append(f"scan_in[{k}] missing")
            continue
        net = scan_in.getNet()
        chain = []
        end = None
        seen = set()
        while True:
            loads = next_in_chain(net, seen)
            if len(loads) != 1:
                problems.append(f"chain {k} branches or stops after {len(chain)} flops ({len(loads)} next loads)")
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                end = load.getName()
                break
            flop = load.getInst()
            chain.append(flop)
            net = flop.findITerm("Q").getNet()
            if net is None:
                problems.append(f"chain {k} stops at {flop.getName()}, Q unconnected")
                break
        if end != f"scan_out[{k}]":
            problems.append(f"chain {k} ends at {end}")
        if not chain:
            continue
        stitched += len(chain)
        domains = {clock_domain(flop, memo) for flop in chain}
        if len(domains) != 1:
            problems.append(f"chain {k} mixes clock domains {sorted(domains)}")
        domain = sorted(domains)[0]
        domains_found[domain] = domains_found.get(domain, 0) + 1
        if chain[-1].getName().endswith("u_stage1"):
            problems.append(f"chain {k} ends on synchronizer stage {chain[-1].getName()}")
        report.rows.append(f"    chain {k}: {domain}, {len(chain)} flops")
    if domains_found != CHAIN_DOMAINS:
        problems.append(f"chains per domain {domains_found}, expected {CHAIN_DOMAINS}")
    if stitched != len(scan_flops):
        problems.append(f"{len(scan_flops)} scan flops, {stitched} in chains")
    report.add("scan chains", not problems, f"8 chains expected, {stitched} flops stitched", problems)


def check_layers(block, report):
    problems = []
    config = (PROJECT / "flow" / "config.mk").read_text()
    settings = dict(re.findall(r"^export (\w+_ROUTING_LAYER) = (\S+)", config, re.M))
    if settings.get("MIN_ROUTING_LAYER") != "Metal2" or settings.get("MAX_ROUTING_LAYER") != "Metal5":
        problems.append(f"routing layers in flow/config.mk: {settings}")
    for path in [PROJECT / "flow" / "config.mk"] + sorted((PROJECT / "flow" / "scripts").glob("*.tcl")):
        settings_lines = [line for line in path.read_text().splitlines() if not line.lstrip().startswith("#")]
        if any("TopMetal2" in line for line in settings_lines):
            problems.append(f"{path.relative_to(PROJECT)} uses TopMetal2")
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "TopMetal2":
                    problems.append(f"supply wire of {net.getName()} on TopMetal2")
                    break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if (supply and layer != "TopMetal1") or (not supply and layer not in allowed):
                    problems.append(f"pin {bterm.getName()} on {layer}")
    report.add("layers", not problems, "signals on Metal2 to Metal5, supply pins on TopMetal1, no TopMetal2",
               sorted(set(problems)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--utilization", nargs=2, type=float, default=(45.0, 60.0), metavar=("LOW", "HIGH"),
                        help="allowed (cells + macros) / core in percent")
    parser.add_argument("--orientations", nargs="+", default=["R0", "MX"])
    parser.add_argument("--no-scan", action="store_true", help="database from before scan stitching")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    report = Report()
    check_utilization(block, dbu, args.utilization, report)
    check_macros(block, dbu, args.orientations, report)
    check_pins(block, dbu, report)
    if not args.no_scan:
        check_scan(block, report)
    check_layers(block, report)

    print(f"Floorplan check of {args.odb}")
    print("\n".join(report.rows))
    if report.failed:
        print(f"FAILED: {', '.join(report.failed)}")
        return 1
    print("All floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
