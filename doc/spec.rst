.. ============================================================================
.. spec.rst  Olomao-SDT specification
.. ============================================================================

========================
Olomao-SDT specification
========================

Olomao-SDT is the serial trigger of a mixed-signal oscilloscope's acquisition ASIC on IHP SG13G2. It
decodes up to 16 logic channels that carry 8b/10b links at 1.0 to 1.3 Gb/s (Fibre Channel, 1000BASE-X,
CPRI and JESD204B), compares each lane's decoded field against programmable terms, aligns the lanes of a
link and runs an eight-stage ordered sequence over the term hits to raise a time-stamped trigger. The
ports, registers and behaviour are specified in the interface specification. This document gives the
structure, the clocking, the budgets, the sizes and the floorplan from which the implementation is built.

1. Structure
============

The block is built on two levels. The partition ``sdt_lane_group`` decodes four lanes and is hardened
once and placed four times. The top ``sdt_top`` holds the four partitions and the logic that spans lanes.
The names below are used by the sign-off configuration and must not change.

===============================  ==================================================================
Item                             Name
===============================  ==================================================================
Top level                        ``sdt_top``
Partition                        ``sdt_lane_group``, instances ``u_lane_group0`` (north) to
                                 ``u_lane_group3`` (south)
Clocks                           ``clk`` 137.5 MHz, ``aclk`` 68.75 MHz (top only)
Modes                            ``func``, ``shift``
Resets                           ``rst_n`` (core), ``aresetn`` (AXI4-Lite)
Sizing parameter                 ``N_TERMS`` in package ``sdt_pkg``
Partition SRAM                   ``RM_IHPSG13_2P_256x32_c2_bm_bist``, two per partition
Event SRAM                       ``RM_IHPSG13_1P_256x64_c2_bm_bist``, one at the top
===============================  ==================================================================

The units are listed below. Each is one module in one file under ``rtl/``.

=========================  =========  ===============================================================
Unit                       Level      Function
=========================  =========  ===============================================================
``sdt_lane``               partition  capture, edge detection, phase select, gearbox, comma search,
                                      align, 8b/10b decode, field match
``sdt_history``            partition  symbol history in two SRAMs, readout on port B
``sdt_lane_regs``          partition  lane and term registers on the configuration bus
``sdt_lane_group``         partition  four lanes, history and registers
``sdt_axi_slave``          top        AXI4-Lite slave and the ``aclk`` half of the register bridge
``sdt_reg_bridge``         top        core half of the bridge, address decode, configuration bus master
``sdt_group_port``         top        input registers, configuration bus stage and answer chain of one
                                      partition
``sdt_deskew``             top        per-lane symbol buffers and group release
``sdt_sequencer``          top        eight ordered stages with counters and timeouts, and their stage
                                      registers
``sdt_timestamp``          top        48-bit time in core cycles
``sdt_event_log``          top        trigger log in the event SRAM
``sdt_sram_2p256x32``      both       SRAM wrapper, delay inputs tied to 1, BIST tied off
``sdt_sram_1p256x64``      top        SRAM wrapper, delay input tied to 1, BIST tied off
``sdt_clock_gate``         both       wrapper of ``sg13g2_slgcp_1``
``sdt_reset_sync``         top        reset synchronizer with ``test_mode`` bypass
``sdt_reset_copy``         top        registered release copy of the core reset with ``test_mode``
                                      bypass
``sdt_access_copy``        top        the register bridge's copy of its access address and direction
                                      for the group ports and the event log
=========================  =========  ===============================================================

2. Clocking and resets
======================

``clk`` is derived from the sample clock and enters on the west edge at mid-height, in the channel
between ``u_lane_group1`` and ``u_lane_group2``. ``aclk`` is made outside the block by dividing the same
clock by two and enters on the north edge. The two are defined on their own ports and timed together as
related clocks, so every path between them is a normal timed path with a period of 7.2727 ns. The clock
tree of ``aclk`` is matched to that of ``clk`` at the register bridge, with at most 150 ps between the
two trees there at the slow corner.

