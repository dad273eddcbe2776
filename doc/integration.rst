.. ---------------------------------------------------------------------------
.. integration.rst    Glarus-CFR notes for chip integration
.. ---------------------------------------------------------------------------

====================================
Glarus-CFR Integration Notes
====================================

1. Block
========

Glarus-CFR is delivered as one flat hard block, ``glarus_cfr``, placed once
for each of the SoC's eight transmit paths. The die is a 203.04 x 103.68 um
rectangle. The sample input pins are at the middle of the west edge, where the
combiner abuts, the output pins at the middle of the east edge, and the
register port, clocks, resets and scan pins on the north edge. The ports and
registers are specified in the Glarus-CFR Interface.

The pins of each port are placed as given in the following table. The
supply pins are straps over the core rather than edge pins (section 3).

==========================================  =====  =====
Ports                                       Edge   Layer
==========================================  =====  =====
s_axis_tdata, s_axis_tvalid                 west   M4
m_axis_tdata, m_axis_tvalid                 east   M4
cfg_req, cfg_write, cfg_addr, cfg_wdata     north  M5
cfg_ack, cfg_rdata                          north  M5
clk_core, clk_cfg, rst_core_n, rst_cfg_n    north  M5
test_mode, scan_en, scan_in, scan_out       north  M5
VDD, VSS                                    core   M7
==========================================  =====  =====

The block contains seven fakeram7_256x32 and one fakeregfile_64x64 macros.
The hand-off views are built by ``make views`` from the routed database. They
are listed in the following table. A release commits the LEF, the two SDC
files, the five timing models and the scan chain description in the
repository's ``views/`` folder, copied from its build by ``make handoff``,
and the sign-off run holds each of them equal to the view just built. The
GDS, netlist and SPEF files are not committed and are identified by the size
and dateless checksum that ``make handoff`` prints for the GDS and SPEF.

============================  ================================================
View                          Content
============================  ================================================
``glarus_cfr.gds``            layout, merged with the kit's cells
``glarus_cfr.lef``            abstract, supply pins on M7, M1 to M7 obstructed
``glarus_cfr.v``              netlist without physical-only cells
``glarus_cfr.sdc``            func-mode constraints
``glarus_cfr_shift.sdc``      shift-mode constraints with the scan port budgets
``glarus_cfr_max.spef``       parasitics for SS
``glarus_cfr_nom.spef``       parasitics for TT
``glarus_cfr_min.spef``       parasitics for FF
``glarus_cfr_ss.lib``         func-mode timing model at SS, 0.63 V, 100 C
``glarus_cfr_tt.lib``         func-mode timing model at TT
``glarus_cfr_ff.lib``         func-mode timing model at FF
``glarus_cfr_shift_ss.lib``   shift-mode timing model at SS
``glarus_cfr_shift_ff.lib``   shift-mode timing model at FF
``glarus_cfr_scan.txt``       scan chains, their clocks, polarity and order
============================  ================================================

The LEF, SDC, Liberty and scan chain views name the script that wrote them
in a comment.

Each timing model is written by write_timing_model in a session of its own
with one corner loaded, because with several corners loaded the fast model
gets the slow corner's clock arrivals. A model is written from a copy of its
mode's SDC without set_driving_cell and set_load, which ``make views`` keeps
in the build folder (``view_constraints``). write_timing_model would count the
clock port's driver into every arc, and it adds the 10 fF budget load to every
load of the clock-to-output tables (27 ps at SS). The cell of every model is
``glarus_cfr``, so a shift model takes the place of the func model of its
corner in a test-mode analysis. The kit has one set of extraction rules, so
the three SPEF files are equal, and the shift models use the SPEF of their
corner.

