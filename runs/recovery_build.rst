.. ---------------------------------------------------------------------------
.. recovery_build.rst    Sixth routed build, smaller multipliers
.. ---------------------------------------------------------------------------

Sixth routed build, smaller multipliers
=======================================

The sixth routed build carries the multiplier forms of the Multiplier Study
run record and the clock tree of the Clock Tree and Hold run record, in the
frozen outline at 889 ps. It was started by ``make place`` in a fresh clone
of commit 4018e83 with an empty build folder, at 8 threads. The clone was
then moved to commit c190386, whose changes are the clock tree and the hold
repair after global route, so synthesis, floorplan and placement were kept
by their unchanged input hashes, and ``make finish`` and ``make views`` ran
at commit 946cfca, which changed the Makefile's view targets alone.

.. image:: routed.png

RTL after the build
-------------------

A CI run of commit 946cfca then failed in the four-state reset check,
because Icarus takes no output arguments of a function and the Booth tree
and the complex multiplier used one for their 3:2 compressors::

    rtl/booth_tree.sv:31: error: Function ...u_common.carry_save port sum is not an input port.
    24 error(s) during elaboration.
    RESET XCHECK FAIL (compile)

Commit 703f240 writes each compressor as two functions, one for the sum row
and one for the carry row, with the same expressions. Its synthesis gives a
different netlist, and there was no time for a second build, so the layout
of this record is that of commit 946cfca. The sign-off run below was made at
commit b17ac49 on that layout, so its equivalence check compared the netlist
with the RTL of 703f240 and passed, and its bench, coverage and mutants ran
on that RTL. A build made from commit 703f240 or later has not been run.

Sign-off
--------

``signoff run signoff/glarus_cfr.toml -j 8 --record`` and ``make
own-checks`` then ran on the build, and the committed views (``views/``,
from ``make handoff`` on the same build) were compared by the ``rebuilt``
check.

::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        42 of 42 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  ir           2 of 2 items passed, 1357 s
    OPEN  mutants      1 of 2 items passed, 1451 s
    PASS  faults       3 of 3 items passed, 200 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN glarus_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record

The project's own checks then passed on the same database::

    SCAN SHIFT PASS (final.odb)
    clock_tree: SS clk_core flops  4176 pins  insertion  232.7 min  252.3 mean  291.0 max ps  skew  58.3 ps  slew  32.7 ps
    clock_tree: SS clk_core RAMs      9 pins  insertion  239.7 min  265.8 mean  287.0 max ps  skew  47.3 ps  slew  48.5 ps
    CLOCK TREE PASS (final.odb)
    cell_mix: SLVT share 0.2% of 44287 cells, at most 28%
    NETLIST LATENCY PASS (74 cycles on RTL, synthesized and layout netlists)
    RESET XCHECK PASS
    GATING SHARE PASS (final.v: 4066 of 4320 flip-flops behind 37 clock gates)
    GATING EQUIVALENCE PASS (4000000 clk_core cycles over seeds 1 2 3 4, 70 s)
    OWN CHECKS PASS (build/glarus_cfr/final.odb)

The selector loop, read by ``scripts/selector_loop.tcl`` on the sign-off
SS extraction, has +257.9 ps (arrival 821.0 ps, required 1078.9 ps), all
LVT, from ``held_magnitude[6]`` to ``held_coefficient_q[4]``. ``make
power-windows`` gave 71.46 mW on the workload's traffic window and 46.24 mW
on its idle window at TT, with the limits' 16.5 mW for the RAMs added.

Views
-----

``make views`` wrote the hand-off views of this build, and ``make handoff``
copied the committed set into ``views/`` (commit b17ac49). The GDS and SPEF
files stay build products, and ``scripts/view_digest.py`` identified them as
follows, each checksum the SHA-256 with the dates left out. The three SPEF
files are equal.

========================  ============  =================================================================
File                      Bytes         SHA-256 without dates
========================  ============  =================================================================
``glarus_cfr.gds``        70,691,270    42c41d40b54d3d19b9e7ca74d312a5b31ed6a9c530c5ab258b1b02195c748a52
``glarus_cfr_max.spef``   67,453,347    588135e58c8aa1efa0bf1a5a6c99accd03e5109d886c225b57a0eb43fdc41d1c
``glarus_cfr_nom.spef``   67,453,347    588135e58c8aa1efa0bf1a5a6c99accd03e5109d886c225b57a0eb43fdc41d1c
``glarus_cfr_min.spef``   67,453,347    588135e58c8aa1efa0bf1a5a6c99accd03e5109d886c225b57a0eb43fdc41d1c
========================  ============  =================================================================

