.. ============================================================================
.. interface.rst  Olomao-SDT ports, registers and behaviour
.. ============================================================================

==================================
Olomao-SDT interface specification
==================================

Olomao-SDT is a 16-lane serial protocol decode trigger. Each lane receives 40 threshold samples per core
clock cycle from the front-end deserializer (5.5 GS/s), recovers the bit stream of a 1.0 to 1.3 Gb/s
8b/10b link by blind oversampling, aligns to commas, decodes and compares a sliding 32-bit field against
programmable value and mask terms. A sequence engine of eight ordered stages evaluates the term hits of
all lanes after symbol deskew and raises a time-stamped trigger. This document states what is seen at the
ports and registers of the top level ``sdt_top`` and of the partition ``sdt_lane_group``, to the detail
needed to verify the design.

The parameter ``N_TERMS`` (package ``sdt_pkg``) is the number of terms per lane. Its value is given in
the specification. Register fields that depend on it are written in terms of ``N_TERMS``.

1. Clocks and resets
====================

1.1 Clocks
----------

The design has two clocks, listed in the table below. Both are synchronous to the sample clock and are
timed together. Every rising edge of ``aclk`` coincides with a rising edge of ``clk`` at the pins. No
input is asynchronous apart from the two resets.

=========  =================  ==========  =================================================
Clock      Frequency (func)   Shift       Logic
=========  =================  ==========  =================================================
``clk``    137.5 MHz          25 MHz      all logic except the AXI4-Lite slave
``aclk``   68.75 MHz          25 MHz      AXI4-Lite slave and its half of the register bridge
=========  =================  ==========  =================================================

1.2 Resets
----------

Both resets are active low and may be asserted and released at any time, including in the middle of a
transfer. Each is synchronized on assertion and on release in its own domain, so its effect starts and
ends on a clock edge of that domain. The table below gives the minimum assertion length, which must be
met for the reset to take effect with certainty.

===========  ========  =====================  ==================================================
Reset        Domain    Minimum length         Clears
===========  ========  =====================  ==================================================
``rst_n``    ``clk``   8 ``clk`` cycles       all ``clk`` logic, including every configuration
                                              register, both partitions' pipelines, the deskew,
                                              the sequence engine, the time and the event log
                                              pointers
``aresetn``  ``aclk``  4 ``aclk`` cycles      the AXI4-Lite slave and the ``aclk`` half of the
                                              bridge
===========  ========  =====================  ==================================================

The core logic enters reset 4 ``clk`` cycles after ``rst_n`` falls (two synchronizer stages and two
cycles of warning to the AXI4-Lite side) and leaves it 5 ``clk`` cycles after ``rst_n`` rises, all at
the same edge. The AXI4-Lite logic enters and leaves reset 2 ``aclk`` cycles after ``aresetn`` changes.
SRAM contents are not cleared by either reset.

A core reset alone (``rst_n`` low, ``aresetn`` high) has the effects below.

- The AXI4-Lite slave raises no ready output from the first ``aclk`` edge after the core-in-reset flag
  rises, which is no later than the edge at which the core logic enters reset, and keeps them low until
  the core has left reset.
- A transfer accepted at or after that edge, or accepted earlier and not yet passed to the core, is
  answered with SLVERR (read data zero) and has no effect on the core. A transfer that the core had taken
  is answered normally if the core finished it before entering reset, and otherwise with SLVERR and read
  data zero.
- Every configuration register returns to its reset value, the time restarts at zero and the event log is
  empty. ``trig_out``, ``evt_valid``, ``evt_stage`` and ``ts_out`` are zero from the first cycle of reset.

An AXI4-Lite reset alone (``aresetn`` low, ``rst_n`` high) has the effects below.

- All AXI4-Lite outputs are low while the slave is in reset. A transfer in progress is dropped without a
  response.
- A write that had reached the core takes effect before the first transfer after the reset is accepted.
  A write that had not reached the core has no effect. No write ever takes effect in part.
- The core side of the bridge returns to idle. The configuration, the sequence engine and the event log
  are not affected.

After either reset ends, the first transfer may be presented in the first ``aclk`` cycle. It is accepted
once the slave and the core are both out of reset and completes normally.

2. Top level ports
==================

The top level ``sdt_top`` has the ports below. Bus bits are numbered from zero.

