.. ---------------------------------------------------------------------------
.. release_checks.rst    Release checks of releases 1.0 and 1.1
.. ---------------------------------------------------------------------------

Release Checks
==============

Three checks behind the Glarus-CFR Release 1.0 note had been run once by
hand and were not in the repository: the enumeration that shows mutant 22
changes no result, the long comparison of the gated RTL with its gates held
open, and the record comparison of two GDS files. Each is now a script, and
each was run here on release 1.0 (commit 5ee1b4f) and seen to fail on a bad
input. The GDS comparison script also gives the sizes and dateless checksums
of the GDS and SPEF views. The record then covers the new scan chain
description and the committed views, both tried on release 1.0's database.
The builds read are the release run's (Release 1.0 run from a fresh clone)
and the fifth routed build (commit 1a8bc15).

Mutant 22
---------

The sign-off draw's mutant 22 forces bit 17 of ``value + offset`` to 1 in
the compare ``rounded > 20'sd32767`` of ``round_saturate`` in the
predistorter, which is bit 3 of the 20-bit rounded sum. The result of
``round_saturate`` depends on the value only through the rounded sum, so
``scripts/saturate_enumeration.py`` takes the function from the RTL, makes
the mutant copy, and compares the two in Icarus for every one of the 2^20
rounded sums (value = rounded x 2^14).

::

    $ scripts/saturate_enumeration.py --rtl <5ee1b4f>/rtl/predistorter.sv
    saturate_enumeration: predistorter.sv, bit 17 of value + offset (rounded bit 3) forced to 1 in 'rounded > 20'sd32767'
    saturate_enumeration: ENUMERATION sums 1048576 saturated_high 491520 saturated_low 491520 differences 0
    SATURATE ENUMERATION PASS (bit 17: all 1048576 rounded sums give the same result)

Setting bit 3 raises a value by at most 8, and no value from 32760 to 32767
has bit 3 clear, so no value crosses 32767. The check fails when the forced
bit can move a value across the bound, for example bit 29 (rounded bit 15),
and it refuses a bit outside the rounded sum.

::

    $ scripts/saturate_enumeration.py --bit 29 --rtl <5ee1b4f>/rtl/predistorter.sv
    saturate_enumeration: DIFFERENCE rounded 0 result 0000 mutant 7fff
    saturate_enumeration: ENUMERATION sums 1048576 saturated_high 491520 saturated_low 491520 differences 32767
    saturate_enumeration: the mutant's result differs for 32767 of 1048576 sums
    SATURATE ENUMERATION FAIL                                   (exit 1)

    $ scripts/saturate_enumeration.py --bit 13 ...
    saturate_enumeration: bit 13 is not one of the rounded bits 14 to 33
    SATURATE ENUMERATION FAIL                                   (exit 1)

``make saturate-enumeration`` runs it on the checkout's RTL. It took 14 s.

Gating equivalence over 36 million cycles
-----------------------------------------

The earlier claim, made when the clock gates were added, was that the ports
of the gated RTL equal those of the ungated RTL of commit 4fe9951 over 36
million cycles of a side-by-side random simulation. How those cycles were
split into seeds was not recorded. The committed check compares the gated
RTL with the same RTL whose gates are held open, all but the load-enable
gates, and runs 4 seeds of a million clk_core cycles. It was run here in a
worktree of commit 5ee1b4f with the claim's total, 36 seeds of a million
cycles, on 2 threads. ``make gating-equivalence-long`` runs the same.

::

    $ GATING_SEEDS="1 2 ... 36" GATING_CYCLES=1000000 scripts/gating_equivalence.sh
    gating_equivalence: built in 70 s
    gating_equivalence: seed 1: 1000000 clk_core and 222249 clk_cfg cycles equal, 155732 nonzero outputs, 2937 table writes, 35 clk_core and 44 clk_cfg resets, 30 of 37 gates held open (11 s)
    ...
    gating_equivalence: seed 21: 1000000 clk_core and 222249 clk_cfg cycles equal, 121005 nonzero outputs, 2871 table writes, 40 clk_core and 46 clk_cfg resets, 30 of 37 gates held open (7 s)
    first mismatch on clk_core (cycle, m_axis_tvalid, m_axis_tdata, scan_out)
      gated: 977747 1 61588000 0000
      open:  977747 1 f78f8000 0000
    gating_equivalence: seed 22: port traces differ
    GATING EQUIVALENCE FAIL                                     (exit 1)

