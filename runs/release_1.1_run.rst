.. ---------------------------------------------------------------------------
.. release_1.1_run.rst    Release 1.1 run from a fresh clone
.. ---------------------------------------------------------------------------

Release 1.1 run from a fresh clone
==================================

The release run rebuilt release 1.1 (commit 66fa858) by ``make signoff`` in
a fresh clone with an empty build folder, at 8 threads. It took 189
minutes, from synthesis to the end of the project's own checks, and shared
the machine with a CI run at the lowest priority during its placement and
the first half of its detailed routing. Nothing was reused from an earlier
build.

Verdict
-------

The sign-off command ended as follows.

::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  slack        42 of 42 items passed, 257 s
    PASS  gatesim      24 of 24 items passed, 921 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1158 s
    OPEN  mutants      1 of 2 items passed, 1254 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  faults       3 of 3 items passed, 192 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN glarus_cfr (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, levels

The project's own checks then ended with ``OWN CHECKS PASS
(build/glarus_cfr/final.odb)``: scan shift through all 16 chains, the clock
tree at SS, TT and FF, the Vt mix, the latency of 74 cycles on RTL,
synthesized and layout netlists, the four-state reset run, the reset paths,
the gating share and the gating equivalence.

The ``rebuilt`` check found the nine committed views, written by the release
1.1 build, equal to the views that this run wrote, and the record check
found the 22 main figures equal to ``runs/signoff.csv``. The mutants draw,
its survivors and the proofs that stop at the command's time limit are
those of the release build.

Databases
---------

The stages of the release run and of the release 1.1 build are compared in
the following table by the checksum that the flow prints for each stage's
database (the first 20 digits of its SHA-1).

==============  ====================  ====================
Stage           Release 1.1 build     Release run
==============  ====================  ====================
1_synth         802ca770206857b9cce0  802ca770206857b9cce0
2_1_floorplan   a923f3f07bb86e721e09  a923f3f07bb86e721e09
3_5_place_dp    9a64ea4c7efb715449e1  9a64ea4c7efb715449e1
4_1_cts         d5a4140d686a7f9256c6  d5a4140d686a7f9256c6
5_1_grt         ad807af51232f62b6c0f  921cd105d1356a37045b
5_2_route       eb6dd53c240f6e3ae024  52e342d9844a1ab5834b
==============  ====================  ====================

The databases are equal up to the tree stage. From global route on they
differ by 8 bytes in size, while everything read from them is equal: the
global-route DEF and every net's route guides, written from the two
databases in an OpenROAD session run once outside the repository, are the
same, the two logs differ in nothing but times and
checksums, and the final netlists are byte for byte the same. The hand-off
views show the same. The nine committed views equal this run's byte for
byte, and ``scripts/view_digest.py`` gives this run's GDS and SPEF files
the sizes and dateless checksums of the release build:

::

    view_digest: glarus_cfr.gds            71624436 bytes   6654524 records  sha256 c788c54cdaf65dee02d75e16cceb3ad537e8b4c2a69135aadf1e33f5d0b370ba  (dates of the library and 139 structures left out)
    view_digest: glarus_cfr_max.spef       68817430 bytes        44562 nets  sha256 9388d2d2bbf5455288c440ff349bc5c7cd64bfec2757c79e304b369b07a276b9  (*DATE line left out)
    VIEW DIGEST PASS (4 files)

So the GDS equals the release build's record by record with the dates left
out. Which bytes of the global-route database differ was not traced.

Not run or not met
------------------

* The run is not signed off: the mutants check is open, and the release
  bars, which were run on the release 1.1 build and not here, fail on it
  (Release 1.1 build run record).
* ``make check-views`` and ``make power-windows`` were not run on this
  build, whose views equal the release build's.
