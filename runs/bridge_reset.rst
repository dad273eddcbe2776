.. ---------------------------------------------------------------------------
.. bridge_reset.rst    Register bridge across a clk_core reset, and its build
.. ---------------------------------------------------------------------------

Register bridge across a clk_core reset
=======================================

This record covers the change of the register bridge's handshake after a
clk_core reset (commit af79669), the testbench run that shows it, and the
layout run that took the changed RTL to sign-off.

Cause
-----

After its own reset the register file went from IDLE to DECODE on any high
synchronized request, and the bridge lowered its request only at its
cfg_ack edge. A clk_core reset that ended before the bridge's drop had
passed the core's synchronizer therefore showed the core a request that the
bridge had already acknowledged, and the core performed it again. An
acknowledged write then survived the reset, and an acknowledged read was
read again and reloaded the response word while the bridge sampled it. At
power-up the same path let the core perform what the bridge's request
flip-flop and bundle held before the clk_cfg reset cleared them.

Fix
---

In ``reg_file`` a flag, cleared by the core reset and set once the
synchronized request is seen low, qualifies the capture and the exit from
IDLE. In ``cfg_bridge`` the REQUEST state lowers the request while
CORE_IN_RESET is seen and raises it again once CORE_IN_RESET and the
synchronized response are both low, and the acknowledge needs the request
up. The change adds one clk_core flip-flop.

Testbench
---------

The ``reset_core`` run ends with an answer sweep (``+answer_sweep``): an
unmuting CTRL write, a THRESHOLD write and a THRESHOLD read, each with
rst_core_n falling at 12 points from the core's answer to the second clk_cfg
edge after it and held for 0.3, 0.7, 1.5, 3, 4.5 and 6 ns, 216 transfers in
all. Each checks the edge of cfg_ack, cfg_rdata, and the register read back
after BRIDGE_STATUS.CORE_IN_RESET has cleared. Two more cases raise a CTRL
write of 0x2 and let both pins fall 0.1 ns after the bridge raises its
request, then release them in the shortest documented order, each order
once. The bench may not reach inside the design, so the request is held up
by a real transfer where the power-up case has an unknown flip-flop.

The same bench was run on the RTL before and after the change, with the
error limit raised for the first run only, outside the repository.

====================================  ==================  ==================
Case                                  RTL of c93aa18      RTL of af79669
====================================  ==================  ==================
Acknowledged CTRL writes lost         27 of 60            60 of 60
Acknowledged THRESHOLD writes lost    27 of 60            61 of 61
Acknowledged reads, word before       42 of 61            59 of 59
Both resets, rst_core_n first         CTRL 0x00000002     CTRL 0x00000005
Both resets, rst_cfg_n first          CTRL 0x00000005     CTRL 0x00000005
Bench verdict                         BENCH FAIL          BENCH PASS
====================================  ==================  ==================