The script stops at the first failing seed, so seeds 23 to 36 were run
after it in a second call.

::

    $ GATING_SEEDS="23 24 ... 36" GATING_CYCLES=1000000 scripts/gating_equivalence.sh
    gating_equivalence: seed 36: 1000000 clk_core and 222249 clk_cfg cycles equal, 118214 nonzero outputs, 2783 table writes, 47 clk_core and 46 clk_cfg resets, 30 of 37 gates held open (8 s)
    GATING EQUIVALENCE PASS (14000000 clk_core cycles over seeds 23 24 25 26 27 28 29 30 31 32 33 34 35 36, 197 s)

Seed 22 differs in five output samples between cycles 977,747 and 978,408,
all in the predistorter's result, because word 0x86 of the second gain
table holds another value in the two builds. That word was written at cycle
975,028 in the open build only. A clk_cfg reset and a clk_core reset had met
a table write in flight (address 0x039d). After the core's reset ended, the
core saw the bridge's request still high and performed the transfer again,
which the specification allows. The gated build wrote 0x039d with its own
data a second time, but the open build wrote the random fields that the
testbench presents between transfers (address 0x1386, data 0xa25445b3),
because the reference holds the bridge's hold gate (``u_cfg_bridge.u_hold_gate``)
open. That gate is the only load enable of the request bundle, so held open
it lets the bundle follow the pins under a live request. The gated RTL
behaves as specified here, and the reference does not.

A copy of the open-gate model that also keeps ``u_hold_gate`` was built
outside the repository and run on seed 22 against the same gated build. Its
traces are equal on both clocks over the whole million cycles (8 gates kept,
29 held open). The committed reference was not changed.

The results are given in the following table.

=================================  ===========  ============================
Seeds                              Cycles       Result
=================================  ===========  ============================
1 to 21                            21,000,000   equal
22, committed reference            1,000,000    differs from cycle 977,747
22, hold gate kept                 1,000,000    equal
23 to 36                           14,000,000   equal
=================================  ===========  ============================

The check had been seen to fail on a bad input before, on its fault
``product_gate_flush``, which every sign-off run plants (Release 1.0 run
from a fresh clone).

GDS and SPEF checksums
----------------------

``scripts/view_digest.py`` prints each file's size and a SHA-256 checksum in
which the library and structure dates of a GDS (the BGNLIB and BGNSTR
records) and the ``*DATE`` line of a SPEF are left out. It walks every GDS
record and fails on a record that runs past the end of the file, on a file
without ENDLIB, and on a SPEF whose ``*D_NET`` sections and ``*END`` lines
do not pair up or whose last line is not ``*END``. ``make handoff`` runs it
on the build's views. On the release run's views:

::

    $ scripts/view_digest.py glarus_cfr.gds glarus_cfr_max.spef glarus_cfr_nom.spef glarus_cfr_min.spef
    view_digest: glarus_cfr.gds           100476812 bytes   9132440 records  sha256 ebf4d1dc4cc949cce0db6bdaf01d2af48f1732a565baf78899bfcf71f7a0a930  (dates of the library and 203 structures left out)
    view_digest: glarus_cfr_max.spef       97581764 bytes        68273 nets  sha256 2767474581e8e0f49a07476ae7cfe9ec181d6d5530c3ca4b1f1eb0fd441f8a25  (*DATE line left out)
    view_digest: glarus_cfr_nom.spef       97581764 bytes        68273 nets  sha256 2767474581e8e0f49a07476ae7cfe9ec181d6d5530c3ca4b1f1eb0fd441f8a25  (*DATE line left out)
    view_digest: glarus_cfr_min.spef       97581764 bytes        68273 nets  sha256 2767474581e8e0f49a07476ae7cfe9ec181d6d5530c3ca4b1f1eb0fd441f8a25  (*DATE line left out)
    VIEW DIGEST PASS (4 files)

The fifth routed build's GDS and SS SPEF give the same two checksums,
although the plain SHA-256 of each file differs between the builds (GDS
3877c8ff... and 846de4d8..., SPEF 80048aa6... and 7d1f3a49...). On copies cut
at 50,000,000 bytes, and on a missing file, it fails:

