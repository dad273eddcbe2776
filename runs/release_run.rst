.. ---------------------------------------------------------------------------
.. release_run.rst    Release 1.0 run from a fresh clone
.. ---------------------------------------------------------------------------

Release 1.0 run from a fresh clone
==================================

The release run rebuilt release 1.0 (commit 5ee1b4f, tagged ``v1.0``) by
``make signoff`` in a fresh clone with an empty build folder, at 8 threads.
It took 168 minutes. Nothing was reused from an earlier build.

Verdict
-------

The sign-off command ended as follows.

::

    OPEN  mutants      1 of 2 items passed, 1182 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  faults       3 of 3 items passed, 142 s
            note: 6 faults are planted only at a release
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN glarus_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels

The project's own checks then ended with ``OWN CHECKS PASS
(build/glarus_cfr/final.odb)``: scan shift through all 16 chains, the clock
tree at SS, TT and FF, the Vt mix, the latency of 74 cycles on RTL,
synthesized and layout netlists, the four-state reset run, the reset paths,
the gating share and the gating equivalence.

The record check compares the run's main figures with ``runs/signoff.csv``
and passed on all 22. Every stage's database equals that of the fifth routed
build: the OpenROAD logs give the same checksum for the placed, clock-tree
and routed databases (``3_5_place_dp`` 972f82f9, ``4_1_cts`` 208e278b,
``5_2_route`` dac6a800). The fifth build ran its stages up to placement at
commit 0ee2f08 and the rest at 1a8bc15, so this run also shows that the
split build equals one made end to end.

Mutants again
-------------

The mutants check was run again here, as the sign-off command's proof of
the enable mutants was a ``tool:`` item. The draw and the result are those
of the fifth build: survivors 7, 11, 18, 21, 22, 29 and 95 (95 in the
control draw). The proof of every one of them ended at the 20 s CPU limit
that the command gives each proof, with nothing written to its log. The row
in ``signoff/pending`` stands.

Release bars
------------

``signoff run signoff/glarus_cfr.toml --release`` was then run on the same
build, with its own output folder. It took 39 minutes.

::

    FAIL  mutants      1 of 2 items passed, 1228 s
    PASS  faults       9 of 9 items passed, 1077 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL glarus_cfr (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

At a release the pending list counts for nothing, so the mutants item fails
the run. The six faults marked ``release = true`` ran in this configuration
for the first time, and each made its own check fail as intended, in copies
of the project that lacked 145 built files over 1 MB (the command's note).

Views
-----

``make views`` (17 minutes) and ``make check-views`` (12 minutes) ran beside
the release bars and ended with ``VIEW CHECK PASS``: LEF, GDS, both SDC
files and the five timing models. The LEF, netlist, SDC and Liberty views
are byte for byte those of the fifth routed build. The SPEF files differ in
their date line alone, and the GDS in its library and structure dates alone
(its 9,132,440 records compared with the dates left out).

Figures
-------

The main figures of the run are given in the following table. Each equals
the fifth routed build's.

=============================  ==============
Figure                         Release run
=============================  ==============
Setup slack, func at SS        +10.1 ps
Hold slack, func at FF         +5.9 ps
Synthesized cells              63,213
Placed cells                   68,369
Utilization                    58.9%
SLVT share                     3.3%
Static IR drop, VDD and VSS    1.60%, 1.96%
Power at TT                    81.68 mW
Wire length                    298,817 um
Latency                        74 cycles
=============================  ==============

Not run or not met
------------------

* The run is not signed off: the mutants check is open, and the release
  bars fail on it.
* The GDS was compared record by record by a short script run once by hand,
  which is not in the repository.
* The CI run at low priority beside this run's detailed routing took 30.8
  minutes. Synthesis and placement in this run took 27 minutes of it.
