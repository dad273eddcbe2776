.. ---------------------------------------------------------------------------
.. interface.rst    Glarus-CFR ports, registers and tables
.. ---------------------------------------------------------------------------

===========================
Glarus-CFR Interface
===========================

1. Ports
========

The ports are listed in the following table. Data ports are registered
directly inside the block.

================  ===  =====  =====  ========  ==============================================
Port              Dir  Width  Edge   Clock     Description
================  ===  =====  =====  ========  ==============================================
s_axis_tdata      in   32     west   clk_core  I in [15:0], Q in [31:16], Q1.15
s_axis_tvalid     in   1      west   clk_core  sample valid, no tready
m_axis_tdata      out  32     east   clk_core  same packing, zero while tvalid low
m_axis_tvalid     out  1      east   clk_core  s_axis_tvalid 74 cycles later
cfg_req           in   1      north  clk_cfg   request, held until cfg_ack
cfg_write         in   1      north  clk_cfg   1 write, 0 read
cfg_addr          in   14     north  clk_cfg   word address
cfg_wdata         in   32     north  clk_cfg   write data
cfg_ack           out  1      north  clk_cfg   one-cycle acknowledge
cfg_rdata         out  32     north  clk_cfg   read data with cfg_ack, else zero
clk_core          in   1      north            1.125 GHz processing clock
clk_cfg           in   1      north            250 MHz register clock
rst_core_n        in   1      north  async     clk_core domain reset, active low
rst_cfg_n         in   1      north  async     clk_cfg domain reset, active low
test_mode         in   1      north  static    1 in scan, bypasses asynchronous reset stages
scan_en           in   1      north  shift     scan shift enable, forces clock gates on
scan_in           in   16     north  shift     chain inputs
scan_out          out  16     north  shift     chain outputs, tied low in the RTL
================  ===  =====  =====  ========  ==============================================

2. Sample streams
=================

One sample is taken in every clk_core cycle in which s_axis_tvalid is high.
There is no backpressure. The output sample for an input captured at clock
edge e leaves the output register at edge e + 74, with m_axis_tvalid equal to
the input's s_axis_tvalid.

A clk_core reset acts at the edges given in section 6.2 of the Glarus-CFR
Specification. Counting rising edges of clk_core from a change of
rst_core_n, edge 1 being the first after it, the ports see the following.
After rst_core_n falls, the outputs of edges 1 and 2 are still those of the
samples captured 74 edges earlier, and from edge 3 m_axis_tvalid is low and
m_axis_tdata is zero. The samples captured at edges 1 and 2 are lost. After
rst_core_n rises, the samples captured at edges 1 to 4 are dropped (1 and 2
in test mode), so the first valid output is that of the sample captured at
edge 5, at edge 79. Each count grows by one edge when the pin changes within
the setup or recovery window of an edge.

3. Register port protocol
=========================

A transfer starts when cfg_req is high at a rising edge of clk_cfg while the
port is idle. cfg_write, cfg_addr and cfg_wdata must be held with cfg_req
until the edge at which cfg_ack is high. cfg_ack is high for exactly one
cycle, and cfg_rdata carries the read data in that cycle and is zero
otherwise. A write returns cfg_rdata = 0. Transfers are performed one at a
time in the order issued.

The host may keep cfg_req high after the edge at which it samples cfg_ack
high, and then presents the next transfer's cfg_write, cfg_addr and cfg_wdata
from that edge on. The bridge ignores the samples of the request port taken
up to and including that edge, so the next transfer is built only from
samples taken after it.

The bridge passes the request to clk_core with a four-phase handshake through
two-stage synchronizers and returns the response the same way. After a
register or table access the bridge waits for the core's response to fall
before it takes the next request. The port is therefore idle from the second
clk_cfg edge after the edge that samples cfg_ack of such an access, and from
the first edge after the edge that samples cfg_ack of a BRIDGE_STATUS
access. A request first sampled one edge earlier, at the edge right after a
register or table access, takes one cycle more than from an idle port.