In the shift-mode copy ``scan_en`` is also left free. OpenSTA passes no rising
edge through a clock gate whose test enable is held at 1, so the chains that
begin or end behind a gate have no timing at their ports (scan_in[2] to [5]
and [7], and scan_out[2] to [5], [7] and [8], on the build of commit 4fe9951,
and more now that every data-path bank is gated).
The shift paths are the same with ``scan_en`` free, and the shift models also
hold setup and hold arcs for ``scan_en`` itself. An SoC that times the block's
netlist in OpenSTA with ``glarus_cfr_shift.sdc`` meets the same loss at those
chain ends and must leave ``scan_en`` free there too.

The models leave out the following, and the SoC must allow for each.

* On-chip variation. write_timing_model leaves the timing derates out, so
  the SoC must apply its own derate to the block's arcs. The block's sign-off
  derates cells and nets by 5% and the RAM cells by 10%.
* The early clock-to-output. Each output has one clock-to-output arc, the
  late one. The early clock-to-output of the routed netlist is shorter by up
  to 11 ps at SS and 6 ps at FF at the compared data outputs, and by up to
  23 ps at SS and 14 ps at FF at the scan outputs (section 6). Hold at an input that a
  block output drives must be checked with that much less delay.
* Corner figures of the RAMs. The RAM views are typical only, so every
  figure that rests on a RAM path is an estimate at every corner.

2. Clocks and timing
====================

The block's port budgets count from the mean arrival of its own clock tree,
so the SoC clock tree must deliver ``clk_core`` and ``clk_cfg`` to the pins
with the latency that the timing models give. The flow repairs hold inside
the block to a margin of 15 ps at FF, and sign-off reads +13.7 ps at FF on
the build of commit e3dbe1a, because flat timing at the SoC can read a block's
internal hold 4 to 6 ps worse than the block alone. The RAM clock
pins are sinks of the block's own ``clk_core`` tree and need nothing from the
SoC.

The insertion delay from each clock pin to the block's sinks is given in ps
in the following table, for the build of commit e3dbe1a (RTL of commit
af79669). It was measured on the routed database with its extracted
parasitics and without derates, in one session for each corner
(``make clock-tree``). The spread among the clk_core flip-flops comes from
37 gated trees balanced against a small ungated one. Each RAM clock pin is
fed ahead of the clock gate nearest to it, and is delayed toward the mean
arrival of the registers that drive it while it stays a buffer's delay
before the latest flip-flop. At every corner the RAMs lie within the
flip-flops' spread.

======  ========  ==========  ========  ========  ========
Corner  Clock     Sinks            Min      Mean       Max
======  ========  ==========  ========  ========  ========
SS      clk_core  flip-flops     231.6     256.9     297.2
SS      clk_core  RAMs           250.7     269.0     283.9
SS      clk_cfg   flip-flops     112.6     118.7     129.3
TT      clk_core  flip-flops     171.8     190.3     229.1
TT      clk_core  RAMs           185.4     199.5     211.2
TT      clk_cfg   flip-flops      83.4      88.1      95.8
FF      clk_core  flip-flops     137.6     152.4     189.9
FF      clk_core  RAMs           148.1     160.0     169.7
FF      clk_cfg   flip-flops      66.7      70.7      76.8
======  ========  ==========  ========  ========  ========

The block's own SDC counts each port budget from the clock arrival at the
register nearest the mean arrival of its clock, which sign-off takes at every
corner. The hand-off SDC files source nothing and name the clock alone, with
that arrival at SS added to each input delay and taken off each output
delay. The late arrival is used for -max and the early one for -min, with the
sign-off derates, so the delays at SS equal those of sign-off. At TT and FF
the clock arrives earlier, and the hand-off files are then stricter than
sign-off by the difference. The clocks must be propagated, as in sign-off.
``make views`` resolves the budgets in one session for each mode on the
routed database and its SS SPEF. The arrivals and budgets of the build of
commit e3dbe1a are given in ps in the following table.

=====  ========  ======  ======  ======  ================  ================
Mode   Clock     Mean    Late    Early   Input -max        Output -max
=====  ========  ======  ======  ======  ================  ================
func   clk_core  251.82  269.46  234.16  400 to 669.46     355 to 85.54
func   clk_cfg   116.07  123.86  106.17  2000 to 2123.86   2000 to 1876.14
shift  clk_core  243.50  261.05  230.17  5000 to 5261.05   5000 to 4738.95
shift  clk_cfg   112.02  120.39  103.66  5000 to 5120.39   5000 to 4879.61
=====  ========  ======  ======  ======  ================  ================

