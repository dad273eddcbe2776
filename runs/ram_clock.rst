.. ---------------------------------------------------------------------------
.. ram_clock.rst    RAM clock delay target, and two fresh-clone builds
.. ---------------------------------------------------------------------------

RAM clock delay target
======================

This record covers two builds, each by ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder. The
first, at commit c8fea0c, repeated the build of commit ceb9970 with the
same flow inputs. The second, at commit e3dbe1a, changed the delay target
of the RAM clocks and cleared the own clock check.

Repeat of the ceb9970 build
---------------------------

Commit c8fea0c changes no input of the build against ceb9970. The fresh
build gave the same GDS and SPEF, with the dates left out, as the build of
ceb9970 (GDS c53abba2..., SPEF d6bf775d...), the same sign-off figures
(setup +14.4 ps, hold +13.2 ps, 72.103 mW), ``SIGNOFF OPEN`` with 29
checks passed and the mutants open, and the same own-check miss:

::

    clock_tree: SS FAIL 2 of 9 clk_core RAM clock pins outside the flip-flops' 229.7 to 294.0 ps: g_gain[1].u_gain_ram.u_macro/clk 298.3 ps, g_pulse[2].u_pulse_ram.u_macro/clk 295.5 ps
    OWN CHECKS FAIL: clock-tree (build/glarus_cfr/final.odb)

The build took 127 minutes to the views, beside the second build for most
of that time.

Cause
-----

``cts_repair.tcl`` puts BUFx12 delay buffers ahead of each RAM's clock
buffer, one at a time, while the RAM is clocked more than 12 ps before the
mean clock arrival of the registers that drive its inputs. Those registers
are among the latest clk_core flip-flops. On the clock tree database of the
repeat build, read at SS with placement estimates, the 50 registers that
drive each gain RAM had a mean of 313.1 ps and included the latest
flip-flop at 323.8 ps. The rule put GAIN1's RAM at 321.2 ps and PULSE2's
at 317.9 ps, 2.6 and 5.9 ps before the latest flip-flop. After routing,
these two RAMs moved 6.9 and 7.4 ps later against the latest flip-flop and
ended 4.3 and 1.5 ps after it. The other RAMs moved between 11 ps earlier
and 2 ps later. Where the drift comes from on each clock path was not
traced.

Fix
---

The delay target of each RAM is now the lower of its registers' mean and
the latest clk_core flip-flop's arrival less one buffer's delay (24 ps at
SS), both read in the same estimate in each round. A RAM then ends at
least half a buffer, about 12 ps, before the latest flip-flop at the clock
tree stage, which covers the drift seen after routing. An earlier RAM clock
costs the paths into the RAMs setup margin and gives the paths out of them
more. Read at SS with OCV on the sign-off extraction of each build, the
paths into the RAMs keep more than 330 ps of setup slack, and the worst
path out of a RAM (GAIN1 to ``g_tap[1].gain_sum[15]``) went from +18.1 to
+29.4 ps.

The clock tree stage of the new build ended with these lines for the
first round, and put 13 delay buffers where the repeat build put 17:

::

    cts_repair: g_gain\[1\].u_gain_ram.u_macro clocked at 264.8 ps, its registers at 330.6 ps (mean), latest flip-flop 342.0 ps
    cts_repair: g_pulse\[2\].u_pulse_ram.u_macro clocked at 191.0 ps, its registers at 331.6 ps (mean), latest flip-flop 342.0 ps
    cts_repair: 13 delay buffers ahead of the RAM buffers

Build of e3dbe1a
----------------

The build ran ``make views`` (125 minutes, beside the repeat build), then
``make handoff`` and ``make signoff SIGNOFF_FLAGS=--record``:

::

    SIGNOFF OPEN glarus_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record
    CLOCK TREE PASS (final.odb)

The mutants check caught 24 of 30 with the same six survivors as before,
and the proof of mutant 26 again stopped undecided beside the own checks.
Every own check passed. At SS the RAM clock pins now lie between 250.7 and
283.9 ps, inside the flip-flops' 231.6 to 297.2 ps, and each is 1 to 22 ps
before its registers' mean.

