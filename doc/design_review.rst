.. ---------------------------------------------------------------------------
.. design_review.rst    Review findings on the Glarus-CFR plan
.. ---------------------------------------------------------------------------

================================
Glarus-CFR Design Review Record
================================

1. Scope
========

The plan was reviewed before design work against the requirements alone. Each
finding below came with a concrete failing case, and the plan carries its
fix. The table gives the failing case, the severity, the fix and the test or
run that covers it. Where a covering test or run does not exist yet, the last
column says so.

2. Findings
===========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Parabolic rounding gives five offsets (-1/2 to +1/2) but the first
       plan had four phases and a 3-bit window position. A peak at position
       0 with d = -1/2 needed its first tap a cycle early, and one at
       position 7 with d = +1/2 wrapped to position 0.
     - high
     - The centre is base - phase/4 with base n or n + 1, so a pulse never
       starts early. The position is 4 bits (0 to 8), the held state 62
       bits, and the free test compares bases.
     - Model tests of the five offsets. Bench run ``windows``: d = -1/2
       and +1/2 at positions 0 and 7, peaks 64 samples apart on a full set
       of generators.
   * - DR-2
     - Comparing ``4|a|`` with 1 and 3 times 2b put the decision points at
       ``|d|`` = 1/4 and 3/4. m = 0.50, 0.64, 0.30 gave d = -0.208, rounded to 0
       instead of -1/4.
     - medium
     - Compare ``4|a|`` with b2 and 3 b2, b2 being the negated second difference,
       ties away from zero.
     - Model test sweeping d across every decision point. Bench run
       ``windows`` on each side of 1/8 and 3/8.
   * - DR-3
     - The gain tables were indexed by squared magnitude, so I = 0.5, Q = 0
       read entry 64 instead of 128.
     - high
     - Index ``min(255, floor(256 |y|))``, the exact integer square root of
       ``floor(65536 |y|^2)``, in three stages.
     - Bench run ``gain_index`` with magnitudes on both sides of several
       index boundaries and a gain table whose entries all differ.
   * - DR-4
     - The kit's fakeram7_256x32 model ORs writes into the old word and
       gives unknown read data after every idle cycle, so an idle generator
       multiplied unknown data into the canceller sum.
     - high
     - Own models of both macros. RAM read data is used only in the cycle
       after a read.
     - The four-state reset run, and the sign-off gate-level runs on the
       synthesized and routed netlists from three random starts and all
       ones (passed, run record of the routed builds).
   * - DR-5
     - With a toggle handshake, a clk_core reset made the core repeat the
       last CTRL write and unmute the block, and a request issued during the
       reset was acknowledged without being performed.
     - high
     - Four-phase handshake, response reset to 0, a new request only after
       the response is seen low. A transfer in flight is performed once after
       the reset, and CORE_RESET_SEEN records it.
     - Bench runs ``reset_core``, ``reset_cfg`` and ``reset_both``, each with
       an access in the first cycle after the reset ends.
   * - DR-6
     - A clk_core reset during a pulse left the gated output register at one
       tap, subtracted from every later sample. A normal pulse end left tap
       63 behind.
     - high
     - A generator's output is zero whenever it has no tap in flight, by a
       valid flag with a reset.
     - Bench run ``reset_core``: reset in mid-pulse, then traffic without
       peaks, against the model, also on both netlists in the sign-off
       gate-level runs.
   * - DR-7
     - After a reset, the first valid output used delay RAM words written
       before it, while the model treats invalid cycles as zero.
     - medium
     - The input register's data is zero for invalid cycles and in reset, and
       a delayed sample is zeroed unless its valid flag is set.
     - Bench run ``reset_core``, first outputs after the reset.
   * - DR-8
     - Control bits acting on several stages at once put pulses from peaks
       found during a table load into about 60 samples after an unmute, and
       a table write could land under samples in flight.
     - medium
     - Control bits travel with each sample. A table-set access after mute is
       held until every unmuted sample has left the output.
     - Bench runs ``control`` (each bit toggled in mid-traffic) and
       ``tables`` (a table write in the cycle after mute is set).
   * - DR-9
     - A clock gate on a RAM clock pin gave a 263 ps transition at TT and
       needed about 120 ps of hold padding on about 480 RAM inputs at FF.
     - high
     - RAM clocks are never gated. Every RAM clock pin is a sink of the
       main tree.
     - Run record of the routed builds: RAM clock pins at 259 to 280 ps
       against the flip-flops' 243 to 278 ps at SS. Two gain RAM pins lie 2
       to 3 ps beyond the flip-flops, which the own clock-tree check still
       fails.
   * - DR-10
     - Equal thirds of the width put 62% and 61% of the east and middle
       sections under cells and macros, and 34% of the west.
     - medium
     - Section widths follow cell area. With three generators and the
       synthesized areas the shares are 20%, 35% and 45% from west to east.
     - Floorplan check at the first placement: 53.3%, 53.0% and 52.5%.
   * - DR-11
     - After stitching, scan_out is driven by a chain's last flip-flop in
       func mode with no budget or exception, so 32 ports were unconstrained.
     - medium
     - In func mode the scan inputs and scan_out have false paths with
       their reasons. Case analysis on scan_en alone does not remove the scan
       input paths, because the scan flip-flop's scan-input arc is
       unconditional. Scan ports are timed in shift mode only.
     - ``signoff run --early`` in both modes, checks constrained, sdc and
       exceptions.

   * - DR-12
     - The reset synchronizer's output asserts asynchronously and drove the
       synchronous resets and the register file's clock-gate enable. A
       reset falling just before a clock edge during a table read could
       clear some state bits and not others (READ becoming WRITE for a
       cycle), and could change an ICG enable while its latch was open.
     - high
     - The synchronizer's output passes two ordinary flip-flops, whose
       output alone drives synchronous resets and gate enables. A gate whose
       flip-flops have a reset is open during reset.
     - Own check ``reset-paths`` on the synthesized and final netlists (it
       fails on the netlist of the earlier RTL). Bench runs ``reset_core``,
       ``reset_cfg``, ``reset_both`` and ``test_mode`` with the new reset
       edges, exactly.
   * - DR-13
     - "Finishes or drops" let a core that held a table write across a
       clk_cfg reset perform it later and raise a response that the bridge
       could take for the next write, which was then never performed.
     - medium
     - One rule: the core performs an access only while its synchronized
       request is high and abandons a held access when it falls. After a
       clk_cfg reset the bridge waits for the response to fall. The RTL
       already worked this way.
     - Bench run ``reset_cfg``: a table write held by the drain rule, a
       three-cycle clk_cfg reset, and the next write issued as it ends, in
       a held and a not-yet-held variant.
   * - DR-14
     - The block's M8 and M9 straps and its supply pins on M9 would collide
       with the SoC's grid on the same layers, or leave the pins unreachable
       if the SoC cut its grid around the block. Block checks fed at ideal
       M9 pins would not show it.
     - high
     - The grid ends at M7, where the supply pins are. M8 and M9 carry only
       the SoC's grid. The drop is analysed fed only at the crossings of the
       SoC's M8 straps with the M7 pins.
     - Floorplan check in CI (pins on M7, no supply shape on M8 or M9). The
       sign-off ``ir`` check with the crossings as its only sources.
   * - DR-15
     - Nothing said whether cfg_req may stay high between transfers. A
       bridge that answered BRIDGE_STATUS from its own port register could
       answer it twice and give status data for the next core read.
     - medium
     - The interface states that the host may hold cfg_req, and that the
       bridge ignores the port samples taken up to the edge at which the
       host samples cfg_ack. The RTL already skipped them.
     - Bench run ``tables``: 15 chained transfers, BRIDGE_STATUS and core
       reads in both orders, writes followed by reads.
   * - DR-16
     - Across a change of DPD_BYPASS or CFR_EN the plan allowed two readings:
       the new setting acting on the whole output, or only on the sample's
       own terms. The detector, canceller, predistorter and model could each
       follow a different one.
     - medium
     - Each sample's bit acts on its own terms only. A bypassed sample's
       products use G0 = 1, G1 = G2 = 0, so the next two outputs still hold
       the earlier setting's P1 and P2. An accepted pulse is subtracted in
       full whatever the later samples' CFR_EN.
     - Bench run ``control``: DPD_BYPASS set and cleared in mid-traffic and
       CFR_EN cleared just after a peak, bit-exact against the model.
   * - DR-17
     - The block was held to the whole 3% per rail at ideal sources on the
       SoC's M8 crossings, while the SoC's own drop down to M8 adds to it. A
       block at 2.9% and 2 mV of SoC drop put the cells at 3.1%.
     - medium
     - The 3% is shared: 2.25% (15.75 mV) for the block and 0.75%
       (5.25 mV) for the SoC's grid down to the crossings. A goal on the
       sign-off drop figure holds the block's share, and the integration
       notes state both.
     - Sign-off ``ir`` check and the goal at 2.25%.
   * - DR-18
     - A table write held by the drain rule ended its drain 10 ns after
       rst_cfg_n fell. The bridge dropped its request at clk_cfg edge 3, which
       the core saw two or three cycles after the drain ended, so the core
       performed the write with no cfg_ack while the interface said that a
       held access is abandoned.
     - medium
     - The interface states the window: an access whose drain ends at or
       before the second clk_core edge after clk_cfg edge 3 is performed
       without cfg_ack, and any later one is abandoned. The RTL already
       behaved so.
     - Bench run ``reset_cfg``: the drain ending 4.5 ns and 18 ns after
       the pin falls, each with its outcome read back and the next access
       checked.
   * - DR-19
     - The core answered a read and rst_core_n fell just after. If the
       read-data register were cleared by the reset, the bridge could capture
       zero or a mix of bits one clk_cfg edge later.
     - medium
     - The read-data register has no reset and loads only when the core
       performs a request. The core takes a request only after it has seen
       it low since its own reset, and the bridge lowers and raises again a
       request that a clk_core reset meets before its acknowledge, so the
       word cannot change while the bridge samples it. The interface states
       the outcome: acknowledged with the word read before the reset when a
       clk_cfg edge comes between the answer and the fall, else read again
       after the reset.
     - Bench run ``reset_core``: ten reads of THRESHOLD, CTRL and a gain word
       with the pin falling 1, 2 and 3 cycles after the answer, and the
       answer sweep at the end of the run (a CTRL write, a THRESHOLD write
       and a THRESHOLD read, the pin falling at 12 points from the answer to
       the second clk_cfg edge after it for 0.3 to 6 ns), with cfg_rdata and
       the register read back after the reset checked exactly.
   * - DR-20
     - The register map gave PULSEk at 0x1100 + 0x100 k, so PULSE1 fell at
       0x1200 and a bench written from it loaded the wrong generator.
     - medium
     - PULSEk is at 0x1000 + 0x100 k, which the RTL already decoded.
     - Bench run ``tables``: each generator's pulse loaded at its listed
       address and one, two and three peaks sent so that each generator
       takes a job, bit-exact against the model.
   * - DR-21
     - The hand-off had func-mode Liberty and SDC only, with no arcs on the
       scan ports. The SoC chains one instance's scan_out into the next
       one's scan_in and times shift mode from the views, so hold at the first
       scan flip-flop, behind about 250 ps of clock tree, was never reported.
     - medium
     - Shift-mode timing models at SS and FF and the shift SDC with the scan
       port budgets are handed over too.
     - ``make views`` and the own check ``check-views``, which reads each
       model with its SDC and times the scan ports.