==========================  =====  =====  ==========  =========================================================
Port                        Dir    Width  Edge        Function
==========================  =====  =====  ==========  =========================================================
``clk``                     in     1      west        core clock
``smp_data``                in     640    west        samples, lane l on bits 40l+39 to 40l, bit 40l earliest
``aclk``                    in     1      north       AXI4-Lite clock
``aresetn``                 in     1      north       AXI4-Lite reset, active low
``rst_n``                   in     1      north       core reset, active low
``s_axi_awvalid``           in     1      north       write address valid
``s_axi_awready``           out    1      north       write address ready
``s_axi_awaddr``            in     16     north       write byte address
``s_axi_awprot``            in     3      north       write protection type, ignored
``s_axi_wvalid``            in     1      north       write data valid
``s_axi_wready``            out    1      north       write data ready
``s_axi_wdata``             in     32     north       write data
``s_axi_wstrb``             in     4      north       write byte strobes
``s_axi_bvalid``            out    1      north       write response valid
``s_axi_bready``            in     1      north       write response ready
``s_axi_bresp``             out    2      north       write response
``s_axi_arvalid``           in     1      north       read address valid
``s_axi_arready``           out    1      north       read address ready
``s_axi_araddr``            in     16     north       read byte address
``s_axi_arprot``            in     3      north       read protection type, ignored
``s_axi_rvalid``            out    1      north       read data valid
``s_axi_rready``            in     1      north       read data ready
``s_axi_rdata``             out    32     north       read data
``s_axi_rresp``             out    2      north       read response
``scan_en``                 in     1      north       scan shift enable
``test_mode``               in     1      north       test mode, bypasses the reset synchronizers, SRAMs off
``scan_in``                 in     20     north       scan chain inputs
``scan_out``                out    20     north       scan chain outputs
``trig_out``                out    1      east        trigger, one cycle per trigger
``ts_out``                  out    48     east        time of the latest trigger
``evt_valid``               out    1      east        stage event, one cycle per completed stage
``evt_stage``               out    3      east        index of the completed stage
==========================  =====  =====  ==========  =========================================================

Scan chains 0 to 15 belong to the partitions (chain c of ``u_lane_group<g>`` on bit 4g+c). Chains 16
to 18 hold the top's ``clk`` flip-flops and chain 19 its ``aclk`` flip-flops. Until scan insertion the
top's own ``scan_out`` bits are driven low. ``scan_en`` and ``test_mode`` are 0 in functional operation.

3. Partition ports
==================

The partition ``sdt_lane_group`` holds lanes 4g to 4g+3 of the top as its lanes 0 to 3. Every output
apart from ``scan_out`` comes straight from a register. Every input apart from ``clk``, ``rst_n``,
``scan_en``, ``test_mode`` and ``scan_in`` goes straight into a register.

==========================  =====  ===========  ==============================================================
Port                        Dir    Width        Function
==========================  =====  ===========  ==============================================================
``clk``                     in     1            core clock
``rst_n``                   in     1            reset, active low, already synchronized by the top
``smp_data``                in     160          samples, lane l on bits 40l+39 to 40l, bit 40l earliest
``sym_data``                out    32           decoded byte of lane l on bits 8l+7 to 8l
``sym_k``                   out    4            control symbol flag per lane
``sym_valid``               out    4            a decoded symbol is present this cycle, per lane
``sym_cerr``                out    4            code error per lane, valid with ``sym_valid``
``sym_derr``                out    4            disparity error per lane, valid with ``sym_valid``
``lane_lock``               out    4            lane is locked, per lane
``term_hit``                out    4*N_TERMS    hit of term t of lane l on bit l*N_TERMS+t, valid with ``sym_valid``
``cfg_req``                 in     1            configuration request, one cycle
``cfg_we``                  in     1            request is a write, valid with ``cfg_req``
``cfg_addr``                in     10           word address in the partition window, valid with ``cfg_req``
``cfg_wdata``               in     32           write data, valid with ``cfg_req``
``cfg_ack``                 out    1            response, one cycle
``cfg_err``                 out    1            the request was refused, valid with ``cfg_ack``
``cfg_rdata``               out    32           read data, valid with ``cfg_ack``, zero for writes and errors
``hist_freeze``             in     1            stop writing the symbol history
``scan_en``                 in     1            scan shift enable
``test_mode``               in     1            test mode, holds both ports of each history SRAM disabled
``scan_in``                 in     4            scan chain inputs
``scan_out``                out    4            scan chain outputs, low until scan insertion
==========================  =====  ===========  ==============================================================

