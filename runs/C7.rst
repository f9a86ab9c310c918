=================================================
C7: Fitted Layer R and C on a New Layout (P15)
=================================================

Run P15 is the first layout built with the layer and wire values of run C5
(``flow/rc_fit.tcl``, fitted to run P13's extraction) read from placement
on, so it tests the fit out of sample. ``make rc-extract rc-correlate
RC_DIR=build/timing/rc_p15`` extracted run P15's final database with the
kit's nominal rules, as sign-off extracts, and compared its global route
(``5_1_grt.odb``) estimated with the fitted values against that extraction.

=====================================  =========  =========  ===============
Figure                                 Run C5     Run P15    Target
                                       (fitted,   (out of
                                       in sample) sample)
=====================================  =========  =========  ===============
Total net capacitance against          +0.00%     +0.15%     within 5%
extracted                                         (802.8 pF
                                                  against
                                                  801.6 pF)
Nets over 200 um within 15%            60.7%      62.2%      at least 90%
                                                  (5,788
                                                  nets)
=====================================  =========  =========  ===============

The total now holds on a layout that the fit did not see, so the flow's
capacitance from placement to global route is centred. The long nets still
miss their target by far; the script fails on that figure, as it must.
Per-layer values cannot close it while the extracted capacitance per micron
of long nets spreads from net to net by more than 15%, and the spread's
cause (coupling to neighbours, detours against the Steiner length, or the
share of each layer) has not been traced.

