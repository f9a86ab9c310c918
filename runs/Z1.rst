=================================================
Z1: Synthesized Cell Count Against the ABC Bias
=================================================

The frozen RTL's partition synthesizes to 51,226 cells, buffers and ties
aside, against the limit of 51,000 (1.5 times the 34,000 planned). ABC maps
with ``map -B 0.9``, a delay bias. To see what the count costs in timing,
the bias was lowered in a copy of the flow (``flow/abc.script``, nothing
else changed) and the partition was synthesized and placed with the flow of
commit b5cdf20. The counts are Yosys's, with buffers and ties taken out as
sign-off counts them. Placement figures are the placement stage's report
at the slow corner.

==================  ===========  ============  =============  ============
ABC mapping         Cells        Setup WNS at  Setup TNS at   Failing
                    (limit       placement     placement      endpoints
                    51,000)      (ns)          (ns)
==================  ===========  ============  =============  ============
``map -B 0.9``      51,226       -0.210        -3.2           46
(run P15)
``map -B 0.5``      50,820       -0.686        -114.4         364
``map``             50,572       -0.657        -45.3          197
==================  ===========  ============  =============  ============

Either lower bias brings the count under the limit, by 180 and 428 cells,
and costs about 0.45 ns of setup at placement, with four to eight times the
failing endpoints. Run P15 needed its margin from placement on to close
at sign-off with +0.242 ns, so neither setting was taken into the flow. The
count stays over the limit. A change that removes logic without slowing
the pipeline would have to come from the RTL, which is frozen.

The copies ran beside the partition's whole sign-off run. Their layouts
were not routed or signed off.
