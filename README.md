# shipki-ttd egress dispatcher

The egress dispatcher of a 12-port Gigabit time-triggered Ethernet switch (SAE AS6802) on IHP SG13G2. Time-triggered frames
leave at exact ticks of global time from a schedule of two modes, rate-constrained frames fill the gaps at their virtual links'
minimum intervals, and a frame that cannot finish before the next trigger is preempted at an IEEE 802.3br fragment boundary or
held. The partition `egress_partition` serves three ports with five SRAMs and is hardened once and placed four times; the top
`egress_dispatcher` holds the global time base, the in-band configuration decoder, the mode switch and the monitoring frame
builder. `clk_core` runs at 100 MHz and `clk_tx` at 125 MHz.

![Placed partition](doc/images/egress_partition_placed.png)

The partition of the frozen RTL as placed in run P10: frame buffers 0 and 1 in the north strip, frame buffer 2 and the
schedule in the south strip, the RC interval SRAM above the schedule, and the logic band between them.

**Status: not signed off.** RTL freeze is declared at commit a461589: from there on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The frozen RTL's partition is routed to GDS, repaired after routing
and filled (runs P11 to P13). At sign-off its DRC with the density rules, LVS, IR drop, clocks, coverage, mutants, gate-level
simulation and rtl check pass (run P12), and setup, hold and shift-mode recovery are met in both modes at every corner (run
P13, setup +0.029 ns). One pin of the RC interval SRAM is at its slew limit and four of its outputs and one register exceed
their capacitance limit, and the synthesized cell count is 226 over its limit. The partition's reset trees are now rebuilt
after global placement (run P14), which cuts the bypassed reset from 7.57 to 4.57 ns at the clock tree stage, but that
placement is not yet routed. The top is routed and filled on run P12's partition views (run T9). At sign-off its setup,
hold, recovery and removal are met in both modes at every corner, and its IR drop, clocks, power, gate-level simulation,
equivalence and rtl checks pass. Its electrical check failed on 166 ports with no buffer, mostly the ingress ports, and 10
capacitance pins. A band of rows north of the partitions now holds a buffer for every port, and on run P13's views the top
reaches global route with no overflow and no electrical violation (runs T10, T11), but it has not been routed in detail
with the band or with the repair stage's extracted violator list.
The top's DRC and LVS have not been judged: they need a partition run with both passed on the same GDS, and the top's deck
run has never ended. The outline at 52% partition utilization is derived in the specification, section 10.1, and not yet
built. Every open item stands in `signoff/pending`, and the runs are recorded in `runs/`.

## Targets and results