Two probes outside the repository, with internal flip-flops forced in an
Icarus run, checked what the bench cannot reach. With the bridge in a
power-up state that lowers and raises its request before the clk_cfg reset
reaches it (REQUEST, request high, the monitor's output high and its first
stage low, the reset synchronizer's stages low), the changed core still
performed the CTRL write of 0x2 in the bundle for first clk_cfg edges from
1.0 to 4.0 ns after start, when rst_core_n rose just after its third
clk_core edge. With rst_core_n held to the third clk_cfg edge it performed
nothing at any of the seven phases tried, and neither did the earlier RTL.
The integration notes now ask for that hold (section 4). With the state of
the reported power-up case (request high over the CTRL write, the monitor
low), the changed core performed nothing without it. The second probe gave
a test-mode rst_core_n pulse of 2.7 ns between two clk_cfg edges to a
register write in flight: the earlier RTL performed it again and
acknowledged it, and the changed RTL left it unanswered for 2 us, because
the bridge did not see the reset. The specification now asks, in test mode,
for rst_core_n to be low at a clk_cfg edge.

Other checks on the changed RTL
-------------------------------

``signoff run --only lock,design,bench,coverage,mutants`` passed the bench
(12 runs, 16 items) and coverage, and caught 25 of 30 mutants against the
bar of 26, with four proved equivalent where the earlier runs had three:
survivor 26 of release 1.1 is now proved. ``make gating-equivalence-long``
found every port equal over its 36 seeds (36,000,000 clk_core cycles, 250
s), seed 22 included, which differed on the earlier RTL. The four-state
reset check and the four-seed gating equivalence passed.

Layout run
----------

The changed RTL was laid out anew, because no routed database of release
1.1 was at hand for an ECO. ``make views`` ran in a fresh clone of commit
af79669 with an empty build folder, at 8 threads, in 64 minutes to the
hand-off views. The sign-off run on that build failed one check:

::

    FAIL  electrical   9 of 13 items passed, 95 s
            fail slew/func/SS: 27 pins over; worst u_predistorter/_36402_/A 0.3297 ns (at most 0.32), ...
            fail slew/func/FF: 29 pins over; worst u_predistorter/_36402_/A 0.3305 ns (at most 0.32), ...

All 27 pins are loads of one net, net4238, 71 loads and 56 fF driven by the
placement buffer place4239 (BUFx5) from 24 um away. The driver's own output
slew is 153 ps. The routed wire, 38 um of M2 and 47 um of M3 with 227 vias,
takes the far sinks to 330 ps, where the estimate of placement gave them
169 ps. Three fixes were tried in turn, each from the stage that it
changes:

=====================================  =================  =======================================
Fix                                    From stage         Result
=====================================  =================  =======================================
Driver swapped to SLVT after routing   finish             worst sink 317.3 ps at SS, 326.9 ps at
(``final_swaps.tcl``, 4abfd37)                            FF: electrical still fails at FF
Nets of more than 40 loads split by    global route       predistorter net passes; 37 SE pins of
the repair after global route                             the split scan-enable tree over, worst
(``grt_prepare.tcl``, aabe602)                            335.9 ps: electrical fails at SS
As above, scan-enable tree kept out    global route       electrical passes at every corner and
of the repair (ceb9970)                                   mode
=====================================  =================  =======================================

The repair after global route found 111 nets over the fanout limit and
inserted 163 buffers in 122 nets. The scan-enable tree, 101 nets followed
from the port through buffers and inverters, keeps the buffering of
placement, which met the limit in the first build. The flow's own final
report counts 68 nets still over its limit of 40 loads, the kept scan-enable
nets among them, and neither Liberty nor the sign-off constraints limit
fanout. The slew swap stays in ``final_swaps.tcl`` and found no violator on
the last build. The views of the last build are commit f5f2fce.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clone at commit f5f2fce, with
every stage kept, ended as follows.

::

    PASS  electrical   13 of 13 items passed, 121 s
    PASS  slack        42 of 42 items passed, 122 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  drc          3 of 3 items passed, 639 s
    OPEN  mutants      1 of 2 items passed, 701 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  faults       3 of 3 items passed, 110 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN glarus_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The proof of mutant 26, which the run of the function checks alone had
ended equivalent in 4.8 s, stopped undecided in this run, which shared the
machine with ``make check-views`` and ``make power-windows``, so 24 of 30
were counted where that run counted 25.

The project's own checks then ran on the same database. Scan shift,
netlist latency (74 cycles on RTL, synthesized and layout netlists), the
four-state reset run, the reset paths, the Vt mix (SLVT 0.2% of 44,326
cells) and the gating equivalence passed. Two failed:

::

    clock_tree: SS FAIL 2 of 9 clk_core RAM clock pins outside the flip-flops' 229.7 to 294.0 ps: g_gain[1].u_gain_ram.u_macro/clk 298.3 ps, g_pulse[2].u_pulse_ram.u_macro/clk 295.5 ps
    gating_share: FAIL 1 ungated flip-flops outside the listed banks, first u_reg_file.request_armed$_SDFFE_PP0N_

The gating share listed the register file's control flip-flops by name, and
the new request flag was not among them. It joined that bank (commit
42cdb06), and the check then passed on the synthesized and layout netlists
(4,066 of 4,321 flip-flops behind 37 gates). The clock check stays failed:
at SS two RAM clock pins come 4.3 and 1.5 ps after the latest flip-flop,
while TT and FF pass. The clock tree was built by the unchanged scripts on
the new netlist, its cause was not traced, and the miss stands in
``signoff/pending``.

``make check-views`` ended ``VIEW CHECK PASS`` on the views of this build,
and ``make power-windows`` gave 71.79 mW on the workload's traffic window
and 46.26 mW on its idle window at TT, with the limits' 16.5 mW for the RAMs
added. ``scripts/selector_loop.tcl`` on the sign-off SS extraction gave the
selector loop +183.2 ps, all LVT, from ``held_magnitude[23]`` to
``held_coefficient_q[10]``. The loop now passes ``fanout5983``, a BUFx2 that
the fanout repair put on the selector's select net with 286 ps of slew,
which costs it about 106 ps against release 1.1.

The GDS and SPEF files stay build products. ``make handoff`` identified
them as follows, each checksum the SHA-256 with the dates left out. The
three SPEF files are equal.

========================  ============  =================================================================
File                      Bytes         SHA-256 without dates
========================  ============  =================================================================
``glarus_cfr.gds``        71,740,210    c53abba242463d45d60738a4beb07bc4b9e8679e1a3dc014dbb86f8e276add3b
``glarus_cfr_max.spef``   68,663,368    d6bf775da825fe72761c3372b6a5459cbc3be2d5520da336f0d62bdf02e5b83a
``glarus_cfr_nom.spef``   68,663,368    d6bf775da825fe72761c3372b6a5459cbc3be2d5520da336f0d62bdf02e5b83a
``glarus_cfr_min.spef``   68,663,368    d6bf775da825fe72761c3372b6a5459cbc3be2d5520da336f0d62bdf02e5b83a
========================  ============  =================================================================

Before and after
----------------

The figures of release 1.1 and of this build are compared in the following
table, each from its own sign-off run, own checks and power windows.

=====================================  =====================  =====================
Figure                                 Release 1.1            Build of ceb9970
=====================================  =====================  =====================
Synthesized cells                      43,931                 43,876
Placed cells                           44,171                 44,326
Cell area, placed                      6,238 um2              6,255 um2
Utilization, routed                    45.8%                  45.9%
Flip-flops                             4,320                  4,321
Setup slack, func at SS                +26.3 ps               +14.4 ps
Hold slack, func at FF, TT, SS         +13.1, +22.5, +37.7    +13.2, +22.4, +36.8
Flip-flop clock arrival, SS            235.7 to 300.0 ps      229.7 to 294.0 ps
RAM clock arrival, SS                  242.4 to 261.1 ps      249.4 to 298.3 ps
Wire length                            223,171 um             223,546 um
Power, traffic (sign-off)              71.9 mW                72.1 mW
Power, traffic and idle (windows)      71.56, 46.23 mW        71.79, 46.26 mW
Static drop VDD, VSS                   1.59%, 1.93%           1.59%, 1.92%
SLVT share                             0.2%                   0.2%
Selector loop slack, SS                +289.2 ps              +183.2 ps
Mutants caught                         24 of 30 (open)        24 of 30 (open)
=====================================  =====================  =====================

The power figures are estimates, because the RAMs have typical-only views.

Not run or not met
------------------

* The block is not signed off: the mutants check is open.
* The own clock check fails at SS on two RAM clock pins, not traced.
* The power-up case with unknown flip-flops in the bridge is tested only by
  the probe outside the repository; the bench reaches it through a real
  transfer, and the four-state reset check holds both pins for nine clk_cfg
  edges and does not meet it.
* The handshake change has not been reviewed independently.
* ``signoff run --release`` was not run on this build, and the build was
  not repeated from a fresh clone at its last commit: its placement and
  clock tree come from the clone of af79669, and only global route onward
  ran with the later flow scripts.
* Hold buffers were not counted by class on this build.
