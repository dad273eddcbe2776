.. ---------------------------------------------------------------------------
.. release_1.1_build.rst    Release 1.1 build from a clean clone
.. ---------------------------------------------------------------------------

Release 1.1 build
=================

The release 1.1 build is the first layout made from the RTL with the
compressors written for Icarus (commit 703f240), with the multiplier forms
of the Multiplier Study run record and the clock tree of the RAM Clocks,
Dummy Loads and Hold at FF run record, in the frozen outline at 889 ps. It
was made by ``make views`` in a fresh clone of commit c4b3b13 with an empty
build folder, at 8 threads, from synthesis to the hand-off views in 138
minutes. ``make handoff`` then copied the committed views into ``views/``
(commit 26a90e2), the clone was moved to that commit, and
``make signoff SIGNOFF_FLAGS=--record`` ran there. Every stage kept its
database, because the commits between change no stage input, and the views
were not written again. The record of the sign-off run is commit 66fa858,
which is release 1.1.

.. image:: routed.png

Sign-off
--------

The sign-off command ended as follows.

::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  slack        42 of 42 items passed, 250 s
    PASS  gatesim      24 of 24 items passed, 967 s
    PASS  ir           2 of 2 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 1215 s
    OPEN  mutants      1 of 2 items passed, 1325 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  faults       3 of 3 items passed, 214 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN glarus_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The mutants draw and its survivors are those of the sixth build (11, 13,
21, 25, 26 and 33, and 95 in the control draw), whose reasons stand in
``signoff/pending`` and in section 8 of the specification. The command's
proof of each survivor again stopped at its time limit. The project's own
checks then passed on the same database:

::

    SCAN SHIFT PASS (final.odb)
    clock_tree: SS clk_core flops  4176 pins  insertion  235.7 min  259.8 mean  300.0 max ps  skew  64.3 ps  slew  29.0 ps
    clock_tree: SS clk_core RAMs      9 pins  insertion  242.4 min  254.9 mean  261.1 max ps  skew  18.7 ps  slew  51.1 ps
    CLOCK TREE PASS (final.odb)
    cell_mix: SLVT share 0.2% of 44171 cells, at most 28%
    NETLIST LATENCY PASS (74 cycles on RTL, synthesized and layout netlists)
    RESET XCHECK PASS
    GATING SHARE PASS (final.v: 4066 of 4320 flip-flops behind 37 clock gates)
    GATING EQUIVALENCE PASS (4000000 clk_core cycles over seeds 1 2 3 4, 119 s)
    OWN CHECKS PASS (build/glarus_cfr/final.odb)

The selector loop, read by ``scripts/selector_loop.tcl`` on the sign-off
SS extraction, has +289.2 ps (arrival 832.1 ps, required 1121.4 ps), all
LVT, from ``held_magnitude[22]`` to ``held_coefficient_q[8]``. ``make
power-windows`` gave 71.56 mW on the workload's traffic window and 46.23 mW
on its idle window at TT, with the limits' 16.5 mW for the RAMs added.

``make check-views`` on the views of this build ended ``VIEW CHECK PASS``.
Each model's setup and hold arcs equal the netlist's, the late
clock-to-output lies 0.46 to 1.00 ps below the netlist's, and the early
clock-to-output 2.82 to 22.13 ps above it, because the models keep only the
late arc (integration notes, section 6).

Views
-----

The committed views are those of ``views/`` at commit 26a90e2, and the
sign-off run's ``rebuilt`` check found all nine equal to the views of this
build. The GDS and SPEF files stay build products, and
``scripts/view_digest.py`` identified them as follows, each checksum the
SHA-256 with the dates left out. The three SPEF files are equal.

========================  ============  =================================================================
File                      Bytes         SHA-256 without dates
========================  ============  =================================================================
``glarus_cfr.gds``        71,624,436    c788c54cdaf65dee02d75e16cceb3ad537e8b4c2a69135aadf1e33f5d0b370ba
``glarus_cfr_max.spef``   68,817,430    9388d2d2bbf5455288c440ff349bc5c7cd64bfec2757c79e304b369b07a276b9
``glarus_cfr_nom.spef``   68,817,430    9388d2d2bbf5455288c440ff349bc5c7cd64bfec2757c79e304b369b07a276b9
``glarus_cfr_min.spef``   68,817,430    9388d2d2bbf5455288c440ff349bc5c7cd64bfec2757c79e304b369b07a276b9
========================  ============  =================================================================

