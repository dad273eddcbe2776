.. ---------------------------------------------------------------------------
.. first_synthesis.rst    First full-size synthesis and the generator count
.. ---------------------------------------------------------------------------

First synthesis
===============

The first synthesis of the full RTL, with ``NUM_PULSE_GEN`` = 4, kept the unit
hierarchy (``make synth``, then ``make unit-cells``). It gave 70,336 cells and
nine macros, 8,737 um2 of standard cells and 3,043 um2 of macros. The
estimate was 52,000 cells.

=====================================  ======  ========
Unit (four generators)                 Cells   Estimate
=====================================  ======  ========
Pulse generators, 6,612 each           26,448  18,000
Predistorter                           28,810  22,000
Detector, selector, dispatch            5,507   6,000
Coefficient unit                        6,302   4,500
Register port and control               1,539   1,500
=====================================  ======  ========

The excess comes from the multipliers. Trial synthesis of single units had
shown that a 16 x 16 product does not fit 889 ps at SS in this flow (880 to
940 ps alone), so every multiply is built from registered partial products of
at most 16 x 8 bits, which adds adders and flip-flops.

Decision
--------

A generator with its RAM port and clock gate costs about 6,200 cells, so three
generators give about 64,000 cells, four 70,000 and five 77,000. Three is the
nearest to 52,000 and was chosen (commit 39d4565). The peak capacity becomes
three rounded peaks in any 64 samples. The bench cases were regenerated for
three generators, and bench, coverage and mutants passed again (26 of 30
mutants caught, 20 of 20 in control logic).

With three generators the synthesized netlist has 61,946 cells and 7,736 um2
of cells, with 2,692 um2 of macros.