The transfer times are given in the following table. From an idle port they
are counted from the edge that samples cfg_req to the edge that samples
cfg_ack. Back to back, with cfg_req held (see above), they are counted
between the edges that sample cfg_ack of the previous transfer and of this
one. A table-set access can be held longer (section 6).

=============================  ==========  ==================  ==================  ===========
Access                         Idle port   Back to back after  Back to back after  clk_core
                                           register or table   BRIDGE_STATUS       cycles used
=============================  ==========  ==================  ==================  ===========
BRIDGE_STATUS                  2           4                   3                   none
Register or unlisted address   5           7                   6                   4
Table-set while MUTE = 0       5           7                   6                   4
Table, not held                6           8                   7                   6
=============================  ==========  ==================  ==================  ===========

clk_cfg may run at any frequency up to 250 MHz. The cycle counts in this
section are those at 250 MHz. At a slower clk_cfg the register and
BRIDGE_STATUS counts stay the same, while a table access can take one cycle
less (5 cycles with clk_cfg at 13 ns, 5 or 6 at 5 ns). The edge table below
holds at any allowed frequency.

The edges at which a transfer from an idle port acts are given in the
following table. Each edge is counted on the clock named from the event in
the first column, edge 1 being the first rising edge after the event. A count
that follows a crossing grows by one edge when the event falls within the
setup window of an edge of the other clock.

=====================  ========  ====  ==================================================
Event                  Clock     Edge  Action
=====================  ========  ====  ==================================================
cfg_req rises          clk_cfg   1     port register samples the request
                       clk_cfg   2     bridge raises its request to clk_core
Bridge request rises   clk_core  2     core's synchronizer passes the request
                       clk_core  3     core takes cfg_write, cfg_addr and cfg_wdata
                       clk_core  4     register access performed and answered
                       clk_core  5     first sample captured with new CTRL bits,
                                       table RAM written or read
                       clk_core  6     table access answered
Core answers           clk_cfg   2     bridge's synchronizer passes the answer
                       clk_cfg   3     cfg_ack and cfg_rdata set for one cycle
=====================  ========  ====  ==================================================

A held table-set access (section 6) starts at clk_core edge D in place of
edge 4 and then takes the same steps: THRESHOLD is performed and answered at
D, and a table RAM is accessed at D + 1 and the access answered at D + 2. D
is edge L + 77, where L is the clk_core edge that captured the last sample
with MUTE = 0. When a CTRL write sets MUTE, L is the edge that performs it,
and the first muted sample leaves the output register at edge L + 75, two
edges before D.

4. Register map
===============

Addresses are word addresses. The map is given in the following table. An
address not listed reads 0 and ignores writes, and is acknowledged with the
register time (section 3).

===============  ===================  ======  ===========================================
Address          Name                 Access  Description
===============  ===================  ======  ===========================================
0x0000           ID                   RO      0x47430100 + NUM_PULSE_GEN
0x0001           CTRL                 RW      control bits
0x0002           STATUS               W1C     sticky status
0x0003           THRESHOLD            RW*     T2, squared threshold, U2.22
0x0004           DROP_COUNT           RO/WC   peaks passed uncancelled
0x0100-0x01FF    SCALE                RW*     coefficient table
0x0200-0x02FF    GAIN0                RW*     predistorter gain, tap 0
0x0300-0x03FF    GAIN1                RW*     predistorter gain, tap 1
0x0400-0x04FF    GAIN2                RW*     predistorter gain, tap 2
0x1000+0x100 k   PULSEk               RW*     pulse table of generator k < NUM_PULSE_GEN
0x3FFF           BRIDGE_STATUS        RO/W1C  answered by the bridge on clk_cfg
===============  ===================  ======  ===========================================

RW* marks the table set, which is accessible only while muted (section 5).
Table words are 32 bits and read back as written. With three generators the
pulse tables are PULSE0 at 0x1000, PULSE1 at 0x1100 and PULSE2 at 0x1200.

