# shipki-ttd egress dispatcher

The egress dispatcher of a 12-port Gigabit time-triggered Ethernet switch (SAE AS6802) on IHP SG13G2. Time-triggered frames
leave at exact ticks of global time from a schedule of two modes, rate-constrained frames fill the gaps at their virtual links'
minimum intervals, and a frame that cannot finish before the next trigger is preempted at an IEEE 802.3br fragment boundary or
held. The partition `egress_partition` serves three ports with five SRAMs and is hardened once and placed four times; the top
`egress_dispatcher` holds the global time base, the in-band configuration decoder, the mode switch and the monitoring frame
builder. `clk_core` runs at 100 MHz and `clk_tx` at 125 MHz.

![Signed-off partition](doc/images/egress_partition_routed.png)

The partition of run P24 as signed off, drawn from its filled GDS: SRAMs in grey (frame buffers 0 and 1 in the north
strip, frame buffer 2 and the schedule in the south strip, the RC interval SRAM above the schedule with the pocket between
them), standard cells in blue, the TopMetal1 straps in orange, and the pin fields in red.

![Routed top](doc/images/egress_dispatcher_routed.png)

The top of run T23 as routed: four copies of the partition, the top logic between the second and third, the south strip
with the buses and clock trunks, the TopMetal2 straps, and the pin fields.

**Status: the partition is signed off; the top passes every check but one, the mutant count, which stands open as a
`tool:` row.** The RTL carries the mends of findings R26 to R36 (Egress Dispatcher Design Review) and the start strobe's
clear on a transmit reset, each with a directed run that failed on the earlier RTL and passes now (runs V1 and P24). A
fresh clone of commit eed3bee, brought to commit 79c140c before the partition's repair stage, built both levels (runs
P24 and T22), and the top was built again from its global route at commit 39488f0 (run T23). The partition's whole
sign-off run says **SIGNOFF PASS egress_partition** (28 checks passed): setup +0.225 ns, hold +0.075 ns, shift setup
+1.643 ns with the 6.0 ns reset bound, IR drop 0.133%, DRC with the density rules, LVS, antennas, slew, capacitance
and fanout, bench, gate-level simulation, coverage and mutants (26 of 30). The top's whole sign-off run says **SIGNOFF
OPEN egress_dispatcher** (28 checks passed, not signed off): setup +0.462 ns, hold +0.101 ns, shift setup +1.325 ns,
DRC with the density rules (global Activ 36.40%), LVS, antennas, IR drop 0.075%, bench, coverage and gate-level
simulation pass; the mutant check catches 25 of 30 against 26, with five survivors that the command's proof leaves
undecided (the `tool:` row of `signoff/pending`, which argues for each that it changes no output). The record
(`runs/signoff.csv`) was renewed from both levels' runs. Flat timing and flat clocks across both levels, the scan flush,
the four-state check, utilization, partition timing, the partition's clock tree and both levels' margin tables pass on
these layouts; RC correlation misses its long-net target, as listed below. Every open item stands in `signoff/pending`,
and the runs are recorded in `runs/`. Every change to these layouts after routing is the flow's own repair stage
(`flow/eco.tcl`); no separate ECO script or metal patch is kept.

## Targets and results

