.. ---------------------------------------------------------------------------
.. clock_tree_hold.rst    RAM clocks, dummy loads and hold at FF
.. ---------------------------------------------------------------------------

RAM clocks, dummy loads and hold at FF
======================================

The release 1.0 build met hold at FF with +5.9 ps at sign-off, against a
flow margin of 15 ps and the 4 to 6 ps that flat timing at the SoC can take
away. The three worst endpoints were RAM inputs: gain RAM 0 from the
magnitude index (+5.9 ps), the delay RAM from the input stage (+6.1 ps) and
pulse RAM 1 from its read address (+8.0 ps). This record gives the cause,
read from the release build, and the flow change that followed, judged on
a clock tree and global route run from the release build's placed
database.

Cause
-----

The RAM clock pins were hung on the ungated register tree, which the tree
builder had delayed with a chain of buffers at its root to meet the gated
trees. The sign-off run's worst path shows the two branches, which part at
the clock port, so no clock reconvergence credit is given:

::

    launch:   0.0119    0.1001 ^ u_predistorter/u_index_gate.u_icg/GCLK (ICGx3_ASAP7_75t_L)
              0.0007    0.1490 ^ u_predistorter/u_magnitude_index.index[5]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                        0.2442   data arrival time
    capture:  0.0174    0.0246 ^ delaybuf_18_clk_core/Y (BUFx12_ASAP7_75t_L)
              0.0150    0.0694 ^ delaybuf_21_clk_core/Y (BUFx12_ASAP7_75t_L)
              0.0317    0.1774 ^ clkbuf_ram_0/Y (BUFx12f_ASAP7_75t_L)
              0.0029    0.1803 ^ g_gain[0].u_gain_ram.u_macro/clk (fakeram7_256x32)
              0.0000    0.1883   clock reconvergence pessimism
              0.0500    0.2383   library hold time
                        0.0059   slack (MET)

At FF with the extracted parasitics, the gated flip-flops are clocked at 128
to 166 ps (mean 143), the ungated ones at 145 to 166 ps (mean 152), and the
RAMs at 149 to 165 ps early and 169 to 187 ps late. A RAM input therefore
needs the 50 ps hold time of the RAM view, the 8 ps uncertainty and about
30 ps of skew in data delay, 90 to 110 ps, which the flow builds from hold
buffers.

The flow repaired hold to its 15 ps margin at global route, and the same
commands as sign-off read +15.0 ps on the release build's global-route
database. The loss to +5.9 ps comes from the wire estimate. The platform's
layer capacitances, which every estimate of the flow uses, lie above the
kit's extraction (13.4 against 8.7 fF on the clk_core input net, 10.6
against 7.7 fF on the index register's output), so at FF every delay reads
about 12% long at global route. Hold rests on delay, and the shrink costs in
proportion to the delay that an endpoint needs. The following table
compares the release build's hold slack at FF on its global-route database
with that of sign-off.

==========================  =========  ==============  ==============
Endpoints                   Count      Mean change     Largest loss
==========================  =========  ==============  ==============
RAM inputs                  369        -6.1 ps         -17.6 ps
Flip-flop D pins            5,093      -1.4 ps         -17.1 ps
Scan inputs (SI)            5,125      -0.9 ps         -17.3 ps
==========================  =========  ==============  ==============

On gain RAM 0 the skew fell from 33.6 to 31.3 ps and the data path from
108.9 to 95.2 ps, 17.3 to 5.9 ps of slack. With the signal layers'
capacitance scaled to 0.65 of the platform's, the global-route database
gives the 7,361 endpoints below 40 ps their sign-off slack 0.7 ps low on
average, with a standard deviation of 1.75 ps, and the RAM inputs 4.4 ps
low on average.

The other parts of the tree were read as well.

* Of the 23 delay buffers that the tree builder added on clk_core, 22
  remain: four ahead of the ungated tree and the rest ahead of the gates of
  small banks, up to three in a row. The banks behind three of them are
  clocked 7 to 23 ps after the gated mean at FF (global route). Hold into
  them (the output stage's data register from the predistorter's sum, +9.0
  ps at sign-off) pays for that skew. A trial that moved such gates up one
  delay buffer made every path that they launch earlier as well, and the
  clock tree stage inserted 1,045 hold buffers instead of 423, so it was
  dropped.