3.1 Configuration bus
---------------------

The top issues at most one request at a time and waits for its ``cfg_ack`` before the next. A request is
a one-cycle pulse of ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``. The partition answers
with a one-cycle pulse of ``cfg_ack`` no sooner than 2 and no later than 8 cycles after the request
cycle. The partition needs ``rst_n`` low for at least 8 cycles, and a request that meets its reset gets
no ``cfg_ack``. The top issues no request while the partition is in reset. ``cfg_err`` is set for an address that is not mapped in the partition (section 5.6) or a write
to a read-only register, and such a write has no effect. A register write takes effect in the cycle of
``cfg_ack`` at the latest.

4. Lane behaviour
=================

4.1 Bit recovery
----------------

Each lane places bit centres at phase + k x period (k = 0 to 9) within the 40 samples of a word and
takes the sample at each centre that lies inside the word, so it picks 7 to 10 bits a cycle. The period
is programmed in ``LANE_CTRL.PERIOD`` in samples per bit. Edges between consecutive samples, including
the pair across the word boundary, move the phase towards the bit centre by at most 1/8 sample per cycle,
from the third word after the word that showed them. A lane tracks a frequency offset of up to 300 ppm between the
programmed period and the received bit rate, together with the jitter that the specification gives (section 3.1).
The tracking range is 4.23 to 5.5 samples a bit (1.0 to 1.3 Gb/s). Other PERIOD values that the register
accepts carry no tracking, jitter or lock figure.

4.2 Alignment and lock
----------------------

The recovered bits are gathered into 10-bit code groups, transmitted bit ``a`` first as in IEEE 802.3
clause 36. The comma search looks at every bit offset for the 7-bit comma (``0011111`` or ``1100000``,
first bit left). The lock state of a lane follows the rules below.

- Unlocked. A comma at offset o sets the alignment to o and a count to 1. A further comma at the same
  alignment adds one, a comma at another offset starts again with a count of 1 at that offset. At a count
  of 3 the lane locks. The third comma is the first symbol delivered. Commas are taken one at a time in
  the order of their bits, also when several arrive in one core cycle.
- Locked. Every code group that has a code error or a comma at another offset, or both, adds one to an
  error count. Four consecutive good code groups subtract one. At an error count of 4 the lane unlocks, and
  the code group that caused it is not delivered. ``lane_lock`` falls in the cycle in which that code
  group would have been delivered. Counting towards a new lock starts with the first comma after it. A
  comma belongs to the code group that holds its last bit.

A locked lane delivers every code group, with ``sym_valid`` high for exactly one cycle each. It never
delivers two in one cycle and never holds one back, so 10 code groups at 1.25 Gb/s appear in 11 or 12
cycles. ``lane_lock`` is high from the cycle of the first delivered symbol until the cycle of the code group that
unlocks the lane.

After an enable, a lane counts no comma until its bit recovery has settled, as the specification gives
(section 3.1). A lane that receives a valid stream at a programmed period within the tracking range,
with commas at least every 16 symbols, locks within 400 cycles. ``LANE_STATUS.ALIGN`` is the bit offset of the code
group boundary in the lane's comma search window. Its value is implementation defined. It stays the
same across a loss and regain of lock on the same bit stream, and may change after a disable and enable.
It changes when the boundary moves by a bit.

4.3 Decoding
------------

Code groups are decoded as in IEEE 802.3 clause 36, including the running disparity. On locking, the
running disparity is taken from the third comma (``0011111`` is sent at negative running disparity). The
flags are defined as follows.

- ``sym_cerr`` is set when the code group is not a valid data or control code group at either running
  disparity. The symbol is then delivered as data byte 0x00 with ``sym_k`` low.
- ``sym_derr`` is set when the code group is valid but not at the current running disparity. The running
  disparity is then set from the code group that was received.
- After a code error the running disparity is not defined until the next code group that is valid at one
  running disparity only. ``sym_derr`` is not specified for the code groups in between, nor for the code
  group that ends them.

The valid control code groups are K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7.

4.4 Field match
---------------

The field of a lane is its last four delivered symbols with their K flags, the newest in bits 7 to 0 and
its K flag in bit 0 of the K nibble. Term t hits in the cycle that delivers a symbol when every field bit
selected by the term's mask equals the term's value, and at least four symbols have been delivered since
the lane locked, the current symbol included. A term whose mask is zero, as at reset, therefore hits on
every symbol from the fourth. A symbol's hits appear in the same cycle as the symbol at the partition's
outputs. A term write acts on hits from the second cycle after its ``cfg_ack``.