The fields are listed in the following table.

==============  ======  ===============  ========  ==============================================
Register        Bits    Field            Reset     Description
==============  ======  ===============  ========  ==============================================
CTRL            0       MUTE             1         output zero, table set accessible
CTRL            1       CFR_EN           0         peaks detected and cancelled
CTRL            2       DPD_BYPASS       1         G0 = 1, G1 = G2 = 0
STATUS          0       TABLE_LOCKED     0         a table-set write was dropped while unmuted
THRESHOLD       23:0    T2               0xFFFFFF  squared threshold
DROP_COUNT      15:0    COUNT            0         saturating count, any write clears it
BRIDGE_STATUS   0       CORE_IN_RESET    -         clk_core's domain is in reset (live)
BRIDGE_STATUS   1       CORE_RESET_SEEN  1         sticky, set by a clk_core reset (see below)
==============  ======  ===============  ========  ==============================================

CORE_RESET_SEEN is set by every clk_core reset in func mode. In test mode
it is set only when a rising edge of clk_cfg finds rst_core_n low (Glarus-CFR
Specification, section 6.2).

Unused bits read 0. Registers have no read side effects. W1C bits are
cleared by writing 1. CORE_IN_RESET follows rst_core_n through a clk_cfg
synchronizer, so it rises up to 3 clk_cfg cycles after the pin falls and
falls up to 5 clk_cfg cycles after the pin rises. CORE_RESET_SEEN is set in
every clk_cfg cycle in which CORE_IN_RESET is 1, so a clear while
CORE_IN_RESET is 1 has no effect. A BRIDGE_STATUS read returns both bits as
the bridge holds them just before clk_cfg edge 2 of its transfer, the edge
that sets cfg_ack. A PULSEk window with k of NUM_PULSE_GEN or more is an
unlisted address.

5. Table words
==============

The table words are given in the following table. The address within a
window is the table index.

=========  ==================  ===============================================
Table      Index               Word
=========  ==================  ===============================================
SCALE      m[22:15]            [15:0] gk, [31:16] dk, both signed Q1.15
GAIN0..2   isqrt index         [15:0] Gi, [31:16] Gq, both signed Q2.14
PULSEk     {phase[1:0], tap}   [11:0] hi, [27:16] hq, both signed Q1.11
=========  ==================  ===============================================

6. Concurrent requests
======================

Where requests can meet on one register, table or RAM, the outcome is fixed
as given in the following table.

============================================================================================  =========================================
Case                                                                                          Outcome
============================================================================================  =========================================
Table-set write while CTRL.MUTE = 0                                                           dropped, STATUS.TABLE_LOCKED set, acknowledged with the register time
Table-set read while CTRL.MUTE = 0                                                            returns 0, acknowledged with the register time
Table-set access in the cycle after MUTE is set                                               held until the last unmuted sample leaves
Table access and data path read, same RAM, cycle                                              table access wins, only muted samples in flight
CTRL write while a table access is held                                                       waits behind it, transfers are in order
Access while clk_core's domain is in reset                                                    held by the bridge while CORE_IN_RESET is 1, except BRIDGE_STATUS, which answers
Access in the first cycle after clk_core reset                                                performed once after the reset ends
Transfer in flight when clk_core resets                                                       performed once after the reset ends
Transfer answered just before clk_core resets                                                 acknowledged, a register write's effect lost with the reset and a table word kept, or performed once after the reset ends
Transfer in flight when both domains reset, rst_cfg_n falling no later than rst_core_n rises  stays performed if the core performed it before its reset, else dropped
Table access held when clk_cfg resets                                                         performed or abandoned by edge D, no cfg_ack
Access performed when clk_cfg resets                                                          stays performed, no cfg_ack
Access in the first cycle after clk_cfg reset                                                 performed normally
STATUS write and a new TABLE_LOCKED event                                                     the event wins
DROP_COUNT write and an uncancelled peak, cycle                                               the write wins, count 0
============================================================================================  =========================================

