============================
P2: ABC Delay Target of 8 ns
============================

With the RTL of P1, synthesis was run with ABC's delay target tightened from
10 ns to 8 ns, to see whether mapping for delay would take the worst paths off
the sync-frame correction adder. The placed slow-corner figures were::

    clk_core   slow   setup      -1.166     -1.166    -16.317       24
    std_cells       63921

The worst paths still ran from ``u_egress_pipeline.c1_residence`` to
``u_egress_pipeline.correction``, a 64-bit add in one cycle, so the target
gained nothing and was put back to 10 ns. The fix belongs in the RTL: the add
was split into four pipeline stages before P6.
