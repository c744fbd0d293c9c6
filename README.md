# Olomao-SDT

Olomao-SDT is the serial protocol decode trigger of an oscilloscope's acquisition ASIC on IHP SG13G2. It
recovers 16 lanes of 1.0 to 1.3 Gb/s 8b/10b links (Fibre Channel, 1000BASE-X, CPRI, JESD204B) from
40 threshold samples per lane and core cycle by blind oversampling, aligns and decodes them, matches a
sliding 32-bit field against value and mask terms, deskews the lanes of a link on marker symbols and runs
an eight-stage ordered sequence engine that raises a time-stamped trigger, at 137.5 MHz. Four hardened
lane-group partitions (`sdt_lane_group`) sit under the top (`sdt_top`), with nine SRAMs in all.

![sdt_lane_group routed](runs/sdt_lane_group_routed.png) ![sdt_top routed](runs/sdt_top_routed.png)

The routed partition `sdt_lane_group` (run 13) and the top's final database of run 24 without its ECO
are shown above, cells coloured by unit; run 24's placement density and routing usage map is in
`runs/sdt_top_heatmap.png`. The partition gives **SIGNOFF PASS**: its sign-off run was repeated on
run 13's unchanged database with the current RTL, whose lane assertion changed after the freeze while its
synthesized netlist stayed byte for byte the same (records 3.33 and 3.34). The top's latest full sign-off
run is run 24 without its ECO (record 3.43). It gives **SIGNOFF OPEN**: 26 checks pass, DRC, LVS,
antennas, IR drop, the gate-level runs, hold and port skew among them; setup (-0.479 ns at 25 endpoints
on the register bridge), output setup (-0.069 ns at 3 endpoints), clock slew (239.3 ps on 7 pins),
two electrical limits at the slow corner (slew 2.693 ns on 6 pins, 654.9 fF on one pin) and the record
check, which compares with run 16, stay open, each in `signoff/pending`. The block as a whole is
therefore **not signed off**.

