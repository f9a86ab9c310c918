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

The top of run T15 as routed: four copies of the partition, the top logic in the south strip between the second and third,
and the band of port buffers along the north edge.

**Status: not signed off.** RTL freeze is declared at commit a461589: from there on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Both levels are routed to GDS and have had a whole run of the
sign-off command on their current layouts. The partition of run P17 passes 27 checks, DRC, LVS, the bench on RTL and
netlists, coverage and mutants among them, with setup +0.222 ns, hold +0.040 ns and IR drop 0.138%. It is open only on its
synthesized cell count, 226 over the limit (a lower ABC delay bias meets the count but costs 0.45 ns of setup, run Z1).
The top of run T15, built on run P17's views and with its clock trunks balanced again after routing, passes 29 checks
(setup +0.472 ns, hold +0.077 ns, IR drop 0.056% with the partitions' own power) and is open only on its levels check,
which needs a partition run that says PASS. Flat timing and clocks across both levels pass in both modes at both corners
(run C11): port-path skew is 0.289 ns against 0.7 ns, and the least flat hold is +0.010 ns, on a path inside a partition
copy that reads the same alone. After global route, 62.2% of the long nets' capacitance is within 15% of extraction
against the 90% target, a limit of estimating coupling before detailed routing (run C8). Every open item stands in
`signoff/pending`, and the runs are recorded in `runs/`.

## Targets and results

The targets of the specification against the measured figures are given below, with the run that measured each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition cells, placed | about 17,000 | 62,332 placed, 68,705 after the tree and the repair after routing (frozen RTL) | run P17 |
| Partition logic cells, synthesized | at most 51,000 (1.5 x 34,000) | 51,226, buffers and ties aside (frozen RTL) | run P17 whole sign-off run |
| Top's own cells, placed | about 13,000 | 11,258 placed (run T6), 16,063 after the tree, the north band's buffers, diodes, clock pads and repair (run T15) | runs T6, T15 |
| SRAM macros | 20 | 20 (5 per partition) | RTL |
| `RC_QUEUE_DEPTH` | 8 to 32, planned 16 | 8, the smallest: every depth is far above the estimate | run P1 |
| Partition utilization | 52% | 59% on the trial outline at global route; outline for 52% derived (2429.28 x 1912.68 um) | run P10 |
| Die outline at 52% | 5:1 | 10396.32 x 2079.00 um, 21.61 mm2 (derived, not yet built) | specification 10.1 |
| clk_core WNS, partition, frozen RTL | met at sign-off | +0.01 ns after the tree, -0.22 ns at global route (estimates) | run P10 |
| clk_core setup and hold, partition, sign-off | met | met in both modes at every corner: setup +0.222 ns, hold +0.040 ns; shift mode setup +3.714 ns | run P17 whole sign-off run |
| Slew, capacitance and fanout, partition | Liberty's limits | met | run P17 whole sign-off run |
| Partition clock tree, slow corner | 2.5 ns | clk_core 1.62 to 2.28 ns (early to late) over all register and SRAM clock pins, clk_tx 0.81 to 1.04 ns, with sign-off's cell Liberty (1.59 to 2.31 ns with the kit's); port skew 0.13 ns (2.82 ns and 0.31 ns in run P15) | runs P17, C12, `make partition-clock` on its sign-off layout |
| IR drop, partition | 2.0% | 0.138% (VDD) and 0.088% (VSS) with the top straps as sources | run P17 whole sign-off run |
| IR drop, top | 1.0% | 0.056% with each partition's own 56.22 mW counted; the partitions' supply pins see 0.046% | run T15 sign-off |
| Top DRC and LVS | clean | clean on run T15 (DRC with the density and extra rules, the partition as a black box that passed its own DRC) | run T15 whole sign-off run |
| Power, workload, typical corner | none given | 56.22 mW a partition, 237.5 mW in all (12.7 mW the top's own cells) | runs P17, T15 sign-off |
| Partition DRC, LVS, routing, antennas, grid | clean | clean, DRC with the density and extra rules | run P17 whole sign-off run |
| Scan chain length | at most about 1,000, domains never mixed | 862 (13 clk_core chains), 267 (1 clk_tx chain) | run P10 |
| Scan chains flushed end to end | all 60 | 60 of 60 on the routed top of run T15 with four partitions of run P17 (18,649 bits), and the partition's 14 alone | runs T15, P17 |
| Four-state reset check | no unknown control output after reset | passes on both routed levels (runs P17 and T15), with every reset net and synchronizer output high (1,443 nets a partition, 6,193 at the top); unknown transmit resets, which show at no pin while no frame is sent, fail at both levels | runs T15, P17, X2 |
| TT latency | at most 14 core cycles | 14 cycles | bench, workload |
| TT jitter | within 20 ns | 0 to 4 ns | bench, workload and tt_timing |
| Line rate, lowest port, all queues backlogged (specification 8.1) | at least 99.5% | 100.00% at seeds 1 to 16; raw utilization 99.31 to 99.62% (99.50% at seed 1), the rest being time in which no legal frame or fragment fits ahead of a trigger | bench, workload |
| Coverage, lines and branches | at least 90% | 98.8% and 98.1% (top, design bench alone), 98.41% and 97.31% (partition, run P17 whole sign-off run) | signoff coverage |
| Top's global route | no overflow before detailed routing | overflow 0 (179 in run T5); the south strip's busiest cut uses 34.2% of its tracks | runs T6, T15 |
| Insertion delay and skew over port-path registers, flat, slow corner | at most 5.1 ns and 0.7 ns | clk_core 4.02 and 0.289 ns, clk_tx 2.68 and 0.039 ns, with the trunk balanced again after routing (0.690 ns in run C10) | run C11 |
| Top setup and hold, sign-off | met | met in both modes at every corner (setup +0.472 ns, hold +0.077 ns), slew, capacitance and fanout met | run T15 whole sign-off run |
| Flat setup and hold across both levels | met | func +0.082 ns setup (slow, inside partition0), +0.756 ns across the boundary, hold +0.010 ns (fast, inside partition0; +0.040 ns in the partition's own run), +0.164 ns across the boundary; shift +1.204 ns | run C11 |
| Total net capacitance at global route against extracted | within 5% | +0.15% with the fitted values, out of sample (+6.1% with the kit's) | runs C7, C5 |
| Nets over 200 um within 15% of extracted | at least 90% | 62.2% with the fitted values (78.3% at best with gcell occupancy, not in the flow); the spread is coupling to the adjacent tracks | runs C7, C8 |
| Stage margins, optimism against sign-off | at most 0.2 ns | partition: no stage optimistic, least pessimism 0.190 ns (routed and repaired, run P17); top: global route 0.031 ns optimistic (run T15) | runs P17, T15 |
| Mutants caught | 26 of 30, 14 of 20 in control, each level | 26 and 16 (partition, run P17 whole sign-off run), 27 and 19 (top, run M4 with the framing phase's new cases; 27 and 17 in run T15) | signoff mutants |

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
(`scripts/check_floorplan.py`, with a committed bad case that must fail). From a clean clone it passed in 21 minutes (run B3), 39 seconds over the 20 minutes aimed at.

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
