# Olomao-SDT

Olomao-SDT is the serial protocol decode trigger of an oscilloscope's acquisition ASIC on IHP SG13G2. It
recovers 16 lanes of 1.0 to 1.3 Gb/s 8b/10b links (Fibre Channel, 1000BASE-X, CPRI, JESD204B) from
40 threshold samples per lane and core cycle by blind oversampling, aligns and decodes them, matches a
sliding 32-bit field against value and mask terms, deskews the lanes of a link on marker symbols and runs
an eight-stage ordered sequence engine that raises a time-stamped trigger, at 137.5 MHz. Four hardened
lane-group partitions (`sdt_lane_group`) sit under the top (`sdt_top`), with nine SRAMs in all.

![sdt_lane_group routed](runs/sdt_lane_group_routed.png) ![sdt_top routed](runs/sdt_top_routed.png)

The routed partition `sdt_lane_group` (run 13) and the top's final database of run 30 with its
three-pass ECO are shown above, cells coloured by unit; its placement density and routing usage map is in
`runs/sdt_top_heatmap.png`. The partition gives **SIGNOFF PASS**: its sign-off run was repeated on
run 13's unchanged database with the current RTL, whose synthesized netlist stays byte for byte the same
(records 3.34 and 3.45). The top gives **SIGNOFF PASS** on run 30 with its three-pass ECO (record 3.47,
`runs/sdt_top_signoff.rpt`), with setup met by 0.162 ns, hold by 0.085 ns, port skew 0.423 ns, clock
slew 144.4 ps, and the electrical limits, antennas, DRC, LVS, IR drop, the gate-level runs and
equivalence passing; that run wrote the top's row of `runs/signoff.csv`. `make signoff` from a clean
checkout of commit a136f1b rebuilt both databases byte for byte and gave SIGNOFF PASS at both levels
(record 3.49). The project's own checks do
not all pass (bridge skew, flat timing, correlation and stage margins, listed under Open), so release
1.0 is not made.

Run 30 is run 29's routed database (run 28's detailed route, byte for byte) with the top's ECO of commit
9b458fe. Against run 29's two-pass ECO, which missed setup on two scan paths of partition 1 by 0.050 ns
and 0.211 ns, the ECO now reads its constraints again after its extraction, so that the port budgets
count from the register nearest the mean on extracted delays, as sign-off's do (the flow had read the
output path 0.23 ns worse and the input path 0.17 ns better than sign-off). It buffers a partition
output pin that drives more than the partition's specified 20 fF when the pin is on a path near setup,
20 um outside the partition's edge, and a third pass gives a stronger driver to each net that the last
reroute took over a slew limit. Run 30's ECO ran in three steps in folders of their own, each from the
last (Olomao-SDT flow runs, record 3.47 and section 5); `make` with the flow of commit 9b458fe from a copy of run 29's
routed database (run 32) gave the same final database byte for byte. Every figure
names the run that made it in `runs/README.rst`. The partition's database is run 13, made by the flow of
commit 35885a0 on the RTL of commit bd8d2f3, and rebuilt byte for byte by the flows of commits b55b3a7
and 1ec7424 (record 3.43); its ECO stage's script changed since only in steps that the top alone takes
and in antenna rounds that run only where a net is left over the ratio, and the clean `make signoff`
of record 3.49 rebuilt the partition with the current flow byte for byte.

## Targets and results

