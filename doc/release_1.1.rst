.. ---------------------------------------------------------------------------
.. release_1.1.rst    Glarus-CFR release 1.1 note
.. ---------------------------------------------------------------------------

====================================
Glarus-CFR Release 1.1
====================================

1. Release
==========

Release 1.1 is the Glarus-CFR block of release 1.0 with smaller
multipliers and a changed clock tree, in the same frozen 203.04 x 103.68 um
outline and at the same 889 ps clock, with ``NUM_PULSE_GEN`` = 3. Its ports,
its results and its latency of 74 cycles are those of release 1.0, and the
locked testbench is unchanged. It is commit 66fa858 of the repository, and a
checkout of that commit rebuilds it. The release is named by its commit
alone, because the repository carries no tag for it. This note, the README
and the run records of the release were completed in later commits, which
change no file that the build or the sign-off run reads.

The changes from release 1.0 are the following.

* Multipliers. Every multiplier is built from radix-4 Booth rows or
  squarer rows summed in a carry-save tree, and each complex product of the
  predistorter from three real products, in the same pipeline stages
  (Glarus-CFR Specification, section 7.2, and the Multiplier Study run
  record). The synthesized block has 43,931 cells against 63,213.
* Clock tree. Each RAM clock pin is fed ahead of the clock gate nearest to
  it, with delay cells that match the gate, the tree builder adds no dummy
  loads, and hold is repaired again after global route with the layer
  capacitance scaled by 0.65, near the extraction's (RAM Clocks, Dummy Loads
  and Hold at FF run record).
* Hand-off views. The views that the SoC integrates are committed in
  ``views/`` from the release build, and the sign-off run holds each equal
  to the view that it has just built.
* Release checks. The enumeration of the predistorter's rounded sums, the
  long comparison of the gated RTL with its gates held open and the GDS
  comparison are scripts (``make saturate-enumeration``,
  ``make gating-equivalence-long``, ``scripts/view_digest.py``).

The block is not signed off. The sign-off command ends ``SIGNOFF OPEN`` on
this design, because its mutants check catches 24 of 30 mutants against a bar
of 26. The item stands in ``signoff/pending`` with its reasons (section 5).
Every other check of the sign-off run passed or had nothing to judge, and
the project's own checks passed on the same database. For the same reason,
``signoff run signoff/glarus_cfr.toml --release``, which allows nothing
open, cannot pass. Hand-off goes on from the release build.

2. Delivered
============

The release holds the items given in the following table.

==============================  ==============================================
Item                            Content
==============================  ==============================================
``rtl/``                        SystemVerilog of the block, top ``glarus_cfr``
``models/``                     simulation models of the two RAM macros
``model/``                      bit-exact reference model and its tests
``tb/``, ``tests/``             top-level testbench, generated cases, four-state
                                reset run, gating equivalence bench, faults
``constraints/``                SDC of the func and shift modes
``flow/``, ``Makefile``         synthesis, scan, floorplan, grid, placement,
                                clock tree, routing and final-stage scripts
``scripts/``                    the project's own checks and reports
``signoff/``                    sign-off configuration, locked limits, pending
``views/``                      LEF, func and shift SDC, Liberty of func at SS,
                                TT and FF and of shift at SS and FF, scan
                                chain description, all from the release build
``doc/``                        specification, interface, integration notes,
                                review record and the release notes
``runs/``                       run table, run records, layout pictures
==============================  ==============================================

The GDS, the netlist and the SPEF files are build products of
``make views`` and are not committed, as the requirements keep netlists,
GDS and SPEF out of the repository. The GDS and SPEF files of the release build are identified
by the sizes and checksums given in the following table, each the SHA-256
of the file with its dates left out, as printed by
``scripts/view_digest.py``. The three SPEF files are equal.

========================  ============  =================================================================
File                      Bytes         SHA-256 without dates
========================  ============  =================================================================
``glarus_cfr.gds``        71,624,436    c788c54cdaf65dee02d75e16cceb3ad537e8b4c2a69135aadf1e33f5d0b370ba
``glarus_cfr_max.spef``   68,817,430    9388d2d2bbf5455288c440ff349bc5c7cd64bfec2757c79e304b369b07a276b9
``glarus_cfr_nom.spef``   68,817,430    9388d2d2bbf5455288c440ff349bc5c7cd64bfec2757c79e304b369b07a276b9
``glarus_cfr_min.spef``   68,817,430    9388d2d2bbf5455288c440ff349bc5c7cd64bfec2757c79e304b369b07a276b9
========================  ============  =================================================================

