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

The routed figures come from the fourth routed build, made and signed off
by `make signoff` in a clean checkout, and made again identically from
commit 9f4154f (see [clean_build](runs/clean_build.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.0 | bench `workload` |
| Latency, constant | at most 80 cycles | 74 on RTL, synthesized and final netlist | bench `workload`, own check |
| Peaks cancelled per 64 samples | NUM_PULSE_GEN (3 to 5) | 3, none dropped at capacity | bench `workload` |
| Standard cells | about 52,000 (limit 104,000) | 61,690 synthesized, 69,204 placed | sign-off `size`, `placement` |
| Outline | 2:1 at 53% | 198.72 x 99.36 um core, 52.8% at synthesis, 58.8% routed | [placement](runs/placement.rst), own check |
| Setup at SS with OCV | met | +11.6 ps func, met in shift | sign-off `slack` |
| Hold at SS, TT and FF | met | +10.4 ps worst (FF), met in shift | sign-off `slack` |
| Selector loop at SS | met | +299.5 ps placed | [placement](runs/placement.rst) |
| SLVT share | at most 28% of cells | 2.6% | own check `cell-mix` |
| Static IR drop | 3% per rail | VDD 1.59%, VSS 1.95%, fed at the SoC's M8 crossings | sign-off `ir` |
| Clock skew, insertion (SS) | RAM pins within the flip-flops' spread | flip-flops 241.5 to 273.4 ps (31.9 ps), RAMs 252.3 to 271.2 ps | own check `clock-tree` |
| Scan | 16 chains, clk_core chains within 5% | 15 of 332 to 333, one of 140; shift simulation passes | own check `scan-shift` |
| Reset assertion | no asynchronous edge on a data pin or gate enable | none, on synthesized and final netlists | own check `reset-paths` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Bench, gatesim, coverage, mutants | pass | pass; 99.7% lines, 99.5% branches, 26 of 30 and 20 of 20 mutants | sign-off |
| Equivalence, crossings, structure | pass | pass | sign-off |

Figures resting on the RAMs' typical-only Liberty views (RAM paths, power
and IR drop) are estimates. Power on the workload is 81.1 mW at TT, 45.0 mW
of it in the RAMs.

## Status

The block is signed off. `make signoff`, run end to end in a fresh clone of
commit 9f4154f with an empty build folder, rebuilt the block from synthesis
to GDS and ended `SIGNOFF PASS` with 29 checks passed and 5 not applicable
(frozen, antenna, rebuilt, levels, faults). Its figures equal those recorded
in `runs/signoff.csv`, and the project's own checks passed on the same
database. The whole target took 89 minutes on 8 threads. Nothing stands in
`signoff/pending`.

The RTL is frozen at commit 39d4565 (`doc/specification.rst`, section 9),
with one change since, listed there with its reason: two flip-flops that
align each reset's assertion (review finding DR-12). The frozen outline is a
203.04 x 103.68 um die (21,051 um2) and a 198.72 x 99.36 um core
(19,745 um2), sized for 52.8% utilization at the first synthesis.

The design is a single flat level, so there is no timing across a hierarchy
to report beyond the sign-off run's own.

The supply pins are the M7 straps, and M8 and M9 are left to the SoC. The
drop is analysed fed only where the SoC's M8 straps cross those pins, in the
positions given in `doc/integration.rst`. `make views` writes the hand-off
views (GDS, LEF, netlist, SDC, SPEF and Liberty at SS, TT and FF).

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
through global placement, checks the floorplan targets and the reset paths
of the synthesized netlist, and runs
`signoff run signoff/glarus_cfr.toml --early` on the placed database. In a
clean checkout it took 16.6 minutes.

## Build

    make synth          # Yosys, unit hierarchy kept, LVT
    make floorplan      # outline, RAMs, pins, grid, scan flip-flops
    make place          # global placement, scan chains, repair
    make cts route finish   # clock trees, routing, fill, GDS
    make signoff        # the sign-off command and the project's own checks
    make views          # hand-off views from the routed database
    make own-checks     # scan shift, clock tree, Vt mix, netlist latency, resets
    make picture        # runs/routed.png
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
| `doc/` | specification, interface, integration notes and review record |
| `runs/` | run table and run records |
