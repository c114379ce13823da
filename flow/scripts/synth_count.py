#!/usr/bin/env python3
"""Cell count of a synthesized netlist from Yosys's stat report, without buffers."""

import re
import sys
from pathlib import Path

stat_path = Path(sys.argv[1])
counts = {}
for line in stat_path.read_text().splitlines():
    match = re.match(r"\s*(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", line)
    if match:
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
if not counts:
    sys.exit(f"{stat_path}: no cell lines found")

macros = sum(n for cell, n in counts.items() if cell.startswith("RM_"))
buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_(buf|dlygate)", cell))
flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
gates = sum(n for cell, n in counts.items() if "lgcp" in cell)
ties = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_tie"))
total = sum(counts.values()) - macros - buffers

rows = [
    ("standard cells without buffers", total),
    ("flip-flops", flops),
    ("clock gates", gates),
    ("tie cells", ties),
    ("buffers (not counted)", buffers),
    ("SRAM macros", macros),
]
text = "".join(f"{name:32s} {value:8d}\n" for name, value in rows)
print(text, end="")
if len(sys.argv) > 2:
    Path(sys.argv[2]).write_text(f"# from {stat_path}\n" + text)