The Glarus-CFR Integration Notes give the pins, the grid and its IR-drop
shares, the clocks and their insertion delay per corner, the reset sequence,
the scan chains and shift timing, and what the views leave out, with the
figures of the release build.

3. Figures
==========

The figures in the following table come from the release 1.1 build, made
by ``make views`` in a clean clone of commit c4b3b13 and signed off by
``make signoff SIGNOFF_FLAGS=--record`` at commit 26a90e2, which added its
views, and from the project's own checks and scripts on its database
(Release 1.1 build run record). The sign-off figures stand in
``runs/signoff.csv``, which commit 66fa858 added, and against which the
record check of later runs compares. Release 1.0's figures are given
beside them.

====================================  ===========================  ====================  ====================
Figure                                Limit                        Release 1.0           Release 1.1
====================================  ===========================  ====================  ====================
Clock, clk_core                       1.125 GHz at SS with OCV     met                   met
Setup slack, func at SS               0 ps                         +10.1 ps              +26.3 ps
Hold slack, func at FF                0 ps                         +5.9 ps               +13.1 ps
Hold slack, func at TT and SS         0 ps                         not recorded          +22.5 ps, +37.7 ps
Selector loop setup slack at SS       met within the SLVT cap      +285.7 ps, all LVT    +289.2 ps, all LVT
Latency, input to output register     constant, at most 80         74                    74 on RTL,
                                                                                         synthesized and
                                                                                         final netlists
Throughput                            1 sample per cycle           1.0                   1.0
Standard cells, synthesized           about 52,000                 63,213                43,931
Standard cells, placed                                             68,369                44,171
Cell area, placed                                                  8,820 um2             6,238 um2
Utilization                           53% at the first synthesis   58.9% routed          45.8% routed
Flip-flops                                                         5,147                 4,320
SLVT share                            at most 28% of cells         3.3%                  0.2%
Static IR drop, block's share         2.25% per rail               VDD 1.60%, VSS 1.96%  VDD 1.59%, VSS 1.93%
Power at TT, sign-off workload        none                         81.7 mW (estimate)    71.9 mW (estimate)
Power at TT, traffic and idle                                      81.44, 46.27 mW       71.56, 46.23 mW
windows
Clock insertion at SS, flip-flops     none                         238.4 to 303.8 ps     235.7 to 300.0 ps
Clock insertion at SS, RAM pins       within the flip-flops'       269.2 to 297.7 ps     242.4 to 261.1 ps
Hold buffer cells, top level          none                         830                   826
(all levels)                                                       (1,490)               (1,254)
Dummy loads of the clock tree         none                         487                   0
Wire length                                                        298,817 um            223,171 um
Clock gating                          throughout                   4,893 of 5,147        4,066 of 4,320
                                                                   flip-flops, 37 gates  flip-flops, 37 gates
Scan chains                           16, clk_core within 5%       15 of 333 to 334,     15 of 278 to 279,
                                                                   one of 140            one of 140
DRC, LVS                              clean                        clean                 clean
Signal layers                         M1 to M7                     met                   met
Mutants                               26 of 30, 14 of 20 control   24 of 30 (open),      24 of 30 (open),
                                                                   19 of 20              19 of 20
====================================  ===========================  ====================  ====================

Power and every figure that rests on a RAM path are estimates, because the
RAMs have a typical-only Liberty view. The RAMs take 45.0 mW of the
sign-off power in both releases, so the logic's share fell from 36.7 to
26.9 mW.

The cells of each unit at synthesis are given in the following table
against the requirements' estimates. The register port and control stays
at 1.61 of its estimate, limited by its 657 flip-flops, as the Multiplier
Study run record shows, and the other units are within 10% of their
estimates or below them.

