.. ---------------------------------------------------------------------------
.. specification.rst    Glarus-CFR block specification
.. ---------------------------------------------------------------------------

==========================
Glarus-CFR Specification
==========================

1. Overview
===========

Glarus-CFR is the crest-factor reduction (CFR) and digital predistortion (DPD)
engine of one transmit path. It takes one complex sample per ``clk_core``
cycle on an AXI4-Stream input at the west edge, cancels peaks above a
programmable threshold by subtracting scaled pulses, predistorts the result
with a three-tap memory polynomial and drives the DAC interpolator from an
AXI4-Stream output at the east edge. Software loads the tables through a
register port on ``clk_cfg`` while the carrier is muted.

The block is hardened flat on ASAP7 as the single level ``glarus_cfr``. It
runs at 1.125 GHz (889 ps) at the SS corner (0.63 V, 100 C) with 5% on-chip
variation, and holds eight SRAM macros and about 44,000 standard cells.
``NUM_PULSE_GEN`` was set to 3 from the first synthesis (section 7.1).

The main figures are listed in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Throughput                      1 sample per ``clk_core`` cycle
Peaks cancelled                 up to ``NUM_PULSE_GEN`` in any 64 samples
Latency, input to output        74 ``clk_core`` cycles, constant
Sample format                   complex, signed Q1.15 (I and Q)
Pulse generators                ``NUM_PULSE_GEN`` = 3 (3 to 5 accepted)
Pulse length                    64 taps, 4 quarter-sample phases
Predistorter                    3 taps, complex Q2.14 gains, 256 entries
SRAMs                           7 x fakeram7_256x32, 1 x fakeregfile_64x64
==============================  ==========================================

2. Number formats and arithmetic
================================

2.1 Formats
-----------

The formats used in the data path are listed in the following table. A
signed format Qm.n holds m integer bits including the sign and n fraction
bits.

==========================  ========  ======  ==============================
Quantity                    Format    Bits    Scale of one LSB
==========================  ========  ======  ==============================
Sample I, Q                 Q1.15     16      2^-15
Squared magnitude m         U2.22     24      2^-22
Threshold T2                U2.22     24      2^-22
Scale table value, slope    Q1.15     16      2^-15
Gain g, coefficient c       Q1.15     16      2^-15
Pulse tap h                 Q1.11     12      2^-11
Pulse sample p              Q1.15     16      2^-15
Predistorter gain G         Q2.14     16      2^-14
Predistorter index          U8        8       1/256 of full scale
==========================  ========  ======  ==============================

2.2 Rounding and saturation
---------------------------

Every rounding in the data path is to nearest with ties away from zero. For a
signed integer v and a shift of s bits it is computed as::

    rna(v, s) = (v + 2^(s-1) - (v < 0 ? 1 : 0)) >>> s

where ``>>>`` is an arithmetic shift (floor division by 2^s). For example
rna(-3, 1) = -2, rna(3, 1) = 2 and rna(-5, 2) = -1.

``sat16(v)`` clips a signed integer to the range -32768 to 32767. Each
rounding that produces a 16-bit value is followed by ``sat16``. Sums are
carried at full width and saturate only where this specification says so.

3. Data path
============

The data path advances every ``clk_core`` cycle, valid or not. Sample n is the
value held in the input register in cycle n. An invalid sample carries zero
data through the whole data path. Equations below give the value of sample n
in the reference model, which is bit-exact with the RTL.

3.1 Input stage
---------------

The input register captures ``s_axis_tdata`` and ``s_axis_tvalid`` with no
logic ahead of it. In the same cycle the control bits MUTE, CFR_EN and
DPD_BYPASS of the CTRL register (section 5 of the interface specification)
are registered beside the sample and travel with it to the output. The
sample's data is::

    valid[n] = s_axis_tvalid (registered), 0 if captured while clk_core's domain is in reset
    xi[n]    = valid[n] ? tdata[15:0]  : 0
    xq[n]    = valid[n] ? tdata[31:16] : 0

A sample is eligible as a peak only if ``en[n] = valid[n] & !mute[n] & cfr[n]``.

3.2 Peak detector
-----------------

The squared magnitude keeps the 24 upper bits of the 32-bit sum of squares::

    m[n] = (xi[n]^2 + xq[n]^2) >> 8                 (0 to 2^23)

Sample n is a candidate when all of the following hold, where T2 is the
THRESHOLD register and m of a sample before the first one after a reset is
zero::

    en[n] = 1
    m[n]   > T2
    m[n-1] < m[n]
    m[n]  >= m[n+1]

A plateau therefore yields one candidate, at its first sample.

3.3 Peak position and phase
---------------------------

The offset of the parabola's vertex from sample n is d = a / (2b), with::

    a  = m[n-1] - m[n+1]
    b2 = 2 m[n] - m[n-1] - m[n+1]                  (b2 = -b > 0 at a candidate)

