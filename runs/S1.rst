=================================================
S1: Scan Shift and Reset Checks, Placed Netlists
=================================================

Both netlist checks of commit ca64803 were run on the placed databases of
runs P8 and T5, with ``STAGE=3_2_place``, because no database has reached
``6_final`` yet. The netlists were written from the databases by OpenROAD.

Scan Shift
==========

``scripts/scan_shift.sh`` traces every chain from its ``scan_out`` bit back to
its ``scan_in`` bit, through buffers and through the partition's netlist where
a chain crosses it. Each level's share of a chain is held to the flow's report
of chain lengths (``reports/scan_chains.txt``), and every scan flip-flop must
lie on exactly one chain. The chains are then shifted in Verilator with
``scan_mode`` and ``scan_enable`` high and both clock pins on one 50 ns clock.
Cells are modelled from the kit's Liberty by Yosys ``read_liberty``, the clock
gate by hand, and the SRAMs by the kit's models. Every flip-flop starts from a
random value. Each ``scan_in`` bit takes a repeating 1100 with one inverted
marker bit at a cycle of its own, and each ``scan_out`` bit must return it
exactly one chain length later, for at least 256 cycles. The results are given
below.

======================  ======  ===============================================  =============  ======
Level                   Chains  Length in flip-flops                             Bits compared  Result
======================  ======  ===============================================  =============  ======
``egress_partition``    14      804 on chains 0 to 11, 805 on 12, 267 on 13      4,134          pass
``egress_dispatcher``   60      as the partition on bits 14k to 14k+13, and      18,234         pass
                                636, 637, 636, 637 on bits 56 to 59
======================  ======  ===============================================  =============  ======

The trace found 10,720 scan flip-flops in the partition and 2,546 in the top,
all on chains, none without scan, and every partition chain on the bus bit
that the Interface, section 13, gives it. Every traced length equalled the
flow's report, and all 45,426 scan flip-flops of the die were flushed end to
end.

The bad case (``tests/cases/scan_cut_link.json``) ties the scan input of the
400th flip-flop of partition chain 5 low in a copy of the netlist. Both stages
caught it on that chain alone::

    FAIL  chain 5   reaches the constant 0
    FAIL  egress_partition: 10720 scan flip-flops, 10321 on chains, 0 on two chains, 0 without scan
    TRACE FAIL: 14 chains, 1 failing [5]
    SCAN chain  5 length  804 compared  257 mismatches  128
    SCAN FAIL: 1 of 14 chains
    SCAN EXPECTED FAIL: tests/cases/scan_cut_link.json failed on chains 5 in the trace and the simulation

Four-State Reset Check
======================

``tests/xcheck.sh`` now also takes databases. It simulates the netlist in
Icarus with the kit's Verilog cell models, resets it in ``func`` and fails if a
control output is unknown in the 400 cycles after reset. Each stream must also
return exactly 16 credits after reset, which shows that the netlist was read
and left reset. The storage cells are given 50 ps from clock to Q in a copy of
the models, because with no delay a flip-flop behind a clock buffer can sample
data that flip-flops nearer the root have already changed. The placed
partition, which has no clock tree yet, also passed without that delay. Both
levels passed::

    XCHECK PASS: no unknown control output in 400 cycles, 16 credits on each of 1 streams
    XCHECK PASS: no unknown control output in 400 cycles, 16 credits on each of 4 streams

The bad case (``tests/cases/xcheck_reset_unknown.json``) ties every cell pin
on the partition's ``rst_core_n`` net to an unknown value. It failed as it
must::

    XCHECK ingress credit x at 4505000
    XCHECK stream 0 returned 0 credits after reset, expected 16
    XCHECK FAIL: 1700 samples with unknown control outputs or wrong credit counts

The same fault on ``rst_tx_n`` was tried first and passed. The transmit
registers load zeros from the idle core side on every edge, and the cell
models resolve a flip-flop with an unknown reset and a zero input to zero. The
check therefore cannot show an unknown transmit reset while no frame is sent.

Run Times
=========

The run times on the shared machine, with three build threads, are given
below. Most of each scan run is Verilator's build of the netlist.

===================================  ===========  ===============
Command                              Level        Time
===================================  ===========  ===============
``scripts/scan_shift.sh``            partition    118 s
``scripts/scan_shift.sh``            top          324 s
``scripts/scan_shift.sh``, bad case  partition    152 s
``make scan-sim``                    both, bad    9 min 55 s
``tests/xcheck.sh``                  partition    26 s
``tests/xcheck.sh``                  top          98 s
``tests/xcheck.sh``, bad case        partition    42 s
``make xcheck-netlist``              both, bad    2 min 47 s
===================================  ===========  ===============

Both checks must be repeated on ``6_final``, whose clock tree and hold buffers
stand in the shift paths.