======================================  ===========  ===========  ========  =====
Unit                                    Release 1.0  Release 1.1  Estimate  Ratio
======================================  ===========  ===========  ========  =====
Pulse generators (3) and canceller      20,458       12,182       13,500    0.90
Predistorter                            28,675       20,349       22,000    0.92
Detector, selector and dispatch          5,506        4,188        6,000    0.70
Coefficient unit                         6,156        4,794        4,500    1.07
Register port and control                2,418        2,418        1,500    1.61
Total                                   63,213       43,931       52,000    0.84
======================================  ===========  ===========  ========  =====

4. Release run
==============

``make signoff`` in a fresh clone checked out at commit 66fa858, with an
empty build folder, ended ``SIGNOFF OPEN`` with 30 checks passed and the
mutants item open, in 189 minutes. The ``rebuilt`` check found the nine
committed views equal to the views that it wrote, and the record check
found all 22 main figures equal to ``runs/signoff.csv``. The project's own
checks passed. Its GDS and SPEF files have the sizes and dateless checksums
of section 2, so its GDS equals the release build's record by record with
the dates left out (Release 1.1 run from a fresh clone).

``signoff run signoff/glarus_cfr.toml --release`` on the release build ended
``SIGNOFF FAIL`` on the mutants item alone, with 30 checks passed. All nine
faults, the six release ones among them, were caught, and the record check
found the 22 main figures equal to ``runs/signoff.csv``. ``make check-views``
passed on the views of the release build (Release 1.1 build run record).

5. Known weaknesses and listed misses
=====================================

The following items are open in this release.

* Mutants: 24 of 30 caught against a bar of 26. Survivors 11, 13, 21, 25
  and 95 change no port value, and 26 sets a bit that cannot move the
  rounded compare, which ``make saturate-enumeration`` shows for all 2^20
  rounded sums (Release Checks run record). Survivor 33 changes the tap-0
  real product of the predistorter by 2. It shows at the output only where
  the tap sum lies within 2 of a rounding boundary, and the locked bench has
  no such case. The command's proof of each survivor stops at its 20 s
  limit. The item stands in ``signoff/pending``.
* Release bars: ``signoff run --release`` cannot pass while the mutants
  item is open.
* Gating equivalence: over 36 seeds of a million cycles on this release's
  RTL, 35 seeds gave equal ports and seed 22 differed, because the check's
  locked open-gate reference holds the register bridge's hold gate open
  although that gate is the only load enable of the request bundle. The item
  stands in ``signoff/pending`` (Release Checks run record).
* Clock tree: the spread of flip-flop arrivals at SS is 64.3 ps, about that
  of release 1.0 and twice that of the ungated design. Hold at FF is
  +13.1 ps, above the +10 ps aimed at but below the flow's 15 ps margin.
* Timing models: the Liberty models carry no OCV, and their early
  clock-to-output lies up to 10.91 ps (func) and 22.13 ps (shift) above the
  netlist's, because write_timing_model keeps only the late arc.
* Hand-off SDC: the port budgets are resolved at SS with OpenROAD's timer and
  serve every corner. The comparison with the standalone OpenSTA was made on
  the fifth routed build only.
* RAM views: the RAMs have typical-only Liberty views, derated by 10% at SS
  and FF, and charge power on every edge whatever their enable. RAM paths,
  power and IR drop are estimates.
* IR drop: the block is analysed fed only at the SoC's M8 crossings, in
  positions that the block assumes (integration notes, section 3).
* Hold repair after global route scales the layer capacitance by 0.65, a
  factor fitted on release 1.0's extraction alone.
* Clock gates: the RTL's wrapper names ICGx1 and the flow swaps it for ICGx3,
  so the netlist and the RTL differ in gate size (equivalence passes).
* Review: the clock gates on every data-path bank, the multiplier forms and
  the RAM clock hookup were added after the last review of the design and
  have not been reviewed independently.
* Register port and control: 2,418 cells against an estimate of 1,500.
* Multiplier study: the forms that were not chosen were synthesized alone
  and never placed.
* Sign-off configuration: a tightened ``[limits] ir_drop_pct`` is refused
  by the command as a restated bar, so a goal holds the block's 2.25% share.
* CI: ``.ci/run`` passed in 34.1 minutes on commit 82954f1, at the lowest
  priority beside the release run, and in 29.5 minutes on commit 83e00c5,
  over its aim of 20 minutes, most of it in synthesis and placement.
