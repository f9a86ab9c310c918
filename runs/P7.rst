==============================================
P7: Partition on the Outline Set From Its Area
==============================================

The partition was placed on an outline of 2260.32 by 1821.96 um, set so that
the area that run P6 measured (2.05 mm2 of cells and SRAMs) fills 51% of the
core, and with adders and compares mapped to Sklansky prefix trees in
synthesis. The stage report gave::

    clock      corner check    least_ns     wns_ns     tns_ns  failing
    clk_core   slow   setup       0.179      0.000      0.000        0
    clk_core   slow   hold       -0.697     -0.697    -19.098       68
    clk_tx     slow   setup       1.708      0.000      0.000        0
    scan_flop       10693     679075.5
    std_cells       52473
    Design area 2040012 um^2 51% utilization.
    Total          2315296        487765           21.07%             0 /  0 /  0

Setup is met at placement on both clocks, with the worst paths now running from
the frame buffers' read data into the pipeline's registers, where the SRAM's
clock-to-output sets the delay. The trial global route has no overflow. The
thirteen clk_core chains hold 802 flip-flops each and the clk_tx chain 267. The hold misses are
the SRAM data inputs, left to hold repair after the clock tree.

Synthesis gave 52,796 cells, of which 9,891 are buffers and two
are ties, so about 42,900 logic cells against a size limit of 51,000 (1.5 times
the specification's ceiling of 34,000). The placed count of 52,473 is about
3.1 times the estimate of 17,000, which is reported and not padded or cut.

The placer packed the cells at its target density of 0.60 and left the west
side of the logic band empty, which the picture shows. Whether to spread them
is to be judged at the first global route with a clock tree.