The table lists each target of the specification with its measured figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks (`runs/sdt_lane_group_signoff.rpt`) | run 13's database, RTL of commit 85c8344 (record 3.45) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, run with `--record` (`runs/sdt_top_signoff.rpt`) | run 30 with its three-pass ECO, flow of commit 9b458fe (record 3.47) |
| Setup, slow corner, partition | 0 ns | +0.384 ns (sign-off, extracted) | run 13 |
| Hold, fast corner, partition | 0 ns | +0.044 ns (sign-off, extracted) | run 13 |
| Setup, slow corner, top | 0 ns | +0.162 ns (sign-off, extracted, maximum RC); run 29 with its two-pass ECO read -0.211 ns | run 30 with its three-pass ECO |
| Hold, top | 0 ns | +0.085 ns (sign-off, extracted, fast corner at minimum RC) | run 30 with its three-pass ECO |
| Clock slew, top | at most 150 ps at the typical corner | 144.4 ps (sign-off); run 28 with its ECO read 242.4 ps on 23 pins | run 30 with its three-pass ECO |
| Port skew, top | within 500 ps of the mean at every corner | 0.423 ns at the slow corner (sign-off); run 28 with its ECO read 0.777 ns | run 30 with its three-pass ECO |
| Flat timing across the hierarchy | met in both modes | top: functional setup -0.068 ns at the slow corner at `u_lane_group2/g_lane[2].u_lane/edge_window[34]` from `scan_in[9]`, with the port budgets counted from sign-off's reference register; hold +0.034 ns at the fast corner; the shift mode met at both corners | run 30 with its three-pass ECO |
| Static IR drop, partition | 1.5% | 0.08% | run 13 |
| Static IR drop, top | 1.5% | 0.190% (sign-off) | run 30 with its three-pass ECO |
| Partition cells | ceiling 34,000, about 17,000 planned | 20,310 synthesized, 23,942 placed with tree and repair | run 13 |
| Top cells (own logic) | ceiling 26,000, about 13,000 planned | 17,249 synthesized, which the sign-off size check holds to the ceiling, and 26,358 on the final database with tree, repair, ECO and diodes | run 30 with its three-pass ECO |
| Utilization at sizing | 54% | partition 54%, 55.5% routed; top 55.39% of its placeable area on run 30's final database (within the check's 2 points) | runs 13 and 30 |
| Die area | partition at most 1,060,000 um2, top at most 5,300,000 um2 | partition 1,041,570 um2; top 5,289,123 um2 | runs 13, 23, 24, 28, 29 and 30 |
| Partition aspect ratio | 1.3 | 1.30 | run 13 |
| Channels between partitions | at most 25 um | 20.16 um | run 14 |
| Global route overflow, top | 0 | 0 (runs 14 to 16, 19 to 21, 23, 24, 28, 29 and 31); 3,401 in run 18, 3,516 in run 19a and 58,120 in run 22; runs 25 and 27 stopped with GRT-0228 | runs 14 to 31 |
| Symbol throughput | 100% | 100% at both levels | sign-off bench, run 13; top bench of commit 6a2211a |
| Trigger latency beyond deskew | at most 18 cycles | 15 cycles on the RTL changed after the freeze, whose deskew decides a cycle ahead (specification, section 9.1); 14 cycles on the frozen RTL | sign-off bench of run 20; top bench of commit 6a2211a |
| Trigger latency spread | 0 | 0 | sign-off bench of run 20 |
| Coverage, partition | 90% lines and branches | 100% lines, 99.56% branches | run 13 |
| Mutants, partition | 85% and 70% | 100% and 100% | run 13 |
| Coverage, top | 90% lines and branches | 99.83% lines, 99.53% branches | sign-off of run 30 |
| Mutants, top | 85% and 70% | 93.3% (28 of 30) and 100% | sign-off of run 30 |
| Aclk to clk skew at the bridge | at most 150 ps | 0.482 ns on the final database (`scripts/bridge_skew.tcl`, `u_axi_slave/request_data[29]` to `u_reg_bridge/cfg_wdata[29]`); a trial of delay buffers at the bridge reached 0.194 ns and broke setup by 1.028 ns | run 30 with its three-pass ECO |
| Estimated against extracted parasitics | 5% mean, 95% of nets within 15% | partition: mean capacitance -2.3%, +1.5% and -0.1% at placement, tree and global route, 54% to 60% of nets within 15% (run 13); top: capacitance -0.8%, +1.3% and -1.2%, wire delay -5.4%, -4.0% and -6.3%, 70.1% to 73.5% of nets within 15% in capacitance and 25.7% to 28.5% in wire delay (run 30 with its three-pass ECO), at nominal RC | runs 13 and 30 |

