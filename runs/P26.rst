=========================================================
P26: Partition of Run P25 Rebuilt at the New Commit
=========================================================

Run P25's partition, with its placement and final stages run again at
commit e8a9fb2, and its whole sign-off run on that layout.

Stages run again
================

The commit changes the stitcher, which now reads a design's own walk when it
has one (only the top has), and the final stage, which now stops on a pin
over a limit. ``make views-partition`` ran both stages again at 4 and 6
threads:

- placement wrote ``3_1_global_place.odb`` and ``3_2_place.odb`` byte for
  byte as in run P25 (MD5 bf0d10ee... and 97a6764b...), so the clock tree
  and every later stage up to the final one were not run again;
- the final stage wrote the same database, DEF and netlist byte for byte,
  and the same SPEF apart from its date line; its report has no pin over a
  limit;
- the views written from it, the LEF, the three Liberty files, the GDS and
  the netlist, are the same as run P25's byte for byte.

On its first try the final stage stopped on its new check, whose pattern
could not read the count; that is one of the two ways the check must fail,
and the pattern was mended before the run above.

rtl check alone
===============

``signoff run -j 4 --only rtl --out build/signoff/p25_rtl`` on this netlist
passed in 138 s, with one fail only, that the pending row for run P25's
rtl failure had nothing left to list:

::

    FAIL  rtl          6 of 7 items passed, 138 s
            fail pending/*: nothing fails under the pending row egress_partition:rtl: remove the row

The row was removed.

Sign-off
========

The first whole run was stopped after an hour by the kernel's out-of-memory
killer, which took the command's own process (8.4 GB) while a CI check from
a clean clone built its benches beside it and the top's GDS antenna check
and cut-area decks ran. The CI check was stopped, and the whole run was
started again (``signoff run -j 8 --record
signoff/egress_partition.toml``, 5,441 s, beside the top's GDS checks):
**SIGNOFF PASS egress_partition: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record**. Its figures are run P25's, and
``runs/signoff.csv`` did not change:

=============================  ==================
Figure                         Run P26
=============================  ==================
setup, worst corner            +0.212 ns
hold, worst corner             +0.072 ns
shift setup                    +2.931 ns
IR drop                        0.132%
power, workload                58.78 mW
synthesized cells              55,591
coverage, lines and branches   98.23% / 97.14%
mutants, all and control       26/30, 15/20
rtl, equiv, gatesim            pass
DRC, LVS, antennas             pass
=============================  ==================

The rtl check took 4,407 s in this run against 138 s alone, and made only
the first reading of the RTL.
