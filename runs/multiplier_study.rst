.. ---------------------------------------------------------------------------
.. multiplier_study.rst    Multiplier forms of the CFR units
.. ---------------------------------------------------------------------------

Multiplier study
================

At the synthesis of release 1.0 three generators with the canceller had
20,458 cells against about 13,500 for three generators in the requirements'
estimate, and the coefficient unit had 6,156 against 4,500. Every multiplier
was built from registered partial products of at most 16 x 8 bits. Each
multiplier shape and each unit was synthesized alone to find a form that
keeps the pipeline stages, the latency of 74 cycles and the bit-exact results.

Method
------

Every variant went through the flow's own synthesis step with the block's
settings: ``SYNTH_DONT_USE`` of the Makefile as ``DONT_USE_CELLS``,
``ABC_CLOCK_PERIOD_IN_PS`` = 889, ``SYNTH_ARGS`` = ``-noabc``, an empty
``ADDER_MAP_FILE``, ``CORNER`` = WC, LVT, RVT and SLVT libraries and the slang
front end, flattened. The synthesizer's Booth pass was tried by adding
``-booth`` to ``SYNTH_ARGS``. A shape is a wrapper that holds one multiplier
with registered operands and registered results at the stages that its unit
gives it. A unit is its own RTL file with what it instantiates.

The netlists were timed with OpenSTA on the SS NLDM libraries, an ideal
889 ps clock, a derate of 1.05 late and 0.95 early, 27 ps of setup
uncertainty and no wire parasitics. Ports carry no constraint, so the worst
path is register to register. A flip-flop's D pin is required at about
846 ps. The logic mapper trades the slack of a short path for area, so
arrivals well below that mark compare only loosely. Cells and area include
the flip-flops.

::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=<study config.mk> WORK_HOME=<work> \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL' synth
    sta -no_init -exit <timing script>
      read_liberty (LIB_FILES of the study config), read_verilog 1_2_yosys.v, link_design
      create_clock -period 889 [get_ports clk]
      set_timing_derate -late 1.05; set_timing_derate -early 0.95
      set_clock_uncertainty -setup 27 [get_clocks clk]
      report_checks -path_delay max

Each changed unit was also simulated against its previous RTL with random
operands and full-scale negative values (at least 200,000 compared results
each, Verilator) and matched in every result.

Pulse generator
---------------

The shapes below hold the complex product of the job's coefficient c and a
12-bit tap, from the tap register to the 29-bit sums at the second stage
after it. Rounding and saturation are the same in every variant.

===================================================  =====  ========  =====  ==========  =========
Shape                                                Cells  Area um2  Flops  Arrival ps  Slack ps
===================================================  =====  ========  =====  ==========  =========
Eight 16 x 6 partial products (release 1.0)           6195     747.1    290       843.6       +2.6
Same, synthesizer's Booth pass                        6031     718.3    290       983.0     -137.4
Whole product in one stage, Booth pass                5414     648.2    172      1151.3     -297.4
Radix-4 Booth of the tap, carry-save pair             4909     604.2    224       604.1     +242.0
Radix-8 Booth of the tap, 3c made once per job        4468     546.2    260       580.9     +261.7
Three multiplies, radix-4                             4905     594.1    255       762.6      +82.7
Three multiplies, radix-8                             4397     550.0    311       707.7     +145.7
Radix-4 Booth of c recoded once per job               3381     487.0    240       539.3     +306.8
===================================================  =====  ========  =====  ==========  =========

The shape of release 1.0 holds 6,195 of the unit's 6,359 cells, so the
excess of the generators was in the multiplier alone. The job sequence, the
flags, the three clock gates and the rounding take about 250 cells.

The coefficient stays the same for the 64 taps of a pulse, so its radix-4
Booth digits are recoded once, when the first tap arrives, into a negate, a
one and a two select per digit. Each row is then the tap or twice the tap,
14 bits wide, and no recoding logic sits on the tap path. The 16 rows of each
output, two sparse rows of negation ones and one constant for the inverted
sign bits go through a tree of 3:2 compressors (``carry_save_tree``) to a
carry-save pair, which is registered where the partial products were. The
next stage adds the pair, and rounding and saturation stay as they were. The
three-multiply form saved no cells: with a carry-save tree the shared product
saves only a few rows, while the per-job sums widen the multiplicands and the
per-tap sum adds a register and a longer path.

The unit figures are given in the following table.

================================  =====  ========  =====  ==========  =========
Pulse generator unit              Cells  Area um2  Flops  Arrival ps  Slack ps
================================  =====  ========  =====  ==========  =========
Release 1.0                        6359     774.8    376       919.3      -73.2
Release 1.0, Booth pass            7570     888.4    376       882.3      -36.1
Coefficient digits per job         3745     529.2    326       613.6     +239.9
================================  =====  ========  =====  ==========  =========

Coefficient unit
----------------

The unit holds two multipliers: the slope times the 8-bit fraction at stage 6
and g times x for both components at stage 9. The product shape below runs
from the g and x registers of stage 8 to the rounded 17-bit results of
stage 10.

================================================  =====  ========  =====  ==========  =========
Shape                                             Cells  Area um2  Flops  Arrival ps  Slack ps
================================================  =====  ========  =====  ==========  =========
g x by bytes of x (release 1.0)                    4130     493.6    180       770.0      +75.3
Same, synthesizer's Booth pass                     4061     486.5    180       752.5      +93.6
Radix-4 Booth of g, carry-save, low bits carried   2972     360.0    152       656.0     +197.2
================================================  =====  ========  =====  ==========  =========