4.5 Disabled lanes
------------------

A lane with ``LANE_CTRL.ENABLE`` low delivers nothing. From the cycle after the ``cfg_ack`` of the write
that disables it, ``sym_valid``, ``lane_lock``, its term hits and its data, flags and history words are
zero. Its pipeline clock is stopped. When it is enabled again it starts
unlocked and its outputs stay zero until it locks. A write with ENABLE 1 to a lane that is already enabled
does not restart it.

5. Registers
============

Registers are 32 bits wide and are reached over AXI4-Lite at the byte addresses below. Address bits 1
and 0 are ignored. Fields not listed read zero and ignore writes. RW registers other than ``LANE_STATUS``
(section 5.6) read back what was written, within the listed fields.

5.1 Access rules
----------------

A transfer is answered with SLVERR, with read data zero and no effect, in the cases below. Every other
transfer is answered with OKAY.

- The address is not mapped. Offsets inside a range of the address map that hold no register are not
  mapped.
- A write with ``s_axi_wstrb`` other than 0xF.
- A write to a read-only register.
- A write to a register marked "locked while armed" while ``STATUS.ARMED`` is 1.
- A transfer that the core reset cuts off (section 1.2).

The slave takes one transfer at a time. When a read and a write are both presented while it is idle, the
write is taken first. A read and a write are presented together when the idle slave sees ARVALID and both
write valids at the same ``aclk`` edge. A read seen alone is taken even if a write appears at the next
edge. Write address and write data are accepted together, in the same cycle. A register write takes
effect after the ``aclk`` edge that accepts it and no later than the cycle in which ``s_axi_bvalid``
rises.

For a read that is answered with OKAY, ``s_axi_rvalid`` is first high at the Nth ``aclk`` edge after the
edge that accepts the address. The table below gives N for each range of the address map (section 5.2),
and for a partition window separately for its registers and its history words.

==========================================================  ======
Read                                                        Cycles
==========================================================  ======
Top control and status                                      3
Sequence engine stages                                      3
Deskew and lane groups                                      3
Event log window                                            3
Partition ``u_lane_group0`` or ``u_lane_group1``, register  5
Partition ``u_lane_group0`` or ``u_lane_group1``, history   6
Partition ``u_lane_group2`` or ``u_lane_group3``, register  6
Partition ``u_lane_group2`` or ``u_lane_group3``, history   7
==========================================================  ======

An event log read whose SRAM access meets a log write (section 6.4) and a history read of the word that
is being written (section 6.5) wait one core cycle, which can add one ``aclk`` cycle to the number above.

5.2 Address map
---------------

The address space is divided as follows.

===================  ===============================================
Range                Contents
===================  ===============================================
0x0000 to 0x00FF     top control and status
0x0100 to 0x01FF     sequence engine stages
0x0200 to 0x02FF     deskew and lane groups
0x0800 to 0x0FFF     event log window
0x1000 to 0x1FFF     partition ``u_lane_group0`` (lanes 0 to 3)
0x2000 to 0x2FFF     partition ``u_lane_group1`` (lanes 4 to 7)
0x3000 to 0x3FFF     partition ``u_lane_group2`` (lanes 8 to 11)
0x4000 to 0x4FFF     partition ``u_lane_group3`` (lanes 12 to 15)
===================  ===============================================

All other addresses are not mapped.

5.3 Top control and status
--------------------------

The top registers are listed below.

=======  ================  ======  ===============================================================
Offset   Name              Access  Fields
=======  ================  ======  ===============================================================
0x0000   ``ID``            RO      31:16 0x5D70, 15:8 N_TERMS, 7:0 0x01
0x0004   ``CTRL``          WO      0 ARM, 1 DISARM, 2 HIST_RELEASE, 3 EVT_CLEAR (each acts on 1)
0x0008   ``STATUS``        RO      0 ARMED, 1 HOLDOFF, 6:4 STAGE, 8 HIST_FROZEN, 9 EVT_WRAPPED
0x000C   ``LANE_LOCK``     RO      15:0 ``lane_lock`` of lanes 15 to 0
0x0010   ``TRIG_COUNT``    RO      31:0 triggers since reset or EVT_CLEAR, wraps
0x0014   ``SEQ_CFG``       RW      2:0 LAST_STAGE, 4 REARM, 5 FREEZE_ON_TRIG; locked while armed
0x0018   ``TIME_LO``       RO      31:0 time bits 31:0; a read captures bits 47:32 into TIME_HI
0x001C   ``TIME_HI``       RO      15:0 time bits 47:32 as captured by the last TIME_LO read
0x0020   ``EVT_STATUS``    RO      7:0 WRITE_PTR, 8 WRAPPED
=======  ================  ======  ===============================================================