The targets of the specification against the measured figures are given below, with the run that measured each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition cells, placed | about 17,000 | 61,993 placed, 69,029 after the tree and the repair after routing (frozen RTL) | runs P10, P13 |
| Partition logic cells, synthesized | at most 51,000 (1.5 x 34,000) | 51,226, buffers and ties aside (frozen RTL) | run P11 sign-off |
| Top's own cells, placed | about 13,000 | 11,258 placed, 15,169 after the tree and repair | runs T6, T9 |
| SRAM macros | 20 | 20 (5 per partition) | RTL |
| `RC_QUEUE_DEPTH` | 8 to 32, planned 16 | 8, the smallest: every depth is far above the estimate | run P1 |
| Partition utilization | 52% | 59% on the trial outline at global route; outline for 52% derived (2429.28 x 1912.68 um) | run P10 |
| Die outline at 52% | 5:1 | 10396.32 x 2079.00 um, 21.61 mm2 (derived, not yet built) | specification 10.1 |
| clk_core WNS, partition, frozen RTL | met at sign-off | +0.01 ns after the tree, -0.22 ns at global route (estimates) | run P10 |
| clk_core setup and hold, partition, sign-off | met | met: setup +0.029 ns (frame buffer 1 read data), hold +0.075 ns, shift-mode recovery +1.280 ns | run P13 sign-off |
| Slew and capacitance, partition | Liberty's limits | 1 pin over slew and 5 over capacitance, all but one at the RC interval SRAM (21 and 18 in run P11) | run P13 sign-off |
| Partition clock tree, clk_core, slow corner | 2.5 ns | 2.16 ns, skew 0.42 ns, port skew 0.21 ns | run P12 sign-off |
| IR drop, partition | 2.0% | 0.067% with the top straps as sources | run P12 sign-off |
| IR drop, top | 1.0% | 0.061% (VDD), 0.058% (VSS) | run T9 sign-off |
| Partition DRC, LVS, routing, antennas, grid | clean | clean, DRC with the density rules (Metal2 35.5%, Metal3 36.2%) | run P12 sign-off |
| Scan chain length | at most about 1,000, domains never mixed | 862 (13 clk_core chains), 267 (1 clk_tx chain) | run P10 |
| Scan chains flushed end to end | all 60 | 60 of 60 on the routed top of run T9 and partition of run P12 | run S4 |
| Four-state reset check | no unknown control output | passes on both routed levels (runs P12, T9) | run S4 |
| TT latency | at most 14 core cycles | 14 cycles | bench, workload |
| TT jitter | within 20 ns | 0 to 4 ns | bench, workload and tt_timing |
| Line rate, lowest port, all queues backlogged | at least 99.5% | 99.50% (seed 1) | bench, workload |
| Coverage, lines and branches | at least 90% | 98.8% and 98.1% (top, design bench alone), 98.4% and 97.3% (partition) | signoff coverage, clean checkout of commit f3b7c3b |
| Top's global route | no overflow before detailed routing | overflow 0 (179 in run T5), also with the north band on run P13's views | runs T6, T11 |
| Insertion delay and skew over port-path registers, flat, slow corner | at most 5.1 ns and 0.7 ns | clk_core 4.05 and 0.32 ns, clk_tx 2.36 and 0.11 ns | run C4 |
| Top setup and hold, sign-off | met | met in both modes at every corner (setup +0.17 ns, hold +0.09 ns) | run T9 sign-off |
| Flat setup and hold across both levels, func, slow corner | met | -0.19 ns setup inside partition2 (the partition's own path), +0.49 ns across the boundary, hold +0.04 ns (fast); shift -0.56 ns on the bypassed core reset | run C4 |
| Total net capacitance at global route against extracted | within 5% | +6.1% with the kit's layer values, +0.0% with values fitted to the same layout (not yet read by the flow) | run C5 |
| Nets over 200 um within 15% of extracted | at least 90% | 51.2% with the kit's values, 60.7% fitted | run C5 |
| Stage margins, optimism against sign-off | at most 0.2 ns | no stage optimistic: partition least pessimism 0.08 ns (clock tree, run P11), top 0.21 ns (repaired, run T9) | runs C3, C4 |
| Mutants caught | 26 of 30, 14 of 20 in control, each level | 26 and 15 (partition), 26 and 17 (top, design bench alone) | signoff mutants, clean checkout of commit f3b7c3b |

## Tools

The project needs Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (layout pictures), Python 3.11,
the IHP SG13G2 PDK in `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. `make model` also needs rumur (Debian package `rumur`).

## Use

The test command, which continuous integration runs from `.ci/run`:

    make -j3 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, places the partition through detailed
placement, runs `signoff run --early` on the placed partition and on the top's netlist, and holds the placed partition to its
floorplan and scan targets (`scripts/check_floorplan.py`, with a committed bad case that must fail).

Other targets:

| Target | Builds |
|---|---|
| `make place-partition` | partition synthesis, floorplan, scan swap, grid, placement, chains, picture |
| `make route-partition` | partition clock trees, global and detailed route, extraction, repair on the routed database, final database, netlist, parasitics and GDS |
| `make views-partition` | the routed partition's abstract, timing views at slow, fast and typical, GDS and netlist for the top |
| `make place-top` | partition views, then the same stages for the top |
| `make cts-top` | the top's clock trunks, its register tree, balancing against the partition's view, timing repair |
| `make global-route-top` | diodes at the partitions' edge, global route, repair, antenna repair, strip track count |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make model` | the Murphi models of the preemption sequence and the regulator (outside CI) |
| `make pictures` | the layout picture above, from the placed partition |
| `make scan-sim` | every scan chain of both levels traced and flushed in Verilator, and a cut chain that must fail (`STAGE`, default `6_final`) |
| `make xcheck-netlist` | the four-state reset check of both levels' netlists in Icarus, and an unknown reset that must fail (`STAGE` as above) |
| `make route-top` | the top's clock trunks, global and detailed route, final database and GDS with the partition's layout |
| `make flat-timing`, `make flat-clock` | setup and hold, insertion delay and skew across both levels in sta, from sign-off's layouts and parasitics |
| `make rc-fit`, `make rc-correlate` | layer R and C fitted to extraction (written to `flow/rc_fit.tcl`, which the flow does not read yet), and global-route capacitance against extracted |
| `make margin-table` | each stage's margined WNS against sign-off's |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, then every check above; fails when any fails |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/` |

`build/` holds every output and is never committed.

## Documents

`doc/specification.rst` (the plan as the specification, floorplan and clocking), `doc/interface.rst` (ports, registers and
ordering rules), `doc/design_review.rst`, `doc/protocol_models.rst`, `doc/integration.rst`, and `runs/` for the run table and
records.
