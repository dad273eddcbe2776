.. ---------------------------------------------------------------------------
.. first_signoff.rst    First routed databases and full sign-off runs
.. ---------------------------------------------------------------------------

Routed runs and sign-off
========================

The flow was taken through clock tree, global and detailed routing, fill and
GDS (``make finish``), and ``signoff run signoff/glarus_cfr.toml`` ran every
check in both modes at SS, TT and FF on the result. The flow's own final
report read WNS -6.9 ps and TNS -14.7 ps at SS, hold +5.9 ps, with no
detailed-route violation.

.. image:: routed.png

Verdicts
--------

The run ended ``SIGNOFF FAIL`` with 25 checks passed, among them bench,
gatesim (netlists from three random starts and all ones), coverage, mutants,
equiv, rtl, structure, crossings, placement, grid, routing, macros, power,
drc, lvs, clocks, sdc, constrained and exceptions. The failures:

::

    FAIL  slack   setup/func/SS: -0.006934 ns, u_predistorter/delayed_sample[243]
                  to ...g_sample[1].u_multiplier.high_low[13]; 4 of 10618 endpoints
    FAIL  slack   hold/shift/SS: -0.061344 ns, scan_in[7] to
                  u_reg_file/table_write_data[13]/SI; 16 of 10580 endpoints
    FAIL  electrical  port_buffers: 30 ports meet logic with no buffer or pad
    FAIL  ir      drop/VSS: 3.4644 % (at most 3), 24.3 mV at u_delay_ram.u_macro
                  (VDD 2.9154 %)
    ERROR record  runs/signoff.csv has no row yet

Main figures
------------

==============================  ==============
Figure                          Value
==============================  ==============
Setup slack func SS / TT / FF   -6.9 / +213.2 / +325.6 ps
Hold slack func SS / TT / FF    +15.6 / +10.6 / +5.9 ps
Hold slack shift SS / FF        -61.3 / -35.9 ps
Cells placed, area              69,339, 8,845 um2
Utilization                     59.0%
Power on the workload (TT)      81.6 mW, 45.0 mW of it RAMs
Static drop VDD / VSS           2.92% / 3.46%
DRC, router violations          0, 0
==============================  ==============

Diagnosis
---------

The setup misses are four endpoints in one predistorter multiplier, 6.9 ps
short after routing. They need a repair on the routed database, not an RTL
change.

The shift-mode hold misses and the port buffers have one cause. The chains
are stitched after global placement, after the flow has buffered the ports,
so every scan_in port drives the first SI pin of its chain directly and every
scan_out port is driven by the last flip-flop. The flow times func with
scan_en free, which does not see the shift mode's input delay of zero, so the
16 scan_in paths got no hold repair. Buffers on the 32 scan ports, with delay
on the scan_in side, fix both.

The drop is worst at the delay RAM in the south-west corner, which draws
2.5 mW through its M4 rails into the 0.12 um M5 straps. The grid needs wider
or denser M5 straps over the RAMs, which means a new floorplan stage.

The project's own checks on the same database: the scan shift through all
16 chains passed, SLVT was 3.5% of cells, the latency was 74 cycles on RTL,
the synthesized netlist and the final netlist, and the four-state reset run
passed. The clock-tree check failed: the clock pins of gain RAMs 0 and 1
arrive 1.5 ps (SS) and 3.0 ps (FF) after the latest flip-flop, outside the
flip-flops' spread that the check requires. Flip-flop skew on clk_core was
34.4 ps at SS with 243.6 to 278.0 ps of insertion delay, and the worst clock
slew at TT 35.9 ps.

Second routed run
-----------------

The next build added, in the clock tree stage (``flow/cts_repair.tcl``), a
buffer on each of the 32 scan ports, placed at its pin, and restored the
hold check from scan_in so that the flow repairs it. It also swapped LVT
cells on late paths of the routed database to their SLVT twins
(``flow/final_swaps.tcl``), which needs no new placement or routing. The
full sign-off run on that database gave:

=========================  ================  ================
Item                       First run         Second run
=========================  ================  ================
Setup func SS              -6.9 ps, 4 ends   +11.6 ps
Hold func FF               +5.9 ps           +4.7 ps
Hold shift SS              -61.3 ps, 16      +7.8 ps
Port buffers               30 ports without  all buffered
Clock skew, latency        34 ps, 259 ps     34 ps, 254 ps
Static drop VSS            3.46%             3.46%
Power (TT, workload)       81.6 mW           81.6 mW
Verdict                    FAIL, 25 passed   FAIL on ir, 27 passed
=========================  ================  ================

The second run was repeated with ``--record``, which wrote
``runs/signoff.csv``. The own checks on the second database passed the scan
shift, the SLVT share (4.2% of 69,416 cells), the netlist latency (74 cycles)
and the reset run, and failed the clock-tree rule by 2.1 ps at SS and 3.1 ps
at FF on the gain RAMs' clock pins.

The drop is unchanged because the grid is unchanged. The scan-port hook of
that build gave each buffer's inner net the port's own name, which shorted
the port to the buffer output in the written netlist. The hook was fixed,
and the nets of that one database were renamed by hand before its sign-off
run, so ``runs/signoff.csv`` was recorded from a database with one hand edit.

Third routed run
----------------

A third build ran from the clock tree stage with the fixed hook, from the
committed scripts (commit fd82fee) with no hand edit. Synthesis, floorplan
and placement were reused because their input hashes were unchanged. The
flow added 1,336 hold buffers after the tree, global route had no overflow,
and detailed route ended with no violation. ``signoff run`` on it ended
``SIGNOFF OPEN``: 28 checks passed, record among them (the figures lie within
2% of the recorded ones), and ir is open on the pending list.

::

    setup func SS   +10.3 ps      hold func FF    +4.6 ps
    hold shift SS   +8.9 ps       clock skew      33.6 ps, latency 254.6 ps
    cells           69,416        utilization     59.0%
    power (TT)      81.6 mW       drop VSS        3.46%

The hold slack at FF is under the 10 ps margin that the flow repaired to,
because extraction took about 5 ps, which leaves little for flat timing in
the SoC. ``make signoff`` has not yet been run end to end from a clean
checkout.
