#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_latency.py    Sustained-run latency on RTL and netlists
# ---------------------------------------------------------------------------
#
# Usage: scripts/netlist_latency.py SYNTH_NETLIST FINAL_NETLIST CELL_MODELS WORK_DIR

import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = "4"
LATENCY = 74
RUN = ["+test=workload", "+period_ns=0.889"]
RUN_SECONDS = 600


def simulate(name, sources, cells, work):
    """Build the bench around one view of the design and return its latency."""
    design = json.loads((ROOT / "design.json").read_text())
    bench = [str(ROOT / path) for path in design["bench"]["files"]]
    models = sorted(str(path) for path in (ROOT / "models").glob("*.v"))
    directory = work / name
    directory.mkdir(parents=True, exist_ok=True)

    # Build
    build_log = directory / "build.log"
    with build_log.open("w") as log:
        status = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", THREADS, "--build-jobs", THREADS,
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
             "--top-module", design["bench"]["top"], "-Mdir", str(directory / "obj"), "-o", "bench",
             *bench, *sources, *models, str(cells)],
            stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0:
        return None, f"Verilator build failed, see {build_log}"

    # Sustained run
    run_log = directory / "workload.log"
    try:
        with run_log.open("w") as log:
            status = subprocess.run([str(directory / "obj/bench"), *RUN], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return None, f"run did not end within {RUN_SECONDS} s"
    lines = run_log.read_text().splitlines()
    figures = [int(match.group(1)) for line in lines for match in [re.fullmatch(r"FIGURE latency_cycles (\d+)", line)]
               if match]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if status != 0 or verdicts != ["BENCH PASS"]:
        return (figures[0] if len(figures) == 1 else None), f"bench did not pass, see {run_log}"
    if len(figures) != 1:
        return None, f"{len(figures)} latency figures in {run_log}"
    return figures[0], "bench passed"


def main():
    if len(sys.argv) != 5:
        print("usage: netlist_latency.py SYNTH_NETLIST FINAL_NETLIST CELL_MODELS WORK_DIR")
        print("NETLIST LATENCY FAIL")
        return 1
    synth, final, cells, work = (Path(argument).resolve() for argument in sys.argv[1:])
    for path in (synth, final, cells):
        if not path.exists():
            print(f"netlist_latency: {path} not found")
            print("NETLIST LATENCY FAIL")
            return 1

    design = json.loads((ROOT / "design.json").read_text())
    views = (
        ("rtl", [str(ROOT / path) for path in design["files"]]),
        ("synth", [str(synth)]),
        ("layout", [str(final)]),
    )
    results = {}
    failures = []
    for name, sources in views:
        latency, detail = simulate(name, sources, cells, work)
        results[name] = latency
        shown = "none" if latency is None else f"{latency} cycles"
        source = "RTL" if name == "rtl" else Path(sources[0]).name
        print(f"netlist_latency: {name:6s} {source:16s} latency {shown:10s} {detail}")
        if latency != LATENCY or detail != "bench passed":
            failures.append(name)

    if failures:
        print(f"NETLIST LATENCY FAIL ({', '.join(failures)}; {LATENCY} cycles expected)")
        return 1
    print(f"NETLIST LATENCY PASS ({LATENCY} cycles on RTL, synthesized and layout netlists)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
