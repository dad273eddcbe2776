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

The hand-off views are built by ``make views`` from the routed database. They
are listed in the following table.

==========================  ================================================
View                        Content
==========================  ================================================
``glarus_cfr.gds``          layout, merged with the kit's cells
``glarus_cfr.lef``          abstract, supply pins on M7, M1 to M7 obstructed
``glarus_cfr.v``            netlist without physical-only cells
``glarus_cfr.sdc``          func-mode constraints
``glarus_cfr_max.spef``     parasitics for SS
``glarus_cfr_nom.spef``     parasitics for TT
``glarus_cfr_min.spef``     parasitics for FF
``glarus_cfr_ss.lib``       timing model at SS, 0.63 V, 100 C
``glarus_cfr_tt.lib``       timing model at TT
``glarus_cfr_ff.lib``       timing model at FF
==========================  ================================================

Each timing model is written in a session of its own with one corner
loaded, from the func-mode SDC without its driving cell, because
write_timing_model would count the driver into every arc. The kit has one set
of extraction rules, so the three SPEF files are equal. The models carry no
on-chip variation, since write_timing_model leaves the timing derates out, so
the SoC must apply its own derate to the block's arcs. The RAMs have typical
views only, so every figure of a RAM path in the models is an estimate.

2. Clocks and timing
====================

The block's port budgets count from the mean arrival of its own clock tree,
so the SoC clock tree must deliver ``clk_core`` and ``clk_cfg`` to the pins
with the latency that the timing models give. Hold is closed inside the block
with a margin of 15 ps at FF, because flat timing at the SoC can read a
block's internal hold 4 to 6 ps worse than the block alone. The RAM clock
pins are sinks of the block's own ``clk_core`` tree and need nothing from the
SoC.

The scan ports are timed in shift mode only, by the block's own sign-off. In
func mode ``scan_en`` and ``test_mode`` must be held at 0, and the timing
models, which are written in func mode, have no arcs for the scan inputs.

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

The block's own drop is held within the specification's 3% per rail at
those feed points. The drop of the SoC's grid down to M8 adds to it.