Run 24 times the top's slow corner at maximum RC and its fast corner at minimum RC, as sign-off reads
the extraction (capacitance 1.12 and 0.88 times nominal). The flow had timed both at nominal RC, and
run 23's sign-off read 0.31 ns below the flow's extraction; on run 24 sign-off reads 0.15 ns above it. It also resizes a clock driver before
splitting its net for slew, picks the event SRAM's clock by trial after leaf splitting, and repairs the
worst quarter of the setup endpoints at the tree and the global route (commit 05d3a21 on branch
run24-tree; record 3.43). Against run 23's sign-off, setup went from -0.739 to -0.479 ns, output setup
from -0.402 to -0.069 ns, hold and port skew are met, and the bridge skew fell from 0.896 to 0.321 ns.
The top's ECO now saves its repaired placement without wires and routes it again in stages of its own,
as the flow's global and detailed routes do. On run 24 its electrical repair put small buffers on the
access-address nets (the reroute's global route read -1.44 ns), or its setup repair stopped on a tool
error, so the top's ECO is off in the Makefile (`ECO_sdt_top := 0`) and no ECO has a sign-off.
Runs 25 to 27 tried repeaters on long nets and clock gates on their own taps, and none is in the flow.
Make builds the flow of the landed commit, whose tree differs from run 24's only in the SRAM trial's
reach (record 3.43). Every figure names the run that made it in `runs/README.rst`. The partition's
database is run 13, made by the flow of commit 35885a0 on the RTL of commit bd8d2f3, and rebuilt byte
for byte by the flows of commits b55b3a7 and 1ec7424 (record 3.43).

## Targets and results

The table lists each target of the specification with its measured figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks (`runs/sdt_lane_group_signoff.rpt`) | run 13's database, current RTL (record 3.34) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed: slack, clocks, electrical and the record check open (`runs/sdt_top_signoff.rpt`) | run 24 without its ECO (record 3.43) |
| Setup, slow corner, partition | 0 ns | +0.384 ns (sign-off, extracted) | run 13 |
| Hold, fast corner, partition | 0 ns | +0.044 ns (sign-off, extracted) | run 13 |
| Setup, slow corner, top | 0 ns | -0.479 ns, 25 endpoints, and output setup -0.069 ns, 3 endpoints (sign-off, extracted, maximum RC); -0.626 ns on the flow's extraction at the same RC, -0.566 ns on the global route's estimate | run 24 without its ECO |
| Hold, top | 0 ns | +0.010 ns (sign-off, extracted, fast corner at minimum RC) | run 24 without its ECO |
| Flat timing across the hierarchy | met in both modes | top: functional setup -0.618 ns at the slow corner and hold -0.025 ns at the fast corner; the shift mode met at both corners | run 24 without its ECO |
| Static IR drop, partition | 1.5% | 0.08% | run 13 |
| Static IR drop, top | 1.5% | 0.126% (sign-off) | run 24 without its ECO |
| Partition cells | ceiling 34,000, about 17,000 planned | 20,310 synthesized, 23,942 placed with tree and repair | run 13 |
| Top cells (own logic) | ceiling 26,000, about 13,000 planned | 17,300 synthesized, 25,477 on the final database with tree, repair and diodes | run 24 |
| Utilization at sizing | 54% | partition 54%, 55.5% routed; top 54.00% of its placeable area on run 24's final database | runs 13 and 24 |
| Die area | partition at most 1,060,000 um2, top at most 5,300,000 um2 | partition 1,041,570 um2; top 5,289,123 um2 | runs 13, 23 and 24 |
| Partition aspect ratio | 1.3 | 1.30 | run 13 |
| Channels between partitions | at most 25 um | 20.16 um | run 14 |
| Global route overflow, top | 0 | 0 (runs 14 to 16, 19 to 21, 23 and 24); 3,401 in run 18, 3,516 in run 19a and 58,120 in run 22; runs 25 and 27 stopped with GRT-0228 | runs 14 to 27 |
| Symbol throughput | 100% | 100% at both levels | sign-off bench, run 13; top bench of commit 6a2211a |
| Trigger latency beyond deskew | at most 18 cycles | 15 cycles on the RTL changed after the freeze, whose deskew decides a cycle ahead (specification, section 9.1); 14 cycles on the frozen RTL | sign-off bench of run 20; top bench of commit 6a2211a |
| Trigger latency spread | 0 | 0 | sign-off bench of run 20 |
| Coverage, partition | 90% lines and branches | 100% lines, 99.56% branches | run 13 |
| Mutants, partition | 85% and 70% | 100% and 100% | run 13 |
| Coverage, top | 90% lines and branches | 99.82% lines, 99.53% branches | `make ci` on commits 7a9fb90 and 2146222 |
| Mutants, top | 85% and 70% | 93.3% (28 of 30) and 100% | `make ci` on commit 2146222 |
| Aclk to clk skew at the bridge | at most 150 ps | 0.321 ns on the final database without the ECO (`scripts/bridge_skew.tcl`); run 23 read 0.896 ns | run 24 |
| Estimated against extracted parasitics | 5% mean, 95% of nets within 15% | partition: mean capacitance -2.3%, +1.5% and -0.1% at placement, tree and global route, 54% to 60% of nets within 15% (run 13); top: +0.2%, +2.7% and +0.2%, wire delay +1.6%, +3.0% and +1.3%, 68% to 77% of nets within 15% in capacitance and 26% to 32% in wire delay (run 24 without its ECO), at nominal RC | runs 13 and 24 |

## Closed and open

Closed: the specification (`doc/spec.rst`), the port and register contract (`doc/interface.rst`), the
design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), RTL of every
unit at full size with `N_TERMS` = 2, frozen at commit bd8d2f3 and changed since with the reasons of the
specification's section 9.1 (read return by region, reset copies, event readout, deskew and sequencer
decisions a cycle ahead, the lane assertion), the reference model, both testbenches, the
four-state simulation (`scripts/xcheck.sh`), the scan shift simulation of both levels' final netlists
in Verilator (`scripts/scan_shift.sh`, record 3.32, and 20 of 20 chains on the final netlists of runs 20 and 23 at the top, `runs/sdt_top_measure.rpt`), the technology set-up with its RC table fitted to the
extraction, constraints by mode, the hand-off views with a read-back check (`make handoff`,
`runs/handoff_readback.rpt`), the partition from synthesis to GDS with its views and a passing sign-off run, the top at 54% from
synthesis to GDS with a detailed route without a violation or an antenna net (runs 20, 21, 23 and 24),
whose sign-off on run 24 passes DRC, LVS, antennas, IR drop, crossings, equivalence, the gate-level runs,
hold, port skew and the die-area goal, the top's own RC table in the flow, with its means within 5%
of extraction at every stage on run 24, the top's stages timed at each corner's RC as sign-off reads it,
the definition of
the parasitic correlation (specification, section 10) with its causes measured at both levels, and the
cell lists checked on every netlist that synthesis and the layout stages write (`make netlist-checks`). A rebuild of the partition from an empty build
folder gives run 13's databases byte for byte (record 3.31). The top's gate-level runs pass on both
netlists since the partition's pick-count assertion waits for the first lane reset (record 3.33).