``make check-views`` ended ``VIEW CHECK PASS`` on the views of this build,
and ``make power-windows`` gave 71.75 mW on the workload's traffic window and
46.24 mW on its idle window at TT, with the limits' 16.5 mW for the RAMs
added. ``scripts/selector_loop.tcl`` on the sign-off SS extraction gave the
selector loop +184.6 ps, all LVT.

The views were committed (d4bf743). The GDS and SPEF stay build products,
identified by ``make handoff`` as follows, each checksum the SHA-256 with
the dates left out. The three SPEF files are equal.

========================  ============  =================================================================
File                      Bytes         SHA-256 without dates
========================  ============  =================================================================
``glarus_cfr.gds``        71,776,148    34727f978c8c0dd73401c0f955dc0ac6ab99801882fd70997a2d109a39cb4923
``glarus_cfr_max.spef``   68,665,555    3d90f8beda3741f6927b46b07abb8cc30fdb462550f3e7717519c5693a80a8fc
========================  ============  =================================================================

Release run
-----------

``signoff run --release`` on the same database failed on the mutants, as
expected, and on one of the nine planted faults:

::

    ERROR faults       8 of 9 items passed, 532 s
            error scan_enable_cut: the fault's build failed, which is no catch [...]: [ERROR ODB-0372] Attempt to disconnect iterm u_crest_factor_reducer/u_peak_selector/age\[0\]$_SDFFE_PP0P_/SE of dont_touch net net4726
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL glarus_cfr (not signed off): 29 passed; failed: mutants, faults; not applicable: frozen, antenna, levels

The fault's script cuts the SE pin of one peak selector flip-flop in the
routed database. Since the build of ceb9970 the flow keeps the scan-enable
tree ``dont_touch``, and odb refuses to disconnect a pin of such a net. The
script now clears the net's flag first (commit 5c6dd9d). On a copy of this
build's database it plants the fault, and ``make scan-shift`` then ends
``SCAN SHIFT FAIL (shift)``. The release run was repeated with the mended
script on the same database:

::

    PASS  faults       9 of 9 items passed, 734 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL glarus_cfr (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

Before and after
----------------

The two builds are compared in the following table, each from its own
sign-off run and own checks. Clock arrivals are from ``make clock-tree``,
without derates.

=====================================  =====================  =====================
Figure                                 Build of c8fea0c       Build of e3dbe1a
=====================================  =====================  =====================
RAM delay buffers                      17                     13
Flip-flop clock arrival, SS            229.7 to 294.0 ps      231.6 to 297.2 ps
RAM clock arrival, SS                  249.4 to 298.3 ps      250.7 to 283.9 ps
RAM clock arrival, TT                  184.6 to 219.5 ps      185.4 to 211.2 ps
RAM clock arrival, FF                  147.5 to 176.4 ps      148.1 to 169.7 ps
Own clock check                        fails at SS            passes
Setup slack, func at SS                +14.4 ps               +13.9 ps
Hold slack, func at FF, TT, SS         +13.2, +22.4, +36.8    +13.7, +22.4, +36.5
Cells, final                           44,326                 44,278
Cell area                              6,255 um2              6,251 um2
Wire length                            223,546 um             223,150 um
Power, traffic (sign-off)              72.1 mW                72.1 mW
Static drop VDD, VSS                   1.59%, 1.92%           1.59%, 1.92%
Selector loop slack, SS                +183.2 ps              +184.6 ps
Mutants caught                         24 of 30 (open)        24 of 30 (open)
=====================================  =====================  =====================

The power and RAM path figures are estimates, because the RAMs have
typical-only views.

Not run or not met
------------------

* The block is not signed off: the mutants check is open.
* The 7 ps drift of a RAM clock from the clock tree stage to the routed
  extraction was measured on this one build pair, and the margin of half a
  buffer rests on it.