Only the AXI4-Lite slave and its half of the bridge run on ``aclk``. Transfers between the two halves use
a four-phase request and acknowledge handshake on levels, so neither side depends on which ``clk`` edge
coincides with an ``aclk`` edge. No multicycle path is used.

Each reset is sampled as data by a two-stage synchronizer in its own domain, so it asserts and releases on
a clock edge. The core synchronizer raises a core-in-reset flag to the AXI4-Lite side two ``clk`` cycles
(one ``aclk`` edge) before the core logic enters reset, so the slave closes its ready outputs first. The
minimum lengths follow from this chain. ``rst_n`` must be seen low at two ``clk`` edges by the
synchronizer and then held until the flag has reached the AXI4-Lite side and the core has entered reset,
which takes 4 ``clk`` cycles, so 8 ``clk`` cycles (4 ``aclk`` cycles) are required. ``aresetn`` needs
two ``aclk`` edges for its synchronizer and two more to clear the handshake, so 4 ``aclk`` cycles are
required. In ``shift`` mode ``test_mode`` bypasses both synchronizers.

The core reset reaches its loads through one registered copy per region, each placed among its loads.
Its path runs from the ``rst_n`` pin on the north edge through the four stages of ``u_core_reset`` to the
copies in the table below, and from each copy to the asynchronous reset pins of its region. The recovery
and removal paths of the top's registers and of the partitions' ``rst_n`` therefore start at a copy in
their own region, and the synchronizer drives only the copies.

=======================  ==========================================================================
Copy                     Loads
=======================  ==========================================================================
``u_bridge_reset``       register bridge, from the north band down the strip to its decode
``g_row_reset[g]``       group port ``g`` and ``rst_n`` of partition ``g``, beside that partition
``u_deskew_reset``       deskew
``u_sequencer_reset``    sequence engine
``u_event_reset``        time, output registers of ``trig_out``, ``ts_out`` and ``evt_*``, event log
=======================  ==========================================================================

Each copy is cleared asynchronously by the synchronizer's output, so the core still enters reset at the
fourth ``clk`` edge after ``rst_n`` falls. It is released one edge after the synchronizer, so the core
leaves reset at the fifth ``clk`` edge after ``rst_n`` rises. Every copy has this one stage, so all
regions enter and leave reset at the same edge and no unit runs while another that it exchanges data
with is still in reset. Assertions in ``sdt_top`` check in every simulation that each copy enters reset
with the synchronizer and leaves it one edge later, and that every unit's reset port carries the copy of
its region. The core-in-reset
flag still clears with the synchronizer's last stage, one edge before the copies, so the slave raises a
ready output no earlier than the edge at which the core leaves reset. The minimum length of ``rst_n``
stays 8 ``clk`` cycles, because the copies enter reset without an edge of their own and only lengthen
the reset at its end. While ``test_mode`` is high each copy passes the tester's ``rst_n`` straight
through, as the synchronizer does. ``aresetn`` keeps its synchronizer alone, because its only loads, the
AXI4-Lite slave and its half of the bridge, stand next to it in the north band.

3. Lane pipeline and latency
============================

Each lane runs the stages below with one register stage each and never stalls. The latency bound is 18
core cycles from the sample word that holds a symbol's last bit at the west pins to ``trig_out`` at the
east pins, beyond the programmed deskew. For a lane group it is counted from the lane whose symbol of
that slot arrived last. The pipeline below takes 15 cycles, and this is the trigger latency at the
ports, the same for every symbol.