``CTRL`` reads as zero. ARM and DISARM written together act as DISARM. Reset values are zero apart from
``ID``, ``TIME_HI`` included. A read is never accepted at the same ``aclk`` edge as a write.

Where two requests meet in one cycle the outcome is fixed as follows.

- A trigger's freeze of the history wins over HIST_RELEASE in the same cycle.
- EVT_CLEAR in the cycle of a log write lets the entry be written at the old pointer, and then sets the
  pointer, WRAPPED and ``TRIG_COUNT`` to zero.
- DISARM in the cycle in which a stage would complete suppresses the completion.
- A new FLUSHED event wins over its write-1-to-clear in the same cycle.

5.4 Sequence engine stages
--------------------------

Stage s (0 to 7) has the registers below at 0x0100 + 0x20 x s. All are RW, reset to zero and locked while
armed. Hit index h = 4g x N_TERMS + l x N_TERMS + t for term t of lane l of partition g, so that the
index of term t of top lane L is L x N_TERMS + t.

=======  ================  ===============================================================
Offset   Name              Fields
=======  ================  ===============================================================
+0x00    ``HIT_MASK0``     31:0 hits 31 to 0
+0x04    ``HIT_MASK1``     31:0 hits 63 to 32
+0x08    ``HIT_MASK2``     31:0 hits 95 to 64 (only the bits below 16 x N_TERMS exist)
+0x0C    ``ERR_MASK``      15:0 code error of lanes 15 to 0, 31:16 disparity error of lanes 15 to 0
+0x10    ``COUNT``         15:0 occurrences that complete the stage, 0 acts as 1
+0x14    ``TIMEOUT``       23:0 cycles allowed in the stage, 0 for none
+0x18    ``MODE``          0 ALL
=======  ================  ===============================================================

``HIT_MASK1`` and ``HIT_MASK2`` are mapped only where hits above 31 and 63 exist, so at ``N_TERMS`` = 4
``HIT_MASK2`` is not mapped. Bits of a mapped mask that are not hits read zero and a write to them is
accepted.

5.5 Deskew and lane groups
--------------------------

The deskew registers are listed below.

==================  ==================  ======  =====================================================
Offset              Name                Access  Fields
==================  ==================  ======  =====================================================
0x0200 + 4 x L      ``LANE_GROUP[L]``   RW      1:0 GROUP, 4 GROUPED; locked while armed
0x0240 + 4 x G      ``GROUP_CTRL[G]``   RW      7:0 MARKER, 8 MARKER_K; locked while armed
0x0260              ``GROUP_STATUS``    RW      3:0 ALIGNED (RO), 11:8 FLUSHED (write 1 to clear)
0x0280 + 4 x L      ``LANE_DEPTH[L]``   RO      4:0 symbols held in the lane's buffer
==================  ==================  ======  =====================================================

L is a top lane (0 to 15) and G a group (0 to 3). All reset to zero.

5.6 Partition registers
-----------------------

Each partition window starts at 0x1000 x (g + 1). Within it lane l (0 to 3) has its registers at
0x100 x l, and the history at 0x400 and above. Offsets below are from the window's start.

========================  =======================  ======  ===================================================
Offset                    Name                     Access  Fields
========================  =======================  ======  ===================================================
0x100 x l + 0x00          ``LANE_CTRL[l]``         RW      0 ENABLE, 28:16 PERIOD (unsigned, 3.10 bits)
0x100 x l + 0x04          ``LANE_STATUS[l]``       RW      0 LOCK (RO), 19:16 ALIGN (RO), 31:24 CERR_COUNT
0x100 x l + 0x10 x t      ``TERM_VALUE[l][t]``     RW      31:0 field value; locked while armed
+ 0x10
0x100 x l + 0x10 x t      ``TERM_MASK[l][t]``      RW      31:0 field mask, 1 compares the bit; locked while
+ 0x14                                                     armed
0x100 x l + 0x10 x t      ``TERM_K[l][t]``         RW      3:0 K value, 11:8 K mask; locked while armed
+ 0x18
0x400                     ``HIST_STATUS``          RO      7:0 WRITE_PTR, 8 FROZEN
0x800 + 4 x a             ``HIST0[a]``             RO      history word a of lanes 0 and 1
0xC00 + 4 x a             ``HIST1[a]``             RO      history word a of lanes 2 and 3
========================  =======================  ======  ===================================================

