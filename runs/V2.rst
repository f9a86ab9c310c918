=================================================
V2: Transmit Reset Against Triggers
=================================================

The Interface, sections 2.3 and 8.3, gives how long a port misses its triggers
after a transmit reset. The figures come from one simulation of the RTL of
commit 150cfc8 (identical RTL at 1eb4bc7), with the testbench extended by the
run below. The run is a measurement, not a check: it reads ``port_blocked``,
``fire``, ``take`` and ``port_reset`` of partition 0's local port 0 inside the
design, and the bench's model is not told of most of the resets, so its own
checks fail and are not read. To repeat it, include the task below in
``egress_dispatcher_tb.sv``, add ``RUN_PROBE_RESET`` to the run list of
``egress_runs.svh`` with the name ``probe_reset``, and run
``tests/bench_run.sh BUILD probe_reset``.

Port 0 preempts and has one entry, tick 2,000 with slot 0, in a cluster cycle
of 3,000 ticks. Each case takes a cluster cycle of its own. ``rst_tx_n`` falls
2.1 ns after a ``clk_core`` edge. A1, A2 and so on are the ``clk_core``
edges after the assertion, and cycle n is the cycle that edge An begins. E is
the first edge at which ``rst_tx_n`` is sampled high. ``fire`` is high in the
cycle after the trigger edge, and a trigger is taken when ``port_blocked`` is
low in that cycle, so a trigger at edge An is missed exactly when
``port_blocked`` is high in cycle n + 1.

====  ============================================  ======  ========  ==============================
Case  State at the assertion                        Reset   Last      Triggers
                                                    cycles  cycle
                                                            blocked
====  ============================================  ======  ========  ==============================
A     nothing to lose; trigger at A1 to A4; E = A2  1       4         A1 to A3 missed, A4 (E+2)
                                                                      taken
H     as A; trigger at A81 to A84; E = A81          80      83        A81 and A82 missed, A83 (E+2)
                                                                      taken
B     RC frame of 1,514 octets just picked, 379     1       48        taken from A48
      words (24 blocks) unread
D     RC remainder of 357 words waiting, its first  1       46        m = 30 to 44 missed (A45 at
      fragment cut for the trigger; release m                         44), m = 45 to 50 taken
      cycles ahead of the trigger edge
W     TT frame of 1,514 octets just taken (379      1       92 to 94  taken from A94 at 48 blocks
      words) and an RC remainder of 362 to 364
      words; at 364 the remainder still holds its
      first block, 48 blocks in all
====  ============================================  ======  ========  ==============================

The last case is the most that the two contexts of a port can hold: 24 blocks
of a TT frame of 1,514 octets and 24 of an RC remainder whose first fragment
has the least length, 15 words. The drop frees one block every two cycles,
after the two cycles that ``port_reset`` takes to rise.

The bench's model accepts either outcome for a trigger up to 200 ns after the
release and expects a later trigger to be taken. A trigger more than 20
cycles after the release of a short reset but before the lost frames' blocks
are freed, which the design misses, would therefore fail the bench. No run of
the bench has such a trigger, so the end of the blocked time is checked by no
run.

The run's task:

