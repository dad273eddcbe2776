# Glarus-CFR

Glarus-CFR is the crest-factor reduction and digital predistortion engine of
one transmit path. It takes one complex Q1.15 sample per cycle on an
AXI4-Stream input, cancels peaks above a programmable threshold with scaled
quarter-sample pulses from three pulse generators, predistorts the result
with a three-tap memory polynomial, and drives the DAC interpolator with a
constant latency of 74 cycles. Tables are loaded over a register port on a
separate 250 MHz clock while the carrier is muted. Every data-path register
bank is clock-gated by the activity of the samples it holds. The block is
hardened flat, as the single level `glarus_cfr`, on ASAP7 at 1.125 GHz with
OpenROAD-flow-scripts.

![Routed block](runs/routed.png)

The routed block, 203.04 x 103.68 um: eight RAMs flush with the north and
south edges, the predistorter in the east section, the generators and the
delay line in the middle, and the detector and coefficient unit in the west.

## Targets and results

The routed figures come from the build of commit e3dbe1a: `make views`, `make
handoff` and `make signoff SIGNOFF_FLAGS=--record` in a fresh clone with an
empty build folder ([ram_clock](runs/ram_clock.rst)). Its RTL is that of
commit af79669, in which the register bridge no longer performs a transfer
twice across a clk_core reset ([bridge_reset](runs/bridge_reset.rst)), and
its flow splits signal nets of more than 40 loads after global route. The
multipliers of every unit are Booth or squarer rows in carry-save trees
([multiplier_study](runs/multiplier_study.rst)), and each RAM is clocked
ahead of its nearest clock gate
([clock_tree_hold](runs/clock_tree_hold.rst)), delayed toward its registers
but kept a buffer's delay before the latest flip-flop.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.0 | bench `workload` |
| Latency, constant | at most 80 cycles | 74 on RTL, synthesized and final netlist | bench `workload`, own check `netlist-latency` |
| Peaks cancelled per 64 samples | NUM_PULSE_GEN (3 to 5) | 3, none dropped at capacity | bench `workload` |
| Standard cells | about 52,000 (limit 104,000) | 43,876 synthesized, 44,278 placed | sign-off `size`, `placement` |
| Outline | 2:1 at 53% | frozen 198.72 x 99.36 um core, sized at 52.8% on the first synthesis; 45.9% routed | sign-off `goals`, own check `check-floorplan` |
| Setup at SS with OCV | met | +13.9 ps func, met in shift | sign-off `slack` |
| Hold at SS, TT and FF | met | +13.7 ps worst (FF), +22.4 ps TT, +36.5 ps SS, met in shift | sign-off `slack` |
| Selector loop at SS with OCV | met within the SLVT cap | +184.6 ps, all LVT | `scripts/selector_loop.tcl` on the sign-off SPEF |
| SLVT share | at most 28% of cells | 0.2% | own check `cell-mix` |
| Static IR drop | 3% per rail, 2.25% for the block | VDD 1.59%, VSS 1.92%, fed at the SoC's M8 crossings | sign-off `ir`, `goals` |
| Clock skew, insertion (SS) | RAM pins within the flip-flops' spread, slew 60 ps at TT | flip-flops 231.6 to 297.2 ps, RAMs 250.7 to 283.9 ps, slew 35.5 ps at TT | own check `clock-tree` |
| Clock gating | throughout | 4,066 of 4,321 flip-flops behind 37 gates; idle power 46.2 mW | own checks `gating-share`, `gating-equivalence`, `make power-windows` |
| Scan | 16 chains, clk_core chains within 5% | 15 of 278 to 279, one of 140; shift simulation passes | own check `scan-shift` |
| Reset assertion | no asynchronous edge on a data pin or gate enable | none, on synthesized and final netlists | own check `reset-paths` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Bench, gatesim, coverage | pass | pass; 99.7% lines, 99.5% branches | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30 (open), 19 of 20 | sign-off `mutants`, `signoff/pending` |
| Equivalence, crossings, structure | pass | pass | sign-off |

Figures resting on the RAMs' typical-only Liberty views (RAM paths, power
and IR drop) are estimates. The RAM views charge power on every clock edge
whatever the enable, so the RAMs' 28.3 mW shows in idle periods too. Power
at TT on the workload is 72.1 mW at sign-off (71.9 mW in release 1.1).

## Status

The block is not signed off. On the build of commit e3dbe1a the sign-off
command ended `SIGNOFF OPEN` with 29 checks passed, the committed views
among them, and one open: the mutants check catches 24 of 30 against a bar
of 26 (specification, section 8). The project's own checks all passed on
the same database, and `make check-views` passed on its views. The mutants
item stands in `signoff/pending`, and the figures above are recorded in
`runs/signoff.csv`. The same build at commit c8fea0c, whose flow inputs
equal those of commit ceb9970, gave that build's GDS and SPEF again, with
the dates left out ([ram_clock](runs/ram_clock.rst)).

`signoff run --release` on the build of commit e3dbe1a ended `SIGNOFF FAIL`
on the mutants and on one planted fault, `scan_enable_cut`, whose own
script could not cut a pin of the scan-enable tree that the flow keeps
`dont_touch`. Commit 5c6dd9d mends the fault's script, and the release run
repeated with it on the same database fails on the mutants alone, with 30
checks passed and all nine faults caught.

The register bridge of this build takes a register transfer only after the
core has seen the request low since its own reset, and a clk_core reset that
meets an unacknowledged transfer makes the bridge raise it again. The
interface (`doc/interface.rst`, section 6) gives the outcomes, and the
integration notes (section 4) ask for `rst_core_n` to stay low until the
third edge of `clk_cfg` at power-up.

