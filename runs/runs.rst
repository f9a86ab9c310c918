======================
Egress Dispatcher Runs
======================

Each run of the flow that decided something is listed below, with the stage it
reached. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, with ideal clocks before the clock tree. Hold is
the slow corner's before any hold repair. Overflow is that of the trial global
route after placement. Cells are placed standard cells, with SRAMs and
partitions aside. A dash marks a figure that the stage does not produce. Each
run has a short record in this folder, named after its identifier.

.. csv-table::
   :header: "Run", "Level", "Stage", "clk_core WNS / TNS (ns)", "clk_tx WNS (ns)", "Hold WNS (ns)", "Overflow", "DRC", "Util.", "Cells", "Commit", "Decided"
   :widths: 4, 10, 7, 9, 6, 6, 6, 4, 5, 6, 6, 30

   "P1", "partition", "placement", "-0.32 / -4.9", "+2.66", "-0.70", "0", "-", "82.7%", "67,607", "pre", "11,346 flip-flops: the RTL is about three times the estimate"
   "P2", "partition", "placement", "-1.17 / -16.3", "+2.43", "-0.68", "-", "-", "82.5%", "63,921", "pre", "an ABC target of 8 ns gained nothing and was put back to 10 ns"
   "P3", "partition", "placement", "-0.55 / -12.7", "+2.41", "-0.69", "-", "-", "82.2%", "63,470", "pre", "worst path is wire from the frame index to the RC interval SRAM"
   "P6", "partition", "placement", "+0.02 / 0", "+2.13", "-0.68", "0", "-", "77.0%", "52,248", "pre", "resets on every flip-flop cut tie cells from 5,117 to 1,065; the trial outline is too small for 52%"
   "P7", "partition", "placement", "+0.18 / 0", "+1.71", "-0.70", "0", "-", "51.0%", "52,473", "6b31201", "outline of 2260.32 by 1821.96 um and Sklansky adders: setup met with margin at 51% utilization"
   "P8", "partition", "placement", "-0.31 / -5.6", "+2.12", "-0.70", "0", "-", "51.0%", "52,698", "a291994", "after the gap-fit cut fix; the CRC state update now limits, within the -0.5 ns target"
   "P9", "partition", "routed", "-0.27 / -2.7", "+1.82", "-0.05", "0", "0", "55%", "58,405", "d3b3960", "trunk buffers 200 um apart hold clk_core's tree to 2.02 ns; after extraction frame buffer 1's read data misses by 0.27 ns; hold is after repair"
   "P10", "partition", "global route", "-0.22 / -2.1", "+1.78", "-0.06", "0", "-", "59%", "68,818", "4f36357", "the review fixes add 9,300 cells; a fixed wire-load model for ABC keeps the buffers at the trial's share; gap fit's pending-trigger compare now limits"
   "P11", "partition", "routed", "-0.41 / -3.5", "+1.74", "+0.05", "0", "0", "59%", "68,978", "12ce6c3", "frozen RTL to GDS with repair after routing and fill; a hold buffer on the RC interval SRAM's data path undid the setup repair once routed; sign-off reads -0.11 ns"
   "P12", "partition", "routed", "-0.19 / -0.8", "+1.73", "+0.04", "0", "0", "59%", "69,006", "06ad0d0", "second repair round on P11's route: changed nets estimated from placement, SRAM pins buffered, reset chains upsized; slew and capacitance misses fall from 21 and 18 to 1 and 5"
   "P13", "partition", "routed", "-0.02 / -0.1", "+1.73", "+0.05", "0", "0", "59%", "69,029", "f5e5a54", "clean rebuild repeats P11 to global route exactly; repair to a 0.15 ns setup margin with the extracted violator list: sign-off setup +0.029 ns, but the SRAM output buffers are legalised above the macro and 5 capacitance misses stay"
   "P14", "partition", "clock tree", "+0.01 / 0", "+2.19", "+0.07", "-", "-", "58%", "61,773", "b52f8c3", "reset trees of at most eight loads a buffer replace the placer's chains: the bypassed core reset arrives at 4.57 ns against 7.57 ns (8.0 ns bound)"
   "P15", "partition", "routed", "+0.08 / 0", "+1.78", "+0.03", "0", "0", "59%", "69,098", "a1419f8", "reset trees, the pocket made soft and fitted wire RC: sign-off meets every slack item (setup +0.242 ns, hold +0.071 ns) and every slew, capacitance and fanout limit; worse before routing than run P13; its whole sign-off run passes DRC, LVS, power, IR, bench, gatesim and mutants and is open only on its cell count"
   "P16", "partition", "clock tree", "-0.19 / -1.0", "+1.62", "+0.02", "-", "-", "-", "68,527", "ae865cd", "the flow rebuilt on a new machine to its tree stage gives run P15's placement and tree figures again; the tree's slow insertion reaches 2.93 ns in the flow's estimate, over the 2.5 ns budget"
   "P17", "partition", "routed", "+0.08 / 0", "+1.54", "+0.01", "0", "0", "59%", "68,705", "3e295d1", "trunk buffers 400 um apart, the clock pin's wire repeated, surplus delay buffers trimmed and clock nets held to 8 loads: the tree's late arrival is 2.31 ns against the 2.5 ns budget on sign-off's layout (2.93 ns estimated in run P16); sign-off setup +0.222 ns, hold +0.040 ns, port skew 0.13 ns, every logic, layout and timing check passes but the cell count; its whole sign-off run passes bench, gatesim, coverage, mutants, DRC and LVS too and is open only on the cell count"
   "P18", "partition", "detailed route", "-0.42 / -33.0", "+1.97", "-0.00", "0", "-", "-", "-", "c6987c6", "the frozen RTL on the outline at RTL freeze: setup after placement falls to -0.83 ns, and after the tree the frame buffers' read paths miss by 0.19 ns because their clocks were padded to 2.62 ns; the tree stage now clocks the frame buffers ahead of the registers; stopped after detailed route for run P19"
   "P19", "partition", "routed", "-0.02 / -0.0", "-", "+0.04", "0", "1", "52.2%", "69,015", "2255d94", "the RTL with findings R21 to R24 fixed, on the outline at RTL freeze: utilization 52.22% after routing; its whole sign-off run passes setup (+0.231 ns), hold (+0.073 ns), IR, LVS, bench, gatesim, coverage, mutants, size and the die-area goal, and fails only Metal3's 800 um window density (24.70% against 25%), now filled with bars between the tracks"
   "P20", "partition", "signed off", "-0.02 / -0.0", "+1.57", "+0.04", "0", "0", "52.2%", "69,015", "473df85", "run P19 rebuilt from empty on a new machine, detailed route at twelve threads (32 minutes) and fill with bars between the tracks: Metal3's lowest 800 um window 29.27% (24.70%); whole sign-off SIGNOFF PASS, setup +0.231 ns, hold +0.073 ns, IR 0.137%, 51,187 cells against 78,000"
   "T1", "top", "placement", "-10.83 / -5115", "+2.53", "-14.8", "-", "-", "-", "11,019", "pre", "a partition view without a clock tree carried 15.25 ns of latency"
   "T3", "top", "placement", "-2.28 / -46.6", "+1.82", "+0.35", "235", "-", "-", "11,015", "pre", "a ripple compare in the time base; the south strip overflows beside the top logic"
   "T4", "top", "placement", "+0.81 / 0", "+1.82", "+0.29", "296", "-", "-", "11,204", "36925a3", "setup met with margin after the Sklansky adders and the late step; the strip at 121 um still overflows at the top logic's mouth"
   "T5", "top", "placement", "+1.06 / 0", "+1.54", "+0.39", "179", "-", "-", "11,151", "248b3db", "a placement density of 0.35 spreads the top logic up its block; overflow falls from 296 to 179 but stays on Metal1 to Metal3"
   "T6", "top", "placement", "+0.31 / 0", "+1.91", "+0.26", "0", "-", "-", "11,258", "9a3df90", "scan pins in front of the strip and a strip kept free at the logic's mouth clear the overflow; the clock trunks and global route follow in the run's record"
   "T7", "top", "routed", "-0.07 / -0.4", "+0.51", "-0.44", "0", "0", "-", "13,658", "0208863", "first routed top and first whole sign-off run at the top; a trunk buffer named like its net broke Yosys, now renamed; rerouted: -0.21 ns setup, +0.004 ns hold, not yet signed off"
   "T8", "top", "routed", "+0.01 / 0", "-1.20", "+0.05", "0", "0", "-", "15,106", "06ad0d0", "top on the frozen partition's views with repair at global route and after routing; sign-off setup and hold met but for the transmit scan outputs (-1.18 ns)"
   "T9", "top", "routed", "+0.01 / 0", "+0.68", "+0.06", "0", "0", "-", "15,169", "70ea017", "top on run P12's views with the transmit scan chains retimed at the centre and drivers still over a limit upsized after routing; sign-off setup and hold met in both modes"
   "T10", "top", "global route", "-0.09 / -0.1", "+1.60", "-0.20", "0", "-", "-", "15,878", "2d2dde3", "a north band of six rows with a TopMetal2 supply pair holds a buffer for every north port; on the placed partition's views no port is left without a buffer"
   "T11", "top", "global route", "-0.08 / -0.1", "+2.05", "-0.02", "0", "-", "-", "15,329", "fac2925", "the north band on run P13's routed views: no overflow, no electrical violation and no port without a buffer at global route; ready for detailed routing"
   "T12", "top", "routed", "+0.16 / 0", "+1.08", "+0.05", "0", "0", "-", "15,368", "fac2925", "the north band routed to GDS on run P13's views; sign-off of the first repair round passed slack in both modes with one port buffer at 308.5 fF; the second round, counting pins within 5% of a limit, left one fanout pin from antenna diodes"
   "T13", "top", "routed", "+0.23 / 0", "+1.07", "+0.06", "0", "0", "-", "15,942", "bb90046", "the top on run P15's views routed to GDS: sign-off passes every layout, timing and logic check (setup +0.507 ns, hold +0.079 ns, no slew, capacitance or fanout violation); flat timing across both levels passes (run C9)"
   "P21", "partition", "routed", "+0.08 / 0", "+1.75", "+0.02", "0", "0", "-", "70,399", "ffcfb1a", "the RTL of findings R26 to R36, the 6.0 ns reset bound and the stage margins, built by make signoff from a fresh clone: sign-off setup +0.282 ns, hold +0.047 ns, mutants 26 of 30; fails on one antenna gate (308 against 200) and one SRAM mask pin's slew (0.673 ns) behind a hold delay cell"
   "P22", "partition", "routed", "+0.08 / 0", "+1.75", "+0.02", "0", "-", "-", "-", "53750fa", "run P21's routed partition repaired again with a diode for the residual antenna gate and a driver behind each hold delay cell on an SRAM pin: the flow's antenna report reads none"
   "T14", "top", "routed", "+0.14 / 0", "+0.46", "+0.05", "0", "0", "-", "16,064", "99358d8", "the top on run P17's views: sign-off setup +0.374 ns, hold +0.077 ns, every layout, timing and logic check passes; flat timing and clocks pass (run C10), port-path skew 0.690 ns against 0.7 ns"
   "T15", "top", "routed", "+0.18 / 0", "+1.12", "+0.05", "0", "0", "-", "16,063", "ea87a3e", "views written without the driving cell, and the trunk balanced again on the routed extraction (40 pads added, 7 removed): flat port-path skew 0.289 ns against 0.7 ns (0.690 ns in run T14, run C11); sign-off setup +0.472 ns, hold +0.077 ns, IR drop 0.056% with the partitions' current; global route 0.031 ns optimistic"
   "T17", "top", "routed", "+0.26 / 0", "+0.98", "+0.07", "0", "-", "-", "16,542", "473df85", "first top on the die at RTL freeze: the die came out one site wide (10396.80 um), a floating-point rounding, 947 um2 over the goal; not signed off"
   "T18", "top", "routed", "+0.23 / 0", "+1.59", "+0.06", "0", "-", "-", "16,599", "ff1f9b1", "die of 10396.32 x 2079.00 um, strip's busiest cut 38.0% of its tracks; sign-off stopped at one antenna on a 1.3 mm strip net (348 against 200) that repair_antennas could not mend"
   "T19", "top", "routed", "+0.23 / 0", "+1.59", "+0.06", "0", "-", "-", "16,600", "c546e6c", "a diode beside the residual antenna gate; partial sign-off passes 21 checks (setup +0.508 ns, hold +0.088 ns, IR 0.073%, levels PASS); flat timing passes, ``time_`` bus +3.09 ns; whole run not made"
   "T20", "top", "routed", "+0.26 / 0", "+1.45", "+0.05", "0", "-", "-", "16,630", "4a0cad5", "the top on run P21's views; its global route stopped with RSZ-3006 in front of a held clock gate until the gates' enables were held too; strip's busiest cut 34.9% of its tracks"
   "P23", "partition", "signed off", "+0.08 / 0", "+1.75", "+0.02", "0", "0", "52.78%", "70,469", "732f87b", "make signoff from a fresh clone with the repair stage's antenna diode and SRAM-pin drivers: SIGNOFF PASS, setup +0.282 ns, hold +0.047 ns, IR 0.061%, mutants 26 of 30; the record renewed from it"
   "T21", "top", "routed", "+0.14 / 0", "-", "+0.06", "0", "-", "-", "16,450", "732f87b", "the top on run P23's views, strip's busiest cut 37.5% of its tracks; its sign-off run was stopped unfinished with every ended check passed, slack 39 of 39 among them"
   "P24", "partition", "signed off", "+0.09 / 0", "+1.33", "+0.03", "0", "0", "52.80%", "70,618", "79c140c", "the start strobe cleared by a transmit reset, built from a fresh clone; the fanout round now splits off enough loads to bring a driver with diodes within its limit: SIGNOFF PASS, setup +0.225 ns, hold +0.075 ns, IR 0.133%, mutants 26 of 30; the record renewed from it"
   "T22", "top", "routed", "+0.14 / 0", "+1.56", "+0.06", "0", "1", "-", "16,684", "79c140c", "the top on run P24's views; sign-off setup +0.416 ns, hold +0.079 ns, LVS, antennas, IR 0.068%, flat timing and clocks pass; fails DRC on the die's global Activ density (34.837% against 35%) and stays open on mutants (25 of 30); its global route is 0.297 ns optimistic under the shared margin"
   "T23", "top", "signed off", "+0.22 / 0", "+1.29", "+0.08", "0", "0", "-", "16,659", "39488f0", "the top from its global route with a margin of its own there (0.00 ns) and its long filler runs opened to Activ fill: global Activ 36.40%, DRC passes; sign-off setup +0.462 ns, hold +0.101 ns, every check passes but mutants (25 of 30, the tool: row), so SIGNOFF OPEN; margin table, flat timing and clocks pass"
   "P25", "partition", "routed", "+0.12 / 0", "+0.78", "+0.04", "0", "0", "52.85%", "71,176", "13887cf", "diodes beside every input pin, the gates behind it and the SRAM inputs, fill out of the margins where the top routes and off the top's TopMetal2 bands; GDS antenna check 201.3 at most against 200; sign-off setup +0.212 ns, hold +0.072 ns, DRC and LVS pass, rtl fails (listed)"
   "T24", "top", "routed", "+0.17 / 0", "+1.39", "+0.07", "0", "-", "-", "17,052", "13887cf", "the top on run P25's views with diodes at the die's inputs; whole-outline partition obstruction tried first overflowed by 130 and was dropped; GDS antenna check 201.9 at most against 200; its sign-off of layout, timing and logic fails one slew at a strip repeater's input (4.386 ns against 2.507 ns, listed); DRC and LVS did not end before the runs were stopped"
   "P26", "partition", "routed", "+0.12 / 0", "+0.78", "+0.04", "0", "0", "52.85%", "71,176", "e8a9fb2", "run P25's layout: placement and final stages run again at the new commit write the same files byte for byte, and the views are unchanged; the rtl check alone passes in 138 s on the netlist that failed it in run P25; whole sign-off run SIGNOFF PASS, 29 checks"
   "T25", "top", "routed", "+0.21 / 0", "+1.05", "+0.06", "0", "0", "-", "16,717", "e8a9fb2", "scan chains walked along the south band and up and down each gap, so no shift connection crosses a partition (63 mm of them against 523 mm); the repair no longer weakens a driver and the final stage stops on a limit miss; no pin over a limit, strip's busiest cut 30.8%; GDS antenna check 200.9 at most for the top's own gates; whole sign-off run SIGNOFF OPEN on the mutant count alone (tool: row), setup +0.494 ns, hold +0.086 ns, DRC and LVS pass"

"pre" marks runs made before the flow's first commit, on RTL that has since
changed. Every later run names its commit.
