// ============================================================================
// monitor_builder.sv: status and diagnostic frames on the monitor stream
// ============================================================================

module monitor_builder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic [19:0]      now_tick,
  input  logic [7:0]       now_cycle,
  input  logic [1:0]       step,

  input  logic [19:0]      status_period,
  input  logic             status_period_write,
  output logic [3:0]       status_address,
  input  logic [3:0][15:0] status_data,

  input  logic [3:0]       status_event_valid,
  input  logic [3:0][15:0] status_event,
  input  logic             refused_valid,
  input  logic [9:0]       refused_detail,
  input  logic             switched_valid,
  input  logic [9:0]       switched_detail,

  output logic             monitor_valid,
  output logic             monitor_first,
  output logic             monitor_last,
  output logic [31:0]      monitor_data,
  input  logic             monitor_credit
);

  localparam logic [3:0]  CounterReads   = 4'd12;
  localparam logic [2:0]  HoldLast       = 3'd7;
  localparam logic [4:0]  StatusLastWord = 5'd29;
  localparam logic [4:0]  EventLastWord  = 5'd15;
  localparam logic [4:0]  PayloadFirst   = 5'd5;

  localparam logic [3:0]  CodeWriteRefused = 4'd3;
  localparam logic [3:0]  CodeModeSwitched = 4'd5;
  localparam logic [7:0]  SourcePartition  = 8'hF0;
  localparam logic [7:0]  SourceTop        = 8'hFF;

  // ==========================================================================
  // CRC-32
  // ==========================================================================

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int octet = 0; octet < 4; octet++) begin
      for (int b = 0; b < 8; b++) begin
        feedback = value[0] ^ word[24 - 8 * octet + b];
        value    = {1'b0, value[31:1]} ^ (feedback ? 32'hEDB8_8320 : 32'h0);
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Status period
  // ==========================================================================

  logic [1:0]  step_held;
  logic [20:0] elapsed_sum;
  logic [19:0] elapsed;
  logic        period_due;
  logic        period_start;

  // The step is taken a cycle late to keep the time base's wrap compare off
  // this path, so every status frame starts one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_held <= 2'd0;
    end else begin
      step_held <= step;
    end
  end

  assign elapsed_sum = {1'b0, elapsed} + {19'd0, step_held};
  assign period_due  = status_period != 20'd0 && elapsed_sum >= {1'b0, status_period};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 20'd0;
    end else if (status_period_write || status_period == 20'd0) begin
      elapsed <= 20'd0;
    end else if (period_due) begin
      elapsed <= 20'(elapsed_sum - {1'b0, status_period});
    end else begin
      elapsed <= elapsed_sum[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_start <= 1'b0;
    end else begin
      period_start <= period_due && !status_period_write;
    end
  end

  // ==========================================================================
  // Counter read-out
  // ==========================================================================

  logic        reading;
  logic        status_ready;
  logic        status_in_use;
  logic [2:0]  hold;
  logic [27:0] status_time;
  logic        capture;
  logic        sending;
  logic        sending_status;

  // Each address is held for eight cycles and read in the last, which covers
  // the path out through the stage, the partition's pins and back.
  assign capture       = reading && hold == HoldLast;
  assign status_in_use = reading || status_ready || (sending && sending_status);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading        <= 1'b0;
      hold           <= 3'd0;
      status_address <= 4'd0;
      status_time    <= 28'd0;
    end else if (period_start && !status_in_use) begin
      reading        <= 1'b1;
      hold           <= 3'd0;
      status_address <= 4'd0;
      status_time    <= {now_cycle, now_tick};
    end else if (reading) begin
      hold <= hold + 3'd1;
      if (capture && status_address == CounterReads - 4'd1) begin
        reading <= 1'b0;
      end else if (capture) begin
        status_address <= status_address + 4'd1;
      end
    end
  end

  // Snapshot of the 48 counters, one gated group per read address
  logic [3:0][15:0] snapshot       [CounterReads];
  logic             snapshot_clock [CounterReads];

  for (genvar s = 0; s < CounterReads; s++) begin : g_snapshot
    logic [3:0][15:0] stored;

    clock_gate u_clock_gate (
      .clock       (clk),
      .enable      (capture && status_address == 4'(s)),
      .scan_enable (scan_enable),
      .gated_clock (snapshot_clock[s])
    );

    always_ff @(posedge snapshot_clock[s] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= status_data;
      end
    end

    assign snapshot[s] = stored;
  end

  // Payload words of global port 3k+p: {tt_sent, rc_sent}, {dropped, tt_missed}
  logic [31:0] payload [24];

  for (genvar w = 0; w < 24; w++) begin : g_payload
    localparam int Port      = w / 2;
    localparam int Partition = Port / 3;
    localparam int Address   = 4 * (Port % 3) + 2 * (w % 2);

    assign payload[w] = {snapshot[Address][Partition], snapshot[Address+1][Partition]};
  end

  // ==========================================================================
  // Event queue
  // ==========================================================================

  logic [5:0]       push_valid;
  logic [5:0][21:0] push_event;
  logic             pop;
  logic             event_waiting;
  logic [21:0]      head_event;
  logic [27:0]      head_time;

  // Partition events carry their port within the partition. Port 3 names
  // the partition itself and gets a source of its own, because 3k + 3 would
  // be a port of the next partition.
  for (genvar k = 0; k < 4; k++) begin : g_partition_event
    logic [15:0] partition_event;
    logic [7:0]  source;

    assign partition_event = status_event[k];
    assign source          = partition_event[11:10] == 2'd3
                           ? SourcePartition + 8'(k)
                           : 8'(3 * k) + {6'd0, partition_event[11:10]};
    assign push_valid[k]   = status_event_valid[k];
    assign push_event[k]   = {partition_event[15:12], source, partition_event[9:0]};
  end

  assign push_valid[4] = refused_valid;
  assign push_event[4] = {CodeWriteRefused, SourceTop, refused_detail};
  assign push_valid[5] = switched_valid;
  assign push_event[5] = {CodeModeSwitched, SourceTop, switched_detail};

  event_queue #(
    .Sources (6)
  ) u_event_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push_valid  (push_valid),
    .push_event  (push_event),
    .push_time   ({now_cycle, now_tick}),
    .pop         (pop),
    .head_valid  (event_waiting),
    .head_event  (head_event),
    .head_time   (head_time)
  );

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  logic [4:0]  word_index;
  logic [4:0]  last_word;
  logic [7:0]  sequence_number;
  logic        prefer_event;
  logic        start_status;
  logic        start_event;
  logic        advance;
  logic        load;
  logic        send;
  logic        staged_valid;

  // A word is staged one cycle before it is sent, so that the word select
  // and the CRC update each get a cycle of their own.
  assign last_word    = sending_status ? StatusLastWord : EventLastWord;
  assign start_status = !sending && status_ready && (!event_waiting || !prefer_event);
  assign start_event  = !sending && event_waiting && (!status_ready || prefer_event);
  assign advance      = !staged_valid || send;
  assign load         = sending && advance;
  assign pop          = load && !sending_status && word_index == PayloadFirst;

  // Status and diagnostic frames alternate while both are waiting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending         <= 1'b0;
      sending_status  <= 1'b0;
      status_ready    <= 1'b0;
      prefer_event    <= 1'b0;
      word_index      <= 5'd0;
      sequence_number <= 8'd0;
    end else begin
      if (capture && status_address == CounterReads - 4'd1) begin
        status_ready <= 1'b1;
      end

      if (start_status || start_event) begin
        sending        <= 1'b1;
        sending_status <= start_status;
        prefer_event   <= start_status;
        word_index     <= 5'd0;
      end

      if (start_status) begin
        status_ready <= 1'b0;
      end

      if (load && word_index == last_word) begin
        sending         <= 1'b0;
        sequence_number <= sequence_number + 8'd1;
      end else if (load) begin
        word_index <= word_index + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Word select
  // ==========================================================================

  logic [27:0] frame_time;
  logic [31:0] word;

  assign frame_time = sending_status ? status_time : head_time;

  always_comb begin
    if (word_index == 5'd0) begin
      word = 32'h0200_0000;
    end else if (word_index == 5'd1) begin
      word = 32'h0001_0200;
    end else if (word_index == 5'd2) begin
      word = 32'h0000_0000;
    end else if (word_index == 5'd3) begin
      word = {16'h88B5, sending_status ? 8'd1 : 8'd2, sequence_number};
    end else if (word_index == 5'd4) begin
      word = {4'd0, frame_time};
    end else if (sending_status && word_index != last_word) begin
      word = payload[word_index - PayloadFirst];
    end else if (!sending_status && word_index == PayloadFirst) begin
      word = {4'd0, head_event[21:18], head_event[17:10], 6'd0, head_event[9:0]};
    end else begin
      word = 32'd0;
    end
  end

  logic [31:0] staged_word;
  logic        staged_first;
  logic        staged_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_first <= 1'b0;
      staged_last  <= 1'b0;
      staged_word  <= 32'd0;
    end else if (advance) begin
      staged_valid <= load;
      staged_first <= load && word_index == 5'd0;
      staged_last  <= load && word_index == last_word;
      staged_word  <= word;
    end
  end

  // ==========================================================================
  // Stream output
  // ==========================================================================

  logic [15:0] credit;
  logic [31:0] crc;
  logic [31:0] fcs_word;

  assign send     = staged_valid && credit != 16'd0;
  assign fcs_word = ~{crc[7:0], crc[15:8], crc[23:16], crc[31:24]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit        <= 16'd0;
      crc           <= 32'hFFFF_FFFF;
      monitor_valid <= 1'b0;
      monitor_first <= 1'b0;
      monitor_last  <= 1'b0;
      monitor_data  <= 32'd0;
    end else begin
      credit        <= credit + {15'd0, monitor_credit} - {15'd0, send};
      monitor_valid <= send;
      monitor_first <= send && staged_first;
      monitor_last  <= send && staged_last;

      if (send && staged_last) begin
        monitor_data <= fcs_word;
      end else if (send) begin
        monitor_data <= staged_word;
      end

      if (send && staged_first) begin
        crc <= crc_update(32'hFFFF_FFFF, staged_word);
      end else if (send) begin
        crc <= crc_update(crc, staged_word);
      end
    end
  end

endmodule
