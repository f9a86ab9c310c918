=================================================
C8: Cause of the Long Nets' Capacitance Spread
=================================================

Runs C5 and C7 left the long nets far from their target: 60.7% and 62.2% of
nets over 200 um within 15% of extraction, against at least 90%. This study
traced the cause on the layouts of runs P13 and P15. Each net's routed length
per layer, its vias and pins, its length over or beside an SRAM, the track
occupancy of its gcells, and its parallel length to other nets on the
adjacent tracks were read from the routed and globally routed databases in
OpenROAD's Python interface. Each set of terms was then fitted to the long
nets' extracted capacitance (nominal rules, the slow corner's 1.12 scale
removed) by least squares on relative error. The share within 15% that a set
reaches with exact routed data is an upper bound for any estimate made before
detailed routing.

The shares reached by each explanation are given below, for the 5,840 long
nets of run P13 and the 5,788 of run P15.

==================================================  ========  ========
Terms fitted                                        P13       P15
==================================================  ========  ========
Global-route length per layer (the flow's form)     63.7%     64.1%
Routed length per layer (layer assignment known)    63.6%     63.6%
Global route stretched to routed length (detours)   62.8%     63.1%
Routed length per layer, via cuts and pin count     66.2%     67.1%
Routed length per layer, length over or beside      63.6%     64.0%
an SRAM
Routed length per layer, track occupancy of the     78.7%     77.9%
net's 7.2 um bins
Routed length per layer, parallel length to other   98.8%     98.6%
nets on the adjacent tracks
==================================================  ========  ========

Layer assignment, detours and the SRAMs explain none of the spread. No signal
wire crosses an SRAM in either layout (626 um and 46 um of about 4.6 m lie
over an SRAM outline). The spread is lateral coupling. A long net has another
net on its adjacent track along 7% (p10), 26% (median) and 47% (p90) of its
length per side, and its extracted capacitance per micron follows that cover
with a correlation of 0.95. Fitted on run P13, the wire itself takes 0.088 to
0.116 fF/um by layer and each micron of neighbour 0.066 to 0.088 fF more, and
the same values give 98.6% on run P15. The detailed router's choice of track
inside a gcell decides the neighbours, so the global route's occupancy
predicts the cover only weakly (correlation 0.53). Nets in the emptiest fifth
of gcells are estimated 10% high and those in the fullest fifth 16% low.

Two models that the global route can feed were fitted on run P13 and checked
on run P15, as shown below.

==================================================  ========  ========  ========  ========
Model                                               P13       P13       P15       P15
                                                    total     long      total     long
==================================================  ========  ========  ========  ========
Per layer, ``flow/rc_fit.tcl`` (runs C5, C7)        +0.00%    60.7%     +0.15%    62.2%
Per layer, long nets weighted 30 to 1               +0.00%    63.3%     +0.19%    64.3%
Per layer and the gcells' occupancy on the net's    +2.62%    78.2%     +2.70%    78.3%
own layer and the layers above and below
==================================================  ========  ========  ========  ========

The weighted figures come from ``scripts/rc_correlate.tcl`` with the
re-fitted values. The occupancy model was evaluated outside OpenROAD from the
unit estimates and the guides, because ``estimate_parasitics`` takes no
per-net term, and the flow would need a step that scales each net's estimate
after it. Neither model reaches 90%, so the flow keeps the values of run C5.
The target is missed after three attempts (the kit's values, per-layer values
fitted to extraction, and a fit weighted toward long nets with the occupancy
model as its best extension). Its best figure out of sample is 62.2% with
the flow's values and 78.3% with the occupancy model. The limit is the
coupling to the neighbouring tracks, which exists only after detailed routing.

The study's scripts were run once outside the flow and are not part of the
repository. The total target (within 5%) is met by the flow's values.