In func mode ``scan_en`` and ``test_mode`` must be held at 0. The func
models have no arcs for the scan ports, which are timed in shift mode
(section 5).

3. Power
========

The block's supply pins are its M7 straps, 19 for VDD and 19 for VSS, each
0.544 um wide and running the height of the core at a pitch of 10.8 um. The
block has no shape on M8 or M9, which belong to the SoC's grid. The SoC's M8
straps feed the block where they cross the M7 pins of the same net, and need
a V7 array at every such crossing. In the abstract every layer from M1 to
M7 is obstructed over the whole block, except the M7 supply pins, which the
obstruction leaves free for those vias.

The block's static drop was analysed with the SoC's M8 straps in the
positions given in the following table, counted from the die's south-west
corner. An instance must be placed so that the SoC's straps land there.

=====  ===============================  ===========================  ========
Net    M7 pin centres, x (um)           M8 strap centres, y (um)     M8 width
=====  ===============================  ===========================  ========
VDD    4.864 + 10.8 k, k = 0 to 18      10.8 + 21.6 j, j = 0 to 4    1.6 um
VSS    4.160 + 10.8 k, k = 0 to 18      21.6 + 21.6 j, j = 0 to 3    1.6 um
=====  ===============================  ===========================  ========

The specification's static drop limit of 3% per rail (21 mV at 0.7 V) is
shared between the block and the SoC, because their drops add. The shares
are given in the following table.

==============================================  ==========  ========
Part of the supply path                         Share       At 0.7 V
==============================================  ==========  ========
SoC grid, bumps down to the M8 crossings        0.75%       5.25 mV
Block, M7 pins down to the cells                2.25%       15.75 mV
==============================================  ==========  ========

The block's share is checked at sign-off with ideal sources at the crossings
above, and the SoC must hold the drop at every crossing within its share.

4. Reset sequence
=================

Each clock domain has its own asynchronous, active-low reset pin,
``rst_core_n`` for ``clk_core`` and ``rst_cfg_n`` for ``clk_cfg``. The edges
at which a domain enters and leaves reset are given in section 6.2 of the
Glarus-CFR Specification. At power-up the SoC must bring the block up in the
following order.

1. Start ``clk_core`` and ``clk_cfg`` with both reset pins low and with
   ``test_mode`` and ``scan_en`` at 0.
2. Hold each reset pin low until at least the third rising edge of its
   clock, and ``rst_core_n`` also until the third rising edge of
   ``clk_cfg``. The ports of a domain are undefined until that edge and hold
   their reset values from it on.
3. Release ``rst_cfg_n`` and ``rst_core_n``, in either order. The domains
   leave reset independently.
4. Read BRIDGE_STATUS until CORE_IN_RESET is 0. Every other register access
   is held until then. The reset state has CTRL.MUTE at 1, CFR off and DPD
   bypassed.
5. Load the tables and THRESHOLD while muted, then write CTRL.

Until the clk_cfg reset reaches the register bridge at the third edge of
``clk_cfg``, the bridge's flip-flops hold power-up values and can raise a
request with an arbitrary request bundle. The core takes a request only after
it has seen the request low since its own reset, but a bridge whose power-up
state lowers and raises the request before that edge could still pass it, so
the core must not leave reset earlier.

``m_axis_tvalid`` stays low from the reset until the first sample processed
after it leaves the output register. A clk_core reset during operation
returns CTRL and THRESHOLD to their reset values, while the tables keep their
contents, so software must wait for CORE_IN_RESET to clear and write
THRESHOLD and CTRL again (the Glarus-CFR Interface, section 6). In test mode
a reset pin must stay low for at least three edges of its clock, and
``rst_core_n`` must also be low at a rising edge of ``clk_cfg``, or the
bridge does not see the reset (Glarus-CFR Specification, section 6.2).

