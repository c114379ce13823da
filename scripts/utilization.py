"""Utilization of a placed xgtc_ds, (standard cells + macros) / core area (openroad -python)."""

import argparse
import sys
from pathlib import Path

import odb

MACROS = 10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    # make check-utilization-bad passes a range of 70 to 80%, which the design must fail
    parser.add_argument("--range", nargs=2, type=float, default=(52.0, 54.0), metavar=("LOW", "HIGH"),
                        help="allowed utilization in percent")
    args = parser.parse_args()

    if not args.odb.exists():
        print(f"UTILIZATION NOT RUN: {args.odb} does not exist")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()

    # Areas by kind
    cells = 0
    macros = 0
    macro_count = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            macros += area
            macro_count += 1
        elif master.isCore() and not master.isFiller():
            cells += area

    square = dbu * dbu * 1e6
    print(f"Database: {args.odb}")
    print(f"{'standard cells':16s} {cells / square:9.4f} mm2")
    print(f"{'macros':16s} {macros / square:9.4f} mm2 ({macro_count})")
    print(f"{'core':16s} {core_area / square:9.4f} mm2 ({core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um)")

    problems = []
    if core_area == 0 or cells == 0:
        print("UTILIZATION NOT RUN: no core area or no standard cells")
        return 2
    if unplaced:
        problems.append(f"{unplaced} instances not placed")
    if macro_count != MACROS:
        problems.append(f"{macro_count} macros, expected {MACROS}")
    utilization = 100.0 * (cells + macros) / core_area
    low, high = args.range
    print(f"{'utilization':16s} {utilization:9.2f} %  (allowed {low:g} to {high:g} %)")
    if not low <= utilization <= high:
        problems.append(f"utilization {utilization:.2f}% outside {low:g} to {high:g}%")
    if problems:
        print(f"UTILIZATION FAIL: {'; '.join(problems)}")
        return 1
    print("UTILIZATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
