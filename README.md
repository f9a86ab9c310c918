# shipki-ttd egress dispatcher

The egress dispatcher of a 12-port Gigabit time-triggered Ethernet switch (SAE AS6802) on IHP SG13G2. Time-triggered frames
leave at exact ticks of global time from a schedule of two modes, rate-constrained frames fill the gaps at their virtual links'
minimum intervals, and a frame that cannot finish before the next trigger is preempted at an IEEE 802.3br fragment boundary or
held. The partition `egress_partition` serves three ports with five SRAMs and is hardened once and placed four times; the top
`egress_dispatcher` holds the global time base, the in-band configuration decoder, the mode switch and the monitoring frame
builder. `clk_core` runs at 100 MHz and `clk_tx` at 125 MHz.

![Routed partition](doc/images/egress_partition_routed.png)

The partition of runs P25 and P26 as routed, drawn from its filled GDS: SRAMs in grey (frame buffers 0 and 1 in the north
strip, frame buffer 2 and the schedule in the south strip, the RC interval SRAM above the schedule with the pocket between
them), standard cells in blue, the TopMetal1 straps in orange, and the pin fields in red.

![Routed top](doc/images/egress_dispatcher_routed.png)

The top of run T25 as routed: four copies of the partition, the top logic between the second and third, the south strip
with the buses and clock trunks, the TopMetal2 straps, and the pin fields.

**Status: the partition is signed off (run P26, SIGNOFF PASS egress_partition, 29 checks). The top says SIGNOFF OPEN egress_dispatcher (run T25): 29 checks pass, among them DRC with the density rules, LVS, electrical and levels, and the one open item is the mutant count, 25 of 30 against 26, a `tool:` row in `signoff/pending`.** Both levels
carry the mends of faults that the sign-off command does not show: partition fill in the margins where the top routes and
under the top's TopMetal2 straps, and gates behind a partition input, or behind an SRAM input, that met a diode only
through high metal (runs P25 and T24). The partition has a diode beside every input pin, beside every gate that an input
drives and beside every SRAM input that no tie cell holds, and the top has one beside each of the die's input pins and
the gates behind them. The GDS antenna check (`make antenna-gds`), which counts a diode only from the layer that joins it
and sees the gates and wire inside the SRAMs and partitions, marks no gate above the accepted 220 at either level: at
most 201.3 against 200 in the partition and 200.9 for the top's own gates (run T25), and the net of the earlier fault,
`partition3/config_data[12]` at 2071 on Metal3, is no longer marked. The kit's main and maximal decks on 37 areas cut
from the top's GDS around every partition edge, corner, pin field and TopMetal2 band read no filler rule broken and no
marker away from the cuts' edges (runs T24 and T25). The top of run T25 walks its scan chains along its channels, so no
shift connection crosses a partition (63 mm of them where run T24 had 523 mm), and its repair stage no longer weakens a
driver; the final stage now stops on any pin over a limit. The top's whole run reads setup +0.494 ns, hold +0.086 ns, shift setup +1.839 ns, IR drop 0.064%, power 248.3 mW, coverage 98.62% and 97.94%, and no pin over a slew, capacitance or fanout limit; its routed wire came to 3.74 m, against 4.39 m in run T23. The partition's whole run passes with setup
+0.212 ns, hold +0.072 ns, IR drop 0.132%, DRC with the density rules, LVS, rtl, coverage (98.23% and 97.14%) and
mutants (26 of 30); the rtl failure of run P25 did not recur. Own checks that miss and are listed: the partition's own
clock tree reaches 2.521 ns against its 2.5 ns budget (run P26, `make partition-clock`), RC correlation of long nets, and
the cell counts. Every open item stands in `signoff/pending`, and the runs are recorded in `runs/`. Every change to these
layouts after routing is the flow's own repair stage (`flow/eco.tcl`); no separate ECO script or metal patch is kept.

## Targets and results