``|d| = |a| / (2 b2)`` is at most 1/2 at a candidate. It is rounded to the
nearest quarter without a divider, ties away from zero::

    q = 0   if 4|a| <  b2        (|d| < 1/8)
    q = 1   if 4|a| < 3 b2       (1/8 <= |d| < 3/8)
    q = 2   otherwise            (|d| >= 3/8)

d is negative (towards n-1) when a > 0. The rounded offset is mapped onto a
pulse base and a phase, with the peak centre at base - phase/4, as listed in
the following table.

======  ===========  ========  =======
a       q            base      phase
======  ===========  ========  =======
any     0            n         0
> 0     1            n         1
> 0     2            n         2
< 0     1            n + 1     3
< 0     2            n + 1     2
======  ===========  ========  =======

A pulse therefore never starts earlier than its detected sample allows.

3.4 Coefficient unit
--------------------

The coefficient unit computes ``c = (1 - T/|x|) x`` for every eligible sample
above the threshold from the scale table, which is indexed by m::

    idx  = m[n] >= 2^23 ? 255 : m[n][22:15]
    frac = m[n] >= 2^23 ? 255 : m[n][14:7]
    gk   = scale[idx][15:0]                      signed Q1.15
    dk   = scale[idx][31:16]                     signed Q1.15, slope to idx+1
    g    = sat16(gk + rna(dk * frac, 8))
    ci   = sat16(rna(g * xi[n], 15))
    cq   = sat16(rna(g * xq[n], 15))

Software fills the table with g(m) = 1 - sqrt(T2 / m) at the segment starts
and the differences to the next entry. The hardware applies whatever the
table holds.

3.5 Peak selector
-----------------

The selector holds at most one pending peak: its m (24 bits), c (32 bits),
phase (2 bits) and base position in the window (4 bits, 0 to 8), 62 bits in
all. Samples are taken in order, and for each sample n:

1. If a peak is held and n = w + 8, where w is the sample that opened the
   window, the held peak is released to the dispatcher and the selector is
   empty.
2. If n is a candidate and the selector is empty, it opens a window (w = n)
   and holds the candidate.
3. If n is a candidate and a peak is held, the candidate replaces it only if
   its m is strictly greater. A tie keeps the held peak.

A candidate that arrives in the release cycle opens the next window, so a
window covers samples w to w + 7.

3.6 Pulse dispatch
------------------

A released peak with base b goes to the lowest-numbered pulse generator that
is free for it. A generator is free when it has had no job since reset, or
when b - b_last >= 64, where b_last is the base of the last job that it took.
Its current pulse then ends before the new one begins, so each generator
holds at most one pending job beside the one it is emitting. A peak that
finds no free generator passes uncancelled and increments the saturating
16-bit DROP_COUNT register. A peak dropped from the window opened at sample
w is counted at the clk_core edge that starts cycle w + 22 (section 4), and
a DROP_COUNT write performed at that edge wins.

Because a pulse occupies samples b - 32 to b + 31, two pulses overlap exactly
when their bases are less than 64 samples apart. Rounded peak centres 64 or
more samples apart always give bases 64 or more apart, so while no 64-sample
window holds more than ``NUM_PULSE_GEN`` rounded peak positions, every peak is
cancelled.

3.7 Pulse generators
--------------------

Generator k owns pulse table k, which holds four phases of 64 complex taps at
word address ``{phase, tap}``. For a job with base b, phase f and coefficient c
taken by generator k, tap t (0 to 63) is added to sample s = b - 32 + t::

    hi = pulse_k[64 f + t][11:0]                 signed Q1.11
    hq = pulse_k[64 f + t][27:16]                signed Q1.11
    pi = sat16(rna(ci * hi - cq * hq, 11))
    pq = sat16(rna(ci * hq + cq * hi, 11))

Tap 32 meets the base sample. A generator's output is zero in every cycle in
which it has no tap in flight.

3.8 Canceller
-------------

The canceller sums the pulses of all generators at full width and subtracts
the sum from the delayed sample::

    yi[s] = (valid[s] & !mute[s]) ? sat16(xi[s] - sum of pi over jobs covering s) : 0
    yq[s] = (valid[s] & !mute[s]) ? sat16(xq[s] - sum of pq over jobs covering s) : 0

An invalid or muted sample is zero from here on, so a table access while
muted can never reach the output (section 5.2).

The sum takes every job whose pulse covers sample s, whatever the CFR_EN bit
of s. CFR_EN decides only which samples can be candidates, so a change of
CFR_EN never shortens a pulse that was accepted. For example, with CFR_EN
cleared from sample 500 on, a peak at sample 480 (base 480) still has taps
52 to 63 subtracted from samples 500 to 511. In the same way a peak found
just after CFR_EN is set is subtracted from the 32 samples before its base,
although they entered with CFR_EN at 0.

3.9 Predistorter
----------------

