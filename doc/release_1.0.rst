.. ---------------------------------------------------------------------------
.. release_1.0.rst    Glarus-CFR release 1.0 note
.. ---------------------------------------------------------------------------

====================================
Glarus-CFR Release 1.0
====================================

1. Release
==========

Release 1.0 is the clock-gated Glarus-CFR block as rebuilt from a clean
checkout in the fifth routed build, with ``NUM_PULSE_GEN`` = 3, in the frozen
203.04 x 103.68 um outline. It is commit 5ee1b4f of the repository, and a
checkout of that commit rebuilds it. The release is named by its commit
alone, because the repository carries no tag for it.

The block is not signed off. The sign-off command ends ``SIGNOFF OPEN``
on this design, because its mutants check catches 24 of 30 mutants against a
bar of 26. The six survivors change no port value (Glarus-CFR Specification,
section 8), and the command's equivalence proof, which is meant to set such
mutants aside, stops at its time limit on a design of this size. The item
stands in ``signoff/pending`` with a reason that begins with ``tool:``. Every
other check of the sign-off run passed or had nothing to judge, and the
project's own checks passed on the same database. For the same reason,
``signoff run signoff/glarus_cfr.toml --release``, which allows nothing open,
cannot pass. Hand-off goes on from the fifth routed build.

2. Delivered
============

The release holds the items given in the following table. The views are not
committed and are built from the repository by ``make views`` after
``make signoff``.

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
``doc/``                        specification, interface, integration notes,
                                review record and this note
``runs/``                       run table, run records, layout pictures
GDS, LEF, netlist               ``glarus_cfr.gds``, ``glarus_cfr.lef``,
                                ``glarus_cfr.v``
SPEF                            ``glarus_cfr_max.spef``, ``_nom``, ``_min``
SDC                             ``glarus_cfr.sdc`` (func),
                                ``glarus_cfr_shift.sdc`` (shift)
Liberty                         func at SS, TT and FF, shift at SS and FF
==============================  ==============================================

The GDS and SPEF files of the release run are identified by the sizes and
checksums given in the following table. Each checksum is the SHA-256 of the
file with its dates left out (the BGNLIB and BGNSTR dates of the GDS, the
``*DATE`` line of the SPEF), as printed by ``scripts/view_digest.py``
(Release Checks run record). The three SPEF files are equal.

========================  ============  =================================================================
File                      Bytes         SHA-256 without dates
========================  ============  =================================================================
``glarus_cfr.gds``        100,476,812   ebf4d1dc4cc949cce0db6bdaf01d2af48f1732a565baf78899bfcf71f7a0a930
``glarus_cfr_max.spef``   97,581,764    2767474581e8e0f49a07476ae7cfe9ec181d6d5530c3ca4b1f1eb0fd441f8a25
``glarus_cfr_nom.spef``   97,581,764    2767474581e8e0f49a07476ae7cfe9ec181d6d5530c3ca4b1f1eb0fd441f8a25
``glarus_cfr_min.spef``   97,581,764    2767474581e8e0f49a07476ae7cfe9ec181d6d5530c3ca4b1f1eb0fd441f8a25
========================  ============  =================================================================

The Glarus-CFR Integration Notes give the pins, the grid and its IR-drop
shares, the clocks and their insertion delay per corner, the reset sequence,
the scan chains and shift timing, and what the views leave out.

3. Figures
==========

The figures in the following table come from the fifth routed build, made
by ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout at commit
0ee2f08 and continued at 1a8bc15 from the clock-tree stage, and from the
project's own checks and scripts on its database. The flow and the RTL of
this release are those of that build. The sign-off figures stand in
``runs/signoff.csv``, against which the record check of later runs compares.

====================================  ===========================  =================================
Figure                                Limit                        Release 1.0
====================================  ===========================  =================================
Clock, clk_core                       1.125 GHz at SS with OCV     met
Setup slack, func at SS               0 ps                         +10.1 ps
Hold slack, func at FF                0 ps                         +5.9 ps
Selector loop setup slack at SS       met within the SLVT cap      +285.7 ps, all LVT
Latency, input to output register     constant, at most 80         74 on RTL, synthesized and final
                                                                   netlists
