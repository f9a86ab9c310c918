// ============================================================================
// config_decoder.sv: management records to partition and top writes
// ============================================================================

module config_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic [3:0]       manage_request,
  input  logic [3:0]       manage_valid,
  input  logic [3:0]       manage_first,
  input  logic [3:0]       manage_last,
  input  logic [3:0][31:0] manage_data,
  output logic [3:0]       manage_grant,

  output logic [3:0]       config_valid,
  output logic [15:0]      config_address,
  output logic [63:0]      config_data,
  input  logic [3:0]       config_done,

  input  logic             active_mode,
  input  logic             claim_valid,
  input  logic             claim_mode,

  output logic             length_write,
  output logic [19:0]      length_value,
  output logic [19:0]      status_period,
  output logic             status_period_write,
  output logic             correction_valid,
  output logic [15:0]      correction,
  output logic             mode_request_valid,
  output logic             mode_request,

  output logic             refused_valid,
  output logic [9:0]       refused_detail
);

  localparam int          Records              = 5;
  localparam logic [19:0] ClusterLengthMinimum = 20'd1401;

  localparam logic [9:0]  RefusedActiveHalf    = 10'd1;
  localparam logic [9:0]  RefusedPendingHalf   = 10'd2;
  localparam logic [9:0]  RefusedUnknown       = 10'd3;
  localparam logic [9:0]  RefusedModePending   = 10'd4;
  localparam logic [9:0]  RefusedShortCluster  = 10'd5;

  typedef enum logic [1:0] {
    Arbitrate,
    Collect,
    Execute
  } state_t;

  state_t      state;
  logic [1:0]  source;
  logic [3:0]  stale;
  logic [3:0]  busy;

  logic [2:0]  fill_record;
  logic [1:0]  fill_word;
  logic [2:0]  record_count;
  logic [2:0]  execute_record;

  logic [31:0] record_word [Records][3];
  logic        record_clock [Records][3];

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  logic [3:0] eligible;
  logic       pick_valid;
  logic [1:0] pick;

  assign eligible = manage_request & ~stale;

  always_comb begin
    pick_valid = 1'b0;
    pick       = source;
    for (int i = 4; i >= 1; i--) begin
      if (eligible[2'(source + 2'(i))]) begin
        pick_valid = 1'b1;
        pick       = 2'(source + 2'(i));
      end
    end
  end

  // A partition may still show the request of the frame just granted for a
  // few cycles, so its request is ignored until it has been seen low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (state == Arbitrate && pick_valid && pick == 2'(k)) begin
          stale[k] <= 1'b1;
        end else if (!manage_request[k]) begin
          stale[k] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Frame collection
  // ==========================================================================

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [31:0] word_data;
  logic [2:0]  write_record;
  logic [1:0]  write_word;

  assign word_valid   = manage_valid[source] && state == Collect;
  assign word_first   = manage_first[source];
  assign word_last    = manage_last[source];
  assign word_data    = manage_data[source];
  assign write_record = word_first ? 3'd0 : fill_record;
  assign write_word   = word_first ? 2'd0 : fill_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_record <= 3'd0;
      fill_word   <= 2'd0;
    end else if (state == Arbitrate) begin
      fill_record <= 3'd0;
      fill_word   <= 2'd0;
    end else if (word_valid && write_record < 3'(Records) && write_word == 2'd2) begin
      fill_record <= write_record + 3'd1;
      fill_word   <= 2'd0;
    end else if (word_valid && write_record < 3'(Records)) begin
      fill_record <= write_record;
      fill_word   <= write_word + 2'd1;
    end
  end

  // Words beyond five records, and a record cut short by the last word,
  // are not executed.
  for (genvar r = 0; r < Records; r++) begin : g_record
    for (genvar w = 0; w < 3; w++) begin : g_word
      logic [31:0] stored;

      clock_gate u_clock_gate (
        .clock       (clk),
        .enable      (word_valid && write_record == 3'(r) && write_word == 2'(w)),
        .scan_enable (scan_enable),
        .gated_clock (record_clock[r][w])
      );

      always_ff @(posedge record_clock[r][w] or negedge rst_n) begin
        if (!rst_n) begin
          stored <= 32'd0;
        end else begin
          stored <= word_data;
        end
      end

      assign record_word[r][w] = stored;
    end
  end

  // ==========================================================================
  // Record decode
  // ==========================================================================

  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [7:0]  reserved;
  logic [15:0] address;
  logic [63:0] data;
  logic [1:0]  partition;

  assign opcode    = record_word[execute_record][0][31:28];
  assign target    = record_word[execute_record][0][27:24];
  assign reserved  = record_word[execute_record][0][23:16];
  assign address   = record_word[execute_record][0][15:0];
  assign data      = {record_word[execute_record][1], record_word[execute_record][2]};
  assign partition = target[1:0];

  logic       known;
  logic       to_partition;
  logic       schedule_write;
  logic       cluster_write;
  logic       correction_write;
  logic       mode_write;
  logic       period_write;
  logic       ready;
  logic [9:0] refusal;

  always_comb begin
    known            = 1'b0;
    schedule_write   = 1'b0;
    cluster_write    = 1'b0;
    correction_write = 1'b0;
    mode_write       = 1'b0;
    period_write     = 1'b0;
    to_partition     = target < 4'd4;

    if (opcode == 4'd1 && reserved == 8'd0 && to_partition) begin
      schedule_write = address[15:9] == 7'd0 && address[7:6] != 2'd3;
      known          = schedule_write
                    || address[15:8] == 8'h04
                    || (address[15:2] == 14'h0200 && address[1:0] != 2'd3);
    end else if (opcode == 4'd1 && reserved == 8'd0 && target == 4'd4) begin
      cluster_write    = address == 16'h0000;
      correction_write = address == 16'h0001;
      mode_write       = address == 16'h0002;
      period_write     = address == 16'h0003;
      known            = cluster_write || correction_write || mode_write || period_write;
    end
  end

  always_comb begin
    if (!known) begin
      refusal = RefusedUnknown;
    end else if (schedule_write && address[8] == active_mode) begin
      refusal = RefusedActiveHalf;
    end else if (schedule_write && claim_valid && address[8] == claim_mode) begin
      refusal = RefusedPendingHalf;
    end else if (mode_write && claim_valid) begin
      refusal = RefusedModePending;
    end else if (cluster_write && data[19:0] < ClusterLengthMinimum) begin
      refusal = RefusedShortCluster;
    end else begin
      refusal = 10'd0;
    end
  end

  // A partition write waits for that partition's previous write to land,
  // and a mode request waits for every write, so that no sequencer fetches
  // an entry of the new mode before it is written.
  always_comb begin
    if (refusal != 10'd0) begin
      ready = 1'b1;
    end else if (to_partition) begin
      ready = !busy[partition];
    end else if (mode_write) begin
      ready = busy == 4'd0;
    end else begin
      ready = 1'b1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic frame_end;
  logic record_done;

  assign frame_end   = word_valid && word_last;
  assign record_done = state == Execute && execute_record != record_count && ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= Arbitrate;
      source         <= 2'd3;
      record_count   <= 3'd0;
      execute_record <= 3'd0;
      manage_grant   <= 4'd0;
    end else begin
      manage_grant <= 4'd0;

      case (state)
        Arbitrate: begin
          if (pick_valid) begin
            state        <= Collect;
            source       <= pick;
            manage_grant <= 4'd1 << pick;
          end
        end

        Collect: begin
          if (frame_end) begin
            state          <= Execute;
            execute_record <= 3'd0;
            if (write_word == 2'd2 && write_record < 3'(Records)) begin
              record_count <= write_record + 3'd1;
            end else begin
              record_count <= write_record;
            end
          end
        end

        default: begin
          if (execute_record == record_count) begin
            state <= Arbitrate;
          end else if (ready) begin
            execute_record <= execute_record + 3'd1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Partition writes
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid   <= 4'd0;
      config_address <= 16'd0;
      config_data    <= 64'd0;
      busy           <= 4'd0;
    end else begin
      config_valid <= 4'd0;

      for (int k = 0; k < 4; k++) begin
        if (config_done[k]) begin
          busy[k] <= 1'b0;
        end
      end

      if (record_done && refusal == 10'd0 && to_partition) begin
        config_valid[partition] <= 1'b1;
        config_address          <= address;
        config_data             <= data;
        busy[partition]         <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Top registers
  // ==========================================================================

  logic top_write;

  assign top_write = record_done && refusal == 10'd0 && !to_partition;

  // The request goes to the mode switch in the same cycle, so that a second
  // request in the next record already finds the first one pending. A
  // request for the active mode with none accepted is dropped without an
  // event.
  assign mode_request_valid = top_write && mode_write && data[0] != active_mode;
  assign mode_request       = data[0];

  // The time base takes the length in the cycle of issue, because a write
  // issued as its count wraps must reach the next cycle by global time.
  assign length_write = top_write && cluster_write;
  assign length_value = data[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_period       <= 20'd0;
      status_period_write <= 1'b0;
      correction_valid    <= 1'b0;
      correction          <= 16'd0;
    end else begin
      status_period_write <= top_write && period_write;
      correction_valid    <= top_write && correction_write;

      if (top_write && period_write) begin
        status_period <= data[19:0];
      end

      if (top_write && correction_write) begin
        correction <= data[15:0];
      end
    end
  end

  // ==========================================================================
  // WRITE_REFUSED event
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_valid  <= 1'b0;
      refused_detail <= 10'd0;
    end else begin
      refused_valid  <= record_done && refusal != 10'd0;
      refused_detail <= refusal;
    end
  end

endmodule