.. code-block:: systemverilog

     // Measurement run: transmit reset against triggers, read inside the design
     real probe_assert_ns;
     bit  probe_active;
     int  probe_last_blocked;
     int  probe_last_reset;
     int  probe_fire_cycle;
     bit  probe_fire_take;

     function automatic int probe_cycle(real t);
       return int'((t - probe_assert_ns) / core_period);
     endfunction

     task automatic probe_monitor();
       forever begin
         @(negedge clk_core);
         if (probe_active) begin
           int k = probe_cycle($realtime);
           if (dut.partition0.u_egress_pipeline.port_blocked[0]) probe_last_blocked = k;
           if (dut.partition0.port_reset) probe_last_reset = k;
           if (dut.partition0.u_schedule_sequencer.fire[0]) begin
             probe_fire_cycle = k;
             probe_fire_take = dut.partition0.u_schedule_sequencer.take[0];
           end
         end
       end
     endtask

     task automatic probe_pulse(string name, int hold);
       int fe = model.trigger_edges[0].size();
       rst_tx_n = 0;
       probe_assert_ns = $realtime;
       probe_active = 1;
       probe_last_blocked = -99;
       probe_last_reset = -99;
       probe_fire_cycle = -99;
       probe_fire_take = 0;
       $display("PROBE %s: assert at %0.1f ns, E frame %0d active %0d, RC frame %0d active %0d suspended %0d started %0d",
                name, $realtime,
                dut.partition0.u_egress_pipeline.context_frame[0][0], dut.partition0.u_egress_pipeline.context_active[0][0],
                dut.partition0.u_egress_pipeline.context_frame[0][1], dut.partition0.u_egress_pipeline.context_active[0][1],
                dut.partition0.u_egress_pipeline.context_suspended[0][1], dut.partition0.u_egress_pipeline.context_started[0][1]);
       #(real'(hold) * core_period);
       rst_tx_n = 1;
       repeat (150) @(negedge clk_core);
       probe_active = 0;
       $display("PROBE %s: hold %0d (release sampled high at A%0d), port_reset last high in cycle %0d, port_blocked last high in cycle %0d, fire in cycle %0d take %0d, model trigger edge A+%0.2f cycles",
                name, hold, hold + 1, probe_last_reset, probe_last_blocked, probe_fire_cycle, probe_fire_take,
                model.trigger_edges[0].size() > fe ? (model.trigger_edges[0][$] - probe_assert_ns) / core_period : -99.0);
     endtask

     task automatic probe_tt(int length);
       urgent[0].push_back(make_frame(CLASS_TT, 0, length, 0, 0, 0));
     endtask

     task automatic probe_rc(int length);
       urgent[0].push_back(make_frame(CLASS_RC, 0, length, rc_vl_base, -1, 0));
     endtask

     task automatic run_probe_reset();
       int c;
       cluster = 3000;
       enable_ports(0, 0, 1, 0);
       add_entry(WORK, 0, 2000, 0);
       watchdog_ns = 2000000.0;
       fork probe_monitor(); join_none
       bring_up();
       c = model.cycle + 1;

       // A: nothing lost; assertion 2.1 ns after the edge k edges ahead of the trigger edge
       for (int k = 1; k <= 4; k++) begin
         wait_time(c, 1000); probe_tt(60);
         wait_time(c, 2000 - k); #2.1;
         probe_pulse($sformatf("A k=%0d", k), 1);
         c++;
       end
       // H: as A with a reset of 80 cycles
       for (int k = 1; k <= 4; k++) begin
         wait_time(c, 1000); probe_tt(60);
         wait_time(c, 2000 - 80 - k); #2.1;
         probe_pulse($sformatf("H k=%0d", k), 80);
         c++;
       end
       // B: RC frame of 1,514 octets just picked, no word read
       wait_time(c, 200); probe_rc(1514);
       do @(negedge clk_core); while (!dut.partition0.u_egress_pipeline.pick_valid[0]);
       @(posedge clk_core); #2.1;
       probe_pulse("B", 1);
       c++;
       // D: RC frame cut for the trigger, release m cycles ahead of the trigger edge
       foreach (probe_m[i]) begin
         wait_time(c, 100); probe_tt(60);
         wait_time(c, 1515); probe_rc(1514);
         wait_time(c, 2000 - probe_m[i] - 1); #2.1;
         probe_pulse($sformatf("D m=%0d", probe_m[i]), 1);
         c++;
       end
       // W: TT frame of 1,514 octets just taken, RC remainder of a 1,514-octet frame waiting
       for (int t = 1530; t <= 1542; t += 3) begin
         wait_time(c, 100); probe_tt(1514);
         wait_time(c, t); probe_rc(1514);
         do @(negedge clk_core); while (!dut.partition0.u_schedule_sequencer.take[0]);
         @(posedge clk_core); #2.1;
         probe_pulse($sformatf("W t=%0d", t), 1);
         c++;
       end
       $display("PROBE done");
       $finish;
     endtask
     int probe_m[] = '{30, 40, 44, 45, 46, 48, 50};
