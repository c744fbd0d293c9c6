# Olomao-SDT

Olomao-SDT is the serial protocol decode trigger of an oscilloscope's acquisition ASIC on IHP SG13G2. It
recovers 16 lanes of 1.0 to 1.3 Gb/s 8b/10b links (Fibre Channel, 1000BASE-X, CPRI, JESD204B) from
40 threshold samples per lane and core cycle by blind oversampling, aligns and decodes them, matches a
sliding 32-bit field against value and mask terms, deskews the lanes of a link on marker symbols and runs
an eight-stage ordered sequence engine that raises a time-stamped trigger, at 137.5 MHz. Four hardened
lane-group partitions (`sdt_lane_group`) sit under the top (`sdt_top`), with nine SRAMs in all.

![sdt_lane_group routed](runs/sdt_lane_group_routed.png) ![sdt_top routed](runs/sdt_top_routed.png)

The routed partition `sdt_lane_group` (run 13) and the top's detailed route before its ECO (run 16) are shown above. The partition gives **SIGNOFF PASS**.
The top is routed without a violation (run 16), but its ECO stage had not finished when this was
written, so it has no routed database, GDS or sign-off run, and
the block as a whole is **not signed off**. Every figure below names the run that made it in
`runs/README.rst`. The partition's sign-off run is run 13, made by the flow of commit 35885a0 on the RTL
of commit bd8d2f3. The top's run 14 used the same flow and RTL, run 15 the flow of commit c1ae1a1 and run 16 that of commit
d65516f.
The RTL is frozen at commit bd8d2f3 (specification, section 9).

## Targets and results

The table lists each target of the specification with its measured figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 13 |
| Sign-off, top | SIGNOFF PASS | not run: the detailed route has not converged | runs 14 to 16 |
| Setup, slow corner, partition | 0 ns | +0.384 ns (sign-off, extracted) | run 13 |
| Hold, fast corner, partition | 0 ns | +0.044 ns (sign-off, extracted) | run 13 |
| Setup, slow corner, top | 0 ns | -1.563 ns routed, flow's extraction (-0.228 ns on the global route's estimate) | run 16 |
| Hold, fast corner, top | 0 ns | -0.114 ns routed, flow's extraction (-0.027 ns on the global route's estimate) | run 16 |
| Flat timing across the hierarchy | met in both modes | partition alone met in both modes at both corners; top not run | runs 13 and 14 |
| Static IR drop, partition | 1.5% | 0.08% | run 13 |
| Static IR drop, top | 1.5% | not measured | run 14 |
| Partition cells | ceiling 34,000, about 17,000 planned | 20,310 synthesized, 23,942 placed with tree and repair | run 13 |
| Top cells (own logic) | ceiling 26,000, about 13,000 planned | 19,901 placed, 23,781 with tree and repair | run 16 |
| Utilization at sizing | 54% | partition 54%, 55.5% routed; top 54% of its sized region | runs 13 and 14 |
| Partition aspect ratio | 1.3 | 1.30 | run 13 |
| Channels between partitions | at most 25 um | 20.16 um | run 14 |
| Global route overflow, top | 0 | 0 | runs 14 to 16 |
| Symbol throughput | 100% | 100% at both levels | sign-off bench, run 13; top bench of commit 6a2211a |
| Trigger latency beyond deskew | at most 18 cycles | 14 cycles | top bench workload, commit 6a2211a |
| Trigger latency spread | 0 | 0 | top bench workload, commit 6a2211a |
| Coverage, partition | 90% lines and branches | 100% lines, 99.56% branches | run 13 |
| Mutants, partition | 85% and 70% | 100% and 100% | run 13 |
| Coverage, top | 90% lines and branches | 99.80% lines, 99.51% branches | top bench of commit 6a2211a |
| Mutants, top | 85% and 70% | 93.3% (28 of 30) and 100% | top bench of commit 6a2211a |
| Aclk to clk skew at the bridge | at most 150 ps | 0.104 ns after the ECO's bridge step, on the extraction before its reroute (0.699 ns before it); final not measured | run 16 |
| Estimated against extracted parasitics | 5% mean, 95% of nets within 15% | partition: mean capacitance -2.3%, +1.5% and -0.1% at placement, tree and global route, 54% to 60% of nets within 15% (run 13); top: -26.0%, -24.6% and -29.7%, 19% to 23% within 15%, against the detailed route before the ECO (run 16) | runs 13 and 16 |