=====  =========  ==============================================================================
Cycle  Level      Stage
=====  =========  ==============================================================================
1      partition  sample capture, 40 samples and the previous word's last sample
2      partition  edge detection over the 40 sample pairs
3      partition  phase select, bit-centre phase and pick of 7 to 10 bits
4      partition  gearbox, picked bits appended to the symbol window
5      partition  comma search at all ten bit offsets
6      partition  align, one 10-bit code group emitted
7      partition  8b/10b decode with running disparity and error flags
8      partition  field shift and term compare, registered at the partition outputs
9      top        input register beside each partition
10     top        deskew arrival register with the marker compare
11     top        deskew buffer write
12     top        group release
13     top        stage condition over the released hits and flags
14     top        stage state, counter, timeout and trigger decision
15     top        output registers of ``trig_out``, ``ts_out`` and ``evt_*``
=====  =========  ==============================================================================

The phase-select loop is the hardest path. The bit period is held as registered multiples k x period
(k = 0 to 10), so the loop is one adder, one compare against 40 and one select. The edge-based phase
correction is computed from the previous cycle's edges and applied one cycle late, outside the loop, and
is bounded to 1/8 sample per cycle so the pick count stays within 7 to 10 over the whole rate range (4.23
to 5.50 samples per bit). A boundary slot whose early and late windows both see an edge shows that the
picks lie within about half a sample of the bit edges, where the votes lean away from the nearer edge
only weakly, and balance with the picks on the edges. Such a word starts or prolongs an escape: the full
step in that cycle and the three after it, early if the votes lean early as the escape starts and late
otherwise, in the same direction for as long as such words follow within those cycles. The loop so
leaves the edges in one direction and then pulls in from either side. The gearbox pointer loop uses the
registered pick count.

The sequence engine keeps, for its current stage, the occurrences still needed and the cycles left. Both
are loaded from the stage registers when the stage is entered and counted down, so completion and timeout
are flags of the two counters and no compare against the stage registers lies ahead of the stage state.
The stage registers are locked while armed, so the result is the same as comparing against them in every
cycle.

3.1 Jitter and lock after an enable
-----------------------------------

The requirements and the architecture give no jitter figure. Jitter is stated, as is usual for serial
receivers, peak-to-peak at the receiver input in unit intervals (UI) of the received bit rate. A lane
tolerates 0.25 UI of random jitter, each edge moved independently and uniformly within that range,
together with a frequency offset of up to 300 ppm, at each of the five rates 1.0, 1.0625, 1.2288, 1.25
and 1.3 Gb/s. At that figure it delivers every symbol of a clean stream, with no code error and no loss
of lock. The figure leaves a margin to what the bit recovery achieves. The table below gives, for each
rate, the runs of 4,000 cycles out of 32 (plus and minus 300 ppm, 16 phases) in which any symbol was
wrong or lost, from the partition bench's sweep mode.

============  ==========  ===========  ===========  ==========  ==========
Jitter (UI)   1.0 Gb/s    1.0625 Gb/s  1.2288 Gb/s  1.25 Gb/s   1.3 Gb/s
============  ==========  ===========  ===========  ==========  ==========
0.25          0           0            0            0           0
0.35          0           0            0            0           0
0.45          0           0            0            0           0
0.50          0           0            0            0           0
0.60          2           4            18           24          30
============  ==========  ===========  ===========  ==========  ==========

A write that sets ``LANE_CTRL.ENABLE`` reaches the lane in the cycle of its ``cfg_ack``. The lane
restarts unlocked, and its lock stage counts no comma for the next 48 cycles, while the phase loop pulls
in from wherever it stopped (half a bit at 5.625 samples takes 23 cycles at 1/8 sample a cycle). The
lock stage works on a word six cycles after the word is at the sample pins, so a comma is not counted
when the ten bits that start with it end in a word presented up to 42 cycles after the cycle of
``cfg_ack``. The unlocked rule of the interface specification applies from the next comma on, and the
first symbol delivered is the third comma after that word. The loop pulls in from every start state,
including picks on the bit edges at a whole number of samples per bit. In the sweep mode's idle runs
(``+stream=idle``, three seeds of 30 rounds at 0.25 UI, spread over the five rates, each seed's rounds
after the first into a running 1000BASE-X idle stream), all 360 enables locked on exactly that comma.
The partition bench's two disable runs make 344 enables at 5.0 samples per bit and 0.25 UI, each into a
stream whose edges lie two or three samples from the last stream's, and every one locks on that comma,
at most 110 cycles after the write. They also make 4,800 enables at 5.0 samples per bit into streams
whose edges lie 0.30 to 0.45 samples before a sample instant, with 0.18 to 0.25 UI of jitter and a K28.5
every eight symbols, half of them after a core reset and half after a lock at a random phase, and every
one locks on that comma, at most 80 cycles after the write.

