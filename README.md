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

![Routed block](runs/routed.png)

The routed block, 203.04 x 103.68 um: eight RAMs flush with the north and
south edges, the predistorter in the east section, the generators and the
delay line in the middle, and the detector and coefficient unit in the west.

## Targets and results

The routed figures come from the sign-off run on the third routed build,
made from the scripts of commit fd82fee (see
[first_signoff](runs/first_signoff.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.0 | bench `workload` |
| Latency, constant | at most 80 cycles | 74 on RTL, synthesized and final netlist | bench `workload`, own check |
| Peaks cancelled per 64 samples | NUM_PULSE_GEN (3 to 5) | 3, none dropped at capacity | bench `workload` |
| Standard cells | about 52,000 (limit 104,000) | 61,946 synthesized, 69,339 placed | [first_synthesis](runs/first_synthesis.rst), sign-off |
| Outline | 2:1 at 53% | 198.72 x 99.36 um core, 52.8% | [placement](runs/placement.rst) |
| Setup at SS with OCV | met | +10.3 ps func, met in shift | sign-off `slack` |
| Hold at SS, TT and FF | met | +4.6 ps worst (FF), met in shift | sign-off `slack` |
| Selector loop at SS | met | +299.5 ps placed | [placement](runs/placement.rst) |
| SLVT share | at most 28% of cells | 4.2% | own check `cell-mix` |
| Static IR drop | 3% per rail | VDD 2.92%, **VSS 3.46%** | sign-off `ir` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Bench, gatesim, coverage, mutants | pass | pass; 99.7% lines, 26 of 30 and 20 of 20 mutants | sign-off |
| Equivalence, crossings, structure | pass | pass | sign-off |

Figures resting on the RAMs' typical-only Liberty views (RAM paths, power
and IR drop) are estimates.

## Status

The design is **not signed off**. The last full `signoff run` ended
`SIGNOFF OPEN` with 28 checks passed and one open, the static drop of VSS
(3.46% against 3%). The project's own clock-tree check also fails, by 2 to
3 ps on two RAM clock pins. Both stand in `signoff/pending` with their
figures. The drop needs a redesigned grid over the RAMs, which means a new
floorplan stage and a full rebuild. `make signoff` has not yet been run from a
clean checkout.

The RTL is frozen at commit 39d4565 (`doc/specification.rst`, section 9).
The frozen outline is a 203.04 x 103.68 um die (21,051 um2) and a
198.72 x 99.36 um core (19,745 um2), sized for 52.8% utilization at the first
synthesis.

The design is a single flat level, so there is no timing across a hierarchy
to report beyond the sign-off run's own.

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
    make cts route finish   # clock trees, routing, fill, GDS
    make signoff        # the sign-off command and the project's own checks
    make own-checks     # scan shift, clock tree, Vt mix, netlist latency, reset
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
