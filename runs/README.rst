.. ============================================================================
.. README.rst  Placement runs of both levels
.. ============================================================================

=====================
Olomao-SDT flow runs
=====================

Both levels are built by ``make all`` from the kit set-up through detailed placement, with the partition
``sdt_lane_group`` placed once and read by the top ``sdt_top`` through its abstract LEF and one Liberty view
per corner. Timing below is at the slow corner (1.08 V, 125 C) with 5% derates, 220 ps setup uncertainty,
scan flip-flops and the RTL's clock gates, against ideal clocks and placement parasitics. Hold is read at
the fast corner before any hold repair. No clock tree, global route or detailed route has been run.

.. image:: sdt_lane_group_placed.png
   :width: 45%
.. image:: sdt_top_placed.png
   :width: 25%

1. Run table
============

The table lists every placement run that decided something. WNS and TNS are in ns in the functional
mode's constraints. Overflow is the global placer's final density overflow, since no global route has been
run, and n/a where that log was not kept. Area is the placed standard-cell area.

====  ===============  ======  ==============  ========  ========  ========  =========  ============
Run   Level            RTL     Stage reached   WNS       TNS       Hold      Overflow   Area (um2)
====  ===============  ======  ==============  ========  ========  ========  =========  ============
1     sdt_lane_group   N=4     detail place    +0.612    0.000     -0.234    n/a        368,040
2     sdt_top          N=4     detail place    -0.731    -30.289   -0.066    n/a        365,320
3     sdt_lane_group   N=2     detail place    +0.085    0.000     -0.240    0.194      313,243
4     sdt_top          N=2     detail place    +0.066    0.000     -0.099    0.195      365,400
====  ===============  ======  ==============  ========  ========  ========  =========  ============

N is the RTL's ``N_TERMS``, which the RTL set to 2 between runs 2 and 3. The shift mode has more than 16 ns
of setup slack at both levels in every run. Runs 3 and 4 are the current state, rebuilt from a clean
``build/`` by ``make all reports early checks`` in 354 s on 4 threads. Their reports are kept in
``sdt_lane_group_placed.rpt``, ``sdt_top_placed.rpt`` and ``synth_cells.rpt``.

2. Current figures
==================

The partition's core was sized from its synthesized area, and the top's die from the regions around the
partition column. The sizes and placed utilizations are listed below.

================  ===================  ===================  ===============  ================
Level             Core (um)            Die (um)             Sized / target   Placed
================  ===================  ===================  ===============  ================
sdt_lane_group    1129.92 x 869.40     1139.52 x 884.52     0.540 / 0.54     51.5%
sdt_top           1321.92 x 3768.66    1331.52 x 3783.78    0.539 / 0.54     54.4% of region
================  ===================  ===================  ===============  ================

The partition holds 18,179 cells after synthesis (459,000 um2 with its two SRAMs of 96,266 um2 each), of which the four
lanes take 3,909 to 4,002 each, the registers 2,158 and the history unit 166. It has 2,533 flip-flops and
19,810 cells after scan replacement and repair. The top holds 15,288 cells of its own after synthesis, of
which the deskew takes 7,607, the register bridge 3,268 and the sequencer 2,597, and 3,307 flip-flops. Its
region is the core less the partition column: a north band 166.5 um tall and an east strip 171.84 um wide.

Each level passes its own floorplan and scan check and its cell-list check, and ``signoff run --early``
gives SIGNOFF PARTIAL with nothing failing at both levels (lock, sdc, constrained and exceptions pass).

3. Records
==========

3.1 Partition grid: Metal5 over the cells
-----------------------------------------

The first partition grid had Metal5 straps over the whole core. pdngen stopped with::

    [WARNING PDN-0178] Remaining channel (4.8000, 11.1200) - (144.0000, 26.6800) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the Metal1 rails on this kit, so a Metal5 strap blocks the via stacks from the rails
beneath it up to TopMetal1. The core grid now joins the rails to TopMetal1 directly, and Metal5 straps
stand only over the SRAMs, where they cross the SRAMs' Metal4 supply pins. The grid then built cleanly.

3.2 Top grid: buffer column, channels and the event SRAM
--------------------------------------------------------