Open, each listed in `signoff/pending` with its figure:

- Top timing (run 24 without its ECO, record 3.43): sign-off reads -0.479 ns setup at 25 endpoints, from
  the register bridge's access address to its lane-group write strobes. The access address crosses the
  strip on nets of 0.55 to 0.65 pF whose wire takes up to 1.5 ns; repeaters on long nets stopped the
  global route with GRT-0228 in runs 25 and 27. Output setup misses by 0.069 ns on `scan_out[14]`.
  The ECO's repair took the flow's extraction from -0.626 to -0.287 ns by sizing alone and to -0.161 ns
  with rebuffering on the placement estimate, but its electrical repair then put small buffers on the
  access-address nets, and the reroute's global route read -1.44 ns; the top's ECO is off (record 3.43).
- Top clocks: clock slew 239.3 ps at the typical corner on 7 pins (`ts_out[15]`); the ECO's clock slew
  repair moved 8 such pins to nearer leaves on run 24, but the ECO is off. Port skew is met since run 24.
- Top electrical limits at the slow corner, now at maximum RC: slew 2.693 ns against 2.507 ns on 6 pins
  and 654.9 fF against 600 fF on one pin. The ECO's repair of them counts antenna diodes as loads
  against the fanout limit and put small buffers on the access-address nets (record 3.43).
- The review of the changes after the freeze found no RTL defect. Of its findings (design review,
  section 2), A4 is open: every form of the lane assertion's flag in a plain `always` block that was
  tried changes the partition's synthesized netlist, so the flag is still set in the pass action.
- The bridge skew is 0.321 ns against 150 ps on run 24's final database without the ECO (run 23: 0.896
  ns). Flat timing fails with the same setup path (-0.618 ns) and with hold -0.025 ns at the fast corner
  on `u_axi_slave/state[4]`.
- The top's clock structure is still the tree builder's with leaf splitting, partition centring and the
  SRAM's tap by trial. Its latency balancing inserts 87 to 133 delay buffers at the clk root from run to
  run (runs 21 to 23), and gated branches come early or late against the free register tree. Moving
  every clock gate over 0.25 ns from the register mean to another tap of the free trees (run 26) loaded
  those trees and moved their mean by 0.18 ns, and the tree read -1.609 ns; it is not in the flow. Three
  versions of a designed trunk with balanced taps were built on run 20's placement and measured at the
  tree and the global route; none met the port-register, clock slew and bridge limits, and none is in
  the flow (`runs/clock_structure.rpt`).
- Correlation: no RC table reaches 95% of nets within 15% at either level, because coupling to the
  neighbouring wires sets most of the spread (record 3.36, `runs/correlation_attempts.rpt`). With the
  top's own table in the flow, run 24's means are within 5% at every stage and 68% to 77% of its nets
  lie within 15% in capacitance (record 3.43), at nominal RC as the specification defines the comparison.