::

    $ scripts/view_digest.py bad/truncated.gds bad/truncated.spef bad/missing.gds
    view_digest: FAIL truncated.gds: record 4956359 at byte 49999950 needs 54 bytes, 50 remain (truncated)
    view_digest: FAIL truncated.spef: 38429 *D_NET sections and 38428 *END lines (truncated)
    view_digest: FAIL build/release_checks/bad/missing.gds not found
    VIEW DIGEST FAIL (3 of 3 files)                             (exit 1)

GDS record comparison
---------------------

``scripts/view_digest.py --compare`` walks two GDS files record by record
and compares each record whole, except the dates of BGNLIB and BGNSTR,
whose headers alone are compared. It compared the final GDS of the release
run with that of the fifth routed build in 35 s.

::

    $ scripts/view_digest.py --compare <release run>/final.gds <fifth build>/final.gds
    gds_compare: <release run>/final.gds and <fifth build>/final.gds: 9132440 records, each equal with the dates left out
    GDS COMPARE PASS

It failed on a copy of the release GDS with one bit flipped in the first XY
record after byte 50,000,000, and on the truncated copy.

::

    $ scripts/view_digest.py --compare final.gds bad/moved_point.gds
    gds_compare: record 4956366 differs: type 0x10 of 20 bytes at byte 50000038 of final.gds, type 0x10 of 20 bytes at byte 50000038 of moved_point.gds
    GDS COMPARE FAIL                                            (exit 1)

    $ scripts/view_digest.py --compare final.gds bad/truncated.gds
    gds_compare: truncated.gds: record 4956359 at byte 49999950 needs 54 bytes, 50 remain (truncated)
    GDS COMPARE FAIL                                            (exit 1)

Scan chain description
----------------------

``scripts/write_scan_chains.tcl``, which ``make views`` now runs, wrote
``glarus_cfr_scan.txt`` from the release run's final database in 3 s.

::

    write_scan_chains: chain  0  clk_core rise  333 cells   333 inversions to scan_out
    write_scan_chains: chain  2  clk_core rise  334 cells   334 inversions to scan_out
    write_scan_chains: chain 15  clk_cfg  rise  140 cells   140 inversions to scan_out
    write_scan_chains: glarus_cfr_scan.txt, 5141 cells on 16 chains

The lengths and polarities equal those that the own check ``scan-shift``
traced on the same database, and whose shift simulation passed. A separate
trace of the netlist view, from each ``scan_out[k]`` back through QN, SI
and buffers, gave the same flip-flops in the same order on all 16 chains.
On a copy of the database with one flip-flop's SI pin disconnected, the
script wrote no file and failed:

::

    write_scan_chains: FAIL chain 3: nothing drives SI of u_crest_factor_reducer/u_peak_detector/magnitude_3\[6\]$_DFF_P_
    Error: write_scan_chains.tcl, 174 write_scan_chains: 1 problems, no description written      (exit 1)

Committed views
---------------

The view sessions of ``make views`` were run on the release run's final
database with this commit's scripts, at 3 threads (22 minutes), and
``make handoff`` copied the release run's own views into ``views/``. The
nine views of the two sets are equal byte for byte, and the sign-off run's
``rebuilt`` check passed on them. It failed with one committed file changed
at a time.

::

    $ signoff run signoff/glarus_cfr.toml --only rebuilt -j 2 --out build/so_rebuilt_fresh -v
    PASS  rebuilt      9 of 9 items passed, 0 s

    (chain 3, positions 100 and 101 swapped in views/glarus_cfr_scan.txt)
    FAIL  rebuilt      8 of 9 items passed, 1 s
            fail views/glarus_cfr_scan.txt: differs from build/glarus_cfr/views/glarus_cfr_scan.txt

    (one hold value of views/glarus_cfr_ss.lib raised by 10%, views/glarus_cfr_tt.lib removed)
    FAIL  rebuilt      3 of 5 items passed, 0 s
            fail views/glarus_cfr_ss.lib: 1 entries differ from build/glarus_cfr/views/glarus_cfr_ss.lib: glarus_cfr/bus/cfg_addr[11]/timing/fall_constraint/values (32.64236 against 29.67487)
            error run: rebuilt.committed: there is no file views/glarus_cfr_tt.lib