4. Deskew
=========

Lanes of one link are aligned on symbols, not cycles, because a lane delivers 10 symbols in about 11
cycles and two lanes of a link drop their empty cycle at different places. Each lane has a buffer of 16
symbols. A lane is either ungrouped, and releases each symbol in the cycle after it is written, or a
member of one of four groups. A group aligns on a programmed marker symbol that the link sends on all its
lanes at once, then releases one symbol slot from every member in the same cycle. A symbol count alone
cannot align lanes whose skew includes a fraction of a symbol, since the pairing then depends on where
the first symbol falls in its word.

The buffers absorb a skew of less than 15 symbols between the markers on two members, that is 14 whole
symbols and any fraction. From 15 symbols on, whether the leading member writes into a full buffer
depends on where the two lanes drop their empty cycles. If it does, the group's buffers are emptied,
FLUSHED is set and the group aligns again on the next marker (interface specification, section 6.1),
after which the same happens again. The top bench's sweep mode (``+test=skew_sweep +rate=R``) pairs two
lanes without jitter in 121 placements, each lane's phase stepped in elevenths of a symbol. The table
below gives the placements in which the group flushed.

=============  ==========  ===========  ===========  ==========  ==========
Skew, symbols  1.0 Gb/s    1.0625 Gb/s  1.2288 Gb/s  1.25 Gb/s   1.3 Gb/s
=============  ==========  ===========  ===========  ==========  ==========
14             0           0            0            0           0
15             28          36           45           52          55
=============  ==========  ===========  ===========  ==========  ==========

Only locked lanes are members, so a lane that is disabled or loses lock leaves its group instead of
stalling it, and the group realigns. An overflow empties the group and realigns it. Arming restarts every
group that is still aligning, and an aligned buffer holds a symbol for at most 16 symbols, within the
32-cycle holdoff, so no hit of a partly written term survives into an armed sequence.

The group decisions span the whole east strip, since a release needs a symbol in every member. They are
therefore built from registers at both ends. Each arriving symbol first spends a cycle in an arrival
register together with its marker compare, which uses the grouping and marker of its arrival cycle. The
buffers and the group decisions work from these registers and from a registered copy of the grouping.
The release, lock-change and overflow decisions of each group are registers, formed a cycle ahead from
the next cycle's members. Each lane offers its fill state of the next cycle for both outcomes of its
group's current release, and the group register selects one, so every path crosses the lanes once,
either from a lane into a group register or from a group register into the lanes. Assertions in the RTL
compare the registered decisions with those formed from the current buffers in every cycle out of reset,
with one exception. In a cycle in which a registered change of lock restarts a group, the overflow
decision is not compared, because the look-ahead registers no overflow for a cycle whose restart empties
the buffers anyway. The arrival register adds one cycle to the latency. The behaviour at the ports is otherwise unchanged, except
that a symbol dropped by a restart no longer sets FLUSHED when it meets a full buffer.

5. Sizes
========

The first estimates below come from register counts. They are replaced by the counts of the first
synthesis in section 5.1.

==================  ==========  ===========  =====================================================
Level               Cells       Flip-flops   Largest register groups
==================  ==========  ===========  =====================================================
Partition           17,000      3,000        term registers (1,024 bits at four terms), sample and
                                             edge registers, period multiples, pipeline
