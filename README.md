# Glarus-CFR

Glarus-CFR is the crest-factor reduction and digital predistortion engine of
one transmit path. It takes one complex Q1.15 sample per cycle on an
AXI4-Stream input, cancels peaks above a programmable threshold with scaled
quarter-sample pulses from three pulse generators, predistorts the result
with a three-tap memory polynomial, and drives the DAC interpolator with a
constant latency of 74 cycles. Tables are loaded over a register port on a
separate 250 MHz clock while the carrier is muted. The block is hardened
flat, as the single level `glarus_cfr`, on ASAP7 at 1.125 GHz with
OpenROAD-flow-scripts.

![Placed block, coloured by unit](runs/placed.png)

The placed block: predistorter (green, east), pulse generators (yellow),
coefficient unit (magenta), detector (cyan), delay line and canceller (red),
with the RAMs flush with the north and south edges.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.0 | bench `workload`, 39d4565 |
| Latency, constant | at most 80 cycles | 74 on every sample (RTL) | bench `workload`, 39d4565 |
| Peaks cancelled per 64 samples | NUM_PULSE_GEN (3 to 5) | 3, none dropped at capacity | bench `workload`, 39d4565 |
| Standard cells | about 52,000 (limit 104,000) | 61,946 at synthesis | [first_synthesis](runs/first_synthesis.rst), 39d4565 |
| Outline | 2:1 at 53% | 198.72 x 99.36 um core, 52.8% | [placement](runs/placement.rst), c0a5585 |
| Setup at SS with OCV, placed | within 5% of 889 ps (-44 ps) | WNS -5.9 ps, TNS -113 ps | [placement](runs/placement.rst), c0a5585 |
| Selector loop at SS, placed | met | +299.5 ps | [placement](runs/placement.rst), c0a5585 |
| SLVT share | at most 28% of cells | 1.0% placed | [placement](runs/placement.rst), c0a5585 |
| Bench, coverage, mutants | pass | pass; 99.7% lines, 26 of 30 and 20 of 20 mutants | `signoff --only ...`, 39d4565 |
| Hold at FF, routed timing, IR drop, DRC, LVS | signoff | not run yet | |

Figures resting on the RAMs' typical-only Liberty views are estimates.

## Status

The design is **not signed off**. The RTL, its bench against the reference
model, the constraints of both modes and the flow through global placement
are in place and pass. Clock tree, routing, GDS and the full `signoff` run
are not done yet, so no routed figure exists. The design is a single flat
level, so no timing across a hierarchy is involved.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/glarus_cfr.toml` counts as
signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
Python 3.11.

## Test

The test command, which CI runs on every change:

    signoff run signoff/glarus_cfr.toml --only lock,design,bench,coverage,mutants

`.ci/run` also runs the model's own tests, checks that `tests/cases` match
`tests/gen_cases.py`, runs the four-state reset check, takes the flow
through global placement, checks the floorplan targets and runs
`signoff run signoff/glarus_cfr.toml --early` on the placed database.

## Build

    make synth          # Yosys, unit hierarchy kept, LVT
    make floorplan      # outline, RAMs, pins, grid, scan flip-flops
    make place          # global placement, scan chains, repair
    make check-floorplan place-report unit-cells

Stages rerun when the content of their inputs changes. Results go under
`build/`, which should be a link to a scratch disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `glarus_cfr` |
| `models/` | simulation models of the two RAM macros |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generator and the generated cases |
| `tb/` | top-level testbench and the four-state reset run |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | flow settings, hooks, floorplan and grid scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and review record |
| `runs/` | run table and run records |