The core performs an access only while its synchronized request is high,
and abandons a held access as soon as the request falls. A clk_cfg reset
drops the request, which gives the outcomes above. After the reset the
bridge waits for the core's response to fall before it takes a new request,
so a transfer left in flight is never taken for the next one.

A table-set access that is still held when rst_cfg_n falls is therefore
decided by the request level that the core sees at its edge D (section 3).
The bridge drops the request at clk_cfg edge 3 after the fall. Through its
synchronizer the core still sees the request at the second clk_core edge
after that clk_cfg edge, and sees it low from the third. An access whose
edge D is at or before that second clk_core edge is performed, and an access
whose edge D comes later is abandoned. Neither gets cfg_ack, because an
answer given after the fall could set cfg_ack at clk_cfg edge 3 at the
earliest, where the reset holds it low. Outside the setup windows, clk_cfg
edge 3 comes 8 to 12 ns after the fall, so an access whose edge D comes less
than 8.9 ns after rst_cfg_n falls is always performed, and one whose edge D
comes more than 13.8 ns after it is always abandoned.

A clk_cfg reset acts at the edges given in section 6.2 of the Glarus-CFR
Specification. Counting rising edges of clk_cfg from a change of rst_cfg_n,
edge 1 being the first after it, cfg_ack can still be set by edges 1 and 2
after the fall, for a transfer that completes there, and such an acknowledge
is valid. From edge 3 cfg_ack is low. After rst_cfg_n rises, the bridge
takes a request from a sample of the port at edge 5 or later, once the
core's response is low. Each count grows by one edge when the pin changes
within the setup or recovery window of an edge.

An access issued while CORE_IN_RESET is 1 is held by the bridge, which
raises its request at the first clk_cfg edge that finds CORE_IN_RESET at 0.
The core takes a request only after it has seen the request low since its
own reset, so a request level left over from before a clk_core reset is never
performed. While CORE_IN_RESET is 1 the bridge also lowers the request of a
transfer that it has not acknowledged, and raises it again at the first
clk_cfg edge that finds both CORE_IN_RESET and its synchronized copy of the
core's response at 0. Such a transfer is then performed once after the reset,
with the core's times of section 3.

A transfer that the core has answered (section 3) when rst_core_n falls is
acknowledged only when a rising edge of clk_cfg comes after the answer and no
later than the fall. The bridge's synchronizer then passes the answer before
it passes the core reset, and cfg_ack follows at clk_cfg edge 3 after the
answer. The effect of a register write acknowledged this way is lost with the
reset, and a table word so written is kept. A read acknowledged this way
returns the whole word that it read before the reset. Otherwise the transfer
is not acknowledged, and it is performed once after the reset ends as above.
A read then returns the word read after the reset (CTRL and THRESHOLD at
their reset values), and a write takes effect. The core loads its response
word only when it performs a request, and the bridge samples that word only
while its request is still up, so the word cannot change while it is sampled.
cfg_rdata never carries a zero word or a mix of two readings.

When both domains reset with a transfer in flight and rst_cfg_n falls no
later than rst_core_n rises, the clk_cfg reset clears the bridge's request
before the bridge can raise it again. The transfer therefore stays performed
if the core performed it by clk_core edge 2 after rst_core_n falls, before its
own reset acts (Glarus-CFR Specification, section 6.2), and is otherwise
dropped. At power-up the bridge's request and request bundle hold unknown
values until the clk_cfg reset clears the request at clk_cfg edge 3. The core
never performs them when the reset sequence of the Glarus-CFR Integration
Notes, section 4, is kept.

Note 1: the effect of a register write acknowledged just before a clk_core
reset is lost with the reset, and a table word so written is kept. Software
that resets the core must therefore wait for BRIDGE_STATUS.CORE_IN_RESET to
clear and rewrite CTRL, which the reset returns to its reset value in any
case.