The targets of the specification against the measured figures are given below, with the run that measured each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition cells, placed | about 17,000 | 63,939 placed, 71,176 after the tree and the repair after routing | run P25 |
| Partition logic cells, synthesized | at most 78,000 (1.5 x 52,000) | 52,271, buffers and ties aside | runs P25 and P26 whole sign-off runs |
| Top's own cells, placed | about 13,000 | 12,228 placed, 16,717 after the tree, the north band's buffers, diodes, clock pads and repair | run T25 |
| Whole design, cells | about 81,000 | 267,984 placed, 301,421 routed (four partitions and the top's own) | runs P25, T25 |
| SRAM macros | 20 | 20 (5 per partition) | RTL |
| `RC_QUEUE_DEPTH` | 8 to 32, planned 16 | 8, the smallest: every depth is far above the estimate | run P1 |
| Partition utilization, cells and macros over the core | 51% to 53% at RTL freeze | 48.55% placed, 52.63% after the tree, 52.85% routed (`make utilization`) | run P25 |
| Partition outline | 2429.28 x 1912.68 um | built: die area 4,646,435 um2 (goal 4,600,000 to 4,647,000) | run P24 whole sign-off run |
| Die outline, 5:1 | 10396.32 x 2079.00 um | built: die area 21,613,949 um2 (goal 21,400,000 to 21,614,000) | run T23 whole sign-off run |
| clk_core setup and hold, partition, sign-off | met | met in both modes at every corner: setup +0.212 ns, hold +0.072 ns; shift mode setup +2.931 ns with the 6.0 ns reset bound | runs P25 and P26 whole sign-off runs |
| Slew, capacitance and fanout, partition | Liberty's limits | met at every pin and corner | runs P25 and P26 whole sign-off runs |
| Partition clock tree, slow corner | 2.5 ns | **missed**: clk_core 1.424 to 2.521 ns (early to late) over all register and SRAM clock pins, 21 ps over at u_buffer_manager.slot_length[50]; clk_tx 0.719 to 0.947 ns (listed in `signoff/pending`; run P24 gave 2.471 ns before the input diodes) | run P26, `make partition-clock` on its sign-off layout |
| IR drop, partition | 2.0% | 0.132% | runs P25 and P26 whole sign-off runs |
| IR drop, top | 1.0% | 0.064% (VDD) and 0.054% (VSS) with the partitions' own power | run T25 whole sign-off run |
| Power, workload, typical corner | none given | 58.78 mW a partition (run P26); 248.3 mW for the whole design (run T25) | runs P26, T25 |
| Partition DRC, LVS, routing, antennas, grid | clean | clean, DRC with the density rules | runs P25 and P26 whole sign-off runs |
| Antenna ratios on the GDS, a diode counted from the layer that joins it | 200 (220 accepted for this check) | at most 201.3 in the partition (4 gate shapes over 200); at the top with its partitions 10 shapes, the top's own at most 200.9 | runs P25 and T25, `make antenna-gds` |
| Top DRC, LVS, antennas | clean | clean, DRC with the density rules | run T25 whole sign-off run |
| Scan chain length | at most about 1,000, domains never mixed | 881 (13 clk_core chains), 267 (1 clk_tx chain); 645 at the top | runs P25, T25 |
| Scan chains flushed end to end | all 60 | 60 of 60 on the routed top of run T25 with four partitions of run P25 (18,767 bits), and the partition's 14 alone (4,200 bits); a cut chain fails as it must | `make scan-sim` |
| Four-state reset check | no unknown control output after reset | passes on both routed levels of runs P25 and T25 (1,617 reset nets a partition, 6,902 at the top); unknown-reset cases, transmit resets among them, fail as they must | `make xcheck-netlist` |
| TT latency | at most 14 core cycles | 14 cycles | bench, workload |
| TT jitter | within 20 ns | 0 ns | bench, workload and tt_timing |
| Line rate, lowest port, all queues backlogged (specification 8.1) | at least 99.5% | 100.00% at seeds 1 to 16; raw utilization 99.31 to 99.62% (99.50% at seed 1), the rest being time in which no legal frame or fragment fits ahead of a trigger | bench, workload |
| Coverage, lines and branches | at least 90% | 98.23% and 97.14% (partition, run P26); 98.62% and 97.94% (top, run T25) | sign-off runs |
| Top's global route | no overflow before detailed routing | overflow 0; the strip's busiest cut uses 30.8% of its tracks (Metal5 47.3%) | run T25 |
| Insertion delay and skew over port-path registers, flat, slow corner | at most 5.1 ns and 0.7 ns | clk_core 4.308 ns and 0.329 ns, clk_tx 2.712 ns and 0.195 ns | runs P26 and T25, `make flat-clock` |
| Top setup and hold, sign-off | met | met in both modes at every corner: setup +0.494 ns, hold +0.086 ns, shift setup +1.839 ns; slew, capacitance and fanout met at every pin | run T25 whole sign-off run |
| Flat setup and hold across both levels | met | func setup +0.224 ns (slow, inside partition2), +0.893 ns across the boundary; hold +0.077 ns (fast, inside partition1), +0.228 ns across the boundary; shift setup +1.002 ns, hold +0.077 ns; the time_ bus into each partition meets setup by at least 3.57 ns (slow), and the monitoring stream by 4.00 ns | runs P26 and T25, `make flat-timing` |
| Total net capacitance at global route against extracted | within 5% | +0.47% with the fitted values | run P26, `make rc-correlate` |
| Nets over 200 um within 15% of extracted | at least 90% | **missed**: 61.1% of 6,254 with the fitted values (78.3% at best with gcell occupancy, not in the flow, run C8); the spread is coupling to the adjacent tracks | runs P26, C8 |
| Stage margins, optimism against sign-off | at most 0.2 ns | least pessimism or most optimism: partition -0.078 ns at global route (none optimistic); top +0.058 ns optimistic at global route, with the top's own margin of 0.00 ns there | runs P26 and T25, `make margin-table`, `make margin-table-top` |
| Mutants caught | 26 of 30, 14 of 20 in control, each level | 26 and 15 (partition, run P26); 25 and 20 (top, run T25, the same five survivors), argued to change no output but undecided by the command | signoff mutants |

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
(`scripts/check_floorplan.py`, with a committed bad case that must fail), runs `make sram-reset`, and `make limits-check-bad`, which holds the final stage's limit check to stopping on a report with a slew violation (`tests/cases/limits_bad.txt`). From a clean clone of commit 732eaac, with an empty `HOME` and nothing else running on the machine, `.ci/run` passed in 37 minutes 10 seconds, over the 20 minutes aimed at. The mutant checks set its length: 2,079 s for the top at five cores and 2,069 s for the partition at four. The top's coverage took 1,419 s at two cores. The partition's coverage, at four cores after the benches, took 742 s. The checks' work adds up to about 30,000 core-seconds, so no split of the 15 cores brings CI much under 35 minutes.

Other targets:

| Target | Builds |
|---|---|
| `make place-partition` | partition synthesis, floorplan, scan swap, grid, placement, chains, picture |
| `make route-partition` | partition clock trees, global and detailed route, extraction, repair on the routed database, final database, netlist, parasitics and GDS; the final stage stops, leaving no final database, when a pin is over its slew, capacitance or fanout limit on the final extraction |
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
| `make antenna-gds` | antenna ratios of both levels' GDS with the gates and wire inside the SRAMs and partitions, a diode or driver counted only from the layer that joins it, with the kit's deck changed to do so at run time (over half an hour); `make antenna-gds-bad` runs it on a gate with 400 um of Metal3 and no diode, which must fail |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, then every check above; fails when any fails |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff/` |

`build/` holds every output and is never committed.

## Documents

`doc/specification.rst` (the plan as the specification, floorplan and clocking), `doc/interface.rst` (ports, registers and
ordering rules), `doc/design_review.rst`, `doc/protocol_models.rst`, `doc/integration.rst`, and `runs/` for the run table and
records.