The gain tables are indexed by the magnitude of the cancelled sample,
``min(255, floor(256 |y|))``, computed exactly as an integer square root::

    r      = (yi[s]^2 + yq[s]^2) >> 14           (0 to 2^17)
    idx[s] = r >= 65536 ? 255 : isqrt(r)

where isqrt(r) is the largest integer whose square does not exceed r. The
index reads all three tables in the same cycle, so each tap's product belongs
to one sample::

    Gm[s] = gain_m[idx[s]]                       Gi = [15:0], Gq = [31:16], Q2.14
    Pm[s] = Gm[s] * y[s]                         complex, full width (Q3.29)

With DPD_BYPASS set on sample s, G0 = 1 (16384 + 0j) and G1 = G2 = 0 for that
sample, in the same pipeline stages. The output sums the three taps at full
width and rounds once::

    acc[n]  = P0[n] + P1[n-1] + P2[n-2]           P of a sample before reset is 0
    outi[n] = (valid[n] & !mute[n]) ? sat16(rna(Re acc[n], 14)) : 0
    outq[n] = (valid[n] & !mute[n]) ? sat16(rna(Im acc[n], 14)) : 0

Because every product takes the gains of its own sample, a change of
DPD_BYPASS reaches the output over three samples. With DPD_BYPASS set from
sample 101 on, the earlier samples' P1 and P2 still come from the tables::

    acc[101] = 2^14 y[101] + P1[100] + P2[99]
    acc[102] = 2^14 y[102] + P2[100]
    acc[103] = 2^14 y[103]                        out[103] = y[103]

With DPD_BYPASS cleared again from sample 200 on, the bypassed samples add
nothing to the later taps::

    acc[200] = P0[200]
    acc[201] = P0[201] + P1[200]
    acc[202] = P0[202] + P1[201] + P2[200]

3.10 Output stage
-----------------

The output register drives ``m_axis_tdata = {outq, outi}`` and
``m_axis_tvalid = valid[n]`` exactly 74 cycles after the input register held
sample n. ``m_axis_tdata`` is zero in every cycle in which ``m_axis_tvalid``
is low.

4. Pipeline and latency
=======================

Stage k of sample n is cycle n + k. The following table gives the stages at
which the units hand over, which the RTL keeps.

========================================  =====  ==========================
Step                                      Stage  Budget in cycles
========================================  =====  ==========================
Input register                            0
Candidate with coefficient at selector    11     11
Release from selector (window opened w)   w+20   9 (8-sample window + 1)
First pulse tap at the canceller          w+26   6 (dispatch, RAM, multiply)
Delayed sample and its taps at canceller  58     32 (half pulse)
Cancelled sample y registered             61     3 (sum, subtract, saturate)
Predistorter result                       73     12
Output register                           74     1
========================================  =====  ==========================

The first tap is at w + 26 for a base at window position 0, and in general
tap 0 of the pulse with base b reaches the canceller in cycle b + 26. Tap t
leaves its generator in cycle b - 32 + t + 58,
together with the delayed sample s = b - 32 + t. The delay line therefore
holds the main path for about 58 cycles in the 128-sample delay RAM. The
limit is 80 cycles. Every extra stage on the peak path adds one cycle to the
delay line and to the total, so the 6 spare cycles are the only pipelining
reserve.

5. Control and table access
===========================

5.1 Control bits
----------------

MUTE, CFR_EN and DPD_BYPASS act on samples, not on pipeline stages. Each is
sampled into the input register with the sample and travels with it, so a
change applies exactly from one sample onwards. Only that sample's own terms
in the equations of section 3 change. MUTE zeroes the sample's output.
CFR_EN decides whether the sample can be a candidate, and pulses already
accepted are subtracted in full across a change (section 3.8). DPD_BYPASS
sets the gains of the sample's own products, so the next two outputs still
hold products of the earlier setting (section 3.9). The reset state is
MUTE = 1, CFR_EN = 0 and DPD_BYPASS = 1, so the block is quiet until
software has loaded its tables.

5.2 Table access
----------------

The scale, pulse and gain tables and the THRESHOLD register form the table
set. They can be written and read only while CTRL.MUTE is 1:

* A table-set write with MUTE at 0 is dropped and sets STATUS.TABLE_LOCKED.
  A table-set read with MUTE at 0 returns 0. Both are answered without a
  table RAM access, with the register time (Glarus-CFR Interface, section 3).
* With MUTE at 1, a table-set access is held (no acknowledge) until every
  sample that entered with MUTE at 0 has left the output register. The core
  counts 75 cycles from the last cycle in which the input register held
  MUTE = 0, whether or not its sample was valid, so the first table RAM
  access comes 76 to 77 cycles after that cycle. A clk_core reset clears the
  count, so a table-set access after the reset goes ahead at once until MUTE
  is next cleared.

Each table RAM is single-port. A table access takes its port for one cycle
ahead of the data path's read. Because only muted samples are in flight
then, and a muted sample is zero from the canceller onwards, the lost read
never reaches the output. The RAM contents survive both resets.