t runs from 0 to N_TERMS - 1, and a from 0 to 255. ``LANE_CTRL`` resets to ENABLE 0 and PERIOD 0x1400
(5.0 samples). A write whose PERIOD lies outside 0x1000 to 0x1680 inclusive (4.0 to 5.625 samples) is
refused with SLVERR and changes nothing. CERR_COUNT counts delivered code groups with ``sym_cerr`` and
saturates at 255. Only reset and a write to ``LANE_STATUS`` clear it. A write to ``LANE_STATUS`` clears
CERR_COUNT, whatever its data, acts on nothing else and is answered with OKAY, and ``GROUP_STATUS`` is not locked while armed. Terms reset to zero.

A history word holds one cycle of two lanes, the lower lane in bits 15:0 and the upper in bits 31:16. Each
half holds data in 7:0, K in 8, code error in 9, disparity error in 10, valid in 11 and lock in 12. Bits 15
to 13 are zero.

6. Sequence engine
==================

6.1 Deskew
----------

Each lane has a buffer of 16 symbols. A lane that is not locked writes nothing and releases nothing.

- An ungrouped lane (GROUPED 0) releases each symbol in the cycle after it is written.
- A grouped lane belongs to group GROUP. The members of a group are its locked lanes. When the set of
  members changes, and when the group is first configured, every member's buffer is emptied and the group
  aligns again.
- While aligning, each member drops its symbols until it receives the group's marker (data MARKER and K
  flag MARKER_K) and keeps that and every later symbol. When every member holds its marker, the group is
  aligned and ``GROUP_STATUS.ALIGNED`` is set. A group without members is not aligned.
- An aligned group releases the oldest symbol of every member in the same cycle, in every cycle in which
  every member holds at least one. The latency of a released slot is counted from the member whose symbol
  of that slot arrived last.
- A buffer is full when it holds 16 symbols after the release of that cycle. A write into a full buffer
  empties the buffers of every member, sets ``GROUP_STATUS.FLUSHED`` for the
  group and starts a new alignment. Symbols in the buffers are then lost.

A group should be restarted only while its link sends no marker, because members that restart between
the marker's arrival on one lane and on another align on different markers. A write to ``LANE_GROUP[L]``
empties lane L's buffer and restarts the alignment of the group that the lane
leaves and of the one that it joins. A write to ``GROUP_CTRL[G]`` restarts group G. A symbol that arrives
in the cycle of a restart is dropped, even if it is the marker. Such a symbol is not written, so it sets
no FLUSHED even when its buffer is full. An ungrouped lane that loses lock still releases the symbol that
it wrote in its last locked cycle. A released symbol carries its lane's term hits and error flags to the
stage conditions.

6.2 Stages
----------

An ARM write arms the engine in stage 0. It also restarts the alignment of every group that is not
aligned, because a symbol can wait in the buffer of an aligning group for any length of time and would
carry hits of a term that was only partly written. An aligned group and an ungrouped lane hold a symbol
for at most 16 symbols, 22 cycles at 1.0 Gb/s. For the first 32 cycles after the ARM write takes effect
(``STATUS.HOLDOFF``) the engine evaluates no condition, so hits that were in the pipeline or in an
aligned buffer when the last term write took effect are not counted. An ARM write while armed has no effect. DISARM
stops the engine and returns it to stage 0.

In each cycle the condition of the current stage s is evaluated over the symbols released in that cycle.

- In ANY mode (MODE.ALL 0) the condition is true when any hit selected by ``HIT_MASK`` is set, or any
  error flag selected by ``ERR_MASK`` is set.
- In ALL mode (MODE.ALL 1) the condition is true when every hit selected by ``HIT_MASK`` is set and at
  least one is selected, or any error flag selected by ``ERR_MASK`` is set.