At the top, the rows of the west buffer column and of the channels between partitions met no TopMetal1
strap (PDN-0178, PDN-0179). The first TopMetal1 pair now lands in the buffer column, and the channels keep
no rows. The event SRAM was then found floating by the legal-placement check::

    [WARNING PSM-0039] Unconnected instance u_event_log/u_sram/u_macro/VDD! at location (409.940um, 3677.024um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The core grid's TopMetal1 straps stop at the SRAM, so its Metal5 straps had nothing above them. The SRAM's
macro grid now has TopMetal1 straps of its own (3.28 um wide; at 2.0 um pdngen placed no Metal5 to
TopMetal1 via, PDN-0110) and joins TopMetal2.

3.3 Top: reset synchronizer inputs unconstrained
------------------------------------------------

The global placement stage failed its own check with two unconstrained endpoints,
``u_core_reset/chain[0]`` and ``u_axi_reset/chain[0]``: a ``set_max_delay`` from a port without an input
delay gives the path no arrival. Both resets now have a zero input delay beside their bound, and sign-off's
early run reports them as timed by ``set_max_delay`` alone.

3.4 Top: test controls in the flow constraints
----------------------------------------------

Run 2 ended at WNS -0.731 ns in the functional mode, and at -1.657 ns in the flow's own constraints, whose
worst paths ran from ``test_mode`` (given half the period as outside delay) through the synchronizer bypass
to every reset pin (-1.500 ns). Repair spent itself there, and left the register bridge's read multiplexer
and the deskew release logic short::

    u_reg_bridge/core_read_data[4]$_SDFF_PP0_/D   6.69   7.42   -0.73 (VIOLATED)
    u_deskew/g_lane[15].released[2]$_DFF_PN0_/D   6.62   7.14   -0.51 (VIOLATED)

``scan_en`` and ``test_mode`` change only between shift and capture, and sign-off holds both by case
analysis in each mode. The flow's constraints now time them from the clock edge with no outside delay.
Run 4 then met the functional mode at +0.066 ns with the same floorplan, as the table shows.

3.5 Sample port buffers
-----------------------

The partition's sample pins, placed by the pin placer within each lane's band, came in clusters, and 78 of
the top's west-column buffers were left outside rows (DPL-0004) or found no free slot. The partition now
places its 160 sample pins evenly over the four lane bands, and the top places each buffer in the nearest
row with a free slot of the three that the 15 um column holds.

3.6 Keep-outs at global placement
---------------------------------

Cut rows alone did not keep the global placer off the SRAM keep-outs: four cells per SRAM stood inside
them before legalization. A hard placement blockage now covers each keep-out. The landing check judges
keep-outs on the legalized partition, where none is entered.

4. Timing paths for the RTL
===========================

Three path families set the top's margin. All meet after placement repair, with under 0.1 ns to spare
before the clock tree.

- Deskew release: from ``u_deskew/g_lane[0].write_pointer[3]`` to ``u_deskew/g_lane[15].released[2]``,
  27 cells of which 20 are logic, 7.14 ns before repair in run 2. The release of a group depends on the fill state of every lane,
  so the cone spans the whole east strip.
- Register bridge read multiplexer: from ``u_reg_bridge/access_address[3]`` to
  ``u_reg_bridge/core_read_data[4]``, 21 cells of which 12 are logic, 7.42 ns before repair in run 2. It
  gathers registers placed along the 3.8 mm strip.
- Partition scan input: from ``scan_in[12]`` to ``u_lane_group3/scan_in[0]``, 0.066 ns, a chain input
  that crosses the die to the southern partition (a shift path, timed in the functional mode only through
  the partition's view).

In the partition, the worst register path is the SRAM read into ``u_history/captured_data`` (5.59 ns
clock to output, +1.106 ns), and the phase-select loop is not among the worst paths.

5. Not run or not checked
=========================

No clock tree, hold repair, global route or detailed route has been run, so hold misses at the SRAM data
inputs (-0.240 ns in the partition, -0.099 ns at the top) stand open. The layer RC table is the platform's
correlated table and has not yet been correlated to OpenRCX on this design, and the stage margins are
starting values. The partition's timing views come from the placed partition with ideal clocks and are
estimates. The top's supply feed points in its sign-off configuration follow the current die outline and
must be rewritten when it changes. Only ``signoff run --early`` has been run.
