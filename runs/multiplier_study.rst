.. ---------------------------------------------------------------------------
.. multiplier_study.rst    Multiplier forms and unit sizes
.. ---------------------------------------------------------------------------

Multiplier study
================

At the synthesis of release 1.0 (commit 5ee1b4f) the block had 63,213 cells
against the requirements' estimate of about 52,000. The predistorter had
28,675 cells against 22,000, three generators with the canceller 20,458
against about 13,500 for three generators, the coefficient unit 6,156
against 4,500, and the register port and control 2,418 against 1,500. Every
multiplier was built from registered partial products of at most 16 x 8
bits. Each multiplier shape and each unit was synthesized alone to find a
form that keeps the pipeline stages, the latency of 74 cycles and the
bit-exact results, and the cells of the register port and control were
traced to what they implement.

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

Predistorter
------------

In the flow's synthesis of commit 102e5ce the predistorter had 28,675 cells
against the estimate of 22,000, and most of it was its twelve 16 x 16
multipliers (three taps, each the complex product of a Q2.14 gain and a
Q1.15 sample). Each multiplier held four registered byte products and a
three-input add. The worst setup path of the fifth routed build (+10.1 ps at
SS with OCV) ran from the delayed sample through a placement buffer with a
fanout of 31 into a byte product of a tap-2 multiplier.

Every shape was synthesized alone with the flow's own synthesis step and the
block's settings, then timed at SS with 5% OCV, 27 ps setup uncertainty, an
ideal clock and no wire load. A shape was studied as the multiply section of
the unit: three taps sharing one sample, operands registered at stage 69,
results registered at stage 71. The whole predistorter was synthesized
before and after the change in the same way. Its gain inputs were given
240 ps of input delay, the RAM's 218 ps clock-to-output at its typical view
plus 10%, and its other inputs were left untimed.

The figures below are for the multiply section (three taps).

========================================================  ======  ========  ==========  ========  ========
Shape                                                     Cells   Area um2  Flip-flops  Path ps   Slack ps
========================================================  ======  ========  ==========  ========  ========
Byte products, three-input add (before)                   23,874  2,876.8   1,408       807.1     +35.8
Byte products, synthesizer's Booth pass                   26,833  3,157.0   1,408       821.2     +32.4
Booth pass, four 16 x 16 products in one stage            19,073  2,269.2   832         1,008.6   -162.4
Booth pass, three 17 x 16 products in one stage           17,260  2,079.1   805         1,054.0   -207.9
RTL Booth, four products, carry-save pairs registered     22,569  2,642.7   1,168       732.8     +121.5
RTL Booth, four products, parts compressed in stage 1     21,627  2,509.4   829         694.7     +152.0
RTL Booth, three products, carry-save pairs registered    19,422  2,298.5   1,057       870.2     -24.0
RTL Booth, three products, parts compressed in stage 1    15,214  1,901.2   898         674.0     +171.3
========================================================  ======  ========  ==========  ========  ========

The predistorter alone gave the following figures.

========================================================  ======  ========  ==========  ========  ========
Predistorter                                              Cells   Area um2  Flip-flops  Path ps   Slack ps
========================================================  ======  ========  ==========  ========  ========
Before, byte products (102e5ce)                           28,544  3,526.8   1,976       847.6     +6.5
After, three products, 4:2 in stage 1 (004117e)           20,503  2,530.6   1,464       760.8     +85.4
After, gain sum moved into stage 1 (not taken)            21,344  2,618.6   1,413       891.4     -46.2
========================================================  ======  ========  ==========  ========  ========

The paths behind these figures are as follows.

* The byte products end in a three-input add whose carry ripples through
  AO221 and OA211 cells (18 cells, 807 ps). In the whole unit the worst
  endpoint is the same add, product[31] of a tap-0 multiplier.
* A whole 16 x 16 or 17 x 16 product in one stage, even recoded by the
  synthesizer's Booth pass, takes 1,009 to 1,054 ps, so no shape that
  registers only whole products fits.
* Where the stage-1 register holds every carry-save pair, the second stage
  adds four rows for each part, and that add reaches 870 ps for three
  products.
* Where the three products are compressed into one carry-save pair per part
  in stage 1, stage 2 holds a two-input 32-bit add, and stage 1 ends at
  674 ps. About a fifth of that is the buffer tree of the shared sample
  (four buffers of fanout 10, 150 ps).