3. Changes after the review
===========================

Findings DR-12 to DR-16 came from a second review of the plan, in which the
plan and the requirements were read without running anything. DR-13, DR-15
and DR-16 held for the plan, whose text allowed the fault, but the RTL
already behaved as the fix now states, so only the documents changed.

Three changes were made to the reviewed plan after the first synthesis and
placement.

* ``NUM_PULSE_GEN`` is 3, which the requirements allow, because the first
  synthesis count was 70,336 cells with four generators.
* The section widths are 20%, 35% and 45%, for the reason in DR-10.
* The scan inputs have a false path in func mode, for the reason in DR-11.

Findings DR-17 to DR-21 came from a third review, of the specification,
interface and integration notes as they stood after the first signed-off
build, with the requirements. It read the three changes above (first-fit
dispatch on pulse bases with three generators, the section widths against
cell area, and the func-mode scan false paths with their reasons) and found
no fault in them. DR-18 to DR-20 held for the documents only, because the
RTL already behaved as the fix states.

The clock gates on every data-path bank (specification, section 6.4) were
added after that review, for the requirements' clock gating throughout, and
have not been reviewed independently. Nor has the change to the register
bridge's handshake after a clk_core reset (specification, section 6.2), in
which the core takes a request only after it has seen it low since its own
reset and the bridge lowers and raises again a request that the reset meets
before its acknowledge, with the power-up rule of the integration notes,
section 4, that goes with it.
