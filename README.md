# Olomao-SDT

Olomao-SDT is the serial protocol decode trigger of an oscilloscope's acquisition ASIC on IHP SG13G2. It
recovers 16 lanes of 1.0 to 1.3 Gb/s 8b/10b links (Fibre Channel, 1000BASE-X, CPRI, JESD204B) from
40 threshold samples per lane and core cycle by blind oversampling, aligns and decodes them, matches a
sliding 32-bit field against value and mask terms, deskews the lanes of a link on marker symbols and runs
an eight-stage ordered sequence engine that raises a time-stamped trigger, at 137.5 MHz. Four hardened
lane-group partitions (`sdt_lane_group`) sit under the top (`sdt_top`), with nine SRAMs in all.

![sdt_lane_group routed](runs/sdt_lane_group_routed.png)

The routed partition `sdt_lane_group` is shown above. The partition gives **SIGNOFF PASS**. The top is
placed but not routed, so the block as a whole is **not signed off**. Every figure below names the run
that made it. The partition's sign-off run is run 8 of `runs/README.rst`, made by the flow of commit
e04acbb on the RTL of commit 256e275, which e04acbb still holds.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run 8 |
| Sign-off, top | SIGNOFF PASS | not run: no clock tree, route or GDS yet | run 9 |
| Setup, slow corner, partition | 0 ns | +0.362 ns (sign-off, extracted) | run 8 |
| Hold, fast corner, partition | 0 ns | +0.040 ns (sign-off, extracted) | run 8 |
| Setup, slow corner, top (placed) | WNS at least -0.36 ns before routing | +0.066 ns with placed partition views; -2.098 ns with routed views against ideal top clocks | runs 4 and 9 |
| Static IR drop, partition | 1.5% | 0.08% | run 8 |
| Static IR drop, top | 1.5% | not measured | |
| Partition cells | ceiling 34,000, about 17,000 planned | 18,261 synthesized, 22,366 placed with tree and repair | run 8 |
| Top cells (own logic) | ceiling 26,000, about 13,000 planned | 15,288 synthesized | run 4 |
| Utilization | 54% | partition 55.7% routed, top 54.4% of its region placed | runs 8 and 4 |
| Partition aspect ratio | 1.3 | 1130.88 x 873.18 um core (1.30) | run 8 |
| Channels between partitions | at most 25 um | 20.16 um | run 4 |
| Symbol throughput | 100% | 100% at both levels | sign-off bench, commit 306ba9d |
| Trigger latency beyond deskew | at most 18 cycles | 14 cycles | top bench workload, commit 306ba9d |
| Trigger latency spread | 0 | 0 | top bench workload, commit 306ba9d |
| Coverage, partition | 90% lines and branches | 100% lines, 99.6% branches | run 8 |
| Mutants, partition | 85% and 70% | 93% and 95% | run 8 |
| Mutants, top | 85% and 70% | 70% (21 of 30) and 95% (19 of 20) | commit 306ba9d |
| Aclk to clk skew at the bridge | at most 150 ps | not measured on a built tree | |
| Estimated against extracted parasitics | 5% mean, 95% of nets within 15% | not measured | |

## Closed and open

Closed: the specification (`doc/spec.rst`), the port and register contract (`doc/interface.rst`), the
design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), RTL of every
unit at full size with `N_TERMS` = 2 chosen from the first synthesis, the reference model, both
testbenches, the four-state simulation (`scripts/xcheck.sh`), the scan shift simulation of both levels
(`scripts/scan_shift.sh`), the technology set-up, constraints by mode, and the partition from synthesis to
GDS with its views and a passing sign-off run.

Open, each listed in `signoff/pending` with its figure:

- The top's clock tree stalls while matching the `aclk` tree to `clk`, so the top has no tree, route, GDS
  or full sign-off run, and flat timing across the hierarchy has not been run.
- The top bench catches 21 of 30 mutants over all modules, against 26 needed.
- The layer RC table is the platform's and is not yet correlated to OpenRCX on this block, and the stage
  margins are not yet set from a measured miscorrelation.
- RTL freeze has not been declared.

Known weaknesses, found by probes outside the listed runs and not yet fixed: the 48-cycle comma hold after
a lane is enabled does not cover every start state (2 of 360 sweep runs locked one comma early), a lane at
1.0 Gb/s with uniform 0.25 UI jitter showed code errors on a clean stream in one probe, and two partition
mutants in the phase correction and the edge window survive with no stimulus found yet.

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

`build/` holds every generated file and is never committed.