5.3 Delay RAM
-------------

The main path is delayed in the two-port fakeregfile_64x64, two samples a
64-bit word. A pair is written every second cycle and a pair is read every
second cycle, and the read and write addresses never meet in one cycle. The
valid, mute and bypass bits travel beside it in flip-flops, and a sample read
from the RAM is zeroed unless its valid bit is set, so no word from before a
reset reaches the output.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are listed in the following table.

===========  ===========  =========  ===================================
Clock        Frequency    Period     Use
===========  ===========  =========  ===================================
clk_core     1.125 GHz    889 ps     data path, registers, table access
clk_cfg      250 MHz      4.0 ns     register port bridge only
===========  ===========  =========  ===================================

The clocks are asynchronous. clk_cfg may also run slower, with the cycle
counts of the Glarus-CFR Interface, section 3. The only signals that cross
between them are the register bridge's request and response bundles and the
resets. RAM clocks are never gated.

6.2 Resets
----------

Each domain has its own reset synchronizer. Two of the kit's
asynchronous-reset flip-flops assert as soon as the reset pin falls and
release two edges after it rises. Their output then passes two ordinary
flip-flops on the domain's clock, and only the output of these drives the
synchronous resets of the control flip-flops and the enables of the clock
gates. No data pin or clock-gate enable therefore sees the pin's asynchronous
edge. A clock gate whose flip-flops have a reset is open while the reset is
high, so they take their reset values at the same edge as the rest of the
domain. Data path flip-flops have no reset. In test mode the reset pin takes
the place of the asynchronous flip-flops and still passes the two ordinary
ones.

The edges at which a domain enters and leaves reset are given in the
following table. Edge 1 is the first rising edge of the domain's clock after
the pin changes. Each count grows by one edge when the pin changes within
the setup or recovery window of an edge.

=======================================================  ====  =========
Event                                                    func  test mode
=======================================================  ====  =========
Pin falls, last edge that still runs normally            2     2
Pin falls, control flip-flops take their reset values    3     3
Pin rises, last edge that loads the reset values         4     2
Pin rises, first edge that runs normally                 5     3
=======================================================  ====  =========

For clk_core this means that the output register still delivers the outputs
of edges 1 and 2 after rst_core_n falls, and that the samples captured at
those two edges are lost with the reset. After rst_core_n rises, the samples
captured at edges 1 to 4 are dropped (1 and 2 in test mode), and the sample
captured at edge 5 is the first one processed. Its output leaves 74 edges
later.

At power-up the flip-flops hold unknown values, and the reset pins must be
low with both clocks running. Until edge 3 of each clock the ports of that
domain are undefined, so m_axis_tvalid, m_axis_tdata, cfg_ack and cfg_rdata
can show any value there. From edge 3 they hold their reset values. In func
mode a low pulse of any length resets the domain, because the asynchronous
stages hold it. In test mode the pin must stay low for at least three edges
of its own clock.
In test mode the bridge's monitor of rst_core_n also loses its asynchronous
stages and samples the pin only at clk_cfg edges, so a clk_core reset sets
BRIDGE_STATUS.CORE_RESET_SEEN only when a rising edge of clk_cfg finds
rst_core_n low. In test mode rst_core_n must therefore also be low at a
rising edge of clk_cfg. A shorter pulse is not seen by the bridge, and a
transfer in flight then waits for a clk_cfg reset, because the core no longer
takes the request that it saw before its reset.

The effect of each reset is listed in the following table.

=============================  ==============================================
Reset                          Effect
=============================  ==============================================
rst_core_n alone               Data path, selector, generators, registers and
                               the core side of the bridge return to reset.
                               m_axis_tvalid is low from edge 3 after the
                               fall until the first sample processed after
                               the reset leaves. A register transfer in
                               flight is performed once after the reset
                               ends, and BRIDGE_STATUS.CORE_RESET_SEEN is set.
rst_cfg_n alone                The bridge drops its request, and cfg_ack is
                               low from edge 3 after the fall. The data path
                               runs on.
both                           Both of the above, except that a register
                               transfer that the core has not performed
                               before its reset acts is dropped when
                               rst_cfg_n falls no later than rst_core_n
                               rises. The tables keep their contents.
=============================  ==============================================

The core performs an access only while its synchronized request is high, and
abandons a held access as soon as the request falls. A clk_cfg reset
therefore leaves a held table access unperformed, while an access that the
core had already performed stays performed and gets no cfg_ack. Once out of
reset, the bridge waits for the core's response to fall before it takes a
new request, so the core never sees the next request as the old one. In the
same way the core takes a request only after it has seen the request low
since its own reset. While the core is in reset the bridge lowers the request
of a transfer that it has not acknowledged, and raises it again once
CORE_IN_RESET and the core's response are both seen low. Neither side
therefore acts on a handshake level that it has not seen change since its
own reset (Glarus-CFR Interface, section 6).