The digits of g are recoded once and serve both products. The rounding
offset (16,384, or 16,383 for a negative product) enters the tree, and the
15 bits below the result are reduced to their carry before the stage 9
register, which then holds two 17-bit rows and one carry instead of two
24-bit partial products. The slope product takes the same form: five digits
of the fraction, the segment start and the offset of 127 or 128 in one tree,
with the 8 low bits reduced to their carry at stage 6.

The rest of the unit is mostly alignment. The sample line (stages 1 to 8,
32 bits) and the magnitude line (stages 3 to 11, 24 bits) hold 472 of the
unit's 783 flip-flops. The kit's flip-flops have only an inverted output
(DFFHQN, and SDFH after the scan swap), so a plain copy from stage to stage
costs an inverter per bit. Each stage of both lines now stores the
complement of the stage before, and the inverters go away, as the line shapes
show.

=====================================  =====  ========  =====
Delay lines alone                      Cells  Area um2  Flops
=====================================  =====  ========  =====
Plain copies                            1000     176.1    472
Complemented copies                      520     141.1    472
=====================================  =====  ========  =====

The unit figures are given in the following table.

=========================================  =====  ========  =====  ==========  =========
Coefficient unit                           Cells  Area um2  Flops  Arrival ps  Slack ps
=========================================  =====  ========  =====  ==========  =========
Release 1.0                                 6442     825.3    783       792.2      +53.9
Release 1.0, Booth pass                     6008     762.7    783       825.6      +20.6
Booth and carry-save products               5853     738.6    752       632.8     +212.8
Same, complemented delay lines (chosen)     4513     639.7    752       688.3     +166.6
=========================================  =====  ========  =====  ==========  =========

The last step saved 1,340 cells where the lines alone account for about 480.
The logic mapper built the products differently in that run (455 majority
cells before, 247 after), so unit counts can move by a few hundred cells
between runs of nearly the same logic.

Detector and magnitude index
----------------------------

Both units form I^2 + Q^2 of a 16-bit sample, the detector keeping the upper
24 bits at stage 2 and the magnitude index the upper 18 bits. The shape below
is the detector's, from the sample register to the magnitude register.

=================================================  =====  ========  =====  ==========  =========
Shape                                              Cells  Area um2  Flops  Arrival ps  Slack ps
=================================================  =====  ========  =====  ==========  =========
x times its bytes (release 1.0)                     3370     407.1    148       716.4     +129.5
Same, synthesizer's Booth pass                      3670     428.6    152       827.8      +26.2
Both squares in one stage, Booth pass               3304     373.8     80      1051.4     -197.4
Squarer rows, carry-save, low bits carried          2002     250.0    105       596.9     +256.7
=================================================  =====  ========  =====  ==========  =========

A square needs each cross product of two bits only once, at twice its
weight, so a squarer has about half the rows of a multiplier. With
x = u - s 2^15 (u the lower 15 bits), the rows are the diagonal bits, 14 rows
of cross products, and the complement of s u at 2^16. One constant corrects
both squares. ``square_sum`` reduces the 33 rows to a carry-save pair, the
bits below the kept result are reduced to their carry, and the next stage
adds the pair. The Booth pass does not see the symmetry of a square.

The unit figures are given in the following table.

=================================  =====  ========  =====  ==========  =========
Unit                               Cells  Area um2  Flops  Arrival ps  Slack ps
=================================  =====  ========  =====  ==========  =========
Peak detector, release 1.0          4676     575.9    327       772.6      +81.1
Peak detector, squarer              3238     414.7    284       724.4     +130.2
Magnitude index, release 1.0        2685     328.6    207       582.4     +263.8
Magnitude index, squarer            2286     276.2    116       606.0     +247.5
=================================  =====  ========  =====  ==========  =========

The worst path of the magnitude index lies in its last square-root stage,
which did not change. It arrives 23.6 ps later than before (index register,
slack +360.6 ps before and +247.5 ps after) because the logic mapper traded
slack for area there. The index is part of the predistorter's cell count.

Whole block
-----------

``make synth`` and ``make unit-cells`` on the changed RTL, with the
predistorter as in release 1.0 apart from its magnitude index, gave the
counts in the following table.

===================================  ======  ======  ========  =====
Unit                                 1.0     Now     Estimate  Ratio
===================================  ======  ======  ========  =====
Pulse generators (3) and canceller   20,458  12,114  13,500    0.90
Predistorter                         28,675  28,140  22,000    1.28
Detector, selector and dispatch       5,506   4,188   6,000    0.70
Coefficient unit                      6,156   4,794   4,500    1.07
Register port and control             2,418   2,418   1,500    1.61
Standard cells                       63,213  51,654  52,000    0.99
Cell area (um2)                       7,869   6,734
===================================  ======  ======  ========  =====

The generators have 3,710, 3,710 and 3,748 cells. ``signoff run
--only design,bench`` passed with 16 of 16 bench items, 1.0 samples per cycle
and 74 cycles of latency. ``make reset-xcheck`` passed, and
``make gating-equivalence`` passed over 4,000,000 clk_core cycles.

Not checked
-----------

No variant was placed or routed, and the isolated timing has no wire load or
clock tree. The frozen outline was sized for 7,736 um2 of cells, so this
netlist fills 47.7% of the core at synthesis, below the 51% that
``check_floorplan`` accepts. ``make outline`` gives a 193.32 x 98.82 um die
for 53% on this netlist. Coverage, mutants, equivalence and the netlist
checks were not run.
