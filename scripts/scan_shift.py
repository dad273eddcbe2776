#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py    Scan chain trace and shift simulation
# ---------------------------------------------------------------------------
#
# Usage: scripts/scan_shift.py DATABASE NETLIST CELL_MODELS WORK_DIR

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = "4"


def run(command, log, env=None):
    with log.open("w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    return result.returncode, log.read_text()


def main():
    if len(sys.argv) != 5:
        print("usage: scan_shift.py DATABASE NETLIST CELL_MODELS WORK_DIR")
        print("SCAN SHIFT FAIL")
        return 1
    database, netlist, cells, work = (Path(argument).resolve() for argument in sys.argv[1:])
    for path in (database, netlist, cells):
        if not path.exists():
            print(f"scan_shift: {path} not found")
            print("SCAN SHIFT FAIL")
            return 1
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # Trace
    table = work / "chains.hex"
    table.unlink(missing_ok=True)
    environment = {**os.environ, "DATABASE": str(database), "CHAIN_TABLE": str(table)}
    status, output = run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit",
                          str(ROOT / "scripts/scan_shift.tcl")], work / "trace.log", environment)
    lines = [line for line in output.splitlines() if line.startswith("scan_shift:")]
    print("\n".join(lines))
    if status != 0 or "scan_shift: chain structure PASS" not in lines:
        failures.append("chain structure")
    if not table.exists():
        print(f"scan_shift: no chain table, see {work / 'trace.log'}")
        print("SCAN SHIFT FAIL (chain structure)")
        return 1

    # Build
    models = sorted(str(path) for path in (ROOT / "models").glob("*.v"))
    status, output = run(["verilator", "--binary", "--timing", "-j", THREADS, "--build-jobs", THREADS,
                          "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                          "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), "-o", "scan_shift",
                          str(ROOT / "scripts/scan_shift_tb.sv"), str(netlist), *models, str(cells)],
                         work / "build.log")
    if status != 0:
        print("\n".join(output.splitlines()[-20:]))
        print(f"SCAN SHIFT FAIL (Verilator build, see {work / 'build.log'})")
        return 1

    # Shift
    status, output = run([str(work / "obj/scan_shift"), f"+chains={table}"], work / "shift.log")
    print("\n".join(line for line in output.splitlines() if not line.startswith("-")))
    if status != 0 or output.count("SHIFT PASS") != 1 or "SHIFT FAIL" in output:
        failures.append("shift")

    if failures:
        print(f"SCAN SHIFT FAIL ({', '.join(failures)})")
        return 1
    print(f"SCAN SHIFT PASS ({database.name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
