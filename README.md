# Olomao-SDT

Olomao-SDT is the serial protocol decode trigger of an oscilloscope's acquisition ASIC on IHP SG13G2. It
recovers 16 lanes of 1.0 to 1.3 Gb/s 8b/10b links (Fibre Channel, 1000BASE-X, CPRI, JESD204B) from
40 threshold samples per lane and core cycle by blind oversampling, aligns and decodes them, matches a
sliding 32-bit field against value and mask terms, deskews the lanes of a link on marker symbols and runs
an eight-stage ordered sequence engine that raises a time-stamped trigger, at 137.5 MHz. Four hardened
lane-group partitions (`sdt_lane_group`) sit under the top (`sdt_top`), with nine SRAMs in all.

![sdt_lane_group routed](runs/sdt_lane_group_routed.png) ![sdt_top routed](runs/sdt_top_routed.png)

The delivered layout is partition run 43 and top run 47 (runs record 3.60), from the RTL of commit
4026198; the flow of commit 7d46e5e builds both, and repeats partition run 43's databases and top run 44's
up to its detailed route. Top run 47 is the ECO of that commit on run 44's routed database. The partition
gives **SIGNOFF PASS** (`runs/sdt_lane_group_signoff.rpt`, setup +0.503 ns, hold +0.068 ns). The top gives
**SIGNOFF FAIL** (`runs/sdt_top_signoff.rpt`): setup misses by 0.085 ns at 12 of 8,970 endpoints,
all from `u_reg_bridge/access_address[2]` to lane-group write strobes, and the die-area goal stands in
`signoff/pending`; the other 28 checks pass, among them the clocks (port skew 0.315 ns, clock
slew 113.9 ps), hold (+0.075 ns), DRC, LVS and IR drop. The project's own antenna check on the GDS passes
at both levels. Both sign-off runs wrote their rows of `runs/signoff.csv`. The top is not signed off and
the project's own checks do not all pass (listed under Open), so release 1.0 is not made. The last
layout before it, top run 44 (flow of commit 9ed742e), missed setup by 0.500 ns.

The pictures above are those two layouts, cells coloured by unit; the top's placement density and
routing usage map is in `runs/sdt_top_heatmap.png`.

The layout before these repairs, run 13's partition and run 30's top, gave SIGNOFF PASS at both levels
and was rebuilt byte for byte by `make signoff` from commit a136f1b (record 3.49). Its RTL and
constraints are no longer main's, and main's flow no longer builds it: the partition's core margins,
the top's port buffer column, its placement blockage and routing resources, and the ECO's delay cell
for the event log changed since (records 3.52 to 3.54). The flow of commit 637ded5 builds it from the
RTL of that commit. Every figure below names the run that made it, and `runs/README.rst` gives the
commit of each run.

## Targets and results