6.3 Modes
---------

The block has two sign-off modes, func (test_mode 0, scan_en 0) and shift
(test_mode 1, scan_en 1, both clocks at 10 ns). Every flip-flop except the
asynchronous-reset flip-flops of the reset synchronizers is a scan flip-flop,
in 16 chains, 15 on clk_core and one on clk_cfg.

6.4 Clock gating
----------------

Every data register bank of the data path is clocked through an ICG cell
behind the ``clock_gate`` wrapper, whose test enable is scan_en. Each enable
is the OR of the activity flags of every sample held in the bank's stages
and of the sample entering its first stage, so a bank clocks until the last
active sample has left and then holds what an inactive sample loads.
Upstream of the canceller a sample is active when it is valid, because an
invalid sample carries zero. From the canceller on it is active when it
passed (valid and unmuted), because the canceller zeroes every other sample
(section 3.8).

Some banks are read only together with their own sample, and load only for
the samples that can use them: the detector's position stages for
candidates, the selector's held and release registers for candidates and
releases, and the delay line's pair and read registers for passed samples. A
register left with other contents while its gate is closed is read only with
the same sample's data, which is then zero (a gain word against a muted
sample) or not a candidate. The valid, mute and bypass lines clock while any
valid sample is in them, because the mute and bypass bits of an invalid
sample are never read. No gate drives a RAM clock or a RAM enable, and RAM
read data is taken only in the cycle after a read.

A clk_core reset clears the flags but not the data registers, so the gates
whose enable contains ``flush`` are held open during the reset and for 74
cycles after it, until every stage has been reloaded. Without it a reset of
a few cycles would leave products of samples from before the reset in the
predistorter's tap sum, to be added to the first passed sample after it.
Every gate over flip-flops with a synchronous reset is open while rst is
high (section 6.2).

The banks are grouped by one to a few pipeline stages of one unit, with 21
to 677 flip-flops behind each of the 37 gates. A gate per stage would need
about a hundred gates, many with too few flip-flops for the tree builder to
buffer the gate's output, while a gate per unit would keep a whole unit
clocked for one sample. The ICG sits above its flip-flops in the tree and
samples its enable earlier than they sample their data, so apart from the
pin gate and the coefficient unit's value gate (whose enable includes the
threshold compare) every enable is an OR of registered flags, at most 23 of
them (the dispatch counters), three or four gate levels deep. The enables
are timed with the rest of the block, and the fifth routed build met setup
at SS with OCV with them.

The gates are listed in the following table. A sample range such as
"passed 61 to 67" means a passed sample at any of those stages (section 4),
and ``flush`` contains rst. Units of the crest-factor reducer are under
u_crest_factor_reducer. Flip-flop counts are from a generic synthesis of the
RTL with the hierarchy kept.

=====================  ===========================  ==========  =======================================
Unit instance          Gate                         Flip-flops  Enable
=====================  ===========================  ==========  =======================================
u_input_stage          u_pin_gate                   32          s_axis_tvalid, from its pin
u_peak_detector        u_magnitude_gate             116         flush, valid 0 to 2
u_peak_detector        u_neighbour_gate             100         flush, valid 2 to 4
u_peak_detector        u_position_gate              94          above threshold 4, candidate 5 to 10
u_coefficient_unit     u_front_gate                 64          eligible 0 to 1
u_coefficient_unit     u_value_gate                 677         above threshold 2 to 10
u_coefficient_unit     u_lookup_gate                32          above threshold 4 (scale read data)
u_peak_selector        u_peak_gate                  100         candidate 11, release
u_pulse_dispatch       u_counter_gate               21          rst, release, a clearance above 0
u_pulse_generator[k]   u_job_gate                   34 each     take
u_pulse_generator[k]   u_coefficient_gate           32 each     read data of tap 0
u_pulse_generator[k]   u_pipeline_gate              290 each    tap in flight
u_delay_line           g_flag_slice[0].u_flag_gate  45          rst, valid 0 to 15
u_delay_line           g_flag_slice[1].u_flag_gate  45          rst, valid 15 to 30
u_delay_line           g_flag_slice[2].u_flag_gate  45          rst, valid 30 to 45
u_delay_line           g_flag_slice[3].u_flag_gate  39          rst, valid 45 to 58
u_delay_line           u_previous_gate              32          passed 0
u_delay_line           u_delayed_gate               64          passed 56 to 58
u_pulse_canceller      u_data_gate                  138         flush, passed 58 to 61
u_predistorter         u_flag_gate                  31          rst, valid 61 to 73
u_predistorter         u_index_gate                 211         flush, passed 61 to 67
u_predistorter         u_sample_gate                352         flush, passed 61 to 69
u_predistorter         g_tap[m].u_product_gate      384 each    flush, passed 69 to 71
u_predistorter         u_sum_gate                   234         flush, passed 71 to 73
u_output_stage         u_data_gate                  32          rst, passed 73 to 74
u_reg_file             u_capture_gate               47          request capture
u_reg_file             u_response_gate              32          response load
u_reg_file             u_register_gate              44          rst, register write, dropped peak
u_cfg_bridge           u_hold_gate                  47          request start, on clk_cfg
=====================  ===========================  ==========  =======================================