Worst setup paths
-----------------

The worst setup paths of func mode at SS are given by endpoint group in the
following table, from ``scripts/worst_paths.tcl`` on the final database with
the sign-off run's SS extraction. Its slacks equal the sign-off run's to
0.1 ps. Launch and capture are the clock arrivals at the two registers, the
capture less one period. Every path of the first four groups runs from the
shared stage-69 sample or from the carry-save pair of tap 2, and its data
path holds 16 to 19 cells.

=================================================  =======  ======  =======  =========  ===========
Endpoint group                                     Slack    Launch  Capture  Data path  Of it in
                                                   (ps)     (ps)    (ps)     (ps)       buffers (ps)
=================================================  =======  ======  =======  =========  ===========
u_predistorter/g_tap[*].u_multiplier.part_i_carry  +17.7    272.1   233.0    795.0      185.3
u_predistorter/g_tap[*].u_multiplier.part_q_sum    +19.5    278.1   231.5    789.2      59.3
u_predistorter/g_tap[*].u_multiplier.part_i_sum    +19.6    272.1   233.6    802.8      185.3
u_predistorter/g_tap[*].u_multiplier.product_i     +22.3    273.9   229.0    801.7      0.0
u_crest_factor_reducer/u_peak_detector/            +22.6    261.5   217.3    769.8      97.0
square_sum_1
=================================================  =======  ======  =======  =========  ===========