The table lists each target of the specification with its measured figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, run with `--record` on commit 7d46e5e (`runs/sdt_lane_group_signoff.rpt`) | run 43 (records 3.58 to 3.60) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 28 checks pass; `slack` fails and the die-area goal stands in `signoff/pending`, run with `--record` (`runs/sdt_top_signoff.rpt`) | run 47, flow of commit 7d46e5e (record 3.60) |
| Setup, slow corner, partition | 0 ns | +0.503 ns (sign-off) | run 43 |
| Hold, fast corner, partition | 0 ns | +0.068 ns (sign-off) | run 43 |
| Setup, slow corner, top | 0 ns | -0.085 ns at 12 of 8,970 endpoints, 0.671 ns in all (sign-off), from `u_reg_bridge/access_address[2]` to `lane_group_write[4]`; -0.241 ns on the flow's own extraction. Run 44: -0.500 ns | run 47 (record 3.60) |
| Hold, top | 0 ns | +0.075 ns (sign-off); +0.052 ns on the flow's own extraction | run 47 |
| Clock slew, top | at most 150 ps at the typical corner | 113.9 ps (sign-off) | run 47 |
| Port skew, top | within 500 ps of the mean at every corner | 0.315 ns at the slow corner, `ts_out[4]`'s register, 0.315 ns early (sign-off); the ECO's own measure read -0.316 ns after its second pass | run 47 |
| Antenna ratio on the GDS, a diffusion counted from its joining metal (`make antenna`) | 200, standing up to 220 | partition: none over 200 (run 43); top: none over 220, 2 gates at 200.7 (run 47). The partition of commit 88367e9: 4 gates over 220 (237.2 on Metal2) inside the history SRAMs | runs 43 and 47 (records 3.58 and 3.60) |
| Flat timing across the hierarchy | met in both modes | top: functional setup -0.241 ns at the slow corner at `u_reg_bridge/lane_group_write[4]`, sign-off's failing family, met at the fast corner and in the shift mode (run 44: -0.620 ns, run 42: -0.196 ns); partition: met in both modes at both corners | top run 47, partition run 43 |
| Static IR drop, partition | 1.5% | 0.089% (sign-off) | run 43 |
| Static IR drop, top | 1.5% | 0.156% (sign-off) | run 47 |
| Partition cells | ceiling 34,000, about 17,000 planned | 21,275 synthesized, 25,104 routed with tree, repair and diodes | run 43 |
| Top cells (own logic) | ceiling 26,000, about 13,000 planned | 17,287 synthesized, which the sign-off size check holds to the ceiling, and 26,064 with tree, repair, ECO and diodes on the final database | run 47 |
| Utilization at sizing | 54% | partition 54%, 55.55% routed (run 43); top 54% at sizing, 53.97% routed (run 47) | runs 43 and 47 |
| Die area | partition at most 1,060,000 um2, top at most 5,300,000 um2 | partition 1,055,480 um2 (1,168.32 by 903.42 um); top 5,361,733 um2 (1,392.00 by 3,851.82 um), over the goal (signoff/pending); run 41, on run 38's partition of 1,038,050 um2, 5,290,290 um2 | runs 41 to 44 |
| Partition aspect ratio | 1.3 | 1.30 (core 1,163.52 by 895.86 um) | runs 42 and 43 |
| Channels between partitions | at most 25 um | 20.16 um | runs 14 to 44 |
| Global route overflow, top | 0 | 0 on runs 41 to 44 with 20% of Metal2 and Metal3 held back, where 30% gave 175 and 25% gave 9 on run 41; 495 in run 37, 27,844 in run 39 and 8,512 in run 40 (GRT-0116); 0 in runs 14 to 16, 19 to 21, 23, 24, 28, 29, 31 and 35 | runs 14 to 44 |
| Symbol throughput | 100% | 100% at both levels | sign-off benches of runs 43 and 47 |
| Trigger latency beyond deskew | at most 18 cycles | 15 cycles, constant | top bench of commit 018468d and later |
| Trigger latency spread | 0 | 0 | top bench of commit 018468d and later |
| Coverage, partition | 90% lines and branches | 100% lines, 99.62% branches | sign-off of run 43 on commit 7d46e5e |
| Mutants, partition | 85% and 70% | 100% (30 of 30) and 100% | sign-off of run 43 on commit 7d46e5e |
| Coverage, top | 90% lines and branches | 99.84% lines, 99.57% branches | sign-off of run 47 |
| Mutants, top | 85% and 70% | 96.7% (29 of 30) and 95% (19 of 20) | sign-off of run 47 |
| Aclk to clk skew at the bridge | at most 150 ps | 0.700 ns on the final database (`u_axi_slave/request` to `u_reg_bridge/decode`); 0.701 ns before the ECO. Run 44: 0.697 ns; run 30: 0.482 ns | run 47 (record 3.60) |
| Estimated against extracted parasitics | 5% mean, 95% of nets within 15% | partition: mean capacitance -1.9%, +1.7% and +0.3% and wire delay -4.7%, -0.1% and -1.7% at placement, tree and global route, 54.2% to 57.7% of nets within 15% in capacitance and 28.6% to 45.2% in wire delay (run 43); top: capacitance -1.3%, +1.2% and -3.3% and wire delay -5.9%, -4.6% and -10.8%, 71.6% to 74.6% of nets within 15% in capacitance and 22.1% to 28.5% in wire delay (run 47) | runs 43 and 47 |