Release 1.1 is commit 66fa858, and its note, `doc/release_1.1.rst`, lists
what is delivered, the figures, the changes from release 1.0 and every known
weakness and listed miss. Its register bridge performs a transfer that a
short clk_core reset meets after the core's answer a second time, which
this build corrects. Release 1.0 is commit 5ee1b4f, with its note in
`doc/release_1.0.rst`. Both are released without sign-off. Releases are
named by their commit, because the repository carries no tags. The checks
that the release 1.0 note once called one-off are scripts now and were run
on both releases ([release_checks](runs/release_checks.rst)).

The RTL is frozen at commit 39d4565 (`doc/specification.rst`, section 9),
with five changes since, listed there with their reasons: two flip-flops
that align each reset's assertion (review finding DR-12), the clock gates on
every data-path bank (the requirements' clock gating throughout), the
multiplier forms (the synthesis report), the compressors written as
functions that Icarus compiles (the four-state reset check), and the
register bridge's handshake across a clk_core reset (a failing test). The frozen
outline is a 203.04 x 103.68 um die (21,051 um2) and a 198.72 x 99.36 um
core (19,745 um2), sized for 52.8% utilization at the first synthesis. A
trial synthesis with four generators gives 48,062 cells, 47.7% of that
outline ([generator_trial](runs/generator_trial.rst)).

The design is a single flat level, so there is no timing across a hierarchy
to report beyond the sign-off run's own.

The supply pins are the M7 straps, and M8 and M9 are left to the SoC. The
drop is analysed fed only where the SoC's M8 straps cross those pins, in the
positions given in `doc/integration.rst`, which also gives the split of the
3% limit between the SoC (0.75%) and the block (2.25%). `make views` writes
the hand-off views: GDS, LEF, netlist, SPEF, the func SDC with Liberty at SS,
TT and FF, the shift SDC with Liberty at SS and FF, and the scan chain
description. `make check-views` reads them back (integration notes,
section 6).

A release commits the views that the SoC integrates in `views/`: the LEF,
both SDC files, the five Liberty models and the scan chain description.
`make handoff` copies them there from the build and prints the size and
dateless checksum of the GDS and SPEF files, which stay build products, for
the release note. The sign-off run holds every committed view equal to the
one just built, so `make signoff` writes the views first, and its `rebuilt`
check fails until `views/` holds the views of the build being signed off.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/glarus_cfr.toml` counts as
signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3.11, and KLayout's Python module (`$PYTHON_EXE`) for `check-views`.

Where the sign-off command can't judge an item, an own check stands in: the
mutant that holds a clock-gate enable open has the own check
`gating-equivalence` as its stand-in, which compares the ports with most
gates held open. The command also refuses a tighter
`[limits] ir_drop_pct` in `signoff/glarus_cfr.toml` as a restated bar,
although its help allows tightening, so a `[[goal]]` on `ir_drop_pct` holds
the block's 2.25% share instead.

## Test

The test command, which CI runs on every change:

    signoff run signoff/glarus_cfr.toml --only lock,design,bench,coverage,mutants

`.ci/run` also runs the model's own tests, checks that `tests/cases` match
`tests/gen_cases.py`, runs the four-state reset check and the gating
equivalence, takes the flow through global placement, checks the floorplan
targets, the reset paths and the gating share of the synthesized netlist,
and runs `signoff run signoff/glarus_cfr.toml --early` on the placed
database. The simulations run beside the flow, on 6 cores. In a clean
checkout with an empty HOME it passed in 40.5 minutes on commit 9f94334, on
an otherwise idle machine, with the larger netlist of release 1.0. On
commit 946cfca it ran for 32.3 minutes at low priority beside a routing run
and failed in the four-state reset check, which Icarus could not compile;
commit 703f240 fixed the RTL. On commit 83e00c5 it passed in 29.5 minutes
at low priority beside the sign-off runs of the sixth build, and on commit
82954f1 in 34.1 minutes at the lowest priority beside the release run's
detailed routing. On commit 5c3074b it passed in 14.3 minutes on an
otherwise idle machine, within the aim of 20 minutes, with the mutants
item open at 25 of 30 as the test command allows. On commit 98b1448 it
passed in 29.7 minutes in a clean clone with an empty HOME, on a machine
otherwise idle, which is over the aim of 20 minutes; the cause of the longer
run was not traced.

## Build

    make synth          # Yosys, unit hierarchy kept, LVT
    make floorplan      # outline, RAMs, pins, grid, scan flip-flops
    make place          # global placement, scan chains, repair
    make cts route finish   # clock trees, chains along the tree, routing, GDS
    make signoff        # the sign-off command and the project's own checks
    make views          # hand-off views from the routed database
    make handoff        # committed views into views/, GDS and SPEF checksums
    make check-views    # the views read back and compared with the netlist
    make own-checks     # scan shift, clock tree, Vt mix, netlist latency,
                        # resets, gating share and equivalence
    make power-windows  # power at TT on the workload and on an idle stretch
    make picture        # runs/routed.png
    make saturate-enumeration gating-equivalence-long   # release checks
    make check-floorplan place-report unit-cells

Stages rerun when the content of their inputs changes. Results go under
`build/`, which should be a link to a scratch disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `glarus_cfr` |
| `models/` | simulation models of the two RAM macros |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generator, the generated cases, and the faults that own checks must catch |
| `tb/` | top-level testbench, the four-state reset run, the gating equivalence bench |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | flow settings, hooks, floorplan and grid scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | hand-off views committed by a release, written by `make handoff` |
| `doc/` | specification, interface, integration notes, review record and release note |
| `runs/` | run table and run records |