Worst setup paths
-----------------

The worst setup paths of func mode at SS are given by endpoint group in the
following table, from ``scripts/worst_paths.tcl`` on the final database
with the sign-off run's SS extraction. Its worst slack equals the sign-off
run's. Launch and capture are the clock arrivals at the two registers, the
capture less one period, and the buffers are the placement and repair
buffers on the data path.

=================================================  =======  ======  =======  =========  ===========
Endpoint group                                     Slack    Launch  Capture  Data path  Of it in
                                                   (ps)     (ps)    (ps)     (ps)       buffers (ps)
=================================================  =======  ======  =======  =========  ===========
u_crest_factor_reducer/u_peak_detector/            +26.3    283.2   229.3    759.0      127.4
square_sum_1
u_predistorter/g_tap[*].u_multiplier.part_i_carry  +29.5    279.1   227.0    773.2      154.5
u_predistorter/g_tap[*].u_multiplier.part_i_sum    +35.9    277.4   235.1    776.8      0.0
u_predistorter/g_tap[*].u_multiplier.part_q_sum    +36.2    271.8   234.4    781.1      69.9
u_crest_factor_reducer/u_peak_detector/            +39.6    283.2   229.6    746.0      36.5
square_carry_1
=================================================  =======  ======  =======  =========  ===========

