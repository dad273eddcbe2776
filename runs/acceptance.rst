.. ---------------------------------------------------------------------------
.. acceptance.rst    Acceptance records of the fifth routed build
.. ---------------------------------------------------------------------------

Acceptance records of the fifth routed build
============================================

The requirements accept the block on two records: the selector loop meeting
setup at SS with OCV within the SLVT cap, with its worst path, and the same
constant latency measured by the sustained run on RTL and on the netlist.
Both are taken from the fifth routed build (commit 1a8bc15, run record
``closure_build.rst``).

Selector loop
-------------

``scripts/selector_loop.tcl`` reads the final database with the sign-off
run's SS extraction (``build/signoff/glarus_cfr/parasitics/SS.spef``), the SS
Liberty and the func SDC with its 5% derates, and reports the worst path from
the held magnitude to any held register. The data part of that path, as the
timer lists it, with each cell's flavour:

::

      Cap   Slew  Delay   Time   Description                                        Vt
                    0.4  316.3 ^ u_peak_selector/held_magnitude[6]/CLK (SDFHx1)     LVT
      5.5   78.3   91.9  408.2 ^ u_peak_selector/held_magnitude[6]/QN (SDFHx1)      LVT
            78.3    1.0  409.2 ^ u_peak_selector/_0809_/A (XNOR2x2)                 LVT
      0.6   14.1   50.7  459.9 v u_peak_selector/_0809_/Y (XNOR2x2)                 LVT
      1.8   28.2   46.4  506.3 v u_peak_selector/_0813_/Y (OR4x1)                   LVT
      2.2   28.6   47.0  553.7 v u_peak_selector/_0814_/Y (AO221x1)                 LVT
     23.7  113.1   76.1  630.1 v u_peak_selector/_0830_/Y (AO211x2)                 LVT
     10.2   94.8   73.8  714.5 ^ u_peak_selector/_0838_/Y (NAND3x2)                 LVT
     37.5  165.9   88.1  803.2 ^ u_peak_selector/place9507/Y (BUFx3)                LVT
      0.7   16.0   35.3  863.5 ^ u_peak_selector/_1167_/Y (AO21x2)                  LVT
            16.0    0.1  863.6 ^ u_peak_selector/held_coefficient_q[10]/D (SDFHx1)  LVT
                         863.6   data arrival time
                       -27.0     clock uncertainty
                        36.2     clock reconvergence pessimism
                       -24.0     library setup time
                        1149.3   data required time
                         285.7   slack (MET)

The instance names are shortened here (``u_crest_factor_reducer/`` and the
``$_DFFE_PP_`` suffixes are left out, input pins are shown only for the
first cell and the endpoint). The launch and capture clocks pass the
selector's clock gate (ICGx3, LVT) and reach the two registers at 316.3 ps
and 1164.2 ps. The loop is a compare of 24 bits that selects the 62 held
bits through the load select and one placement buffer, all in LVT cells,
and it meets setup at SS with 285.7 ps to spare. The block's SLVT share is
3.3% of 68,369 cells (own check ``cell-mix``), against the cap of 28%.

Latency
-------

The own check ``netlist-latency`` runs the bench's sustained workload on the
RTL, on the synthesized netlist and on the final netlist written from the
routed database (cells from their Liberty functions, no delays), and reads the
latency that the bench measures on each:

::

    netlist_latency: rtl    RTL              latency 74 cycles  bench passed
    netlist_latency: synth  synth.v          latency 74 cycles  bench passed
    netlist_latency: layout final.v          latency 74 cycles  bench passed
    NETLIST LATENCY PASS (74 cycles on RTL, synthesized and layout netlists)

The bench checks that every output sample comes exactly that many cycles after
its input, so the latency is constant over the run, at 74 cycles against the
limit of 80. The sign-off run's bench and gate-level simulation gave the same
figure (``bench_latency_cycles`` 74, minimum and maximum over the runs).