5. Scan chains and shift timing
===============================

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns. Each of the 16 chains runs from ``scan_in[k]`` to ``scan_out[k]`` in
one clock domain. The chains of the build of commit e3dbe1a, traced on its
routed database by ``scripts/write_scan_chains.tcl``, are given in the following
table. An inverting chain delivers the complement of the bit
shifted in.

===================================  ========  ==========  =============
Chains                               Clock     Flip-flops  Polarity
===================================  ========  ==========  =============
0, 1, 3, 4, 6, 7, 9, 10, 12, 13      clk_core  278         non-inverting
2, 5, 8, 11, 14                      clk_core  279         inverting
15                                   clk_cfg   140         non-inverting
===================================  ========  ==========  =============

``glarus_cfr_scan.txt`` describes every chain for pattern generation. It is
written by ``scripts/write_scan_chains.tcl`` from the routed database, which
it traces back from each ``scan_out[k]`` through the scan flip-flops' QN and
SI pins and any buffers or inverters to ``scan_in[k]``. Lines beginning with
``#`` are comments, and the file's header repeats the format. Each chain has
one chain line, followed by one cell line for each flip-flop in shift order,
position 1 next to ``scan_in[k]``. The fields of both lines are given in the
following table.

==========  ======================================================================
Line        Fields, separated by spaces
==========  ======================================================================
chain       ``chain``, chain number, scan input, scan output, clock pin, active
            edge (``rise`` or ``fall``), flip-flops, inversions from scan input to
            scan output
cell        ``cell``, chain number, position, inversions from the scan input to
            the flip-flop's SI pin, instance name as in the netlist view
==========  ======================================================================

A flip-flop holds the bit driven at ``scan_in[k]`` when its inversion count is
even and the complement when it is odd, and a bit reaches ``scan_out[k]``
complemented when the chain's count is odd. The chains of the build of
commit e3dbe1a hold no inverter between flip-flops, so every count equals the
number of SDFH cells passed.

The SoC chains the instances by connecting ``scan_out[k]`` of one instance to
``scan_in[k]`` of the next, so that every SoC chain stays in one clock domain.
It times these connections with the shift-mode models. Their arcs count from
the block's clock pins and so include the block's own clock insertion. The
arcs of the build of commit e3dbe1a are given in ps in the following table,
for ideal clock pins, scan inputs without a driver and 10 fF on the scan
outputs. The early clock-to-output is that of the routed netlist, because the
models keep only the late one (section 1).

======  ======  ===============  ===============  ===============  ===============
Corner  Chains  Setup at         Hold at          Clock-to-output  Clock-to-output
                scan_in          scan_in          late, model      early, netlist
======  ======  ===============  ===============  ===============  ===============
SS      0-14    -118.0 to -67.3  115.1 to 170.1   335.3 to 497.0   325.1 to 475.6
SS      15      5.5              26.7             223.4            214.7
FF      0-14    -79.5 to -41.6   74.0 to 100.6    194.1 to 285.1   188.9 to 273.5
FF      15      -5.0             23.9             123.5            119.4
======  ======  ===============  ===============  ===============  ===============

The hold slack at ``scan_in[k]`` of the next instance is the early
clock-to-output of ``scan_out[k]``, plus the SoC's wire delay, minus the hold
arc of ``scan_in[k]``, minus the time by which the clock reaches the next
instance's pin after the driving instance's pin. With equal clock arrivals and
no wire, the slack at FF is at least 106.9 ps on the clk_core chains (chain 14)
and 95.6 ps on the clk_cfg chain. Setup is no concern at the 10 ns shift clock.

For timing the block's netlist, the project's shift constraints give every
scan port 5000 ps of input or output delay and a minimum of 0 ps, counted from
the mean clock arrival of the block's own registers. ``glarus_cfr_shift.sdc``
holds these budgets resolved at SS, as described in section 2.

6. View check
=============

