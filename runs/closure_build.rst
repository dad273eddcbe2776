.. ---------------------------------------------------------------------------
.. closure_build.rst    Gated build, from a clean checkout
.. ---------------------------------------------------------------------------

Gated build, from a clean checkout
==================================

The fifth routed build carries clock gates on every data-path register bank
(specification, section 6.4) and the clock-tree changes they needed. It was
started by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
0ee2f08 with an empty build folder, stopped a few minutes into the clock
tree stage, and continued at commit 1a8bc15, whose only flow change is in
``flow/cts_repair.tcl``, so synthesis, floorplan and placement were reused
by their unchanged input hashes. The "before" column is the fourth build,
rebuilt identically from commit 4fe9951 for the idle power and the hold
buffer classes.

.. image:: routed.png

Clock gates and the tree
------------------------

The clock gates on every data-path bank (commit 2de30e6) took the share of
flip-flops behind a gate from 39% to 95%, with 37 gates in all. With the
stock tree this cost more than it saved. A trial build of the gated RTL
with the fourth build's flow (placement of the same netlist) gave:

::

    clock_tree: SS clk_core flops  5003 pins  insertion  274.8 min  300.1 mean  350.7 max ps  skew  75.9 ps
    clock_tree: TT worst clock-pin slew 101.0 ps, at most 60 ps
    [INFO RSZ-0032] Inserted 3891 hold buffers.

Three causes were read from the tree, each against the flip-flops' clock
arrival grouped by the gate above them:

* The gates that drive their 21 to 45 flip-flops with no tree of their own
  (the generators' job gates, the selector, the dispatch counters) came 20
  to 40 ps after the rest, because the RTL's wrapper names ICGx1. Every
  gate is swapped for ICGx3 (LVT) before the tree.
* Only about 250 ungated flip-flops remain, scattered over the die, so the
  ungated tree is sparse. A leaf buffer 105 um from the output stage's two
  ungated flip-flops gave the 101 ps slew. Flip-flops more than 30 um from
  their leaf buffer now get a buffer of their own from the net above it.
* The tree builder put five delay buffers ahead of the ungated tree to meet
  the gated ones, and overshot: the ungated flip-flops, which drive the gate
  enables and the input stage's valid, arrived 31 to 56 ps after the gated
  mean and set the worst setup path at the tree (-43 ps). Delay buffers of
  that chain are now taken out while the ungated mean stays more than 12 ps
  after the gated mean (one was taken out on this build, from 332.1 to
  308.9 ps against 300.9 ps).

Hold buffers by class
---------------------

``scripts/hold_buffers.tcl`` follows each hold buffer to the endpoints it
delays and classes them. The counts are buffer cells, which the flow's log
counts by insertion (a chain of two is one insertion). On the fourth build
the scan hops were the largest class. A hop between two leaf nets loses the
pessimism removal below their common buffer (about 21 ps on a hop within one
leaf), and the derates, the 8 ps hold uncertainty and the 15 ps flow margin
then outweigh a clock-to-QN of about 26 ps at FF. The location snake crossed
leaf nets on 47% of its hops. The chains are now stitched again after the
tree, each taking an equal run of the tree's depth-first order, so that 4,577
of 5,003 clk_core hops on this build stay within one leaf net.

The RAM inputs need about 75 to 80 ps of data delay for the 50 ps of hold
that the RAM view asks at every corner, and the sample and register inputs
about 3.5 buffers each for the specification's minimum input delay of 0 at
the mean clock arrival. Neither has a cause inside the block that could be
removed, so both stay.

Power
-----

``make power-windows`` runs the workload on the final netlist, dumps it, and
reports power at TT with the flow's SPEF over the workload's traffic window
and over the idle window that the bench now prints (tvalid low from 4 ns after
the last output). Both builds were measured the same way, on their own
netlists.

::

    window       from_ns     to_ns    total register    logic    clock      RAM with RAMs
    traffic      41202.0   43933.0    64.94     9.60    19.87     7.17    28.30     81.44
    idle         43937.0   45804.0    29.77     0.30     0.17     1.01    28.29     46.27

On the fourth build the same windows gave 80.89 and 53.87 mW, with 4.39 mW in
the registers and 4.52 mW in the clock tree when idle. The gates take 7.6 mW
off the idle power, almost all of what the logic drew. What remains is the
RAM views' power: they charge every clock edge whatever the enable, so the
28.3 mW of the RAMs (an estimate) does not fall in idle periods. On traffic
the clock tree draws 0.8 mW more than before (the ICGx3 gates and the
gated trees), and the total rose by 0.55 mW. The sign-off power check gave
81.68 mW (81.12 mW on the fourth build).

Sign-off
--------

The flow's final report gave +10.1 ps of setup at its own extraction, and
global route had no overflow; detailed route ended with no violation after
five iterations. The sign-off run ended:

::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.5999 % (at most 3), 11.2 mV at u_delay_ram.u_macro
            drop/VSS 1.9576 % (at most 3), 13.7 mV at u_delay_ram.u_macro
    PASS  goals        4 of 4 items passed
    PASS  faults       3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN glarus_cfr (not signed off): 28 passed; open: mutants;
      not applicable: frozen, antenna, rebuilt, levels, record

The only open item is the mutants bar, which stands in ``signoff/pending``
with its reason (specification, section 8): the new draw has six survivors,
none of which changes a port, and the command's equivalence proof stops at
its 20 s limit on the four that it is meant to replace. The goal on
``ir_drop_pct`` holds the block's 2.25% share of the drop limit (DR-17).
The three faults that need no routed database were caught (reset_never_asserted,
scale_ram_off_edge, product_gate_flush); the six that read the final database
run only with ``--release``.

The selector loop, from the sign-off run's SS extraction with the SDC's 5%
derates (``scripts/selector_loop.tcl``), has its worst path from
held_magnitude[6] to held_coefficient_q[10] through 24-bit compare logic,
the load select and one placement buffer, all LVT cells: arrival 863.6 ps,
required 1149.3 ps, slack +285.7 ps. The SLVT share of the block is 3.3%.

Own checks
----------

``make own-checks`` ran at the end of the same target, on the final database:

::

    SCAN SHIFT PASS (final.odb)          16 chains, clk_core 333 to 334, clk_cfg 140
    CLOCK TREE PASS (final.odb)          SS flip-flops 238.4 to 303.8 ps, RAMs 269.2 to 297.7 ps
    CELL MIX PASS (final.odb)            SLVT 3.3% of 68369 cells, utilization 58.9%
    NETLIST LATENCY PASS (74 cycles on RTL, synthesized and layout netlists)
    RESET XCHECK PASS
    reset_paths: PASS (synthesized and final netlists)
    GATING SHARE PASS (final.v: 4893 of 5147 flip-flops behind 37 clock gates)
    GATING EQUIVALENCE PASS (4000000 clk_core cycles over seeds 1 2 3 4, 69 s)
    OWN CHECKS PASS (build/glarus_cfr/final.odb)

The target took 43 minutes to placement and 154 minutes from the clock tree
on, on 8 threads shared with trial runs and a CI run, against 89 minutes for
the whole of the fourth build's.

Before and after
----------------

The figures of the fourth build and of this one are compared in the
following table. Sign-off figures come from each build's sign-off run,
power windows from ``make power-windows``, clock figures from the own check
``clock-tree`` at SS without derates, and hold buffers from
``scripts/hold_buffers.tcl`` (cells, tree and global route together).

=====================================  =====================  ====================
Figure                                 Fourth build           Fifth build
=====================================  =====================  ====================
Setup slack, SS with OCV               +11.6 ps               +10.1 ps
Hold slack, FF                         +10.4 ps               +5.9 ps
Synthesized cells                      61,690                 63,213
Placed cells                           69,204                 68,369
Utilization                            58.8%                  58.9%
SLVT share                             2.6%                   3.3%
Static drop VDD, VSS                   1.59%, 1.95%           1.60%, 1.96%
Flip-flop clock arrival, SS            241.5 to 273.4 ps      238.4 to 303.8 ps
RAM clock arrival, SS                  252.3 to 271.2 ps      269.2 to 297.7 ps
Clock-pin slew, TT (limit 60 ps)       within                 35.8 ps
Power, traffic (sign-off)              81.1 mW                81.7 mW
Power, traffic (power windows)         80.89 mW               81.44 mW
Power, idle (power windows)            53.87 mW               46.27 mW
Hold buffer cells                      2,901                  830
  scan shift                           2,291                  225
  RAM inputs                           259                    274
  ports                                333                    297
  other functional                     19                     34
Flip-flops behind a clock gate         2,012 of 5,132         4,893 of 5,147
Selector loop slack, SS                +275.2 ps (flow SPEF)  +285.7 ps
Mutants caught                         26 of 30               24 of 30 (open)
=====================================  =====================  ====================

The clock skew among the flip-flops grew from 31.9 to 65.4 ps at SS, because
37 gated trees of very different sizes are balanced by the tree builder
against a sparse ungated tree. It costs nothing that sign-off judges, but
the hold slack at FF is the lowest the block has had.

Not run or not met
------------------

* The mutants bar is missed (24 of 30 against 26) and stands in
  ``signoff/pending``. The block is therefore not signed off: the verdict is
  ``SIGNOFF OPEN``.
* The build was stopped once, at the start of the clock-tree stage, to take
  in the ungated-tree trim (commit 1a8bc15); the stages before it were
  reused by their unchanged input hashes. The clock-tree changes were judged
  on trial builds of the same netlist (CTS stage only, not committed), whose
  figures are quoted above.
* The port-level equality of the gated and the ungated RTL over 36 million
  clk_core cycles was a one-off comparison against commit 4fe9951, outside
  the repository. The committed check, ``gating-equivalence``, compares the
  RTL with its own gates held open.
* Mutant 22 was shown equivalent by enumerating the 20-bit compare once, by
  hand. No committed check repeats it.
* The six faults marked ``release = true`` were run from a copy of the
  configuration without the flag, on the rebuild of 4fe9951, since
  ``signoff run --release`` refuses ``--only``. They run in this
  configuration only with ``--release``, which was not run on this build.
  The release run later ran it, and all six were caught (Release 1.0 run
  from a fresh clone).
* ``make views`` and ``make check-views`` were run on this build after the
  sign-off run. The LEF, GDS and the five timing models passed. The SDC check
  failed in shift mode: four clk_core scan port bounds of the hand-off SDC lie
  0.52 ps from the project SDC's, over the check's 0.5 ps limit, because the
  check's sessions ran in the standalone OpenSTA, whose clock arrivals
  differ from those of OpenROAD's timer, which resolved the budgets. The
  first diagnosis, a near tie between the database and the netlist, was
  wrong: OpenROAD picks the same register from both. With the SDC sessions
  moved to OpenROAD, the check passes on the same views with no difference
  at 0.01 ps, and fails on a copy whose shift clk_core input budget is
  raised by 1 ps (Glarus-CFR Integration Notes, section 6).