## Closed and open

Closed: the specification (`doc/spec.rst`), the port and register contract (`doc/interface.rst`), the
design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), RTL of every
unit at full size with `N_TERMS` = 2, frozen at commit bd8d2f3, the reference model, both testbenches, the
four-state simulation (`scripts/xcheck.sh`), the scan shift simulation of both levels
(`scripts/scan_shift.sh`), the technology set-up with its RC table fitted to the extraction, constraints by
mode, the partition from synthesis to GDS with its views and a passing sign-off run, and the top through its
clock trees and a global route without overflow.

Open, each listed in `signoff/pending` with its figure:

- The top is routed without a violation (run 16, after ten iterations), but it has no GDS or sign-off run
  yet: its ECO stage was running when this was written. On the flow's extraction the routed top reads
  -1.563 ns setup and -0.114 ns hold; its clock tree's latency grew by up to 0.70 ns over its estimate
  and its arrivals spread over 1.09 ns; the ECO's repair had reached -0.756 ns and
  +0.100 ns before its reroute (`runs/README.rst`, records 3.26 and 3.27). Flat timing, IR drop and the
  final bridge skew are not measured.
- The bridge skew was 0.699 ns on run 16's extraction; the ECO stage's bridge step brought it to 0.104 ns
  before its reroute. The 150 ps limit is judged on the final database, which the top does not have.
- At the top, the estimates lie 25% to 30% below the extraction in mean capacitance on long nets (run 16,
  `runs/sdt_top_correlate.rpt`), which the top's next tree and repair must allow for.
- In the partition, estimated parasitics meet the 5% mean at every stage, but only 54% to 60% of long nets lie within 15%
  against 95%. Extracted capacitance per um varies by a factor of two with the neighbouring wires, so no
  per-layer table can reach that share (`runs/README.rst`, record 3.22).
- The partition's SRAM endpoints lose 0.70 ns from placement to extraction against the 0.15 ns stage
  margin, to hold buffers on their enables (`runs/sdt_lane_group_measure.rpt`).

Known weaknesses, found by probes outside the listed runs and not yet fixed: the 48-cycle comma hold after
a lane is enabled does not cover every start state (2 of 360 sweep runs locked one comma early), and a
lane at 1.0 Gb/s with uniform 0.25 UI jitter showed code errors on a clean stream in one probe. The
partition bench's new same-stream stage catches the phase-detector mutants with one stream seed, phase
and offset chosen by a sweep (7 of 80 settings caught all four within 400 cycles), so a later lane change
can move those catches. At PERIOD 4.0 samples (1.375 Gb/s, outside the specified range) a probe saw every
lane fail latency learning. At the top, two mutants survive: the timestamp's carry into bits 47 to 32, which needs 2^32 cycles and
cannot be reached because the time cannot be loaded, and the top bit of one pick sum of lane 4, which an
argument from the RTL (not a proof) shows is always zero. The top bench's runs took 41 to 50 s against
the 40 s that the bench budget suggests, on a loaded machine. The partition's ECO stage of
run 13 ended with a non-zero exit after saving its database, and the later stages were run with
`make -o sdt_lane_group-eco` (record 3.23).

## Building and testing

The project needs the installed tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of each level, the four-state simulation, and the partition flow through placement with its checks and `signoff run --early` on both levels |
| `make all` | both levels from the kit set-up to GDS |
| `make signoff` | every level rebuilt and signed off, with the project's own checks (hours, outside CI) |
| `make handoff` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make early` | `signoff run --early` on each placed level |
| `make measure` | utilization and channels, estimated against extracted parasitics, endpoint-group slack by stage and the bridge skew, on the routed levels |
| `make flat` | flat timing of the top with each partition linked from its own netlist and parasitics |

`build/` holds every generated file and is never committed.
