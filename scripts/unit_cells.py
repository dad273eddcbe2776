#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_cells.py    Cells per unit from the synthesis statistics
# ---------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Requirements' units, their estimates, and the modules that make them up.
UNITS = (
    ("Pulse generators and canceller", 18000, ("pulse_generator", "pulse_canceller")),
    ("Predistorter", 22000, ("predistorter",)),
    ("Detector, selector and dispatch", 6000, ("peak_detector", "peak_selector", "pulse_dispatch")),
    ("Coefficient unit", 4500, ("coefficient_unit",)),
    ("Register port and control", 1500, ("cfg_bridge", "reg_file", "input_stage", "output_stage",
                                         "delay_line", "crest_factor_reducer", "glarus_cfr")),
)
MACROS = ("fakeram7_256x32", "fakeregfile_64x64")

text = Path(sys.argv[1]).read_text()

# Per-module cell counts and areas, excluding submodules
modules = {}
for name, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
    if name == "design hierarchy":
        continue
    match = re.search(r"^\s+(\d+)\s+(\S+) cells$", body, re.M)
    macros = sum(int(count) for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)$", body, re.M)
                 if cell in MACROS)
    macro_area = sum(float(area) for _, area, cell in re.findall(r"^\s+(\d+)\s+(\S+)\s+(\S+)$", body, re.M)
                     if cell in MACROS)
    modules[name] = (int(match.group(1)) - macros, float(match.group(2)) - macro_area, macros)

print(f"{'Module':72s} {'Cells':>8s} {'Area um2':>10s}")
for name, (cells, area, _) in sorted(modules.items()):
    print(f"{name:72s} {cells:8d} {area:10.1f}")
print()

print(f"{'Unit':36s} {'Cells':>8s} {'Estimate':>9s} {'Ratio':>6s} {'Area um2':>10s}")
total_cells = 0
total_area = 0.0
for unit, estimate, prefixes in UNITS:
    members = [value for name, value in modules.items() if name.split("$")[0] in prefixes]
    cells = sum(value[0] for value in members)
    area = sum(value[1] for value in members)
    total_cells += cells
    total_area += area
    print(f"{unit:36s} {cells:8d} {estimate:9d} {cells / estimate:6.2f} {area:10.1f}")
print(f"{'Standard cells':36s} {total_cells:8d} {52000:9d} {total_cells / 52000:6.2f} {total_area:10.1f}")
print(f"{'Macros':36s} {sum(value[2] for value in modules.values()):8d}")

if total_cells != sum(value[0] for value in modules.values()):
    sys.exit("unit_cells: some modules belong to no unit")