The LEF and Liberty views did not say that they are generated, so
``write_views.tcl`` now puts a comment naming itself at the head of the LEF
and into the Liberty ``comment`` attribute. The view sessions were run again
with that change (22 minutes). The new views differ from the release's in
those lines alone, ``make check-views`` passed on them with the figures of
the Glarus-CFR Integration Notes, section 6, and the ``rebuilt`` check
passed with them committed. Against the release's own views it fails on the
LEF alone, since the check compares Liberty figures and not the comment.

::

    $ python3 scripts/check_views.py <new views> <work> lef models
    check_views: lef PASS
    check_views: func SS clock_to_out_min   6 ports  model   222.56 to   399.29  netlist   214.07 to   389.13  difference  +7.66 to +13.41 ps
    check_views: shift SS clock_to_out_min  16 ports  model   223.95 to   490.01  netlist   216.74 to   476.38  difference  +7.21 to +17.14 ps
    VIEW CHECK PASS

    (release 1.0 views committed, new views built)
    FAIL  rebuilt      8 of 9 items passed, 0 s
            fail views/glarus_cfr.lef: differs from build/glarus_cfr/views/glarus_cfr.lef

The release 1.0 views are not committed. The release that follows fills
``views/`` with ``make handoff`` from its own build.

Release 1.1
-----------

The enumeration and the long gating comparison were run again in the clone
of the release 1.1 build (commit c4b3b13, whose RTL is that of release
1.1), by ``make saturate-enumeration`` and ``make gating-equivalence-long``
at low priority beside the build. The sign-off draw of this RTL has the
same change of ``round_saturate`` as its mutant 26, bit 17 of
``value + offset`` forced to 1.

::

    saturate_enumeration: ENUMERATION sums 1048576 saturated_high 491520 saturated_low 491520 differences 0
    SATURATE ENUMERATION PASS (bit 17: all 1048576 rounded sums give the same result)

    gating_equivalence: built in 48 s
    gating_equivalence: seed 1: 1000000 clk_core and 222249 clk_cfg cycles equal, 155732 nonzero outputs, 2937 table writes, 35 clk_core and 44 clk_cfg resets, 30 of 37 gates held open (9 s)
    ...
    first mismatch on clk_core (cycle, m_axis_tvalid, m_axis_tdata, scan_out)
      gated: 977747 1 61588000 0000
      open:  977747 1 f78f8000 0000
    gating_equivalence: seed 22: port traces differ
    GATING EQUIVALENCE FAIL

The script stops at the first seed that differs, so seeds 23 to 36 were run
by the same script with ``GATING_SEEDS`` set to them::

    GATING EQUIVALENCE PASS (14000000 clk_core cycles over seeds 23 24 25 26 27 28 29 30 31 32 33 34 35 36, 195 s)

The result is release 1.0's: 35 of 36 seeds equal, and seed 22 differs at
the same cycle with the same words, because of the committed reference's
open hold gate. The run with that gate kept was not repeated on this RTL.
The GDS and SPEF checksums of release 1.1 are in its build record (Release
1.1 build), and the GDS record comparison is in its release run record.

Not run or not met
------------------

* The gating comparison is not the claim's: the claim compared the gated RTL
  with the ungated RTL of commit 4fe9951, and this run compares it with its
  own gates held open. The committed reference holds the bridge's hold gate
  open, which is a load enable, so the committed check can fail on a seed
  whose resets meet a transfer in the same way. 35 of the 36 seeds pass with
  it, and seed 22 passes only with the gate kept in a copy of the reference
  outside the repository.
* ``make views`` itself was not run, because the flow stages that it
  depends on were not built in this checkout. Its sessions were run by
  hand with the same settings and 3 threads instead of 4.
* Until ``views/`` holds the views of the build being signed off, the
  ``rebuilt`` check of ``make signoff`` fails.
* ``check-views`` was run on the new views for the LEF and the timing models
  only. The GDS and SDC views are unchanged.
* The SPEF check does not detect a file cut exactly between two ``*D_NET``
  sections.
* The enumeration covers ``round_saturate`` alone. That the sign-off
  mutant is this change is read from the mutant's description in the
  sign-off run (bit 3 of the 20-bit operand of the compare).