Top (own logic)     13,000      3,700        deskew buffers, boundary registers, stage registers
==================  ==========  ===========  =====================================================

5.1 First synthesis
-------------------

``N_TERMS`` is the main area lever. The partition was synthesized at three values in the flow's Yosys
stage at the slow corner (commit 89729e5 with the constant changed). The counts include the buffers that
the mapper inserts, which are removed at the floorplan.

=========  ==================  =====================================================
N_TERMS    Partition cells     Difference from the estimate of 17,000
=========  ==================  =====================================================
2          18,060              +6%
3          19,342              +14%
4          20,524              +21%
=========  ==================  =====================================================

Two terms per lane come nearest the estimate, so ``N_TERMS`` is 2. Each lane then has 2 terms, the top
has 32 hits, and only ``HIT_MASK0`` of each stage is mapped. The larger count at four terms against the
estimate comes from the lane logic, about 4,100 cells a lane, against 2,700 assumed in the plan.

6. Floorplan
============

The partitions are stacked north to south along the west edge, each 1.3 times wider than tall at 54%
utilization, with channels of at most 25 um between them. The sample pins are on the west edge, the
trigger, time and event outputs on the east edge and the AXI4-Lite pins on the north edge.

Inside a partition the four lanes run west to east in four bands. The two SRAMs stand in the north-east
and south-east corners with their pins facing the lanes, the southern one mirrored about the x axis. The
lane front ends, which carry the widest fan-out, are in the west half next to the sample pins. The
decoders, field matchers, term registers and the history writer are in the east half near the SRAMs and
the east pins.

The top area is split into a north band, which holds the event SRAM at the west with its pins facing
south and the AXI4-Lite slave, bridge and top registers at the east under the AXI4-Lite pins, and an
east strip beside the partitions. The bridge's decode lies in the strip among the registers that it
writes, and its access registers are placed beside it after global placement, so that the long wire from
the north band falls on the request path, which has no logic. The east strip holds each partition's group port beside it, the
deskew, sequence engine and time at mid-height, and the output registers under the east pins. A column
17 um wide along the west edge holds one buffer per sample bit and the delay cells of its hold repair,
and is kept free of other cells while the placer spreads them.