## Closed and open

Closed: the specification (`doc/spec.rst`), the port and register contract (`doc/interface.rst`), the
design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), RTL of every
unit at full size with `N_TERMS` = 2, frozen at commit bd8d2f3 and changed since with the reasons of the
specification's section 9.1 (read return by region, reset copies, event readout, deskew and sequencer
decisions a cycle ahead, the lane assertion), the reference model, both testbenches, the
four-state simulation (`scripts/xcheck.sh`), the scan shift simulation of both levels' final netlists
in Verilator (`scripts/scan_shift.sh`, record 3.32, and 20 of 20 chains on the final netlists of runs 20, 23, 24, 28, 29 and 30 at the top), the technology set-up with its RC table fitted to the
extraction, constraints by mode, the hand-off views with a read-back check (`make handoff`,
`runs/handoff_readback.rpt`, on run 13's partition and run 30's top), the partition from synthesis to GDS with its views and a passing sign-off run, the top at 54% from
synthesis to GDS with a detailed route without a violation or an antenna net (runs 20, 21, 23, 24, 28
to 30), whose sign-off on run 30 with its three-pass ECO gives SIGNOFF PASS and wrote the top's row of
`runs/signoff.csv`, the top's own RC table in the flow, with its means within 5% of extraction
at every stage on runs 24 and 28, the top's stages timed at each corner's RC as sign-off reads it,
the definition of
the parasitic correlation (specification, section 10) with its causes measured at both levels, and the
cell lists checked on every netlist that synthesis and the layout stages write (`make netlist-checks`). A rebuild of the partition from an empty build
folder gives run 13's databases byte for byte (record 3.31). The top's gate-level runs pass on both
netlists since the partition's pick-count assertion waits for the first lane reset (record 3.33).

Open, each listed in `signoff/pending` with its figure:

- Release 1.0 is not made, because the project's own checks below do not all pass. `signoff run
  --release` passes on run 13's partition and run 30's top (record 3.48, `runs/sdt_top_release.rpt`,
  `runs/sdt_lane_group_release.rpt`), but those runs are not a release. Run 30's database was built from three ECO steps in folders of their
  own; `make signoff` from a clean checkout of commit a136f1b rebuilt both levels, gave run 13's
  partition and run 30's top byte for byte, and gave SIGNOFF PASS at both levels, and then failed on the
  own checks below (record 3.49).
- 374 of the 456 partition output pins still drive more than the 20 fF that the partition is closed
  with on run 30 (up to 249 fF through drive-1 buffers inside the partition), since the ECO buffers only
  the pins on paths near setup, and its two buffered pins drive 36.0 fF and 21.5 fF through their 20 um
  of wire (213 fF and 173 fF before). Neither sign-off nor the flow's repairs see these loads, because the partition's
  view carries no capacitance limit. Run 31 buffered every such pin at the repair stage (commit 14de11c,
  not on main); its routed database read 0.12 ns less setup and 0.23 ns less hold than run 29's, and it
  was stopped in its ECO (record 3.47).
- The review of the changes after the freeze found no RTL defect. Of its findings (design review,
  section 2), A4 is open: every form of the lane assertion's flag in a plain `always` block that was
  tried changes the partition's synthesized netlist, so the flag is still set in the pass action.
- The bridge skew is 0.482 ns against 150 ps on run 30's final database (`request_data[29]` to
  `cfg_wdata[29]`), although sign-off's hold across the bridge is met. The access gate's registers are
  clocked 0.30 to 0.48 ns before `aclk` and the response gate's 0.65 ns after the other bridge registers
  (record 3.50). Two attempts failed. Delay buffers at the bridge (trial B of record 3.46) reached
  0.194 ns and broke setup by 1.028 ns at 30 endpoints. Moving the access gate to the free register
  tree's net nearest the free crossing registers' mean, tried on run 35's tree database, narrowed the
  crossings' spread about its centre from 0.51 to 0.29 ns on the estimates, but took setup from
  -0.391 ns to -1.090 ns and hold from -0.006 ns to -0.621 ns (record 3.51), because the access
  registers launch the decode paths from `access_address`, which have to get shorter first.
- Flat timing fails by 0.068 ns in the functional mode at the slow corner on a scan input path into
  partition 2 (`scan_in[9]` to `g_lane[2].u_lane/edge_window[34]`, run 30), where sign-off meets it
  through the partition's view. The view gives each input pin a scalar setup time for an ideal edge, and
  the partition's drive-1 input buffers slow down with the edge at the pin, so the view read the four
  failing scan input paths 0.21 to 0.47 ns better than the flat timing (record 3.50). Hold (+0.034 ns)
  and the shift mode are met. Repeaters in the long strip nets with tighter scan budgets in the ECO (runs
  33 and 33b) did not finish their first reroute. Views that time setup for a 0.6 ns edge at every data
  input and limit the inputs to 0.6 ns (commit 32b4b53, run 35 from the top's floorplan) bring sign-off
  within 0.001 to 0.059 ns of the flat timing on the eight scan input paths read. Run 35 did not sign off,
  though: setup misses by 0.665 ns at `scan_out[14]`, where each ECO pass put one more buffer beside the
  partition pin, and by 0.251 ns on the event SRAM's read path, with two scan inputs of partition 2 at
  -0.156 and -0.032 ns (record 3.51, `runs/sdt_top_run35_signoff.rpt`). Main's flow keeps the old views
  (commit f1d82bf) and builds run 30.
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
  top's own table in the flow, run 30's capacitance means are within 5% at every stage, its wire-delay
  means miss at placement and global route (-5.4% and -6.3%), and 70.1% to 73.5% of its nets lie within
  15% in capacitance (record 3.47), at nominal RC as the specification defines the comparison.
- Stage margins are still the starting values; the partition's SRAM endpoints lose 0.70 ns from
  placement to extraction against 0.15 ns, to hold buffers on their enables
  (`runs/sdt_lane_group_measure.rpt`). On run 30 with its three-pass ECO the top's reset distribution
  loses up to 0.840 ns from the global route to extraction against 0.05 ns, and 43 group and stage pairs
  exceed their margins in all (`runs/sdt_top_measure.rpt`).
- The partition's flow keeps nominal RC, so that it still builds run 13's database, which signs off at
  the corners' RC; its next rebuild with new RTL or flow should take the corner RC as the top does.
- The top's tree takes 1,461 to 1,532 hold buffers at the fast corner at minimum RC (runs 24 and 28),
  against 687 at nominal RC on run 23.
- The global-route stage now routes the top in full three times (after its repairs, after hold repair
  and after antenna repair), because the incremental route gave the repaired nets far worse routes. Why
  the incremental route does so is not known. The antenna repair's jumpers go with the old routes, and
  the detailed route repairs the nets left over (130 on run 28, none after its detailed route).
- The ECO's reroutes lengthen long strip nets: on run 29 the 15 endpoint groups that lose more than
  0.05 ns from the global route to extraction lose up to 0.857 ns (the row resets of partitions 1 to 3),
  and the correlation's wire-delay means at placement and global route moved from -0.6% and -1.5% (run
  28 with its ECO) to -5.8% and -6.0%. On run 30 the second pass's detailed route ripped up a test-mode
  net that the pass had not edited and routed it 0.21 pF longer, over its slew limit, which the third
  pass mended by a stronger driver. Why the ECO's routes detour is not known.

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
from run 24's attempts (record 3.43) to commit 85c8344, which turns its new form on (record 3.45). The top's die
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
