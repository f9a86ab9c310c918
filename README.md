# shipki-ttd egress dispatcher

The egress dispatcher of a 12-port Gigabit time-triggered Ethernet switch (SAE AS6802) on IHP SG13G2. Time-triggered frames
leave at exact ticks of global time from a schedule of two modes, rate-constrained frames fill the gaps at their virtual links'
minimum intervals, and a frame that cannot finish before the next trigger is preempted at an IEEE 802.3br fragment boundary or
held. The partition `egress_partition` serves three ports with five SRAMs and is hardened once and placed four times; the top
`egress_dispatcher` holds the global time base, the in-band configuration decoder, the mode switch and the monitoring frame
builder. `clk_core` runs at 100 MHz and `clk_tx` at 125 MHz.

![Routed partition](doc/images/egress_partition_routed.png)

The partition of run P17 as routed (its GDS before fill, every layer): frame buffers 0 and 1 in the north strip, frame
buffer 2 and the schedule in the south strip, the RC interval SRAM above the schedule with the pocket between them, and the
logic band between the strips.

![Routed top](doc/images/egress_dispatcher_routed.png)

The top of run T14 as routed: four copies of the partition, the top logic in the south strip between the second and third,
and the band of port buffers along the north edge.

**Status: not signed off.** RTL freeze is declared at commit a461589: from there on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Both levels are routed to GDS. The partition of run P17 (the clock
tree of commit 3e295d1: trunk buffers 400 um apart, the clock pin's wire repeated, surplus delay buffers trimmed, clock nets
held to 8 loads) passes every logic, layout and timing check of the sign-off command: setup +0.222 ns and hold +0.040 ns
in both modes at every corner, no slew, capacitance or fanout violation, power 56.2 mW and IR drop 0.138%. Its tree reaches
its last sink at 2.31 ns against the 2.5 ns budget (the project's own check), and its synthesized cell count stays 226 over
the limit (a lower ABC delay bias meets the count but costs 0.45 ns of setup, run Z1). The partition has not passed a whole
run at its own level since run P15, whose whole run passed DRC, LVS, the bench on RTL and netlists, coverage and mutants
and was open only on the cell count; run P17's DRC and LVS pass, and its function checks are not yet run. The top of run T14, built on run P17's views,
passes every layout, timing and logic check of the sign-off command (setup +0.374 ns, hold +0.077 ns, IR drop 0.058%), and
flat timing and clocks across both levels pass in both modes at both corners (run C10), with the port-path skew at 0.690 ns
against 0.7 ns. The top's DRC and LVS passed on run T13 with the partition's own run behind it and have not been run on
run T14, and its levels check waits for a partition run that says PASS. After global route, 62.2% of the long nets' capacitance is within 15% of
extraction against the 90% target, a limit of estimating coupling before detailed routing (run C8). Every open item stands
in `signoff/pending`, and the runs are recorded in `runs/`.

## Targets and results

The targets of the specification against the measured figures are given below, with the run that measured each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition cells, placed | about 17,000 | 62,332 placed, 68,705 after the tree and the repair after routing (frozen RTL) | run P17 |
| Partition logic cells, synthesized | at most 51,000 (1.5 x 34,000) | 51,226, buffers and ties aside (frozen RTL) | run P11 sign-off |
| Top's own cells, placed | about 13,000 | 11,258 placed (run T6), 16,064 after the tree, the north band's buffers, diodes and repair (run T14) | runs T6, T14 |
| SRAM macros | 20 | 20 (5 per partition) | RTL |
| `RC_QUEUE_DEPTH` | 8 to 32, planned 16 | 8, the smallest: every depth is far above the estimate | run P1 |
| Partition utilization | 52% | 59% on the trial outline at global route; outline for 52% derived (2429.28 x 1912.68 um) | run P10 |
| Die outline at 52% | 5:1 | 10396.32 x 2079.00 um, 21.61 mm2 (derived, not yet built) | specification 10.1 |
| clk_core WNS, partition, frozen RTL | met at sign-off | +0.01 ns after the tree, -0.22 ns at global route (estimates) | run P10 |
| clk_core setup and hold, partition, sign-off | met | met in both modes at every corner: setup +0.222 ns, hold +0.040 ns; shift mode setup +3.714 ns | run P17 sign-off (`--only logic,layout,timing`) |
| Slew, capacitance and fanout, partition | Liberty's limits | met | run P17 sign-off (`--only logic,layout,timing`) |
| Partition clock tree, slow corner | 2.5 ns | clk_core 1.59 to 2.31 ns (early to late) over all register and SRAM clock pins, clk_tx 0.79 to 1.05 ns; port skew 0.13 ns (2.82 ns and 0.31 ns in run P15) | run P17, `make partition-clock` on its sign-off layout |
| IR drop, partition | 2.0% | 0.138% with the top straps as sources | run P17 sign-off (`--only logic,layout,timing`) |
| IR drop, top | 1.0% | 0.058% from the top's cells alone (12.63 mW, run T14); the partitions' current through the top's grid is not measured (0.071% with it counted in run T13) | run T14 sign-off (`--only layout,timing,logic`) |
| Top DRC and LVS | clean | clean on run T13 (DRC with the density and extra rules, the partition as a black box that passed its own run); not run on run T14 | run T13 decks run |
| Power, workload, typical corner | none given | 56.22 mW a partition (run P17); 241 mW in all with run P15's 57.05 mW a partition (run T13) | runs P17, T13 sign-off |
| Partition DRC, LVS, routing, antennas, grid | clean | clean, DRC with the density and extra rules | run P17 sign-off and decks run |
| Scan chain length | at most about 1,000, domains never mixed | 862 (13 clk_core chains), 267 (1 clk_tx chain) | run P10 |
| Scan chains flushed end to end | all 60 | 60 of 60 on the routed top of run T14 and partition of run P17 (also runs T13 and P15, run S6) | runs T14, P17 |
| Four-state reset check | no unknown control output | passes on both routed levels (runs P17 and T14; runs P15 and T13 in run S6) | runs T14, P17 |
| TT latency | at most 14 core cycles | 14 cycles | bench, workload |
| TT jitter | within 20 ns | 0 to 4 ns | bench, workload and tt_timing |
| Line rate, lowest port, all queues backlogged | at least 99.5% | 99.50% (seed 1) | bench, workload |
| Coverage, lines and branches | at least 90% | 98.8% and 98.1% (top, design bench alone), 98.4% and 97.3% (partition) | signoff coverage, clean checkout of commit f3b7c3b |
| Top's global route | no overflow before detailed routing | overflow 0 (179 in run T5), also on run P17's views; the south strip's busiest cut uses 34.1% of its tracks | runs T6, T14 |
| Insertion delay and skew over port-path registers, flat, slow corner | at most 5.1 ns and 0.7 ns | clk_core 4.13 and 0.690 ns (10 ps to spare: the four copies receive clk_core 0.6 ns apart), clk_tx 2.82 and 0.43 ns | run C10 |
| Top setup and hold, sign-off | met | met in both modes at every corner (setup +0.374 ns, hold +0.077 ns), slew, capacitance and fanout met | run T14 sign-off (`--only layout,timing,logic`) |
| Flat setup and hold across both levels | met | func +0.082 ns setup (slow, inside partition0), +0.495 ns across the boundary, hold +0.010 ns (fast, inside partition3), +0.149 ns across the boundary; shift +1.166 ns | run C10 |
| Total net capacitance at global route against extracted | within 5% | +0.15% with the fitted values, out of sample (+6.1% with the kit's) | runs C7, C5 |
| Nets over 200 um within 15% of extracted | at least 90% | 62.2% with the fitted values (78.3% at best with gcell occupancy, not in the flow); the spread is coupling to the adjacent tracks | runs C7, C8 |
| Stage margins, optimism against sign-off | at most 0.2 ns | partition: no stage optimistic, least pessimism 0.190 ns (routed and repaired, run P17); top: global route 0.187 ns optimistic (run T14) | runs P17, T14 |
| Mutants caught | 26 of 30, 14 of 20 in control, each level | 26 and 16 (partition, run M3), 27 and 17 (top, run B1) | signoff mutants |

## Tools

The project needs Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout (layout pictures), Python 3.11,
the IHP SG13G2 PDK in `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. `make model` also needs rumur (Debian package `rumur`).

## Use

The test command, which continuous integration runs from `.ci/run`:

    make -j6 ci

It runs `signoff run --only lock,design` with each of bench, coverage and mutants at both levels, every check in a run of
its own so that their testbench builds overlap, places the partition through detailed placement, runs `signoff run --early`
on the placed partition and on the top's netlist, and holds the placed partition to its floorplan and scan targets
(`scripts/check_floorplan.py`, with a committed bad case that must fail). From a clean clone it passed in 23 minutes (run B2).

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
| `make mutants` | the sign-off command's mutants at both levels, as CI runs them |
| `make model` | the Murphi models of the preemption sequence and the regulator (outside CI) |
| `make pictures` | the layout pictures above, of both levels as routed from their GDS, and the placed partition's |
| `make scan-sim` | every scan chain of both levels traced and flushed in Verilator, and a cut chain that must fail (`STAGE`, default `6_final`) |
| `make xcheck-netlist` | the four-state reset check of both levels' netlists in Icarus, and an unknown reset that must fail (`STAGE` as above) |
| `make route-top` | the top's clock trunks, global and detailed route, final database and GDS with the partition's layout |
| `make partition-clock` | the partition's own clock tree against its 2.5 ns budget (late arrival, slow corner) on sign-off's layout; `make partition-clock-bad` runs it on the placed partition's 100 um session tree, which must fail |
| `make flat-timing`, `make flat-clock` | setup and hold, insertion delay and skew across both levels in sta, from sign-off's layouts and parasitics |
| `make rc-fit`, `make rc-correlate` | layer R and C fitted to extraction (written to `flow/rc_fit.tcl`, which the flow reads from placement on), and global-route capacitance against extracted |
| `make margin-table` | each stage's margined WNS against sign-off's |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, then every check above; fails when any fails |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/` |

`build/` holds every output and is never committed.

## Documents

`doc/specification.rst` (the plan as the specification, floorplan and clocking), `doc/interface.rst` (ports, registers and
ordering rules), `doc/design_review.rst`, `doc/protocol_models.rst`, `doc/integration.rst`, and `runs/` for the run table and
records.