- Stage margins are still the starting values; the partition's SRAM endpoints lose 0.70 ns from
  placement to extraction against 0.15 ns, to hold buffers on their enables
  (`runs/sdt_lane_group_measure.rpt`). On run 24 seven of the top's endpoint groups lose 0.060 to
  0.403 ns from the global route to extraction against 0.05 ns, and 28 group and stage pairs exceed
  their margins in all, most from placement and the tree (`runs/sdt_top_measure.rpt`).
- The partition's flow keeps nominal RC, so that it still builds run 13's database, which signs off at
  the corners' RC; its next rebuild with new RTL or flow should take the corner RC as the top does.
- The top's tree now takes 1,461 hold buffers at the fast corner at minimum RC (run 24), against 687 at
  nominal RC on run 23.
- The record check compares with run 16's row of `runs/signoff.csv`, which is rewritten after a passing
  run.

Known weaknesses, found by probes outside the listed runs: the 48-cycle comma hold after a lane is enabled
did not cover every start state (2 of 360 sweep runs locked one comma early), and a lane at 1.0 Gb/s with
uniform 0.25 UI jitter showed code errors on a clean stream in one probe. The probes' conditions are not
in the records, and the partition bench's sweep mode reproduced neither at the hold and jitter that the
specification now gives (section 3.1). The
partition bench's new same-stream stage catches the phase-detector mutants with one stream seed, phase
and offset chosen by a sweep (7 of 80 settings caught all four within 400 cycles), so a later lane change
can move those catches. At PERIOD 4.0 samples (1.375 Gb/s, outside the specified range) a probe saw every
lane fail latency learning. At the top, two mutants survive. The deskew's buffer-full compare with bit 0
of its constant inverted, a survivor of commit 7a9fb90, is caught since commit bd6f657, whose deskew run
makes every lane in turn the only lane of its group that writes into a full buffer. The survivors are the timestamp's carry into bits 47 to 32, which needs 2^32 cycles and
cannot be reached because the time cannot be loaded, and the top bit of one pick sum of lane 4, which an
argument from the RTL (not a proof) shows is always zero. The top bench's runs took 41 to 50 s against
the 40 s that the bench budget suggests, on a loaded machine. The partition's ECO stage of
run 13 ended with a non-zero exit after saving its database, and the later stages were run with
`make -o sdt_lane_group-eco` (record 3.23). That ECO stage ran through make in the partition's rebuild of record 3.31. The top's ECO
stage was off from commit 4e4a917 to commit 3863f96, which turns it on again for run 20, and is off again
since run 24's attempts (record 3.43). The top's die
goal was met in runs 22 to 24 by two different attempts: a narrower region (run 22, which failed global
route) and a narrower core frame (runs 23 and 24).

## Building and testing

The project needs the installed tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of each level, the four-state simulation, the partition flow through placement with its checks and `signoff run --early` on both levels, and the cell check's bad cases |
| `make all` | both levels from the kit set-up to GDS |
| `make signoff` | every level rebuilt and signed off, with the project's own checks (hours, outside CI) |
| `make handoff` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make early` | `signoff run --early` on each placed level |
| `make measure` | utilization and channels, estimated against extracted parasitics, endpoint-group slack by stage and the bridge skew, on the routed levels |
| `make flat` | flat timing of the top with each partition linked from its own netlist and parasitics |
| `make netlist-checks` | the cell check on every netlist that synthesis and the layout stages wrote at both levels, failing on any that is missing |
| `make netlist-cases` | the cell check on a netlist with don't-use cells, one with a cell that the kit lacks and a missing netlist, which passes only when the check fails on each |
| `make scan-cut` | the top's scan shift on a copy of its final netlist with chain 17 cut, which passes only when that chain alone fails |

Every netlist that a layout stage writes is held to the technology set-up's cell lists by a step of its
own (`make LEVEL-STAGE-cells`), which the next stage waits for. Synthesis checks its netlist in its own
recipe.

`build/` holds every generated file and is never committed.