The pin gate's enable comes straight from the s_axis_tvalid pin. Its path
has the 489 ps that the 400 ps input budget leaves, less the lead of the
ICG's clock on the mean clock arrival of the registers.

In all, 4,894 of the 5,148 flip-flops are behind a gate. The banks that stay
on the ungated clock are listed in the following table.

=========================================  ==========  ============================================
Bank                                       Flip-flops  Reason
=========================================  ==========  ============================================
Reset synchronizers, core reset monitor    12          reset release and assertion alignment
Request and response synchronizers         4           crossings, which must see every edge
Input stage pin_valid and pin_reset        2           tvalid pin register and reset alignment
Input stage MUTE, CFR_EN and DPD_BYPASS    3           sampled every cycle, and the table access
                                                       drain counts every cycle's MUTE
Input stage flush counter                  8           runs from the reset and drives enables
Delay line RAM pointers                    15          RAM enables and addresses alternate every
                                                       cycle
Control flags of six units                 43          the registered flags that the enables are
                                                       made of: detector 15, coefficient unit 9,
                                                       canceller 9, selector 7, output stage 2,
                                                       dispatch 1, too few per unit for a gate
                                                       that the tree builder can buffer
Pulse generator sequence                   60          RAM enables, addresses and tap flags, 20
                                                       per generator
Register file control                      21          transfer state, request flag, drain
                                                       counter, table enables
Register bridge registers                  87          port, output and state registers of the
                                                       clk_cfg domain, outside the data path
=========================================  ==========  ============================================

7. Size and floorplan
=====================

7.1 Cell count and generator count
----------------------------------

The first full synthesis, with four generators, gave 70,336 cells against
the requirements' estimate of 52,000. The counts per unit are given in the
following table, for the three generators chosen.

======================================  ======  ========  =====
Unit                                    Cells   Estimate  Ratio
======================================  ======  ========  =====
Pulse generators (3) and canceller      19,484  18,000    1.08
Predistorter                            28,533  22,000    1.30
Detector, selector and dispatch          5,434   6,000    0.91
Coefficient unit                         6,156   4,500    1.37
Register port and control                2,339   1,500    1.56
Total                                   61,946  52,000    1.19
======================================  ======  ========  =====

A generator costs 6,193 cells, so three, four and five generators give about
62,000, 68,000 and 74,000 cells. Three is nearest to the estimate and was
chosen. Every multiplier was then built from registered partial products of
at most 16 x 8 bits, which trial synthesis needed for 889 ps at SS, and this
was most of the excess in the predistorter and the coefficient unit.

7.2 Multipliers
---------------

The multipliers were rebuilt after the freeze in the same pipeline stages,
each in the form that gave the fewest cells with its path inside the clock
at the flow's synthesis, as recorded in the Multiplier Study run record. Partial
products are summed in carry-save form, and a registered carry-save pair
takes the place of the registered partial products, so the final adder sits
alone in the next stage. The forms are given in the following table.

=======================  ===============================================  ==========================
Unit                     Product                                          Form
=======================  ===============================================  ==========================
Predistorter             G y, complex, 16 x 16 bits, three taps           three real products,
                                                                          c(a+b), a(d-c), b(c+d),
                                                                          radix-4 Booth rows
Pulse generator          c h, complex, 16 x 12 bits                       radix-4 Booth digits of c,
                                                                          recoded once per job
Coefficient unit         slope x fraction, and g x                        radix-4 Booth rows, the
                                                                          rounding offset in the tree
Detector, gain index     xi^2 + xq^2                                      squarer rows, each cross
                                                                          product counted once
=======================  ===============================================  ==========================

In the predistorter the sample's sum and difference are made once at stage
69 and shared by the three taps, and each tap's gain sum is added behind
the RAM read data ahead of the gain register. The cells of each unit at the
flow's synthesis of release 1.1 are given in the following table.

======================================  ======  ========  =====
Unit                                    Cells   Estimate  Ratio
======================================  ======  ========  =====
Pulse generators (3) and canceller      12,182  13,500    0.90
Predistorter                            20,349  22,000    0.92
Detector, selector and dispatch          4,188   6,000    0.70
Coefficient unit                         4,794   4,500    1.07
Register port and control                2,418   1,500    1.61
Total                                   43,931  52,000    0.84
======================================  ======  ========  =====

The register port and control stays above its estimate. Its 657
flip-flops, 378 of them with an inverter because the kit's scan flip-flop
has only an inverting output, take 43% of its cells, and the clock-domain
handshake holds a request three times and its read data twice, as the
register port's reset rules require. The main-path delay line (838 cells) is
counted here, as in the plan.

7.3 Outline
-----------

