# Olomao-SDT

Olomao-SDT is the serial protocol decode trigger of an oscilloscope's acquisition ASIC on IHP SG13G2. It
recovers 16 lanes of 1.0 to 1.3 Gb/s 8b/10b links (Fibre Channel, 1000BASE-X, CPRI, JESD204B) from
40 threshold samples per lane and core cycle by blind oversampling, aligns and decodes them, matches a
sliding 32-bit field against value and mask terms, deskews the lanes of a link on marker symbols and runs
an eight-stage ordered sequence engine that raises a time-stamped trigger, at 137.5 MHz. Four hardened
lane-group partitions (`sdt_lane_group`) sit under the top (`sdt_top`), with nine SRAMs in all.

![sdt_top placed](runs/sdt_top_placed.png)

The design is **not signed off**. The figures below come from the runs named in the table, at the commit
that made them.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Core clock, slow corner setup (placed, ideal clock) | 7.2727 ns, WNS at least -0.36 ns before routing | partition +0.085 ns, top +0.066 ns | runs/README.rst runs 3 and 4, be15856 |
| Hold, fast corner | no violation | partition -0.240 ns, top -0.099 ns (before any tree or hold repair) | runs 3 and 4, be15856 |
| Partition cells | about 17,000, ceiling 34,000 | 18,179 after synthesis at `N_TERMS` = 2 | run 3, be15856 |
| Top cells (own logic) | about 13,000, ceiling 26,000 | 15,288 after synthesis | run 4, be15856 |
| Utilization | 54% | partition 51.5% placed, top 54.4% of its region | runs 3 and 4, be15856 |
| Partition aspect ratio | 1.3 | 1129.92 x 869.40 um core (1.30) | run 3, be15856 |
| Channels between partitions | at most 25 um | 20.16 um | run 4, be15856 |
| Partition symbol throughput | 100% | 100% | partition bench `+test=workload`, d3cd4f2 |
| Trigger latency beyond deskew | at most 18 cycles | not measured yet | |
| Latency spread | 0 | not measured yet | |
| Symbol throughput, whole block | 100% | not measured yet | |
| Static IR drop | 1.5% per level | not measured yet | |
| Estimated against extracted parasitics | 5% mean, 95% of nets within 15% | not measured yet | |

## Closed and open

Closed: the specification (`doc/spec.rst`), the port and register contract (`doc/interface.rst`), the
design review table (`doc/design_review.rst`), RTL of every unit at full size, the reference model and the
partition testbench, technology set-up, constraints by mode, synthesis and the flow through detailed
placement of both levels with `signoff run --early` passing.

Open: the top testbench, clock trees, routing, GDS, the full sign-off runs, correlation of estimated
against extracted parasitics, the scan shift simulation and RTL freeze. Open sign-off items stand in
`signoff/pending` and `tb/pending`.

## Building and testing

The project needs the installed tools: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of each level, the four-state simulation, and the partition flow through placement with its checks and `signoff run --early` on both levels |
| `make all` | both levels from the kit set-up to detailed placement |
| `make early` | `signoff run --early` on each placed level |

`build/` holds every generated file and is never committed.
