.. ---------------------------------------------------------------------------
.. generator_trial.rst    Trial synthesis with four pulse generators
.. ---------------------------------------------------------------------------

Trial synthesis with four pulse generators
==========================================

The block was synthesized once with ``NUM_PULSE_GEN`` = 4 and the multiplier
forms of section 7.2 of the specification, to size a derivative with a fourth generator. The trial
is not released, and the RTL keeps three generators. It ran at commit
c4b3b13, whose RTL is that of release 1.1, with the flow's synthesis and the
block's settings, and then the project's outline calculation on the same
netlist::

    make synth unit-cells outline BUILD=<trial build> NUM_CORES=2 \
      VERILOG_TOP_PARAMS="NUM_PULSE_GEN 4"

Cells by unit
-------------

The cells of each unit are given in the following table, beside the
synthesis with three generators of the release 1.1 build (Release 1.1 build
run record).

===================================  ============  ============  ========
Unit                                 3 generators  4 generators  Estimate
===================================  ============  ============  ========
Pulse generators and canceller       12,182        16,058        18,000
Predistorter                         20,349        20,349        22,000
Detector, selector and dispatch       4,188         4,479         6,000
Coefficient unit                      4,794         4,658         4,500
Register port and control             2,418         2,518         1,500
Standard cells                       43,931        48,062        52,000
Cell area (um2)                       5,800         6,373
===================================  ============  ============  ========

A generator takes 3,745 to 3,760 cells (about 531 um2), and the canceller
grows from 946 to 1,033 cells with its fourth input. The dispatch, the
register file and the top level grow with the fourth table and its RAM
ports. The detector and the coefficient unit move by 210 and 136 cells
between the two runs although their RTL is the same, which is the
synthesizer's run-to-run spread. An earlier run of this trial, at commit
2639170 before the compressors were rewritten for Icarus, gave 47,722 cells,
340 fewer in the predistorter alone.

Area and outline
----------------

The fourth generator adds a ninth RAM, so the macros take 3,043 um2 (eight
256x32 RAMs of 351.1 um2 and the 64x64 two-port RAM of 229.3 um2). The
figures are given in the following table.

======================================  ============  ============
Figure                                  3 generators  4 generators
======================================  ============  ============
Cell area (um2)                         5,794         6,369
Macro area (um2)                        2,692         3,043
Utilization in the frozen outline       43.0%         47.7%
Core for 53%, 2:1 (um)                                189.00 x 94.50
Die for 53%, 2:1 (um)                                 193.32 x 98.82
======================================  ============  ============

The frozen core is 198.72 x 99.36 um (19,745 um2), so four generators fit in
today's outline at 47.7%, and a 2:1 outline sized for 53% would be
193.32 x 98.82 um (core 17,861 um2, 52.7% on the 0.27 um grid). The
outline calculation counts the instances of the synthesized database, whose
cell area is 4 to 7 um2 below the synthesis report's. The trial was not
placed or timed, and the macro placement of a ninth RAM in the middle
section was not tried.
