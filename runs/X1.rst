======================================
X1: Four-State Reset Check, Bad Input
======================================

``tests/xcheck.sh`` runs the design in Icarus with four-state values, resets it
and fails if any control output is unknown in the 400 cycles after reset. It
passed on the RTL of commit 11f915b::

    XCHECK PASS: no unknown control output in 400 cycles

To see it fail, it was run once on a copy of the RTL in which
``monitor_builder`` reset ``monitor_last`` to X and only ever set it, never
cleared it. The copy was given as the script's file list, outside the
repository. It failed as it must::

    XCHECK monitor controls 00x at 4515000
    XCHECK FAIL: 400 samples with unknown control outputs

Its runs on the placed netlists of both levels are recorded in run S1.
