#!/usr/bin/env python3
"""Per-layer wire capacitance and resistance of a routed layout, fitted to its extracted parasitics.

The layout comes as a DEF (openroad: read_db 6_final.odb; write_def final.def) and the parasitics as
sign-off's SPEF of one corner. The fit gives the values in flow/scripts/set_rc.tcl.
"""

import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)")


def routed_lengths(path):
    """Length per layer (um) and cuts per via layer of every routed net"""
    nets = {}
    name = None
    inside = False
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            nets[name] = [0.0] * (len(LAYERS) + len(CUTS))
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(.*)", text)
        if name is None or not match:
            continue
        layer = LAYERS.index(match.group(1))
        previous = None
        for token in POINT.finditer(match.group(2)):
            if token.group(1):
                x = previous[0] if token.group(1) == "*" else float(token.group(1))
                y = previous[1] if token.group(2) == "*" else float(token.group(2))
                if previous is not None:
                    nets[name][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / 1000.0
                previous = (x, y)
            else:
                cut = re.match(r"[Vv]ia(\d)", token.group(3))
                if cut:
                    nets[name][len(LAYERS) + int(cut.group(1)) - 1] += 1
    return nets


def extracted(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net in a SPEF"""
    names, caps, ohms = {}, {}, {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                break
        for line in spef:
            fields = line.split()
            if line.startswith("*D_NET"):
                net = names.get(fields[1], fields[1]).replace("\\", "")
                caps[net] = float(fields[2]) * 1000.0
                ohms[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*END"):
                section = None
            elif section == "res" and len(fields) == 4:
                ohms[net] += float(fields[3])
            elif net is None and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
    return caps, ohms


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    caps, ohms = extracted(args.spef)
    rows, cap, res, clock = [], [], [], []
    for name, row in lengths.items():
        if name not in caps or sum(row[:len(LAYERS)]) < args.min_length:
            continue
        rows.append(row)
        cap.append(caps[name])
        res.append(ohms[name])
        clock.append(name.startswith("clk"))
    if not rows:
        print("FIT FAIL: no net of the DEF found in the SPEF")
        return 1
    rows, cap, res, clock = np.array(rows), np.array(cap), np.array(res), np.array(clock)
    metal = rows[:, 1:len(LAYERS)]
    total = rows[:, :len(LAYERS)].sum(axis=1)

    per_layer, *_ = np.linalg.lstsq(metal, cap, rcond=None)
    print(f"nets {len(cap)}")
    print("capacitance fF/um " + " ".join(f"{layer} {value:.4f}" for layer, value in zip(LAYERS[1:], per_layer)))
    with_cuts, *_ = np.linalg.lstsq(np.hstack([metal, rows[:, len(LAYERS):]]), res, rcond=None)
    print("resistance ohm/um " + " ".join(f"{layer} {value:.3f}" for layer, value in zip(LAYERS[1:], with_cuts[:4])))
    print("resistance ohm/cut " + " ".join(f"{cut} {value:.2f}" for cut, value in zip(CUTS, with_cuts[4:])))
    for kind, selected in (("signal", ~clock), ("clock", clock)):
        for low, high in ((20, 100), (100, 300), (300, 1000), (1000, 1e9)):
            nets = selected & (total >= low) & (total < high)
            if nets.any():
                print(f"{kind} {low:.0f}-{high:.0f} um: {nets.sum()} nets, {cap[nets].sum() / total[nets].sum():.4f} fF/um, "
                      f"{res[nets].sum() / total[nets].sum():.3f} ohm/um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
