#!/usr/bin/env python3
"""Compare the clock groups of one layout under two parasitic sources (scripts/clock_groups.tcl output),
or with --sinks the sinks' arrivals (scripts/clock_skew.tcl with CLOCK_ARRIVALS).

For each clock: the groups' latest arrival under the estimate and under the extraction, the error of the
estimate by group, the spread inside the groups, and what a rebalance of whole groups on the estimate
would leave on the extraction: every group brought to a target arrival by delay buffers added in front of
it, or, above the target, by buffers taken from its delay chain (STEP ns each). This is an analysis, not a
check. Exit status 2 when a file cannot be read or the two files share no group.
"""

import argparse
import sys

CLOCKS = ("sys_clk", "line_clk", "cfg_clk")


def load(path):
    groups = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            raise ValueError(f"{path}: unparsed line {line!r}")
        pin, master, chain, clock, early, late, sinks, _driver = fields
        groups[(pin, clock)] = {"master": master, "chain": int(chain), "early": float(early),
                                "late": float(late), "sinks": int(sinks)}
    return groups


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def rebalance(keys, estimate, extracted, target, step, remove):
    """Extracted insertion and skew after moving each group to the target on the estimate"""
    lates, earlies = [], []
    for key in keys:
        shift = target - estimate[key]["late"]
        if shift < 0:
            shift = max(shift, -estimate[key]["chain"] * step) if remove else 0.0
        lates.append(extracted[key]["late"] + shift)
        earlies.append(extracted[key]["early"] + shift * 0.95 / 1.05)
    return max(lates), max(lates) - min(earlies), max(lates) - min(lates)


def sinks(estimate_path, extracted_path):
    """Sink by sink (scripts/clock_skew.tcl with CLOCK_ARRIVALS): insertion, skew and late spread under
    each source, and the extracted less the estimated late arrival"""
    files = []
    for path in (estimate_path, extracted_path):
        arrivals = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}: unparsed line {line!r}")
            arrivals[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
        files.append(arrivals)
    estimate, extracted = files
    shared = [key for key in estimate if key in extracted]
    if not shared:
        raise ValueError("the two files share no sink")
    for clock in CLOCKS:
        keys = [key for key in shared if key[1] == clock]
        if not keys:
            continue
        print(f"{clock}: {len(keys)} sinks")
        for name, source in (("estimate", estimate), ("extracted", extracted)):
            late = [source[k][1] for k in keys]
            early = [source[k][0] for k in keys]
            print(f"  {name:9s} insertion {max(late):.3f}, skew {max(late) - min(early):.3f}, "
                  f"late spread {max(late) - min(late):.3f}")
        error = [extracted[k][1] - estimate[k][1] for k in keys]
        print(f"  extracted less estimated late arrival: {percentile(error, 0.05):+.3f} to "
              f"{percentile(error, 0.95):+.3f} (5th to 95th percentile), {min(error):+.3f} to {max(error):+.3f} in all")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--step", type=float, default=0.11)
    parser.add_argument("--sinks", action="store_true", help="compare two sink arrival files instead")
    args = parser.parse_args()
    if args.sinks:
        try:
            sinks(args.estimate, args.extracted)
        except (OSError, ValueError) as error:
            print(f"CLOCK GROUPS: {error}")
            return 2
        return 0
    try:
        estimate, extracted = load(args.estimate), load(args.extracted)
    except (OSError, ValueError) as error:
        print(f"CLOCK GROUPS: {error}")
        return 2
    shared = [key for key in estimate if key in extracted]
    if not shared:
        print("CLOCK GROUPS: the two files share no group")
        return 2
    for clock in CLOCKS:
        keys = [key for key in shared if key[1] == clock]
        if not keys:
            continue
        error = [extracted[k]["late"] - estimate[k]["late"] for k in keys]
        inside = [extracted[k]["late"] - extracted[k]["early"] for k in keys]
        late = max(extracted[k]["late"] for k in keys)
        early = min(extracted[k]["early"] for k in keys)
        print(f"{clock}: {len(keys)} groups, {sum(extracted[k]['sinks'] for k in keys)} sinks")
        print(f"  extracted now: insertion {late:.3f}, skew {late - early:.3f}")
        print(f"  error of the estimate by group (extracted less estimated latest arrival): "
              f"{percentile(error, 0.05):+.3f} to {percentile(error, 0.95):+.3f} (5th to 95th percentile), "
              f"{min(error):+.3f} to {max(error):+.3f} in all")
        print(f"  inside a group, latest late less earliest early arrival: median {percentile(inside, 0.5):.3f}, "
              f"largest {max(inside):.3f}")
        lates = [estimate[k]["late"] for k in keys]
        for name, target, remove in (("to the latest group, buffers added only", max(lates), False),
                                     ("to the 90th percentile, chains shortened above it", percentile(lates, 0.9), True)):
            insertion, skew, spread = rebalance(keys, estimate, extracted, target, args.step, remove)
            print(f"  rebalanced {name} ({target:.3f}): insertion {insertion:.3f}, skew {skew:.3f}, "
                  f"late spread {spread:.3f}")
        for key in sorted(keys, key=lambda k: -extracted[k]["late"])[:3]:
            group = extracted[key]
            print(f"    latest   {key[0]} ({group['master']}, chain {estimate[key]['chain']}, {group['sinks']} sinks): "
                  f"estimate {estimate[key]['late']:.3f}, extracted {group['late']:.3f}")
        for key in sorted(keys, key=lambda k: extracted[k]["early"])[:3]:
            group = extracted[key]
            print(f"    earliest {key[0]} ({group['master']}, chain {estimate[key]['chain']}, {group['sinks']} sinks): "
                  f"estimate {estimate[key]['late']:.3f} late, extracted {group['early']:.3f} early")
    return 0


if __name__ == "__main__":
    sys.exit(main())