## Closed and open

Closed: the specification (`doc/spec.rst`), the port and register contract (`doc/interface.rst`), the
design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), RTL of every
unit at full size with `N_TERMS` = 2, frozen at commit bd8d2f3 and changed since with the reasons of the
specification's section 9.1 (read return by region, reset copies, event readout, deskew and sequencer
decisions a cycle ahead, the lane assertion, the access copy, and the repairs below), the
reference model, both testbenches, the four-state simulation (`scripts/xcheck.sh`), the scan shift
simulation of both levels' final netlists in Verilator (`scripts/scan_shift.sh`; 4 of 4 chains on run
43's partition, and 20 of 20 at the top on run 47's final netlist), the technology set-up with its RC table fitted to the extraction, constraints by
mode, the hand-off views with a read-back check (`make handoff`, `runs/handoff_readback.rpt`, on run 13's
partition and run 30's top, not repeated on runs 38 to 47), the partition from synthesis to GDS with
its views and a passing sign-off run (run 43), the top's own RC table in the flow, the top's stages timed
at each corner's RC as sign-off reads it, the definition of the parasitic correlation (specification,
section 10) with its causes measured at both levels, and the cell lists checked on every netlist that
synthesis and the layout stages write (`make netlist-checks`).

The RTL repairs, each with bench checks that fail on the RTL before it (records 3.52, 3.53 and 3.56):

| Repair | Rule | Bench checks |
|---|---|---|
| The lane's comma search charges a comma at another offset to the code group that holds its last bit, takes the commas of one word in the order of their bits, and after an unlock counts only commas whose last bit follows the unlocking group | interface specification, section 4.2 | partition `errors` (0x29F among D21.5 at 8 and 9 bits a word) and `lock` (K28.7 with a second comma across the boundary, relocks after an unlock, four 0x29F before three K28.5 at the comma's offset in 32 placements, a relock's second comma at the last bit of a word); top `lane_errors` (relocks on every lane, after four 0x29F at 1.25 and 1.0625 Gb/s) |
| The lane's phase loop takes an escape of four full steps for a word in which a boundary slot votes both ways, early if the votes lean early as it starts and late otherwise, in one direction while such words follow | specification, section 3.1; interface specification, section 4.2 | partition `disable`: 344 enables at 5.0 samples a bit and 0.25 UI with the edges on the old picks and 4,800 with the edges 0.30 to 0.45 samples before a sample instant and 0.18 to 0.25 UI, after a core reset and after a lock at a random phase, each locked on the third comma after the hold |
| The AXI4-Lite slave takes a transfer only at an `aclk` edge with its valids and readies high | AMBA AXI A3.2.1; interface specification, section 1.2 | top `resets` (writes dropped by `aresetn` at their ready edge) and `event_log` (a dropped read between the two reads of a kept entry), and a monitor of the valids in reset |

The scan ports' setup paths are false in the functional mode, where `scan_en` is 0 by case analysis, and
their budgets apply in the shift mode, with every hold check kept (integration notes, section 3).

Open. The project's own checks that fail stand in `signoff/pending` with their figures; the top's setup
miss does not, since it is not shown to be out of reach.

- Release 1.0 is not made, because the top is not signed off and the project's own checks below do not
  all pass. The release bars were last run on run 13's partition and run 30's top (record 3.48) and not
  on runs 38 to 47.