* After the change the worst path of the unit runs from the gain RAM's read
  data through the gain sum (a + b), which the mapper builds as a 17-bit
  ripple of MAJ cells, to its register: 240 ps of input delay and 521 ps of
  logic, +85.4 ps, where the same input had +587.4 ps before the change.
  The worst register-to-register path is 693.2 ps (+153.0 ps), from the
  delayed sample into a stage-1 carry-save register.
  With the gain sum moved behind the register into stage 1, that stage
  reaches 891 ps.

Choice
~~~~~~

The three-multiply form with radix-4 Booth carry-save trees was chosen. With
gain a + jb and sample c + jd, each tap forms c(a + b), a(d - c) and
b(c + d), and the product is c(a + b) - b(c + d) plus j times
c(a + b) + a(d - c). It has the fewest cells of the shapes that meet timing,
and the most slack. The sample sum and difference are made once, from
stage 68 of the sample delay, for all three taps. The gain sum is made
from the RAM read data ahead of the gain register, because in stage 1 it
fails by 46 ps. Each tap's three products and the two 4:2 compressions of
its parts are in stage 1 (``rtl/booth_tree.sv``, ``rtl/complex_multiplier.sv``),
and stage 2 holds the final 32-bit and 33-bit adds, so the tap sum that
follows adds two inputs where it added three. The pipeline stages and the
latency of 74 cycles are unchanged, and the bench passes bit-exact.

The real part always fits in 32 bits. The imaginary part reaches +2^31 when
all four components are at their most negative code, so it keeps 33 bits.
The first trial of the three-product shape kept 32 bits for both parts, and
a simulation of the multiplier against the direct product found that case,
so its row in the first table is one bit short.

Flow synthesis
~~~~~~~~~~~~~~

``make synth NUM_CORES=4`` and ``make unit-cells`` were run on commit
102e5ce, in a fresh checkout with an empty build folder, and on the change
(commit 004117e). The predistorter went from 1.30 to 0.94 of its estimate, which the
following table shows.

=============================  ========  ========
Flow synthesis                 102e5ce   004117e
=============================  ========  ========
Predistorter cells             28,675    20,762
Predistorter area (um2)        3,540.0   2,550.0
Predistorter flip-flops        1,976     1,464
Ratio to 22,000                1.30      0.94
Block cells                    63,213    55,099
Block cell area (um2)          7,869.0   6,861.5
=============================  ========  ========

The pulse generators (20,458 and 20,319) and the detector group (5,506 and
5,444) also moved between the two runs with no change to their RTL, so the
mapper varies by a few hundred cells from run to run. ``gating_share.py`` on
the new netlist passed, with all 573 multiplier flip-flops behind the three
product gates. ``signoff run signoff/glarus_cfr.toml --only design,bench``
passed on commit 004117e (16 of 16 bench items, latency 74 cycles), and
``make gating-equivalence`` passed over 4,000,000 cycles. With
``tests/faults/product_gate_flush.patch`` applied (its hunk moved from
line 74 to 76) it failed at cycle 65,782 of seed 1, as intended.

Commands
~~~~~~~~

Each shape was synthesized with a small design configuration outside the
repository (not committed) that holds ``PLATFORM = asap7``,
``SYNTH_HDL_FRONTEND = slang``, ``ABC_CLOCK_PERIOD_IN_PS = 889``,
``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, an empty
``ADDER_MAP_FILE``, ``SYNTH_HIERARCHICAL = 0`` and a one-line SDC with the
889 ps clock::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=study.mk WORK_HOME=work_NAME NUM_CORES=4 \
      STUDY_TOP=TOP STUDY_FILES="FILES" SYNTH_ARGS="-noabc" \
      DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL" synth

The Booth pass rows used ``SYNTH_ARGS="-noabc -booth"``. The netlist
``1_2_yosys.v`` was then timed with OpenSTA on the flow's SS libraries::

    create_clock -name clk -period 889 [get_ports clk]
    set_clock_uncertainty -setup 27 [all_clocks]
    set_timing_derate -late 1.05
    set_timing_derate -early 0.95
    set_input_delay 240 -clock clk [get_ports gain_read_data*]    ;# unit only
    report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}

Cells, area and flip-flops are from the step's ``synth_stat.txt``. The
carry-save tree and the complex multiplier were also simulated alone with
Verilator against the direct products, 400,000 and 500,000 random operand
sets with the corner values, before the bench run.

Not checked
~~~~~~~~~~~

The figures have no placement, wires or repair, so the routed slack will be
smaller. The new worst path starts at a RAM whose Liberty view is typical
only, so its slack is an estimate, and the logic mapper cannot see the
RAM's delay when it builds the gain sum. That path is the one to read first
in the next placed and routed build. No placement or routing was run with
this change.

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

