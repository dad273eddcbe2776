.. ---------------------------------------------------------------------------
.. clean_build.rst    Fourth routed build, from a clean checkout
.. ---------------------------------------------------------------------------

Fourth routed build, from a clean checkout
==========================================

The fourth build was started by ``make finish`` in a fresh clone of commit
41527ac with an empty build folder. It was stopped in the clock tree stage
to add the removal of unloaded buffers, and continued by ``make finish`` at
commit 430f954, which reused synthesis, floorplan and placement because
their input hashes were unchanged and ran every stage from the clock tree
on. It was signed off there by ``make signoff SIGNOFF_FLAGS=--record``. Against the third build it carries
the reset alignment flip-flops (DR-12), the grid that ends at M7 with its own
M5 straps over the RAMs (DR-14), BUFx12f buffers on the RAM clock pins, a
hold margin of 15 ps in place of 10, and the removal of buffers left without
loads by placement repair. The commits after 430f954 change only the bench, the case generator, the documents and
the own checks, so the sign-off run that closed it reused every flow stage
through their unchanged input hashes.

.. image:: routed.png

Flow
----

The clock tree stage removed 45 unloaded buffers and hung the eight RAMs on
BUFx12f buffers 5 to 16 um from their nearest leaf buffer. The flow added
1,519 hold buffers after the tree and 190 after global route, against 1,336
in all for the third build with the 10 ps margin. Global route had no
overflow (M2 34.8%, M3 32.7% of resources), and detailed route ended with no
violation after three iterations. The flow's slack, at the flow's own
extraction:

=====================  ===========  ===========  ===========
Stage                  Setup (ps)   TNS (ps)     Hold (ps)
=====================  ===========  ===========  ===========
Clock tree, repaired   -0.3         -0.3         +14.9
Global route           -6.7         -20.8
Final                  +11.6        0            +10.4
=====================  ===========  ===========  ===========

First sign-off run
------------------

The first ``signoff run`` on the build ended ``SIGNOFF FAIL`` with 26 checks
passed. The ir check passed both rails and failed only on its stale pending
row, and gatesim failed on 22 of 22 items:

::

    FAIL  gatesim  synth/test=workload: fails from seed1, seed3: BENCH FAIL,
                   after: ERROR at 3.300 ns: cfg_ack without a transfer
    FAIL  gatesim  final/test=reset_core: ERROR at 14031.976 ns: cycle 15784,
                   sample 57: expected tvalid 1 tdata f7ac07b7, got ... cf63f097
    FAIL  ir       pending/drop/VSS: nothing fails under the pending row

Both gatesim failures were the bench's. The reset alignment moves the first
defined value of cfg_ack to clk_cfg edge 3 after power-up, and the bench
checked the port from edge 1, so random starts gave spurious acknowledges.
The specification now states that the ports are undefined until edge 3, and
the bench checks from there. In reset_core the case generator planned its
table loads with the threshold of the run's last reset, found no peaks and
loaded no scale or pulse words. The model and the RTL memories read such
words as zero, so the run passed on RTL while cancelling nothing, and the
netlists read random words. The generator now plans every segment with its
own tables and rejects a run whose checked outputs change when the unloaded
words are randomized. Gatesim then passed 22 of 22 on this build's
netlists.

The own checks on the same database passed the scan shift, the clock tree,
the SLVT share, the netlist latency and the reset run. The reset-path check
failed on the routed netlist, because a hold buffer and two leaf clock
buffers separate the two release-chain stages of the bridge's core-reset
monitor. The check now compares clocks above the tree's buffers; it passes
on this build and still fails on both netlists of the earlier RTL.

Figures
-------

The figures before and after are given in the following table, the third
build's from its run record.

=============================  =================  =================
Item                           Third build        Fourth build
=============================  =================  =================
Setup func SS                  +10.3 ps           +11.6 ps
Hold func FF                   +4.6 ps            +10.4 ps
Static drop VDD / VSS          2.92% / 3.46%      1.59% / 1.95%
Drop feed points               all M9 straps      76 to 95 M8 crossings
RAM clock pins at SS           up to 280.1 ps     252.3 to 271.2 ps
Flip-flop clock pins at SS     243.6 to 278.0 ps  241.5 to 273.4 ps
Clock skew, latency            33.6 ps, 254.6 ps  30.0 ps, 253.4 ps
Cells, utilization             69,416, 59.0%      69,204, 58.8%
SLVT share                     4.2%               2.6%
Power on the workload (TT)     81.6 mW            81.1 mW
=============================  =================  =================

The floorplan check's supply rule (pins on M7, no supply shape on M8 or M9)
fails on the third build's placed database::

    FAIL  supply grid   VDD pins on M9; VDD has a strap on M8, which the SoC's
                        grid uses; ... VSS has a strap on M9, which the SoC's
                        grid uses

and passes on the fourth, in CI from a clean checkout.

The RAM figures (RAM paths, power, drop) rest on the RAMs' typical-only
views and the limits' macro power, so they are estimates.

Second sign-off run
-------------------

With the bench fixed and the stale pending row removed (commit b7687e0),
``make signoff SIGNOFF_FLAGS=--record`` reused every flow stage and ran the
whole sign-off and the own checks:

::

    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  slack        42 of 42 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS glarus_cfr: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SCAN SHIFT PASS (final.odb)
    CLOCK TREE PASS (final.odb)
    CELL MIX PASS (final.odb)
    NETLIST LATENCY PASS (74 cycles on RTL, synthesized and layout netlists)
    RESET XCHECK PASS
    reset_paths: PASS, 6 asynchronous-reset flip-flops in glarus_cfr reach only synchronizers
    OWN CHECKS PASS (build/glarus_cfr/final.odb)

The run wrote ``runs/signoff.csv``. Not run on this build: the drop at the
SoC's own grid above M8, which the integration notes leave to the SoC, and
timing of the block inside the SoC from its hand-off views.

Rebuild from one commit
-----------------------

To show that the committed files alone give this result, ``make signoff``
then ran once more in a fresh clone of commit 9f4154f with an empty build
folder, without interruption. It rebuilt every stage from synthesis in 89
minutes on 8 threads, including sign-off and the own checks. The flow's
logs matched the fourth build (45 unloaded buffers removed, 1,519 hold
buffers after the tree, setup -0.3 ps and hold +14.9 ps after repair, no
route violation), and the run compared its figures with
``runs/signoff.csv``::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS glarus_cfr: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    OWN CHECKS PASS (build/glarus_cfr/final.odb)