The outline is sized for 53% utilization of standard cells and macros over
the core at the first synthesis with three generators: 7,736 um2 of cells and
2,692 um2 of macros (seven 351.1 um2 RAMs and one 229.3 um2 RAM) need
19,680 um2. With a 2:1 aspect ratio on the 0.27 um placement grid the sizes
are as given in the following table.

===========  ===========  ==========  ===========
Outline      Width (um)   Height      Area (um2)
===========  ===========  ==========  ===========
Die          203.04       103.68      21,051
Core         198.72       99.36       19,745
===========  ===========  ==========  ===========

Utilization is 52.8% at synthesis and 57.2% after placement with scan
flip-flops and repair.

7.4 Macro placement
-------------------

The macros are 42 um tall (the delay RAM 28 um), and two facing each other
across the 99.36 um core would leave 15 um between them. Each macro therefore
stands flush with the north or the south core edge, and no north and south
macro overlap in x, so at least 57 um of height stays free for logic in every
column. The RAM pins are all on one side, on M4. R0 puts them on the west
side and MY on the east side, and each RAM faces the logic that uses it.

The core is divided by cell and RAM area into a west section (input stage,
detector, coefficient unit, selector and dispatch) of 20% of the width, a
middle section (generators, pulse RAMs, delay line and canceller) of 35%, and
an east section (predistorter, gain RAMs and output stage) of 45%. This gives
each section about 53% density. From west to east the macros are the delay
RAM (south), the scale RAM (north), the three pulse RAMs alternating north
and south, and the three gain RAMs alternating north and south. The sample
input pins sit at the middle of the west edge, the output pins at the middle
of the east edge, and the north pins in the gaps between the north macros.

7.5 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps over the logic, denser M5
straps over each RAM that meet its M4 supply rails, and M7 straps that are
the block's supply pins. M8 and M9 are left to the SoC, whose M8 straps cross
the M7 pins and feed the block there. Signals use M2 to M7. The straps are
given in the following table, each row with one VDD and one VSS strap per
pitch.

=======  ==========  ==========  ==========  ===============================
Layer    Direction   Width (um)  Pitch (um)  Use
=======  ==========  ==========  ==========  ===============================
M1, M2   horizontal  0.018       0.54        cell rails
M5       vertical    0.120       5.40        over the logic
M5       vertical    0.120       0.768       over each RAM, to its M4 rails
M6       horizontal  0.288       5.40
M7       vertical    0.544       10.80       block pins
=======  ==========  ==========  ==========  ===============================

The static drop limit is 3% per rail, 21 mV at 0.7 V, shared with the SoC's
grid above M8, so the block is held to 2.25% (15.75 mV) and leaves 0.75% to
the SoC (section 3 of the Glarus-CFR Integration Notes). The RAMs add 2.0 mW each
and the delay RAM 2.5 mW, 16.5 mW in all, and the logic was estimated at 25 to
40 mW at TT, so 60 to 80 mA flows on each rail. The drop is taken from the
sign-off run's power and IR checks, fed only where the SoC's M8 straps cross
the M7 pins of the same net (section 3 of the Glarus-CFR Integration Notes).

The drop analysis draws each RAM's current at the macro's centre. With only
the 5.4 um core straps over the RAMs, a single V4 near the delay RAM's centre
carried its VSS current, and the third routed build read 3.46% on VSS. The
RAM straps give every M4 rail a via within 0.4 um of any point.

8. Test
=======

Every flip-flop except the asynchronous-reset flip-flops of the reset
synchronizers is a scan flip-flop (SDFH, which has only an inverting output,
so the chains invert). There are 16 chains: 15 on clk_core of 333 to 334
flip-flops, and one on clk_cfg of 140 (scan_in[15] and scan_out[15]). They
are stitched by location after global placement and stitched again once the
clock tree is built, each chain then taking an equal run of the tree's
depth-first order, so that most scan hops join two flip-flops of one leaf
net and need no hold buffer.
No chain ends on a synchronizer's first stage. The clock gates are ICG cells
behind a wrapper whose test enable is scan_en, so every gate is open during
shift. The RTL's wrapper names ICGx1, and the flow swaps every gate for
ICGx3 (LVT) before the clock tree is built, because a gate that drives its
flip-flops without a tree of its own put them 20 to 40 ps after the rest. They gate the register banks of every data-path unit (input stage,
detector, coefficient unit, selector and dispatch, pulse generators, delay
line, canceller, predistorter and output stage) and of the register port
(section 6.4), and no gate drives a RAM clock.

In func mode the scan inputs and outputs carry no data. The scan inputs have
a false path, because the scan flip-flop's scan-input timing arc is not
conditioned on scan_en, so case analysis alone does not remove those paths.
scan_out has a false path with the same reason. Both are timed in shift mode.

Mutants that the bench does not catch
-------------------------------------

