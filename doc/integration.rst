.. ============================================================================
.. integration.rst  Olomao-SDT notes for chip integration
.. ============================================================================

===============================
Olomao-SDT integration notes
===============================

Olomao-SDT is delivered as one hard block, ``sdt_top``, that contains four copies of the hardened
partition ``sdt_lane_group``. The chip sees only the top's ports, which are specified in the interface
specification. This note gives what the chip team needs to place, connect, constrain and test the block.

1. Placement and pins
=====================

The block abuts the front-end deserializer on its west edge, where the 640 sample pins and ``clk`` stand.
Each sample pin faces the partition pin that its port buffer drives, so lane l of the deserializer should
leave on the height of that lane's pins. ``clk`` enters at mid-height between ``u_lane_group1`` and
``u_lane_group2``. The AXI4-Lite, reset and test pins are on the north edge, and the trigger, time and
event outputs on the east edge at mid-height. Signal pins are on Metal3 and Metal4.

The die size is set by the floorplan scripts from the synthesized area and is reported in the run record
of each build. The current figures are in the README.

2. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its TopMetal2 straps run from the
west to the east edge and must be fed at both ends, which the chip grid does by abutment or by straps of its
own. TopMetal2 carries power only. The static IR-drop budget of the block is 3% of the supply, of which each
partition uses 1.5% and the top 1.5%, counted from the TopMetal2 feed points at the die edges. The chip
grid's own drop comes on top of this.

3. Clocks and constraints
=========================

``clk`` (137.5 MHz) must come from the sample clock, and ``aclk`` (68.75 MHz) from the same source divided
by two, with the rising edges of ``aclk`` on rising edges of ``clk`` at the pins. The chip may present
the two rising edges at most 0.10 ns apart at the block's pins, in either order. The two are timed as
related clocks, and that skew is added to the setup and hold uncertainty of every path between them in
both modes (0.32 ns setup and 0.15 ns hold, against 0.22 ns and 0.05 ns within one clock). No path of the block is asynchronous apart from the two reset inputs, which enter reset
synchronizers and carry only a maximum delay of one period of their clock.

The block's constraints (``constraints/sdt_top_func.sdc`` and ``constraints/sdt_top_shift.sdc`` with the
shared ``constraints/sdt_top_interface.sdc``) state the budgets that the chip must meet, listed below. All
are counted from the mean clock arrival at the block's port registers.

=====================================  ============  ============  ==========================================
Ports                                  Input delay   Output delay  Note
=====================================  ============  ============  ==========================================
``smp_data``                           0 to 2.9 ns                 deserializer at the west edge
``trig_out``, ``ts_out``, ``evt_*``                  0 to 3.6 ns   acquisition controller across the die
``s_axi_*``                            0 to 6.5 ns   0 to 6.5 ns   on ``aclk``
``scan_en``, ``test_mode``, scan       0 to 20 ns    0 to 20 ns    shift mode, half the 40 ns shift period
=====================================  ============  ============  ==========================================

In the functional mode ``scan_en`` and ``test_mode`` must be held at 0, and the scan ports carry no setup
budget, because no flip-flop selects its scan input. Their hold budgets of 0 ns apply in both modes.

Every input is characterized with an ``sg13g2_buf_4`` driver and every output with a 20 fF load.

4. Resets
=========

``rst_n`` and ``aresetn`` are active low and may be asserted and released at any time. They must be held
low for at least 8 ``clk`` cycles and 4 ``aclk`` cycles. A core reset alone closes the AXI4-Lite ready
outputs first, and an AXI4-Lite reset alone leaves the configuration in place. The interface
specification gives the full behaviour.

Inside the block, ``rst_n`` passes a four-stage synchronizer and then one registered copy per region,
which drives the reset pins of that region and the ``rst_n`` pin of the partition beside it. Every
region leaves reset at the same ``clk`` edge, one cycle after the synchronizer. The copies lengthen
each core reset by that cycle at its end and leave both minimum lengths unchanged. ``aresetn`` passes a
two-stage synchronizer only.

5. Test
=======

The block is fully scanned with 20 chains. Chains 0 to 15 run through the partitions (chain c of
``u_lane_group<g>`` on bit 4g+c), chains 16 to 18 through the top's ``clk`` flip-flops and chain 19 through
its ``aclk`` flip-flops. In shift mode both clocks run at 25 MHz from their own ports, with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` bypasses both reset synchronizers and the core reset's release copies,
so the tester controls the resets, and holds every SRAM disabled. The SRAMs' built-in test inputs are
tied off.

6. Views
========

``make handoff`` writes the views of both levels into ``build/handoff`` from each level's final database.
The top's database is not signed off. The table lists the files of each level, named after the level.

==========================================  ==============================================================
File                                        Content
==========================================  ==============================================================
``sdt_top.gds``                             The GDS that sign-off read, with the kit's cells and SRAMs and,
                                            at the top, the partition's GDS
``sdt_top.lef``                             Abstract, with every occupied layer blocked
``sdt_top_slow.lib``, ``_typ``, ``_fast``   Timing view of one corner, without a driving cell on the inputs
``sdt_top.v``                               Final netlist, fill cells included
``sdt_top_slow.spef``, ``_typ``, ``_fast``  Extracted parasitics of one corner
``sdt_top_func.sdc``, ``_shift``            Standalone constraints of one mode
==========================================  ==============================================================

Each timing view is written in a session with only its own corner and that corner's parasitics loaded.
The top's views time the partitions by the partition's view of the same corner.

The kit has one production rule set for extraction, and the typical parasitics are extracted with it, as
in the flow. The kit's min, nominal and max rule sets come from another extractor and give 2.6 times the
production set's capacitance on the partition and 3.0 times on the top, so they serve only for the
spread between corners. The slow and fast
parasitics are the typical ones scaled by the ratio of the max or min set's total capacitance and
resistance to the nominal set's on the same layout, which is about 11% in capacitance and 2% to 4% in
resistance, because via resistance is the same in every set. No rule set raises wire resistance with
temperature. The partition's slow and fast views therefore differ from the views that the top was built
and signed off with, which used the typical parasitics at every corner. Its typical view and abstract are
identical to those.

The project's constraints source a file of the sign-off tool whose procedures find the register nearest
the mean clock arrival for the port budgets. The standalone constraints are written by ``scripts/handoff_sdc.tcl``
on the final database with all three corners loaded. Every command is written with its numbers, and each
budget names that register's clock pin with ``-reference_pin``. A comment gives the mean clock arrival
that it stands for at each corner.

Each level and mode is then read back in a clean OpenROAD session. The kit's LEF and Liberty are read
with the views (at the top also the partition's), the netlist is linked against them at all three corners,
and the constraints and the parasitics of each corner follow. The read-back fails on any warning or
error, on a netlist port that the abstract or a timing view lacks, on a loaded net without parasitics,
and when the standalone constraints differ, as written back by the timer, from the project's. Its results
are in ``build/handoff/readback.rpt``.

7. Trigger latency
==================

``trig_out``, ``evt_valid`` and ``evt_stage`` follow the sample word that holds the last bit of the
completing symbol by a constant number of ``clk`` cycles, which the specification gives (section 3),
within the bound that the acquisition controller allows.
For a lane group the word is that of the lane whose symbol arrived last. No deskew offset is
programmed, so nothing is added for it.