- The top is not signed off: run 47 misses setup by 0.085 ns at 12 endpoints (0.671 ns in all), all from
  `u_reg_bridge/access_address[2]` to lane-group write strobes, worst `lane_group_write[4]`, and flat timing fails on the same family by 0.241 ns (record 3.60). Run 42, with
  the partition before its SRAM diodes, missed by 0.051 ns, and run 44 by 0.500 ns. The registers stand at
  the north because the global-placement stage's move of the access address registers to their loads
  (`place_at_loads`) finds each Q net's only load to be the placer's own repair buffer beside the
  register, so it moves nothing; a trial that counted loads through those buffers was worse after the
  tree and at the global route and was not carried further. The global route meets setup on its
  estimate (+0.023 ns after the antenna stage), and the detailed route's extraction reads -0.540 ns: on
  `u_reg_bridge/net9561`, the 1.98 mm net of `place9562` behind `access_address[2]`, the extraction has
  about 3.5 times the estimate's resistance (3,429 ohm) and 1.3 times its capacitance, and the far load
  takes 1.139 ns against 0.631 ns. That cause acts in the placement and global-route stages, which this
  round did not change. The ECO of commit 7d46e5e leaves out the long-net repeaters on setup paths
  (commit ae00321), routes every net whose pins changed (commit a3e516b), and in its later passes
  measures the port registers' clocks as sign-off does and routes and measures each move (record 3.60);
  its third pass still stops its buffer moves on RSZ-0074 and repairs by sizing alone. The ECO trials of
  runs 45 and 46 run with `make` at commits ae00321 and a3e516b, and run 44's ECO at commit 9ed742e, each
  on the same routed database.
- The top's outline is 5,361,733 um2 against the die-area goal of 5,300,000 um2, because the partition
  grew with the lane repairs and the column holds four of it (signoff/pending). The top's sizing rule
  does not reach the goal with any repair growth and channel height that the earlier runs routed.
- Partition output pins still drive more than the 20 fF that the partition is closed with, through
  drive-1 buffers inside the partition: 356 of the 392 connected pins on run 47's final database, up to
  222.6 fF at `u_lane_group0/lane_lock[3]` (`scripts/partition_loads.tcl`, run by `make measure`). The
  ECO buffers only the pins on paths near setup, and neither sign-off nor the flow's repairs see these
  loads, because the partition's view carries no capacitance limit.
- Of the findings of the design review's section 2 on the changes after the freeze, A4 is open: the
  lane assertion's flag is still set in the pass action. That review found no RTL defect; the
  repairs above came from simulation against the specifications.
- The bridge skew: 0.700 ns against 150 ps on run 47's final database, although sign-off's hold across the bridge is met (run 30, before the repairs: 0.482 ns). Two attempts on earlier runs failed: delay buffers at the bridge
  broke setup by 1.028 ns (record 3.46), and moving the access gate to another tap took setup to -1.090 ns
  and hold to -0.621 ns (record 3.51), because the access registers launch the decode paths from
  `access_address`, which have to get shorter first.
- The top's clock structure is still the tree builder's with leaf splitting, partition centring and the
  SRAM's tap by trial (`runs/clock_structure.rpt`). The event SRAM's tap arrives 0.73 to 0.92 ns after its
  target on runs 40 and 41, since no tap within 800 um arrives early enough, and the ECO delays the
  entry registers' clock gate instead.
- Correlation: no RC table reaches 95% of nets within 15% at either level, because coupling to the
  neighbouring wires sets most of the spread (record 3.36, `runs/correlation_attempts.rpt`). Top run 47's
  wire-delay means miss at placement (-5.9%) and at the global route (-10.8%); partition run 43's meet 5%.
- Stage margins are still the starting values. Partition run 43's SRAM group loses 0.594 ns and its
  register file 0.440 ns from placement to extraction against 0.15 ns. Top run 47 has 32 group and stage
  pairs beyond their margins, worst the timestamp gate, 3.341 ns from placement, and the register bridge,
  0.551 ns from the tree.
- The partition's flow keeps nominal RC, as it did for run 13; run 43 was built so, and signs off at the
  corners' RC.
- The top's global route holds back 20% of Metal2 and Metal3 since run 41, against 30% before, after
  overflows beside `u_lane_group0` (records 3.53 and 3.54).
- The global-route stage routes the top in full three times (after its repairs, after hold repair and
  after antenna repair), because the incremental route gave the repaired nets far worse routes. Why the
  incremental route does so is not known.
- The ECO's reroutes lengthen long strip nets (records 3.47, 3.57 and 3.59): the incremental global route's guides zigzag across the strip, whose vertical tracks its capacity model sees as used up. The top's ECO now legalizes only the cells that it adds or resizes, so that routed neighbours and clock buffers keep their wires.
- The partition still puts a diode beside each gate that its SRAMs' outputs drive, which the top no
  longer does (record 3.59): its signed-off layout has them, and removing them lays it out again. What
  they cost the partition's SRAM read paths was not measured.