The chosen forms of every unit together went through ``make synth`` and
``make unit-cells`` at commit 91d56d3, with the counts in the following
table. The ratio is against the requirements' estimate, and the pulse
generators are held to three quarters of the 18,000 estimated for four.

===================================  ======  ======  ========  =====
Unit                                 1.0     1.1     Estimate  Ratio
===================================  ======  ======  ========  =====
Pulse generators (3) and canceller   20,458  12,182  13,500    0.90
Predistorter                         28,675  20,009  22,000    0.91
Detector, selector and dispatch       5,506   4,188   6,000    0.70
Coefficient unit                      6,156   4,794   4,500    1.07
Register port and control             2,418   2,418   1,500    1.61
Standard cells                       63,213  43,591  52,000    0.84
Cell area (um2)                       7,869   5,740
===================================  ======  ======  ========  =====

The generators have 3,761, 3,761 and 3,714 cells. ``signoff run --only
lock,design,bench`` passed on the same commit with 16 of 16 bench items, 1.0
samples per cycle and 74 cycles of latency. The register port and control
is the one unit above its estimate, and the next section gives what limits
it.

The frozen outline was sized for 7,736 um2 of cells at the first synthesis,
so this netlist fills 42.7% of the core at synthesis. The outline stays as
frozen, and ``check-floorplan`` holds the core to the frozen outline and the
synthesis to at most 55%.

Not checked
-----------

No variant alone was placed or routed, and the isolated timing has no wire
load or clock tree. Coverage, mutants, equivalence and the netlist checks of
the whole block are in the run record of the sixth routed build.

Register port and control
-------------------------

The synthesis of release 1.0 (commit 5ee1b4f, hierarchy kept per unit) puts
2,418 cells and 342.9 um2 under register port and control, against the
estimate of 1,500 (specification, section 7.1). The cells of each module were
traced from the synthesized netlist to the register whose input they feed, and
they are listed in the following table. The last column names the section of
the Glarus-CFR Specification (Spec.) or the Glarus-CFR Interface (Intf.) that
calls for them. Area is cell area in um2.

============  ================================================  =====  =====  ======  =======================
Module        Function                                          Flops  Cells  Area    Called for by
============  ================================================  =====  =====  ======  =======================
cfg_bridge    port register (request, write, address, data)     48     96     16.10   Intf. 3, edge 1
cfg_bridge    held request bundle and its gate                  47     96     16.12   Intf. 6, clk_cfg reset
cfg_bridge    cfg_ack, cfg_rdata and the read data select       33     110    15.01   Intf. 1 and 3
cfg_bridge    transfer state, request, response synchronizer    7      24     3.38    Intf. 3
cfg_bridge    core reset monitor, CORE_RESET_SEEN               5      16     2.39    Intf. 4
cfg_bridge    BRIDGE_STATUS address decode, start terms         0      12     1.25    Intf. 4
reg_file      transfer capture and its gate                     47     103    16.88   Intf. 3, clk_core edge 3
reg_file      request synchronizer, state, response             8      23     3.51    Intf. 3
reg_file      address decode shared by the groups               0      65     5.56    Intf. 4
reg_file      table read data select, 7 words of 32 bits        0      207    23.43   Intf. 4 and 5
reg_file      response register, register read select           32     132    17.68   Intf. 3 and 4
reg_file      table enables                                     7      21     2.96    Spec. 5.2
reg_file      drain counter                                     7      29     4.13    Spec. 5.2
reg_file      CTRL, STATUS and the register gate                4      27     3.34    Intf. 4
reg_file      THRESHOLD                                         24     128    15.25   Intf. 4
reg_file      DROP_COUNT, saturating                            16     84     11.08   Intf. 4
delay_line    valid line, 58 stages                             58     124    22.52   Spec. 3.10 and 5.3
delay_line    mute line, 58 stages                              58     119    22.33   Spec. 5.1 and 5.3
delay_line    bypass line, 58 stages                            58     119    22.33   Spec. 5.1 and 5.3
delay_line    flag line gates and their enables                 0      27     3.53    Spec. 6.4
delay_line    RAM pointers and alternating enables              15     65     8.53    Spec. 5.3
delay_line    pair register for the write word                  32     98     13.42   Spec. 5.3, two a word
delay_line    upper-half register of the read word              32     98     14.61   Spec. 5.3, two a word
delay_line    stage 58 register, pair select, zeroing           32     174    21.53   Spec. 4 and 5.3
delay_line    reset and enable buffers                          0      14     1.53    Spec. 5.3
input_stage   input register, its gate, zero on invalid         32     67     12.57   Spec. 3.1
input_stage   tvalid and reset alignment                        2      6      0.84    Spec. 3.1 and 6.2
input_stage   MUTE, CFR_EN, DPD_BYPASS beside the sample        3      9      1.27    Spec. 5.1
input_stage   flush counter                                     8      33     4.84    Spec. 6.4
output_stage  output register, its gate, zero unless passed     32     109    16.18   Spec. 3.10
output_stage  tvalid and passed flag                            2      6      0.85    Spec. 3.10
top level     table RAM port selects (7 RAMs)                   0      141    13.32   Spec. 5.2
top level     reset synchronizers of both clocks                8      18     3.35    Spec. 6.2
top level     scan_out ties, replaced by the chains             0      16     1.17    Intf. 1
top level     CFR eligibility gate                              0      2      0.16    Spec. 3.1
Total                                                           657    2,418  342.86
============  ================================================  =====  =====  ======  =======================

