# shipki-ttd egress dispatcher

The egress dispatcher of a 12-port Gigabit time-triggered Ethernet switch (SAE AS6802) on IHP SG13G2. Time-triggered frames
leave at exact ticks of global time from a schedule of two modes, rate-constrained frames fill the gaps at their virtual links'
minimum intervals, and a frame that cannot finish before the next trigger is preempted at an IEEE 802.3br fragment boundary or
held. The partition `egress_partition` serves three ports with five SRAMs and is hardened once and placed four times; the top
`egress_dispatcher` holds the global time base, the in-band configuration decoder, the mode switch and the monitoring frame
builder. `clk_core` runs at 100 MHz and `clk_tx` at 125 MHz.

![Placed partition](doc/images/egress_partition_placed.png)

The partition as placed in run P7: frame buffers 0 and 1 in the north strip, frame buffer 2 and the schedule in the south strip,
the RC interval SRAM above the schedule, and the logic band between them.

**Status: not signed off.** Both levels are synthesized and placed at full size on their floorplans. The partition of the
trial netlist is routed to GDS (run P9), and the top is taken through its clock trunks and a global route against the placed
partition's views (run T6). The runs are recorded in `runs/`, and every open item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition cells, placed | about 17,000 | 52,698 (3.1 times the estimate) | run P8 |
| Partition logic cells, synthesized | at most 51,000 (1.5 x 34,000) | 43,163 (53,063 less 9,893 buffers, 5 SRAMs and 2 ties) | run P8 |
| Top's own cells, placed | about 13,000 | 11,258 | run T6 |
| SRAM macros | 20 | 20 (5 per partition) | RTL |
| `RC_QUEUE_DEPTH` | 8 to 32, planned 16 | 8, the smallest: every depth is far above the estimate | run P1 |
| clk_core WNS at placement, slow corner, partition | no worse than -0.5 ns | -0.31 ns (+0.18 ns before the gap-fit fix, run P7) | run P8 |
| clk_tx WNS at placement, slow corner, partition | no worse than -0.4 ns | +2.12 ns | run P8 |
| Partition utilization | 52% | 51% (trial outline 2260.32 x 1821.96 um) | run P7 |
| Scan chain length | at most about 1,000, domains never mixed | 805 (13 clk_core chains), 267 (1 clk_tx chain) | run P8 |
| Scan chains flushed end to end | all 60 | 60 of 60 on the placed netlists | run S1 |
| TT latency | at most 14 core cycles | 14 cycles | bench, workload |
| TT jitter | within 20 ns | 0 to 4 ns | bench, workload and tt_timing |
| Line rate, lowest port, all queues backlogged | at least 99.5% | 99.57% (seed 1; seeds 2 to 4: 99.49, 99.47, 99.54) | bench, workload |
| clk_core and clk_tx WNS at placement, slow corner, top | no worse than -0.5 and -0.4 ns | +0.31 and +1.91 ns | run T6 |
| Top's global route | no overflow before detailed routing | overflow 0 (179 in run T5) | run T6 |
| clk_core setup and hold WNS at the top's global route, before repair there | met at sign-off | -0.80 ns (slow) and -0.62 ns (fast) | run T6 |
| Top's insertion delay and skew, flat estimate, slow corner | at most 5.1 ns and 0.7 ns | clk_core 4.40 and 0.63 ns, clk_tx 2.53 and 0.41 ns | run T6 |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 25 of 30 (open), 18 of 20 | signoff mutants, CI |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 24 of 30 (open), 16 of 20 | signoff mutants |
| Partition clock tree, clk_core, slow corner | 2.5 ns | 2.02 ns mean, 2.13 ns max, registers spread over 0.26 ns | run P9 |
| clk_core WNS after extraction, slow corner, partition | met | -0.27 ns (18 endpoints, frame buffer 1's read data) | run P9 |
| Insertion delay, skew, IR drop, DRC, LVS | 5.1 ns, 0.7 ns, 2.0% + 1.0% | not yet measured | |

## Tools

The project needs Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (layout pictures), Python 3.11,
the IHP SG13G2 PDK in `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. `make model` also needs rumur (Debian package `rumur`).

## Use

The test command, which continuous integration runs from `.ci/run`:

    make -j3 ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, places the partition through detailed placement, runs
`signoff run --early` on the placed partition and on the top's netlist, and holds the placed partition to its floorplan and scan
targets (`scripts/check_floorplan.py`, with a committed bad case that must fail). On a clean checkout it took 18 minutes.

Other targets:

| Target | Builds |
|---|---|
| `make place-partition` | partition synthesis, floorplan, scan swap, grid, placement, chains, picture |
| `make route-partition` | partition clock trees, global and detailed route, final database, netlist, parasitics and GDS |
| `make views-partition` | the routed partition's abstract, timing views at slow, fast and typical, GDS and netlist for the top |
| `make place-top` | partition views, then the same stages for the top |
| `make cts-top` | the top's clock trunks, its register tree, balancing against the partition's view, timing repair |
| `make global-route-top` | diodes at the partitions' edge, global route, repair, antenna repair, strip track count |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make model` | the Murphi models of the preemption sequence and the regulator (outside CI) |
| `make pictures` | the layout picture above, from the placed partition |
| `make scan-sim` | every scan chain of both levels traced and flushed in Verilator, and a cut chain that must fail (`STAGE`, default `6_final`) |
| `make xcheck-netlist` | the four-state reset check of both levels' netlists in Icarus, and an unknown reset that must fail (`STAGE` as above) |

`build/` holds every output and is never committed.

## Documents

`doc/specification.rst` (the plan as the specification, floorplan and clocking), `doc/interface.rst` (ports, registers and
ordering rules), `doc/design_review.rst`, `doc/protocol_models.rst`, `doc/integration.rst`, and `runs/` for the run table and
records.