- The detailed-route stage's antenna rounds still call the incremental global route without
  `-allow_congestion`, which the top's ECO now passes (record 3.57), so each round there also reroutes
  nets that it did not touch. Changing it reruns both levels' routed databases, so it waits for the next
  layout.
- The event SRAM's input slew buffers of the ECO's first pass are legalized 220 to 273 um from their
  sites, halfway between driver and pin, which fall inside `u_lane_group0` (record 3.55); the site
  rule of the long-net repeaters, beyond the macro's nearest edge, is not applied to them.

Known weaknesses, found by probes and by reasoning outside the listed runs:

- The partition bench's disable runs (5,144 enables in all) cannot catch a phase loop that fails a few
  times in 50,000 enables: an escape of three steps, which locked late in 3 of 51,440 enables on 20
  further seeds, passes both runs.
- Beyond the tolerated jitter the escape errs differently: at 0.60 UI the runs with errors are 2, 4,
  18, 24 and 30 at the five rates, against 2, 4, 18, 26 and 30 before it (specification, section 3.1).
- The escape counter's reset is a surviving mutant at the top: without it the loop takes up to seven
  full late steps at the first enable after a reset, which the comma hold absorbs, so no output changes.
- An inverted `early_wide` of one vote pair in the first form of the phase repair moved single symbols
  by one cycle at word boundaries, which the interface specification leaves open; no check written from
  the specification catches such a change, since the bench accepts either cycle within 1.5 samples of a
  word boundary.
- The top bench's relock check catches one of its two lock-stage mutants at one bit placement only, on
  lane 7.
- The top bench's reset sweep accepts either value for a write whose handshake took place but got no
  response, which the interface specification allows. Only one check looks at a dropped read's effect on
  the kept event log entry.
- The lock stage clears the error count at lock even if the first code group is bad, where the model
  counts it; the two differ only for an invalid group that starts with a comma. The model makes no relock
  prediction when the third comma does not start a symbol. The 0x29F placements of the partition's
  `errors` run do not change with the seed.
- At the top the timestamp's carry into bits 47 to 32, which needs 2^32 cycles, is a surviving mutant.
- At PERIOD 4.0 samples (1.375 Gb/s, outside the tracking range) a probe saw every lane fail latency
  learning.

## Building and testing

The project needs the installed tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of each level, the four-state simulation, the partition flow through placement with its checks and `signoff run --early` on both levels, the cell check's bad cases and the antenna check's cases |
| `make all` | both levels from the kit set-up to GDS |
| `make signoff` | every level rebuilt and signed off, with the project's own checks (hours, outside CI) |
| `make handoff` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make early` | `signoff run --early` on each placed level |
| `make measure` | utilization and channels, estimated against extracted parasitics, endpoint-group slack by stage and the bridge skew, on the routed levels |
| `make antenna` | the antenna ratios of both levels' GDS with the metal and gates inside the macros, each diffusion counted only from the metal that joins it (`scripts/antenna_strict.py`) |
| `make antenna-cases` | that check on four small layouts, which passes only when it fails a ratio of 771 and a diffusion joined only on Metal3, passes 210 and a diffusion joined on Metal1, and stops without a GDS |
| `make flat` | flat timing of the top with each partition linked from its own netlist and parasitics |
| `make netlist-checks` | the cell check on every netlist that synthesis and the layout stages wrote at both levels, failing on any that is missing |
| `make netlist-cases` | the cell check on a netlist with don't-use cells, one with a cell that the kit lacks and a missing netlist, which passes only when the check fails on each |
| `make scan-cut` | the top's scan shift on a copy of its final netlist with chain 17 cut, which passes only when that chain alone fails |

Every netlist that a layout stage writes is held to the technology set-up's cell lists by a step of its
own (`make LEVEL-STAGE-cells`), which the next stage waits for. Synthesis checks its netlist in its own
recipe.

`build/` holds every generated file and is never committed.