Every cell in the table serves a register or port that the specification or
the interface asks for. The savings below change how a required function is
built. Each was tried by synthesizing the module alone with the flow's
synthesis step and the project's synthesis settings. The unchanged modules
synthesized alone give 838 cells (delay_line), 354 (cfg_bridge) and 809
(reg_file, 819 in the block). The trial RTL was synthesized only, neither
simulated nor timed, and none of it is in the repository. The results,
each a change from the unchanged module alone, are given in the following
table.

==========================================================  ======  =======  ==========================================
Change                                                      Cells   um2      Risk
==========================================================  ======  =======  ==========================================
delay_line, one sample a word, RAM read and written         -214    -29.6    Medium. Spec. 5.3 changes, both RAM
every cycle, no pair or upper-half register                                  ports run every cycle, and 56 of 64
                                                                             words are used (62 with all 6 spare
                                                                             stages in use).
as above, with MUTE and DPD_BYPASS in the spare half of     -456    -76.7    Medium to high. The flags of an invalid
the word and only the valid line in flip-flops                               sample must read as 1 at stage 58, and
                                                                             the four-state run has to show it.
delay_line, mute line without reset                         -41     -6.6     Low. Mute is read only together with
                                                                             valid, as in the predistorter's line.
cfg_bridge, port register holds the bundle until idle,      -98     -13.9    Medium. The port register gets a new
no separate hold register                                                    load condition, and the clk_cfg reset
                                                                             cases must be run again.
reg_file, bundle used straight from the bridge, no          -31     -12.0    High. The bundle reaches decode and RAM
capture register                                                             pins without a capture register, which
                                                                             the crossing check may refuse.
THRESHOLD on its own gate, no hold select                   -82     -6.9     No saving. With four generators it
                                                                             gave +3, within the mapper's spread.
==========================================================  ======  =======  ==========================================

The bypass line keeps its reset in every row. An invalid sample's bypass bit
reaches the predistorter's gain select, while its mute bit is always read
together with its valid bit.

The unit is limited by its flip-flops. It holds 657, and the kit's
flip-flops have only an inverted output, so 378 of them drive an inverter
that no logic absorbs. Together they make 1,035 cells, 43% of the unit. The
four-phase crossing keeps a request in three registers (port, hold and
capture) and its read data in two (response and cfg_rdata), 207 flip-flops in
all, and the delay line carries three flags through 58 stages. The read
select over the seven 32-bit tables adds another 207 cells. The delay line
with its flags in the RAM and the bridge change together would bring the unit
to about 1,860 cells (1.24).

The delay line is main-path data, not control. The requirements list the
delay with the pulse generators, whose sum is subtracted from it, and give
register port and control a separate figure. With delay_line counted under
pulse generators and canceller, that unit becomes 21,296 cells (1.18), and
register port and control 1,580 (1.05). Without the input and output stages,
which are also main-path registers, it becomes 1,350 (0.90).

The top level's cell area is 17.84 um2. ``make unit-cells`` reports 20.7,
because it subtracts the RAM area from a module total that the synthesis
statistics print rounded to three digits.

The figures were made with the following commands. The first command was run
once for each module, with that module's register groups as arguments. Its
script traces each cell to the registers it feeds and stays outside the
repository.

::

    cone.py 1_2_yosys.v synth_stat.txt <module> <register pattern>=<group> ...
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=<unit config> synth \
        UNIT=<module> UNIT_FILES=<variant RTL> NUM_CORES=1 \
        DONT_USE_CELLS='<SYNTH_DONT_USE of the Makefile>' \
        VERILOG_TOP_PARAMS='NUM_PULSE_GEN 3'     # reg_file only