``make check-views`` reads the views back, each in a fresh session, and
fails on any of the checks given in the following table, or when it cannot
run one of them.

=============================  =================================================
View                           Check
=============================  =================================================
``glarus_cfr.lef``             size equal to the die, every port of the netlist
                               a pin on its edge and layer (section 1), VDD and
                               VSS on M7 clear of the M7 obstruction, and an
                               obstruction on every layer from M1 to M7
``glarus_cfr.gds``             top cell ``glarus_cfr`` alone, bounding box
                               equal to the die, and as many fakeram7_256x32
                               and fakeregfile_64x64 instances as the netlist
``glarus_cfr.sdc`` and         no source command and no call of the sign-off
``glarus_cfr_shift.sdc``       helper, and loaded on the netlist and SS SPEF
                               in OpenROAD, input arrivals and output required
                               times at sample ports within 0.5 ps of the
                               project SDC's
every Liberty model            loads in OpenSTA as the cell ``glarus_cfr`` with
                               the pins of the netlist, times every data port
                               (func) or scan port (shift) with its SDC, and
                               matches the routed netlist and SPEF of its corner
=============================  =================================================

The model and the netlist are compared with the same clocks, case analysis
and 10 fF output loads, ideal clock pins, zero port delays and no derates. In
func mode 13 data ports are compared, in shift mode all 32 scan ports. The
model arc minus the netlist's timing must lie within the limits given in the
following table. The early clock-to-output has a wider limit because the
models keep only the late arc (section 1).

==============================  ================
Arc                             Limit (ps)
==============================  ================
Setup and hold at an input      -5 to +5
Late clock-to-output            -5 to +5
Early clock-to-output           -5 to +30
==============================  ================

The results of the views of the build of commit e3dbe1a are given in ps in
the following table. The LEF, GDS and model checks passed on them. The check failed once before, on a copy of the views of an earlier
build with one west pin moved 2 um off the edge and one scan_in hold arc of
``glarus_cfr_shift_ff.lib`` raised by 10%. It does not judge the SPEF against
the layout or the GDS below its top cell.

===========================  ======  ==============  ================  ================
Model                        Ports   Setup, hold     Late clock-to-    Early clock-to-
                                                     output            output
===========================  ======  ==============  ================  ================
``glarus_cfr_ss.lib``        13      0.00            -1.32 to -0.50    +6.66 to +12.17
``glarus_cfr_tt.lib``        13      0.00            -1.27 to -0.50    +4.05 to +8.21
``glarus_cfr_ff.lib``        13      0.00            -1.24 to -0.50    +2.64 to +6.03
``glarus_cfr_shift_ss.lib``  32      0.00 to +0.01   -0.72 to -0.47    +6.46 to +17.23
``glarus_cfr_shift_ff.lib``  32      -0.01 to 0.00   -0.66 to -0.48    +2.83 to +8.72
===========================  ======  ==============  ================  ================

The SDC check passes on this build. The 16 func-mode and 12 shift-mode port
bounds show no difference from the project SDC's at the reports' 0.01 ps. The
SDC sessions run in OpenROAD, whose timer resolved the budgets and also times
the block at sign-off. On the fifth routed build (commit 1a8bc15), the
standalone OpenSTA (version 3.1.0) put the mean clk_core arrival in shift
mode 0.38 ps later and picked another register nearest it. With that timer
the project SDC gave clk_core scan budgets 0.52 ps (late) and 0.40 ps
(early) from the hand-off SDC's, while the func-mode budgets matched within
0.22 ps. A timer other than OpenROAD's can therefore place the resolved
budgets that far from sign-off's. That comparison was not repeated on the
build of commit e3dbe1a. The check failed as intended on a copy of the fifth
build's views whose shift clk_core input budget was raised by 1 ps, and
before on a copy of an earlier build's views whose
``glarus_cfr.sdc`` still sourced the helper. In shift mode it frees
``scan_en`` in both sessions, as for the models, because with the gates on
every data-path bank the ports of chains 0, 1 and 15 are otherwise untimed.
