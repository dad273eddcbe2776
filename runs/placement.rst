.. ---------------------------------------------------------------------------
.. placement.rst    First placement on the designed floorplan
.. ---------------------------------------------------------------------------

First placement
===============

``make place`` at commit c0a5585 took the three-generator netlist through the
floorplan (198.72 x 99.36 um core, eight RAMs flush north and south), the
scan swap, global placement with the chain stitching, a setup repair and
detailed placement. ``make place-report`` timed the placed database with the
func SDC at SS, 5% OCV and 10% on the RAMs, 27 ps uncertainty, ideal clocks
and placement parasitics.

.. image:: placed.png

Results
-------

::

    WNS (setup)                        -5.9 ps
    TNS (setup)                      -113.0 ps
    Failing endpoints                    42
    SLVT cells                          717    1.0%

==========================  =====  ========
Start and end unit          Paths  Worst ps
==========================  =====  ========
predistorter                15     -5.9
coefficient unit            2      -4.4
generator 2                 1      -3.1
generator 0                 1      -3.0
input stage to detector     1      -3.0
==========================  =====  ========

The worst paths run from the predistorter's byte products into the 32-bit
product registers. The selector loop's worst path is
``held_magnitude[6]`` to ``held_coefficient_q[10]``, 534 ps arrival, with
+299.5 ps of slack.

An earlier placement on the RTL before commit 39d4565, without the setup
repair step, read -129.5 ps. The repair with sizing and Vt swaps inside the
placement stage brought the result to -5.9 ps, within the target of -44 ps.

Checks
------

``make check-floorplan`` passed: utilization, 2:1 aspect, RAMs flush and
staggered with their pins facing their logic, pin sides, layers, and section
densities of 53.3%, 53.0% and 52.5%. ``signoff run --early`` on the placed
database passed lock, sdc, constrained, exceptions and taps in both modes
(SIGNOFF PARTIAL).

Not run here: clock tree, hold, routing, IR drop. The power grid's drop was
only estimated by the flow's own analysis (4.1% on VDD at 114 mW with default
activity at SS, about 1.7% scaled to 60 mW), which is not the sign-off figure.
The picture is the one written by ``make place-report``, resized.