* Five gates stand more than 10 um from the centroid of their flip-flops
  (the predistorter's sum gate 26.6 um, the product gate of tap 1 15.9 um).
  Their banks are large and carry no delay buffer. The sum bank launches the
  output stage path above, but its flip-flops are clocked 2.5 ps after the
  gated mean, so the skew of that path lies in the delay buffers ahead of
  the output stage's gate and not in the place of the sum gate.
* The tree builder inserted 487 dummy loads, one inverter without an output
  on each of 440 leaf nets and 47 branch nets, so that every buffer of one
  level drives the same load. 477 sit on the clk_core trees (nine of them
  on its ungated part) and ten on clk_cfg. They switch with the clock and
  slow every tree that they balance, and the RAM hookup, the far-sink
  buffers and the delay-buffer trim undo the balance that they were placed
  for. None of them is kept.

Fix
---

``flow/cts_repair.tcl`` now hangs each RAM on the net that feeds the clock
gate nearest to its clock pin, ahead of the gate, through a BUFx12f beside
the pin. BUFx12 delay buffers are added ahead of it while the RAM is
clocked more than 12 ps (slow corner, placement estimate) before the mean
clock arrival of the registers that drive its inputs, which the timer finds
by their fan-in. The RAMs keep a clock that is never gated, share the top of
the tree with the gated registers, and are clocked with them.

``flow/config.mk`` builds the tree with ``-dont_use_dummy_load``, so no
dummy loads are inserted, and adds ``flow/grt_hold.tcl`` after global
route. It repairs hold once more with the signal layers' capacitance at
0.65 of the platform's, then restores the platform's values. Setup keeps
the platform's values, which err on its safe side. The hold margin stays
at 15 ps.

Runs
----

Each run took the release build's ``3_place.odb`` through the clock tree
and global route stages of the flow (ORFS ``do-cts do-5_1_grt``, 4
threads) with the scripts named. Run A is the RAM hookup without dummy
loads, run C the RAM hookup with the dummy loads kept, and run D is run A's
clock tree database taken through global route with ``grt_hold.tcl``
added. Each database was then timed at FF and at SS in a session of its own
in the way of sign-off: the corner's Liberty, the func SDC read with the
built tree, propagated clocks, 5% OCV (10% on the RAMs), 8 ps hold
uncertainty, and the global-route parasitics of the platform's layer
values. The estimate of sign-off is the same session with the capacitance
scaled to 0.65.

The figures are compared in the following table. Hold buffers are counted
at every level of the hierarchy, and in brackets at the top level alone,
which is what ``scripts/hold_buffers.tcl`` counted until it was changed to
match its pattern on the leaf name, so that it counts the buffers inside
the units as well.

======================================  ==============  ==============  ==============  ==============
Figure                                  Release 1.0     Run A           Run C           Run D
======================================  ==============  ==============  ==============  ==============
Hold, FF, global route                  +15.0 ps        +15.0 ps        +15.0 ps        +15.3 ps
Hold, FF, sign-off estimate             +3.4 ps         +8.2 ps         -               +14.9 ps
Hold, FF, sign-off (extracted)          +5.9 ps         not run         not run         not run
Setup, SS, global route                 -12.1 ps        -0.5 ps         -8.5 ps         -0.5 ps
Setup TNS, SS, global route             -18.7 ps        -1.6 ps         -13.0 ps        -1.6 ps
Setup, SS, sign-off estimate            +7.7 ps         -               -               +15.9 ps
Hold, SS, global route                  +34.5 ps        +34.6 ps        +33.9 ps        +35.5 ps
Hold buffer cells                       1,485 (830)     1,123 (721)     1,313 (736)     1,252 (809)
Dummy loads                             487             0               487             0
Flip-flop clock, FF, global route       147 to 187 ps   146 to 185 ps   147 to 188 ps   146 to 185 ps
RAM clock early, FF, global route       162 to 184 ps   158 to 172 ps   -               158 to 172 ps
Standard cell area                      8,816 um2       8,745 um2       -               8,754 um2
======================================  ==============  ==============  ==============  ==============

The RAM hookup alone (run C) needed 172 fewer hold buffers than the
release build and gained 3.6 ps of setup. Without the dummy loads (run A)
the gated trees came 2 ps earlier on average and 7 ps earlier at their
latest flip-flop, 190 fewer hold buffers were needed and setup gained
another 8 ps. On run A's database, 126 endpoints lay below 15 ps in the
estimate of sign-off (78 scan inputs, 30 RAM inputs and 18 D pins). The
hold repair at the extraction's loads (run D) added 129 hold buffers for
them and left setup where it was. For setup at SS, the release build's own
flow read +5.9 ps on its extraction before its final Vt swaps, and sign-off
read +10.1 ps after them, which the estimate of +7.7 ps for its
global-route database lies between.

The commands were these. The stages ran in an ORFS work folder holding a
copy of the release build's ``3_place.odb`` and ``3_place.sdc`` (run D: run
A's ``4_cts.odb`` and ``4_cts.sdc``, target ``do-5_1_grt`` alone):

::

    make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=WORK NUM_CORES=4 \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R' do-cts do-5_1_grt

Each timing session, with CORNER set to SS or FF, read:

::

    read_liberty      (AO, INVBUF, OA, SIMPLE, SEQ in LVT, RVT, SLVT at CORNER, and both RAM views)
    read_db           5_1_grt.odb
    source            $PLATFORM_DIR/setRC.tcl
    set_layer_rc      -layer M2 to M7, capacitance times 0.65   (estimate of sign-off only)
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    source            constraints/glarus_cfr_func.sdc
    set_propagated_clock, sta::set_analysis_type_cmd on_chip_variation
    estimate_parasitics -global_routing
    report_worst_slack -max, report_worst_slack -min

Not run or unchecked
--------------------

* Detailed routing, extraction and the sign-off command were not run on
  any of the new databases. Sign-off hold is estimated from the global
  route with the scaled capacitance, which read the release build's
  extracted hold 0.7 ps low on average (standard deviation 1.75 ps) and
  4.4 ps low at the RAM inputs.
* The shift mode, TT, the clock-pin slew and the port skew of sign-off were
  not timed on the new databases, nor were the project's own checks run.
* The capacitance scale of 0.65 was fitted on the release build alone, and
  the estimate of sign-off for runs A and D uses the same fit.
