// ============================================================================
// event_queue.sv: eight-entry diagnostic event queue, several pushes per cycle
// ============================================================================

module event_queue #(
  parameter int Sources = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,

  input  logic [Sources-1:0]        push_valid,
  input  logic [Sources-1:0][21:0]  push_event,
  input  logic [27:0]               push_time,

  input  logic                      pop,
  output logic                      head_valid,
  output logic [21:0]               head_event,
  output logic [27:0]               head_time
);

  localparam int Entries = 8;

  logic [3:0]  count;
  logic [2:0]  head;
  logic [2:0]  tail;

  logic [21:0] entry_event [Entries];
  logic [27:0] entry_time  [Entries];
  logic        entry_clock [Entries];

  assign head_valid = count != 4'd0;
  assign head_event = entry_event[head];
  assign head_time  = entry_time[head];

  // ==========================================================================
  // Slot assignment
  // ==========================================================================

  // Simultaneous events take consecutive slots in source order. The slot
  // freed by a pop in the same cycle counts as free.
  logic [3:0] space_used;
  logic [3:0] offset [Sources+1];
  logic [Sources-1:0] accept;
  logic [2:0] slot [Sources];
  logic [3:0] accepted;

  assign space_used = count - {3'd0, pop};

  always_comb begin
    offset[0] = 4'd0;
    accepted  = 4'd0;
    for (int i = 0; i < Sources; i++) begin
      offset[i+1] = offset[i] + {3'd0, push_valid[i]};
      accept[i]   = push_valid[i] && (space_used + offset[i]) < 4'(Entries);
      slot[i]     = tail + offset[i][2:0];
      accepted    = accepted + {3'd0, accept[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      head  <= 3'd0;
      tail  <= 3'd0;
    end else begin
      count <= space_used + accepted;
      head  <= head + {2'd0, pop};
      tail  <= tail + accepted[2:0];
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar e = 0; e < Entries; e++) begin : g_entry
    logic        write;
    logic [21:0] write_event;
    logic [21:0] stored_event;
    logic [27:0] stored_time;

    always_comb begin
      write       = 1'b0;
      write_event = 22'd0;
      for (int i = 0; i < Sources; i++) begin
        if (accept[i] && slot[i] == 3'(e)) begin
          write       = 1'b1;
          write_event = write_event | push_event[i];
        end
      end
    end

    clock_gate u_clock_gate (
      .clock       (clk),
      .enable      (write),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e] or negedge rst_n) begin
      if (!rst_n) begin
        stored_event <= 22'd0;
        stored_time  <= 28'd0;
      end else begin
        stored_event <= write_event;
        stored_time  <= push_time;
      end
    end

    assign entry_event[e] = stored_event;
    assign entry_time[e]  = stored_time;
  end

endmodule