The worst path starts at the pin register of ``s_axis_tvalid``, which
zeroes an invalid sample on its way from the pin registers into the
detector's first squarer stage. The pin register is clocked from the
ungated register tree at 283 ps, and the squarer stage behind the magnitude
gate at 229 ps. The valid select fans out to all 32 sample bits through a
NOR gate and three placement buffers, and ten levels of XOR and XNOR cells
of the carry-save tree follow::

    283.2 ^ u_input_stage/pin_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    348.8 ^ u_input_stage/pin_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    419.0 ^ u_input_stage/place3937/Y (BUFx6f_ASAP7_75t_SL)
    501.1 v u_input_stage/_103_/Y (NOR2x1_ASAP7_75t_L)
    591.9 v place3479/Y (BUFx2_ASAP7_75t_L)
   1042.2 ^ u_crest_factor_reducer/u_peak_detector/square_sum_1[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1118.3 ^ u_crest_factor_reducer/u_peak_detector/square_sum_1[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -27.0 uncertainty, 0.0 clock reconvergence pessimism, -22.7 library setup time
     26.3 slack (MET)

The second to fourth groups are the predistorter's Booth rows, from the
shared stage-69 sample sum and from the gain register of tap 1, as in the
sixth build, now with 12 to 17 ps more slack.

Worst hold paths
----------------

The worst hold paths of func mode at FF are given by endpoint group in the
following table, from the same script with the FF extraction, with the class
of each.

=================================================  =======  ======  =======  =========  ====================
Endpoint group                                     Slack    Launch  Capture  Data path  Class
                                                   (ps)     (ps)    (ps)     (ps)
=================================================  =======  ======  =======  =========  ====================
u_crest_factor_reducer/u_delay_line/               +13.1    142.4   160.3    36.6       functional register
g_flag_slice[*].bypass_stage
u_crest_factor_reducer/u_delay_line/               +13.2    143.4   160.4    35.9       functional register
g_flag_slice[*].mute_stage
g_pulse[*].u_pulse_ram.u_macro (addr_in)           +13.5    144.6   159.7    86.6       functional RAM
u_predistorter/result_q (SI)                       +14.0    147.6   169.8    30.8       scan shift
u_crest_factor_reducer/u_coefficient_unit/         +14.0    134.8   157.9    31.2       functional register
magnitude_line
=================================================  =======  ======  =======  =========  ====================

The first two groups are the hop from one slice of the delay line's flag
line to the next (stage 44 of slice 2 to stage 45 of slice 3). Each slice
has its own clock gate, and slice 3's gate hangs on another branch of the
tree, which reaches it 14 ps later, so its flip-flops are clocked 18 ps
after slice 2's. The pulse RAM
row is a generator's read address, whose RAM clock pin is 15 ps later than
its register. The scan row is a shift hop within the output register, timed
in func mode too because the scan multiplexer's SI pin is a timing
endpoint.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the final database, with the flow's
extraction, counts the hold buffers by the class of the path that each one
delays. The classes are given in the following table, beside release 1.0's
and the sixth build's, all counted by the same script.

======================  ===========  ===========  ===========
Class                   Release 1.0  Sixth build  Release 1.1
======================  ===========  ===========  ===========
Scan shift              230          139          125
Functional register     326          556          354
Functional RAM          637          501          448
Ports                   297          304          327
All levels              1,490        1,500        1,254
Top level alone         830          858          826
======================  ===========  ===========  ===========

The build needs 826 hold buffers at the top level, within the aim of 830,
and 1,254 at every level, 236 fewer than release 1.0. The functional
registers need 202 fewer than in the sixth build. The two builds differ in
the synthesis of the compressors and in every placement after it, and the
cause of the difference was not traced. The flow's tree stage inserted
1,085 hold buffers and its repair after global route 164, 134 of them at
the extraction's wire load.

Before and after
----------------

The figures of release 1.0 and of release 1.1 are compared in the following
table. Sign-off figures come from each build's sign-off run, power windows
from ``make power-windows``, clock figures from the own check
``clock-tree`` at SS without derates, and hold buffers from
``scripts/hold_buffers.tcl`` (at the top level, and in brackets at every
level).

=====================================  =====================  =====================
Figure                                 Release 1.0            Release 1.1
=====================================  =====================  =====================
Pulse generators and canceller, cells  20,458                 12,182
Predistorter, cells                    28,675                 20,349
Detector, selector, dispatch, cells    5,506                  4,188
Coefficient unit, cells                6,156                  4,794
Register port and control, cells       2,418                  2,418
Synthesized cells                      63,213                 43,931
Placed cells                           68,369                 44,171
Cell area, placed                      8,820 um2              6,238 um2
Utilization, routed                    58.9%                  45.8%
Flip-flops                             5,147                  4,320
Setup slack, func at SS                +10.1 ps               +26.3 ps
Hold slack, func at FF                 +5.9 ps                +13.1 ps
Flip-flop clock arrival, SS            238.4 to 303.8 ps      235.7 to 300.0 ps
Flip-flop skew, SS                     65.4 ps                64.3 ps
RAM clock arrival, SS                  269.2 to 297.7 ps      242.4 to 261.1 ps
Hold buffer cells, top (all levels)    830 (1,490)            826 (1,254)
Dummy loads of the tree                487                    0
Wire length                            298,817 um             223,171 um
Power, traffic (sign-off)              81.7 mW                71.9 mW
Power, traffic (power windows)         81.44 mW               71.56 mW
Power, idle (power windows)            46.27 mW               46.23 mW
Static drop VDD, VSS                   1.60%, 1.96%           1.59%, 1.93%
SLVT share                             3.3%                   0.2%
Selector loop slack, SS                +285.7 ps              +289.2 ps
Mutants caught                         24 of 30 (open)        24 of 30 (open)
=====================================  =====================  =====================

The power figures are estimates, because the RAMs have typical-only views.
The RAMs take 45.0 mW of the sign-off figure in both builds, so the logic's
share fell from 36.7 to 26.9 mW. The flip-flop skew at SS is 64.3 ps, about
release 1.0's, because the gated trees still end at 300 ps while the
ungated register tree starts at 236 ps. The aim of bringing it back towards
the ungated design's 31.9 ps was not met. The RAMs now lie inside the
flip-flops' spread.

Release bars
------------

``signoff run signoff/glarus_cfr.toml --release -j 6`` then ran on the same
build, with its own output folder, in 43 minutes.

::

    FAIL  mutants      1 of 2 items passed, 1801 s
    PASS  faults       9 of 9 items passed, 764 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL glarus_cfr (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

At a release the pending list counts for nothing, so the mutants item fails
the run. All nine faults were caught, the six release faults among them,
and the record check found the 22 figures equal to the record just
written.

Not run or not met
------------------

* The block is not signed off: the mutants check is open (24 of 30 against
  26).
* The flip-flop skew at SS (64.3 ps) is as large as release 1.0's.
* The study's other multiplier forms were synthesized alone and never
  placed.
* The standalone OpenSTA comparison of the resolved SDC budgets was run on
  the fifth routed build only.
* The run shared the machine with the generator trial, the release checks
  and, from the sign-off run on, the release run, so its stage times are
  not comparable with other builds'.
