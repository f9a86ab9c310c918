// ============================================================================
// port_monitor.sv: per-port counters and diagnostic event queue
// ============================================================================

module port_monitor (
  input  logic        clock,
  input  logic        reset_n,

  // Counter events
  input  logic [2:0]  tt_sent,
  input  logic [2:0]  rc_sent,
  input  logic [2:0]  dropped,
  input  logic [1:0]  reset_dropped [3],
  input  logic [2:0]  tt_missed,
  input  logic [9:0]  missed_detail [3],

  // Events from the buffer manager
  input  logic        frame_event_valid,
  input  logic [3:0]  frame_event_code,
  input  logic [1:0]  frame_event_port,
  input  logic [9:0]  frame_event_detail,

  // Read-out
  input  logic [3:0]  status_address,
  output logic [15:0] status_data,
  output logic        status_event_valid,
  output logic [15:0] status_event
);

  localparam logic [3:0] CODE_TT_MISSING = 4'd1;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] counter [3][4];

  for (genvar p = 0; p < 3; p++) begin : g_port
    logic [15:0] drops;

    assign drops = {15'd0, dropped[p]} + {14'd0, reset_dropped[p]};

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        counter[p][0] <= '0;
        counter[p][1] <= '0;
        counter[p][2] <= '0;
        counter[p][3] <= '0;
      end else begin
        counter[p][0] <= counter[p][0] + {15'd0, tt_sent[p]};
        counter[p][1] <= counter[p][1] + {15'd0, rc_sent[p]};
        counter[p][2] <= counter[p][2] + drops;
        counter[p][3] <= counter[p][3] + {15'd0, tt_missed[p]};
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status_data <= '0;
    end else if (status_address[3:2] == 2'd3) begin
      status_data <= '0;
    end else begin
      status_data <= counter[status_address[3:2]][status_address[1:0]];
    end
  end

  // ==========================================================================
  // Event queue
  // ==========================================================================

  // Events of one cycle enter in port order with the buffer manager's last,
  // behind the entries left after this cycle's output. Those beyond the
  // fourth entry are lost.
  logic [3:0][15:0] queue;
  logic [2:0]  count;
  logic [15:0] incoming [4];
  logic [3:0]  arriving;

  for (genvar p = 0; p < 3; p++) begin : g_missing
    assign arriving[p] = tt_missed[p];
    assign incoming[p] = {CODE_TT_MISSING, 2'(p), missed_detail[p]};
  end
  assign arriving[3] = frame_event_valid;
  assign incoming[3] = {frame_event_code, frame_event_port, frame_event_detail};

  logic [3:0][15:0] queue_next;
  logic [2:0]  count_next;

  always_comb begin
    queue_next = {16'd0, queue[3], queue[2], queue[1]};
    count_next = (count != 3'd0) ? count - 3'd1 : 3'd0;
    for (int s = 0; s < 4; s++) begin
      if (arriving[s] && count_next != 3'd4) begin
        queue_next[count_next[1:0]] = incoming[s];
        count_next                  = count_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count              <= '0;
      queue              <= '0;
      status_event_valid <= 1'b0;
      status_event       <= '0;
    end else begin
      count              <= count_next;
      queue              <= queue_next;
      status_event_valid <= count != 3'd0;
      status_event       <= queue[0];
    end
  end

endmodule