Nothing can cross the partitions below TopMetal1. The partition's view blocks Metal1 to Metal5 over its
whole outline and TopMetal1 only at its supply straps, so north-south wires can pass over the partitions
on TopMetal1, but most buses run in the east strip. The stage registers therefore sit in the sequencer on
the configuration bus, and the partitions' answers return to the bridge on one registered chain through
the group ports, one port a cycle. The top's placeable area (the strip, the north band and the buffer
column) is sized at 54% of the top's cells and event SRAM, where the cells count the growth of 31% that
runs 16 and 21 measured from the scan-replaced netlist to their final database and global route (the
partition's is 15%), with the buffer column's first 22 sites counted as placeable. On the RTL with the
lane repairs of section 9.1 that gives a strip 204.48 um wide. The core keeps 2.4 um (5 sites) from the
east and west die edges and 3.78 um (one row) from the north and south ones, at both levels, so the
partition is 1,168.32 um by 903.42 um and the die 1,392.00 um by 3,851.82 um, 5.36 mm2, over the die-area
goal of 5.30 mm2. The partition's synthesized cells grew by 6,468 um2 (2.2%) with the phase loop's escape
and the relock count, and the column holds it four times. A region sized with a growth of 1.28 in place
of the frame's cut (run 22) failed global route, and the rule reaches 5.30 mm2 only with a growth of 1.26
and channels of 12.6 um.

The partition routes signals on Metal1 to Metal5 and has its power grid on Metal5 and TopMetal1 with its
supply pins on TopMetal1. The SRAMs block Metal1 to Metal4, so the Metal5 straps over them are spaced to
leave tracks for the west-to-east wires. The top routes signals up to TopMetal1 and uses TopMetal2 for
power only.

7. Power
========

There is one supply pair, ``VDD`` and ``VSS``. The 3% static IR-drop limit is shared as 1.5% for each
partition, fed at its TopMetal1 pins, and 1.5% for the top, fed at both ends of every TopMetal2 strap at
the west and east die edges.

8. Test
=======

The design is fully scanned. Each partition has four chains, and the top has three chains of ``clk``
flip-flops and one of ``aclk`` flip-flops. Every clock gate is the ``sdt_clock_gate`` wrapper, whose
test enable is ``scan_en``. ``test_mode`` bypasses the reset synchronizers and the release copies and
holds the history SRAMs disabled, so that shifting does not write them. The chain stitching keeps the
first stage of each synchronizer off the end of a chain.

9. RTL freeze
=============

The RTL is frozen at commit bd8d2f3, with line and branch coverage of 100% and 99.56% in the partition
bench and 99.80% and 99.51% in the top bench. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit message. Coverage and mutants of both benches run in CI
(``make ci``).

9.1 Changes after the freeze
----------------------------

The changes below were made to the RTL after the freeze. Each gives its reason and the test that covers
it. Only the last two change the partition's synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Reason
     - Covered by
   * - The register bridge answers reads of the top and deskew registers through three register stages:
       registered selects decoded from the address, one register per region of the east strip beside
       the units that it reads (the lanes of each partition, the deskew, the sequence engine, the event
       log and time), and a registered final select. Such a read takes two more core cycles, one more
       ``aclk`` cycle at the ports. Writes to these registers, the restarts that they cause and the
       sequencer's address decode act from registered selects, one cycle after the decode, with an
       unchanged response.
     - The top's first full sign-off run (Olomao-SDT flow runs, record 3.30): setup -2.027 ns from
       ``u_reg_bridge/access_address[2]`` to ``u_reg_bridge/core_read_data[1]``, 487 failing endpoints.
       The read multiplexer and the write decode ran from the bridge in the north band to registers
       along the whole strip and back.
     - ``top:registers``: every region read back to back and right after each write against the values
       written, the fixed read latency, and a top register read cut by each reset in each of its cycles
   * - The event log keeps the entry of a lower-word read, and the upper-word read of the same entry that
       follows it is answered from the kept entry without a second SRAM read.
     - Design review finding R5: with a wrapped log, a trigger between the two reads of an entry
       overwrote it, and the two words gave a time that never occurred.
     - ``top:event_log``: an entry overwritten between its lower and upper read
   * - The core reset is released through one registered copy per region (the bridge, each partition row,
       the deskew, the sequencer, and the time, output registers and event log), all at the same edge,
       one edge later than before. Assertion stays immediate. The copies are described in section 2.
     - The top's first full sign-off run (record 3.30): recovery -0.909 ns from ``u_core_reset/chain[3]``
       to ``u_sequencer/g_stage[7].count[7]``, 97 failing endpoints, because one synchronizer register
       drove the reset of every top register along the 3.8 mm east strip and the partitions' ``rst_n``.
     - The top bench's reset tests on the release copies, and assertions that every copy releases one
       edge after the synchronizer and that every unit takes the copy of its region
   * - The lane's pick-count assertion judges nothing before it has seen the lanes' reset low at a clock
       edge, through a simulation-only flag in the package.
     - The top's gate-level runs of record 3.30 stopped at the first clock edge on that assertion, with
       start values that no reset had yet cleared (record 3.33).
     - The top's gate-level runs, 24 of 24 items, and a lane with a broken phase loop, on which the
       assertion still fires
   * - The deskew holds each symbol for a cycle in an arrival register with its marker compare, keeps a
       registered copy of the lane grouping, and forms each group's release, lock-change and overflow
       decisions as registers a cycle ahead (section 4). The trigger latency grows by one cycle
       (section 3). A symbol dropped by a restart no longer sets FLUSHED.
     - Run 17's scaled estimate (record 3.29): setup -1.327 ns after placement and -1.902 ns at global
       route, 30 cells in one cycle from ``u_reg_bridge/g_lane[5].group[1]`` and every member's marker
       compare through the deskew's marker, overflow and restart logic to
       ``u_deskew/g_lane[14].read_pointer[4]``.
     - ``top:deskew``: a group across the four partitions at four skews, configuration restarts swept
       over markers sent every third symbol, and an overflow followed by a restart. Assertions compare
       each registered decision with the buffers in every cycle, with the exception of section 4.
   * - The sequence engine counts down the occurrences still needed and the cycles left in a stage,
       both loaded on entering the stage, instead of comparing counters with the selected stage registers
       (section 3). The cycles at the ports are unchanged.
     - Setup report of the top's final database (record 3.30) at the slow corner: -0.572 ns from
       ``u_sequencer/stage[1]`` to ``u_sequencer/rearm_gap`` (26 cells, a chain of about 14 NAND gates
       after ``stage[1]``), -0.562 ns to ``armed`` and -0.326 ns to ``elapsed[1]``.
     - ``top:sequencer``: a stage walk with every stage from 1 to 7 as the current stage and its
       completing hit one cycle before, at and one cycle after its timeout, with COUNT 0 to 3, checked
       to the cycle against the reference model
   * - The register bridge loads a copy of the access address bits 11 to 2 and of the access direction
       with its access registers, from the same request on the same gated clock, and the group ports'
       configuration address and write enable and the event log's read index come from the copy. The
       bridge's decode keeps its own access registers. The event log's read index and upper-word select
       come from the copy too. No cycle changes at the ports or inside.
     - Sign-off of run 24 without its ECO (record 3.43): setup -0.479 ns at 25 endpoints from
       ``u_reg_bridge/access_address[5]`` to ``u_reg_bridge/lane_group_write[14]``. The access
       address register sat by the event log and group port 0 at the north end of the strip, which
       read it, and the decode 2.1 mm south; the one net between them took 1.4 ns.
     - The top bench's register, event log and configuration tests through the copy, and an RTL
       assertion, in simulation only, that the copy equals the access registers at every falling clock
       edge once a reset has reached the bridge, which fires on a copy with one input bit inverted
   * - The AXI4-Lite slave takes a transfer only at an ``aclk`` edge at which its valids and readies are
       high, and otherwise drops its readies and returns to idle without a response. The read data
       register is loaded only for a read that was taken.
     - Simulation against the AMBA AXI specification (A3.2.1) and the interface specification (section
       1.2): a write or read whose valids the master took low as ``aresetn`` fell, between the edge that
       raised the readies and the next, was still forwarded with the bus as it stood, so a register took
       a value that no transfer carried, and a dropped lower-word read replaced the event log's kept
       entry.
     - ``top:resets``: a write to a stage and to a lane register dropped by ``aresetn`` at its ready
       edge, read back after the reset. ``top:event_log``: a dropped lower-word read between the lower
       and upper read of a kept entry. A bench monitor fails any ``aclk`` edge with ``aresetn`` low and
       a valid high.
   * - The lane's comma search charges a comma at another offset to the code group that holds its last
       bit, and gives the lock count, in the word in which the ten bits that start with a comma end, the
       offsets of the oldest and the newest such comma. Each code group counts at most once towards the
       error count. While unlocked, the commas of one word are taken in the order of their bits. The
       count towards a relock starts with the first comma whose last bit follows the group that unlocks
       the lane, whether its ten bits end in the word of that group or in the next.
     - Simulation against the interface specification (section 4.2): a code error that holds a comma at
       another offset (0x29F) added two to the error count and unlocked a clean lane, and a K28.7 whose
       following data group puts a second comma across the boundary restarted the count instead of
       locking when both commas ended in one word. Later, a comma that ends at the last bit of the
       unlocking group counted towards the relock where its ten bits ended in the next word, so the lane
       relocked one comma early.
     - ``lane_group:errors``: D21.5 and four times 0x29F with four D21.5 each, at 8 and 9 bits a word
       in seven placements. ``lane_group:lock``: two K28.5 and a K28.7 followed by D12.5 or D3.5, with
       both commas in one word and in two, a relock after an unlock by a group that ends in a comma, and
       four 0x29F followed by three D21.5 after one extra bit each, 90 data groups and three K28.5 at the
       comma's offset, at 8 and 9 bits a word in 32 placements, checked to relock on the third K28.5.
   * - The lane's phase step is the full step of an escape in the cycle after a word in which any
       boundary slot had both its early and its late vote, and in the three cycles after that, early if
       the votes leaned early as the escape started and late otherwise, in one direction while such words
       follow (section 3).
     - Simulation against the specification (section 3.1) and the interface specification (section 4.2):
       at 5.0 samples per bit with 0.25 UI of jitter and the new stream's edges on the old picks, about
       one enable in six locked one or more commas late, up to 365 cycles after the write in the
       partition bench and 532 cycles at the top, because the early and late votes balance with the
       picks on the edges. A full late step in that case alone then worked against the loop's pull on one
       side of an edge: with the edges 0.30 to 0.45 samples before a sample instant and 0.18 to 0.25 UI of
       jitter, 14 of 4,800 enables in the partition bench locked one or more commas late.
     - ``lane_group:disable``: 172 enables a run at 5.0 samples per bit with the edges on the samples and
       2,400 with the edges 0.30 to 0.45 samples before them, from the reset phase and after a lock at a
       random phase, each checked to lock on the third comma after the hold, and two rounds at 0.45 UI
       that require the picks to stay near the bit centres at every edge position

The event log's worst setup path on the same database, -0.358 ns from the SRAM's ``A_DOUT`` to
``u_event_log/entry``, comes from the SRAM's clock arriving 1.1 ns after that of the entry registers, not
from logic depth, and is left to the clock tree.

10. Parasitic correlation
=========================

The parasitics that the layout stages estimate are compared net by net with the extraction of the routed
database, at each level against its own extraction. At the top the partitions are abstracts, so only the
top's own nets are compared. The comparison is defined in the table below.

===================  ==================================================================================
Item                 Definition
===================  ==================================================================================
Estimates            placement parasitics of the detailed placement (``7_detail_place``) and of the
                     clock tree (``8_cts``), global-route parasitics of the global route
                     (``9_global_route``), each with the RC table of the technology set-up
Extraction           the final database (``13_final``) with the parasitics that the final stage
                     extracts with OpenRCX and the kit's extraction rules
Corner               slow, 1.08 V and 125 C, without derates, at nominal RC
Capacitance          wire capacitance of the net as the timer holds it, with coupling capacitance
                     counted to ground in full and without pin capacitance
Wire delay           the timer's wire delay from the driver pin to each load pin, the largest over the
                     loads and both edges
Nets                 nets of two or more pins, signal and clock alike, whose routed length in the final
                     database exceeds 100 um. Supply and special nets are left out.
Matching             a net is compared at a stage when a net of the same name there connects the same
                     pins. Other nets are counted apart. Before the tree a clock net connects other
                     pins, so clock nets are compared from the tree on.
Mean error           the sum of the estimates over the compared nets against the sum of the extracted
                     values, for capacitance and wire delay each
Share within 15%     the share of compared nets whose estimate lies within 15% of the extracted value
===================  ==================================================================================

At each level and each of the three stages, the mean error lies within 5% and the share within 15% is at
least 95%, for capacitance and for wire delay.

The comparison holds at nominal RC. Timing is not: sign-off reads the one extraction with its capacitance
1.12 times nominal at the slow corner (maximum RC) and 0.88 times at the fast corner (minimum RC), and
the top's stages scale the table's capacitance and the flow's own extraction the same way at each corner
(runs record 3.43). The partition's database of run 13 was built at nominal RC; its flow keeps nominal RC
so that it still builds that database, which signs off at the scaled corners.
