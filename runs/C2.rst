==============================================
C2: Flat Timing, Correlation and Stage Margins
==============================================

The project's own timing scripts of commit 0208863 were run for the first time
on routed layouts: the partition of run P9 and the top of run T7, with the
layouts and parasitics that their sign-off runs wrote.

Flat Timing
===========

``make flat-timing`` links the top's netlist with the partition's for each of
``partition0`` to ``partition3``, reads each level's parasitics (the
partition's once for each copy), and times both modes at the slow and fast
corners, one session each. The worst slacks are given below.

=====  ======  ==============  ================  ==================
Mode   Corner  Worst setup     Worst hold        Worst hold between
                                                 the levels
=====  ======  ==============  ================  ==================
func   slow    -0.846 ns       -0.904 ns         -0.904 ns
func   fast    +3.577 ns       -0.534 ns         -0.534 ns
shift  slow    -1.304 ns       -0.903 ns         -0.903 ns
shift  fast    +4.418 ns       -0.534 ns         -0.534 ns
=====  ======  ==============  ================  ==================

Every session also failed on 125 drivers without parasitics, the top's trunk
nets whose names clashed with their buffers (run T7), so the top's clock
arrivals in these figures are estimates. The worst hold paths run from
``partition3``'s outputs into the top's input registers, the same paths that
the top's own sign-off run showed, now with the partition's clock tree in the
launch. In shift mode the worst setup path runs from the top into
``partition3``.

RC Correlation
==============

``make rc-correlate`` compared the partition's global route (run P9, with the
flow's layer R and C from the kit) with sign-off's slow-corner extraction of
the routed partition. The targets are not met.

=====================================  ========  ===============
Figure                                 Measured  Target
=====================================  ========  ===============
Total net capacitance against          +8.28%    within 5%
extracted
Nets over 200 um within 15%            52.5%     at least 90%
(4,881 nets)
=====================================  ========  ===============

The fit (``make rc-fit``) has not yet been run on this block, so the flow still
reads the kit's values. Run C1 showed on a smaller routed block that per-layer
values bring the total within 5% but leave the long nets' spread, because the
extracted capacitance per micron varies from net to net by more than 15%.

Stage Margins
=============

``scripts/margin_table.py`` held the partition's stage reports of run P9 to
the setup slack of its sign-off run (-0.434 ns, func, slow corner), with the
first margins of ``scripts/margin_stages.tcl``. The table is given below.

==============  ==========  ========  ============  ===========  ==========
Stage           WNS (ns)    Margin    Margined      Sign-off     Optimism
==============  ==========  ========  ============  ===========  ==========
Placement       -0.305      0.300     -0.605        -0.434       -0.171
Clock tree      +0.002      0.200     -0.198        -0.434       +0.236
Global route    -0.010      0.000     -0.010        -0.434       +0.424
Detailed route  +0.754      0.050     +0.704        -0.434       +1.138
==============  ==========  ========  ============  ===========  ==========

Three stages are more than 0.2 ns optimistic, so the check fails. The detailed
route's figure is not valid: that stage extracted without loading the result
into the timer (run P9). The other two differences are due mostly to the
paths that sign-off finds at the RC interval SRAM, which the stages' estimates
read short, because its pocket nets detour around the macro. The margins must
be set again once the flow has a repair stage after routing and reads fitted
R and C.