The targets of the specification against the measured figures are given below, with the run that measured each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition cells, placed | about 17,000 | 63,939 placed, 70,618 after the tree and the repair after routing | run P24 |
| Partition logic cells, synthesized | at most 78,000 (1.5 x 52,000) | 52,271, buffers and ties aside | run P24 whole sign-off run |
| Top's own cells, placed | about 13,000 | 12,360 placed, 16,659 after the tree, the north band's buffers, diodes, clock pads and repair | run T23 |
| Whole design, cells | about 81,000 | 268,116 placed, 299,131 routed (four partitions and the top's own) | runs P24, T23 |
| SRAM macros | 20 | 20 (5 per partition) | RTL |
| `RC_QUEUE_DEPTH` | 8 to 32, planned 16 | 8, the smallest: every depth is far above the estimate | run P1 |
| Partition utilization, cells and macros over the core | 51% to 53% at RTL freeze | 48.55% placed, 52.63% after the tree, 52.80% routed (`make utilization`) | run P24 |
| Partition outline | 2429.28 x 1912.68 um | built: die area 4,646,435 um2 (goal 4,600,000 to 4,647,000) | run P24 whole sign-off run |
| Die outline, 5:1 | 10396.32 x 2079.00 um | built: die area 21,613,949 um2 (goal 21,400,000 to 21,614,000) | run T23 whole sign-off run |
| clk_core setup and hold, partition, sign-off | met | met in both modes at every corner: setup +0.225 ns, hold +0.075 ns; shift mode setup +1.643 ns with the 6.0 ns reset bound | run P24 whole sign-off run |
| Slew, capacitance and fanout, partition | Liberty's limits | met at every pin and corner | run P24 whole sign-off run |
| Partition clock tree, slow corner | 2.5 ns | clk_core 1.390 to 2.471 ns (early to late) over all register and SRAM clock pins; clk_tx 0.723 to 0.950 ns; port skew 0.162 ns | run P24, `make partition-clock` on its sign-off layout |
| IR drop, partition | 2.0% | 0.133% | run P24 whole sign-off run |
| IR drop, top | 1.0% | 0.075% with the partitions' own power | run T23 whole sign-off run |
| Power, workload, typical corner | none given | 58.76 mW a partition (run P24); 248.3 mW for the whole design (run T23) | runs P24, T23 |
| Partition DRC, LVS, routing, antennas, grid | clean | clean, DRC with the density rules | run P24 whole sign-off run |
| Top DRC, LVS, antennas | clean | clean, DRC with the density rules: global Activ 36.40% against 35% to 55%, with the top's long filler runs opened to Activ fill | run T23 whole sign-off run |
| Scan chain length | at most about 1,000, domains never mixed | 881 (13 clk_core chains), 267 (1 clk_tx chain); 645 at the top | runs P24, T23 |
| Scan chains flushed end to end | all 60 | 60 of 60 on the routed top of run T23 with four partitions of run P24 (18,767 bits), and the partition's 14 alone (4,200 bits); a cut chain fails as it must | `make scan-sim` |
| Four-state reset check | no unknown control output after reset | passes on both routed levels (1,617 reset nets a partition, 6,896 at the top); unknown-reset cases, transmit resets among them, fail as they must | `make xcheck-netlist` |
| TT latency | at most 14 core cycles | 14 cycles | bench, workload |
| TT jitter | within 20 ns | 0 ns | bench, workload and tt_timing |
| Line rate, lowest port, all queues backlogged (specification 8.1) | at least 99.5% | 100.00% at seeds 1 to 16; raw utilization 99.31 to 99.62% (99.50% at seed 1), the rest being time in which no legal frame or fragment fits ahead of a trigger | bench, workload |
| Coverage, lines and branches | at least 90% | 98.23% and 97.14% (partition, run P24); 98.62% and 97.94% (top, run T23) | sign-off runs |
| Top's global route | no overflow before detailed routing | overflow 0; the south strip's busiest cut uses 38.4% of its tracks (Metal5 54.0%) | run T23 |
| Insertion delay and skew over port-path registers, flat, slow corner | at most 5.1 ns and 0.7 ns | clk_core 4.291 ns and 0.358 ns, clk_tx 2.756 ns and 0.193 ns | runs P24 and T23, `make flat-clock` |
| Top setup and hold, sign-off | met | met in both modes at every corner: setup +0.462 ns, hold +0.101 ns, shift setup +1.325 ns; slew, capacitance and fanout met | run T23 whole sign-off run |
| Flat setup and hold across both levels | met | func setup +0.235 ns (slow, inside partition3), +1.129 ns across the boundary; hold +0.073 ns (fast, inside the top), +0.229 ns across the boundary; shift setup +1.326 ns, hold +0.073 ns; the time_ bus into each partition meets setup by at least 3.54 ns (slow), and the monitoring stream to its pins by 3.90 ns | runs P24 and T23, `make flat-timing` |
| Total net capacitance at global route against extracted | within 5% | +0.87% with the fitted values | run P24, `make rc-correlate` |
| Nets over 200 um within 15% of extracted | at least 90% | 61.8% of 6,199 with the fitted values (78.3% at best with gcell occupancy, not in the flow, run C8); the spread is coupling to the adjacent tracks | runs P24, C8 |
| Stage margins, optimism against sign-off | at most 0.2 ns | none optimistic at either level: least pessimism 0.105 ns (partition, global route) and 0.047 ns (top, global route, with the top's own margin of 0.00 ns there) | runs P24 and T23, `make margin-table`, `make margin-table-top` |
| Mutants caught | 26 of 30, 14 of 20 in control, each level | 26 and 15 (partition, run P24); 25 and 20 (top, run T23), five survivors argued to change no output but undecided by the command | signoff mutants |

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
(`scripts/check_floorplan.py`, with a committed bad case that must fail), and runs `make sram-reset`. From a clean clone of commit 732eaac, with an empty `HOME` and nothing else running on the machine, `.ci/run` passed in 37 minutes 10 seconds, over the 20 minutes aimed at. The mutant checks set its length: 2,079 s for the top at five cores and 2,069 s for the partition at four. The top's coverage took 1,419 s at two cores. The partition's coverage, at four cores after the benches, took 742 s. The checks' work adds up to about 30,000 core-seconds, so no split of the 15 cores brings CI much under 35 minutes.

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
| `make sram-reset` | the partition's RTL in Icarus with the core reset asserted just ahead of an SRAM write; every control, address, data and mask pin of its five macros must change only within 2.5 ns after a clk_core rising edge |
| `make route-top` | the top's clock trunks, global and detailed route, final database and GDS with the partition's layout |
| `make partition-clock` | the partition's own clock tree against its 2.5 ns budget (late arrival, slow corner) on sign-off's layout; `make partition-clock-bad` runs it on the placed partition's 100 um session tree, which must fail |
| `make partition-timing` | the partition alone in sta, both modes at both corners, from sign-off's layout and parasitics; fails when its worst setup or hold is more than 5 ps from sign-off's |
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