The sign-off mutants check draws 30 mutants over the RTL, and on the RTL
of commit af79669 the bench catches 24 of them, against a bar of 26. Three
others are proved equivalent by the command and one is set aside by its
rules. The command's proof of mutant 26 ends close to its time limit: it
proved the mutant equivalent in 4.8 s in a run of the function checks
alone, and stopped undecided in the full sign-off run, so that run counts
seven survivors. The miss stands in signoff/pending. Six of the seven
change no port value after a reset, so no port-level simulation without
delays can show them. The seventh changes a product by 2 and is not caught
by the locked case files. They are listed in the following table with the
reason.

==========  ===============================================  ==========================================
Mutants     Change                                           Why the bench does not show it
==========  ===============================================  ==========================================
11          a clock-gate enable term stuck at 1 (delay line  the bank also loads in cycles in which it
            flag slice)                                      would hold, and every gated register is
                                                             read only with its own sample, which is
                                                             then invalid or muted and zeroed
13, 95      a bit of the post-reset flush counter stuck at   the zeros loaded after the reset have
            0, or the flush flag stuck at 1, so the flush    passed the predistorter 14 edges after
            lasts longer or never ends                       the shortest reset, so a longer flush
                                                             only clocks registers for longer
21          the delay RAM's write enable stuck at 1          the extra write goes to the address that
                                                             the next cycle writes with the whole
                                                             pair, 28 words ahead of the read pointer
25          one generator's tap flag stuck at 1              the pipeline holds the product of a zero
                                                             tap between pulses; a stale product after
                                                             a one-edge reset, shorter than any reset
                                                             the pins can give, meets a sample that
                                                             the reset made invalid
26          bit 17 of the rounded predistorter sum forced    setting that bit cannot move a value
            to 1 in the compare against +32767 only          across 32767; ``make
                                                             saturate-enumeration`` checks all 2^20
                                                             sums (Release Checks run record)
33          bit 1 of a carry-save sum of tap 0's real        the tap-0 real product grows by 2 when
            product stuck at 1                               that bit is 0, which moves the output
                                                             only where the tap sum lies within 2 of a
                                                             rounding boundary, about one DPD sample
                                                             in 8,192; the bench's cases meet none,
                                                             and the case files are locked
==========  ===============================================  ==========================================

The own check ``gating-equivalence`` stands in for the mutant of the first
row. It runs the design with its gates and again with every gate held
open, under the same seeded random traffic, resets and table loads, and
compares every port in every cycle. Seven gates stay closed in the second
run, because they are the only load enable of their registers: the
response gate of the register file, and the job and coefficient gates of
each generator. The bridge's hold gate is also the only load enable of the
request bundle, and the locked open-gate model holds it open, so the bundle
of the second run can differ after a clk_cfg reset. The core takes the
bundle only with a request that it has seen rise since its own reset
(section 6.2), which the bridge raises only over a bundle that both runs
hold alike, and the 36-seed run of ``make gating-equivalence-long`` finds
every port equal.

9. RTL freeze
=============

The RTL is frozen at commit 39d4565 with ``NUM_PULSE_GEN`` = 3. The frozen
outline, from the first synthesis at 52.8% utilization, is given in the
following table.

===========  ==========  ===========  ===========
Outline      Width (um)  Height (um)  Area (um2)
===========  ==========  ===========  ===========
Die          203.04      103.68       21,051.19
Core         198.72      99.36        19,744.82
===========  ==========  ===========  ===========

A later RTL change needs a reason from a report, a review or a failing test,
and goes through the same bench, coverage and mutants checks.

The changes since the freeze are listed in the following table.

=========  ==========================================  ==============================
Commit     Change                                      Reason
=========  ==========================================  ==============================
2c3123f    Two flip-flops after each reset             review finding DR-12: the
           synchronizer, ahead of every synchronous    asynchronous assertion edge
           reset and clock-gate enable                 reached D pins and an ICG
                                                       enable
2de30e6    Clock gates on every data-path register     the requirements' clock
           bank, held open for 74 cycles after each    gating throughout: data-path
           clk_core reset (section 6.4)                registers clocked every cycle
                                                       in idle periods
7996d9f,   Multipliers of every unit as Booth or       synthesis report: the block
818d040,   squarer rows in a carry-save tree, and      had 63,213 cells against the
784d222    the predistorter's complex products as      estimate of 52,000, most of
           three real products, in the same            the excess in the multipliers
           stages (section 7.2)
703f240    Each 3:2 compressor of the Booth tree and   failing test: Icarus takes no
           the complex multiplier as two functions,    output argument of a function,
           one for the sum row and one for the         so the four-state reset check
           carry row, with the same expressions        did not compile
af79669    The core takes a request only after it has  failing test: a clk_core reset
           seen it low since its own reset, and the    just after the core's answer
           bridge lowers and raises again a request    made it perform an
           that a clk_core reset meets before its      acknowledged write or read a
           acknowledge (section 6.2)                   second time
=========  ==========================================  ==============================
