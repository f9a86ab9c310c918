===========================
P9: Partition Routed to GDS
===========================

The placed partition of run P8 was taken through the clock tree, global and
detailed routing, extraction and stream-out (``make route-partition``). Each
stage's figures are at its own estimate: placement wires after the tree, the
global route after it, and the kit's flow extraction rules after routing.

============  =========  ========  =========  ==========  =========  ===========
Stage         Setup WNS  TNS       Worst      Overflow    Standard   Run time
              (ns)       (ns)      hold (ns)  or DRC      cells
============  =========  ========  =========  ==========  =========  ===========
Clock tree    +0.002     0         +0.044     -           57,662     4.5 min
Global route  -0.010     -0.018    -0.010     0           58,362     10.0 min
Final         -0.274     -2.680    -0.051     0 DRC       58,405     5.8 min
============  =========  ========  =========  ==========  =========  ===========

Detailed routing took 2 h 0 min with three router passes: the first left no
violation and 29 nets over the antenna rule, and two rounds of diode repair
brought them to 2 and then to none. Global route read setup at -1.014 ns
before its repair, which added 44 buffers and 427 hold buffers.

The clock trees at the slow corner are given below, as the registers'
arrivals midway between early and late, SRAMs aside.

=========  =====  =========  ==========  =========  ===========
Clock      Sinks  Min (ns)   Mean (ns)   Max (ns)   Spread (ns)
=========  =====  =========  ==========  =========  ===========
clk_core   10453  1.860      2.021       2.125      0.264
clk_tx     267    0.673      0.807       0.847      0.174
=========  =====  =========  ==========  =========  ===========

Trunk buffers 100 um apart gave clk_core 16 levels and a mean of 2.60 ns,
over the partition's budget of 2.5 ns, so they stand 200 um apart.

The worst setup paths after extraction run from frame buffer 1's read data in
the north strip to ``u_egress_pipeline.s2_read_data`` in the south of the
logic band, 18 endpoints in all. The ``s3_port`` to ``crc_state`` path of run
P8 was repaired at the clock tree. One hold endpoint misses by 51 ps. The
extracted report also counts 13 slew, 17 capacitance and 5 fanout limits
exceeded, the fanouts on nets that carry antenna diodes. None of these was
repaired after routing.

The kit's magic-derived extraction rules gave three to four times the
capacitance of its flow rules (1.08 pF against 0.30 pF on one 1.4 mm Metal5
net) and setup misses of 13 ns, so the flow rules are used at every corner.

Sign-off Run
============

The sign-off command then ran in full on this layout (commit 885744c). Its
results are given below.

============  ======  =======================================================
Check         Result  Figures and cause
============  ======  =======================================================
design, size  pass    logic cells within 1.5 times the limit's count
placement     pass    utilization 55.1%, cell area 1.228 mm2, SRAMs 0.992 mm2
equiv         pass    only with ``scan_enable`` and ``scan_mode`` at 0
antenna       pass
grid          pass
routing       pass    no router violation, open or short
lvs           pass    12 of 12
parasitics    pass
corners       pass
macros        pass
power         pass    54.4 mW on the workload, 27.7 mW of it in the clocks
ir            pass    0.08% (0.91 mV), fed from the partition's TopMetal1 pins
bench         pass    16 of 16
coverage      pass
structure     fail    ``status_event[15]`` constant, since the partition never
                      raises an event code above 7 (now allowed, with reason)
crossings     fail    no crossing listed (the synchronizers, resets and FIFO
                      words are now listed)
slack         fail    setup -0.434 ns into the RC interval SRAM's ``A_REN``
                      (19 endpoints), hold -0.028 ns into frame buffer 0
electrical    fail    24 slew and 17 capacitance pins over, all at the RC
                      interval SRAM
drc           pass    density not checked, SRAMs as the kit's black boxes
gatesim       fail    seeds 2 and 3 of every run fail at 5 ns with a
                      monitoring word in core reset: the cell models keep a
                      random start until the first clock edge
rtl           fail    732 registers, 20 SRAM inputs and ``status_event[15]``
                      differ from the RTL, not yet diagnosed
mutants       open    as listed in ``signoff/pending``
record        error   no ``runs/signoff.csv`` yet
============  ======  =======================================================

The clock figures at sign-off were 2.00 ns of latency, 0.25 ns of skew, 0.14 ns
of port skew and 89 ps of clock slew. The RC interval SRAM stands in the pocket
above the schedule, and its pins' nets run long around the macro, which no
stage repaired after routing: the next flow step is a repair stage on the
extracted routed database. The run ended SIGNOFF FAIL with 20 checks passed.