The worst path starts at ``u_predistorter/sample_sum[4]``, which feeds the
Booth rows of all three taps. Placement buffers it twice (a BUFx10 with
62.6 fF of load and a BUFx3 of 141.6 ps), and the Booth select and seven
levels of 3:2 compressors follow::

    272.1 ^ u_predistorter/sample_sum[4]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
    357.5 v u_predistorter/sample_sum[4]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
    401.1 v place4439/Y (BUFx10_ASAP7_75t_L)
    542.7 v u_predistorter/place4438/Y (BUFx3_ASAP7_75t_L)
    628.3 v u_predistorter/_30797_/Y (OA211x2_ASAP7_75t_L)
    771.0 v u_predistorter/_30810_/Y (MAJx2_ASAP7_75t_L)
   1067.1 ^ u_predistorter/g_tap[2].u_multiplier.part_i_carry[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1122.0 ^ u_predistorter/g_tap[2].u_multiplier.part_i_carry[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     16.7 clock reconvergence pessimism, -27.0 uncertainty, -27.0 library setup time
     17.7 slack (MET)

The product bank's gated tree has one level fewer than the sample bank's,
so the product registers are clocked 39 ps before the sample registers that
launch into them, which the clock reconvergence credit of 16.7 ps partly
returns. The fifth group is a reset path: the
input stage's aligned reset clears the detector's squared sum. The gain sum
behind the RAM read data, the path that the study marked as the risk, has
+23.0 ps.

Worst hold paths
----------------

The worst hold paths of func mode at FF are given by endpoint group in the
following table, from the same script with the FF extraction, with the class
of each.

=================================================  =======  ======  =======  =========  ====================
Endpoint group                                     Slack    Launch  Capture  Data path  Class
                                                   (ps)     (ps)    (ps)     (ps)
=================================================  =======  ======  =======  =========  ====================
u_crest_factor_reducer/u_pulse_canceller/          +11.6    130.7   162.3    52.1       functional register
sample_59_q
g_gain[*].u_gain_ram.u_macro (addr_in)             +11.9    135.4   169.5    104.0      functional RAM
u_crest_factor_reducer/u_pulse_canceller/          +12.7    130.7   162.0    52.7       functional register
sample_59_i
u_output_stage/m_axis_tdata                        +13.8    135.2   174.8    56.3       functional register
u_scale_ram.u_macro (addr_in)                      +14.3    131.8   165.8    97.1       functional RAM
=================================================  =======  ======  =======  =========  ====================

The first and third groups take the delay line's read register into the
canceller's stage-59 sample register, which is clocked 31 ps after the
delay line's. The RAM rows are the table-access address from the register
file, whose registers are clocked about 34 ps before the RAM. The 50 ps
hold time of the RAMs' view needs about 100 ps of data delay on those pins.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the final database, with the flow's
extraction, counts the hold buffers by the class of the path that each one
delays. It now matches its pattern on the leaf name, so buffers inside the
units are counted too.

The classes are given in the following table for release 1.0's final
database and for this build's, both counted by the changed script.

======================  ===========  ===========
Class                   Release 1.0  Sixth build
======================  ===========  ===========
Scan shift              230          139
Functional register     326          556
Functional RAM          637          501
Ports                   297          304
All levels              1,490        1,500
Top level alone         830          858
======================  ===========  ===========

The RAM clock hookup took 136 buffers off the RAM inputs, and the chains,
stitched along a tree without dummy loads, need 91 fewer. The functional
registers need 230 more, most of them behind the repair at the extraction's
wire load after global route, on hops such as the delay line's read
register into the canceller, whose capture is 31 ps late. In all, the build
has 10 more hold-buffer cells than release 1.0, and 28 more at the top level
than the 830 that the top-level count gave, so the aim of no more than 830
is missed by 3%, with 16% fewer flip-flops.


Before and after
----------------

The figures of release 1.0 and of this build are compared in the following
table. Sign-off figures come from each build's sign-off run, power windows
from ``make power-windows``, clock figures from the own check
``clock-tree`` at SS without derates, and hold buffers from
``scripts/hold_buffers.tcl`` (at the top level, and in brackets at every
level).

=====================================  =====================  =====================
Figure                                 Release 1.0            Sixth build
=====================================  =====================  =====================
Pulse generators and canceller, cells  20,458                 12,182
Predistorter, cells                    28,675                 20,009
Detector, selector, dispatch, cells    5,506                  4,188
Coefficient unit, cells                6,156                  4,794
Register port and control, cells       2,418                  2,418
Synthesized cells                      63,213                 43,591
Placed cells                           68,369                 44,287
Cell area, placed                      8,820 um2              6,218 um2
Utilization, routed                    58.9%                  45.7%
Flip-flops                             5,147                  4,320
Setup slack, func at SS                +10.1 ps               +17.7 ps
Hold slack, func at FF                 +5.9 ps                +11.6 ps
Flip-flop clock arrival, SS            238.4 to 303.8 ps      232.7 to 291.0 ps
Flip-flop skew, SS                     65.4 ps                58.3 ps
RAM clock arrival, SS                  269.2 to 297.7 ps      239.7 to 287.0 ps
Hold buffer cells, top (all levels)    830 (1,490)            858 (1,500)
Dummy loads of the tree                487                    0
Wire length                            298,817 um             218,109 um
Power, traffic (sign-off)              81.7 mW                71.8 mW
Power, traffic (power windows)         81.44 mW               71.46 mW
Power, idle (power windows)            46.27 mW               46.24 mW
Static drop VDD, VSS                   1.60%, 1.96%           1.59%, 1.92%
SLVT share                             3.3%                   0.2%
Selector loop slack, SS                +285.7 ps              +257.9 ps
Mutants caught                         24 of 30 (open)        24 of 30 (open)
=====================================  =====================  =====================

The power figures are estimates, because the RAMs have typical-only
views. The RAMs take 45.0 mW of the sign-off figure in both builds, so the
logic's share fell from 36.7 to 26.8 mW. In idle periods the RAMs take 44.8
of the 46.2 mW, which is why the idle power hardly moved.


Not run or not met
------------------

* The block is not signed off: the mutants check is open (24 of 30 against
  26), and ``signoff run --release`` on this build ended as follows, with its own output folder::

      FAIL  mutants      1 of 2 items passed, 1800 s
      PASS  faults       9 of 9 items passed, 621 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF FAIL glarus_cfr (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

  At a release the pending list counts for nothing, so the mutants item
  fails the run. All nine faults were caught, and the record check found the
  22 figures equal to the record just written.
* The layout was built from commit 946cfca and not from the RTL of commit
  703f240 or later. Only the sign-off run's equivalence check ties the two.
  A build from a clean checkout of the current RTL, its record and a release
  run in a fresh clone were not run, so release 1.1 is not made.
* The aim of no more hold-buffer cells than 830 is missed by 28 at the top
  level (858), and the all-level count is 1,500 against 1,490.
* The study's other forms were synthesized alone and never placed.
* The integration notes still give the fifth build's clock insertion and
  model figures, while ``views/`` holds the sixth build's views.
  ``make check-views`` passed on those views (``VIEW CHECK PASS``), with the
  models' early clock-to-output 7.1 to 12.0 ps above the netlist's in func
  mode at SS.
* The run shared the machine with a CI run and the helper runs of the
  study, so its stage times are not given.