Each cycle with a true condition is one occurrence. When the occurrences reach ``COUNT``, the stage is
complete. If it is the stage ``SEQ_CFG.LAST_STAGE`` the engine triggers, otherwise the engine moves to
stage s + 1 in the next cycle with its occurrence count at zero. A stage with a nonzero ``TIMEOUT``
returns the engine to stage 0 when ``TIMEOUT`` cycles have passed in it without completion, counting its
first cycle as 1. Stage 0 never times out.

A trigger disarms the engine, unless ``SEQ_CFG.REARM`` is set. With REARM the engine evaluates no
condition in the cycle after the trigger and resumes in stage 0 in the following cycle, with no holdoff.

6.3 Outputs
-----------

A completed stage s pulses ``evt_valid`` for one cycle with ``evt_stage`` = s, the trigger included.
``evt_stage`` is zero while ``evt_valid`` is low. A
trigger also pulses ``trig_out`` in the same cycle and sets ``ts_out`` to the time of that cycle, which it
then holds. The time is a 48-bit count of ``clk`` cycles that starts at zero when the core leaves reset
and wraps.

No deskew offset is programmed, so the programmed deskew of the latency requirement is zero, and a
group's latency is counted from its last-arriving member. The latency from the sample word that holds
the last bit of the symbol that completes the trigger to
``trig_out`` is constant and is given in the specification (section 3). The word that holds a bit is the one that
holds the sample that the lane picked for it.

6.4 Event log
-------------

Each trigger writes one 64-bit entry into the event SRAM at ``EVT_STATUS.WRITE_PTR``, which then advances
by one and wraps from 255 to 0, setting WRAPPED. Logging never stops. Before the first wrap, entries 0 to
WRITE_PTR - 1 hold the triggers in order and the other entries hold what the SRAM held. Once WRAPPED is
set, every trigger overwrites the oldest entry, so entry WRITE_PTR is the oldest and entry WRITE_PTR - 1
the newest. EVT_CLEAR sets WRITE_PTR, WRAPPED and ``TRIG_COUNT`` to zero and leaves the SRAM as it is.

An entry is read as the two words below, lower word first.

================  ======  ===================================================================================
Address           Word    Fields
================  ======  ===================================================================================
0x0800 + 8 x i    lower   31:0 time bits 31:0 of entry i's trigger, as ``ts_out`` gave it
0x0804 + 8 x i    upper   31:16 lanes with a released hit selected by the last stage's ``HIT_MASK`` in the
                          trigger cycle, 15:0 time bits 47:32 of the same
================  ======  ===================================================================================

A lower-word read of entry i reads the entry from the SRAM and keeps it whole until the next read of
the event log window. Only the entry of the most recent lower-word read is kept. If the next read is an
upper-word read of entry i, it returns the upper half of the kept entry without reading the SRAM. Every
other upper-word read, including one that no lower-word read precedes, returns the upper word of its
entry as the SRAM holds it when it is read. The lower word and then the upper word of one entry
therefore give the entry as it was at the lower-word read, even when a trigger overwrites it between the
two reads.

Triggers, a wrap of the log and EVT_CLEAR leave the kept entry as it is, and so do reads of other
registers. Only the core reset clears it. An upper-word read of entry i that follows the lower-word read
of entry i after any number of triggers or after EVT_CLEAR returns the upper half that the entry held at
the lower-word read, even when the log no longer holds it.

Entries read one after another are not a snapshot of the log while triggers are being logged, so the
engine should be disarmed before a complete readout. A read from the SRAM that meets a log write waits
one cycle, since the write takes the SRAM first.

6.5 Symbol history
------------------

Each partition writes one history word per lane pair in every cycle while ``hist_freeze`` is low, at
``HIST_STATUS.WRITE_PTR``, which then advances by one and wraps. The word holds the symbol outputs of that
cycle. The top raises ``hist_freeze`` on a trigger when ``SEQ_CFG.FREEZE_ON_TRIG`` is set, and lowers
it on HIST_RELEASE or on an ARM write that arms the engine. ``hist_freeze`` is high at the partitions in the
cycle in which ``trig_out`` is high. A partition writes its last word at the first clock edge at which it
samples ``hist_freeze`` high, so the newest word held holds the symbol outputs of the cycle in which
``trig_out`` is high. ``HIST_STATUS`` resets to zero. While the history runs, a read returns the word as it
stands a fixed number of core cycles after the ``aclk`` edge that accepts the read. A history read of the word being written in the same cycle is delayed by one cycle and
returns the newly written word.
