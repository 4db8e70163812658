#!/usr/bin/env python3

import re
import sys

# The hierarchy summary at the end of Yosys's statistics lists every cell type of the whole design.
text = open(sys.argv[1]).read()
if "=== design hierarchy ===" not in text:
    sys.exit(f"cell_report: {sys.argv[1]} has no design hierarchy summary")
summary = text.split("=== design hierarchy ===")[1]

cells = {}
area = {}
macros = {}
for line in summary.splitlines():
    match = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+(\S+)$", line)
    if not match:
        continue
    count, cell_area, name = int(match[1]), float(match[2]), match[3]
    kit_cell = re.match(r"(\w+?)x[\dp]+\w*_ASAP7_75t_(L|SL|R)$", name)
    if kit_cell:
        kind = kit_cell[1]
        cells[kind] = cells.get(kind, 0) + count
        area[kind] = area.get(kind, 0.0) + cell_area
        vt = {"L": "LVT", "SL": "SLVT", "R": "RVT"}[kit_cell[2]]
        cells["vt " + vt] = cells.get("vt " + vt, 0) + count
    elif name == "fakeregfile_128x64":
        macros[name] = (count, cell_area)

standard = sum(count for kind, count in cells.items() if not kind.startswith("vt "))
standard_area = sum(area.values())
flops = sum(count for kind, count in cells.items() if kind.startswith(("DFF", "SDF")))
buffers = sum(cells.get(kind, 0) for kind in ("BUF", "TIEHI", "TIELO"))
slvt = cells.get("vt SLVT", 0)

print(f"standard cells        {standard}")
print(f"  without buffers, ties {standard - buffers}")
print(f"standard cell area    {standard_area:.1f} um2")
print(f"flops                 {flops}")
print(f"SLVT cells            {slvt} ({100.0 * slvt / max(standard, 1):.1f}%)")
for name, (count, macro_area) in macros.items():
    print(f"{name:21} {count} ({macro_area:.1f} um2)")
print()
print("cell type     count    area um2")
for kind in sorted((kind for kind in cells if not kind.startswith("vt ")), key=lambda kind: -cells[kind]):
    print(f"{kind:12} {cells[kind]:6d} {area[kind]:10.1f}")