Throughput                            1 sample per cycle           1.0
Standard cells                        about 52,000                 63,213 synthesized, 68,369 placed
Utilization                           53% at the first synthesis   52.8% then, 58.9% routed
SLVT share                            at most 28% of cells         3.3%
Static IR drop, block's share         2.25% per rail               VDD 1.60%, VSS 1.96%
Power at TT, sign-off workload        none                         81.68 mW (estimate)
Clock insertion at SS, flip-flops     none                         238.4 to 303.8 ps
Clock insertion at SS, RAM pins       within the flip-flops'       269.2 to 297.7 ps
Clock gating                          throughout                   4,893 of 5,147 flip-flops,
                                                                   37 gates
Scan chains                           16, clk_core within 5%       15 of 333 to 334, one of 140
DRC, LVS                              clean                        clean
Mutants                               26 of 30, 14 of 20 control   24 of 30 (open), 19 of 20
====================================  ===========================  =================================

Power and every figure that rests on a RAM path are estimates, because the
RAMs have a typical-only Liberty view.

4. Release run
==============

``make signoff`` in a fresh clone checked out at commit 5ee1b4f, with an
empty build folder, ended ``SIGNOFF OPEN`` with 29 checks passed and the
mutants item open. The record check found all 22 main figures equal to
``runs/signoff.csv``, and the placed, clock-tree and routed databases equal
those of the fifth routed build. The project's own checks passed.
``signoff run --release`` on the same build ended ``SIGNOFF FAIL`` on the
mutants item alone, and all nine faults, the six release ones among them,
were caught. ``make check-views`` passed on the views of that build. Its
final GDS equals that of the fifth routed build record by record with the
dates left out (9,132,440 records, Release Checks run record).

5. Known weaknesses and listed misses
=====================================

The following items are open in this release.

* Mutants: 24 of 30 caught against a bar of 26. Survivors 7, 29 and 95
  hold a clock-gate enable open, 11 shortens the post-reset flush, 18 holds
  the delay RAM's write enable, 21 holds one generator's tap flag and 22
  sets a bit of a compare that cannot move. None changes a port value. The
  own check ``gating-equivalence`` stands in for the enable mutants.
  ``scripts/saturate_enumeration.py`` shows on this release's RTL that
  mutant 22 changes the result for none of the 2^20 rounded sums (Release
  checks of release 1.0).
* Release bars: ``signoff run --release`` cannot pass while the mutants item
  is open.
* Timing models: the Liberty models carry no OCV, and their early
  clock-to-output lies up to 13.41 ps (func) and 17.14 ps (shift) above the
  netlist's, because write_timing_model keeps only the late arc.
* Hand-off SDC: the port budgets are resolved at SS with OpenROAD's timer and
  serve every corner. The standalone OpenSTA 3.1.0 puts the shift-mode
  clk_core budgets 0.52 ps from them.
* RAM views: the RAMs have typical-only Liberty views, derated by 10% at SS
  and FF, and charge power on every edge whatever their enable. RAM paths,
  power and IR drop are estimates.
* IR drop: the block is analysed fed only at the SoC's M8 crossings, in
  positions that the block assumes (integration notes, section 3).
* Clock tree: the spread of flip-flop arrivals at SS is 65.4 ps, twice that
  of the ungated design, and the hold slack at FF of +5.9 ps is the smallest
  margin in the block. The tree builder's dummy load cells are kept.
* Clock gates: the RTL's wrapper names ICGx1 and the flow swaps it for ICGx3,
  so the netlist and the RTL differ in gate size (equivalence passes). The
  gating equivalence was run on this release over 36 seeds of a million
  cycles (Release Checks run record). 35 seeds gave equal ports. Seed 22
  differed, because the check's open-gate reference holds the register
  bridge's hold gate open although that gate is the only load enable of the
  request bundle, and with that gate kept the seed gave equal ports. The
  committed reference still holds it open, so the check can fail on a seed
  in which both resets meet a transfer in flight. The earlier comparison
  with the ungated RTL of commit 4fe9951 was not repeated.
* Review: the clock gates on every data-path bank were added after the last
  review of the design and have not been reviewed independently.
* Sign-off configuration: a tightened ``[limits] ir_drop_pct`` is refused
  by the command as a restated bar, so a goal holds the block's 2.25% share.
* CI: ``.ci/run`` took 30.8 to 40.5 minutes in its last runs, over its aim
  of 20, most of it in synthesis and placement.
