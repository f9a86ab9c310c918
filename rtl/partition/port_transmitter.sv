// ============================================================================
// port_transmitter.sv: octet sequencer of one transmit interface
// ============================================================================

module port_transmitter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        strobe_reset_n,
  input  logic        core_in_reset,
  input  logic        start_strobe,

  // Port FIFO head
  input  logic        fifo_valid,
  input  logic [42:0] fifo_word,
  output logic        fifo_read,

  // Octet towards the pin register
  output logic [7:0]  tx_data,
  output logic        tx_enable,
  output logic        tx_error
);

  localparam logic [1:0] KIND_EXPRESS      = 2'd0;
  localparam logic [1:0] KIND_PREEMPT      = 2'd1;
  localparam logic [1:0] KIND_CONTINUATION = 2'd2;
  localparam logic [4:0] GAP_OCTETS        = 5'd12;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    ABORT,
    HOLD
  } state_t;

  function automatic logic [7:0] smd_start(input logic [1:0] index);
    case (index)
      2'd0:    return 8'hE6;
      2'd1:    return 8'h4C;
      2'd2:    return 8'h7F;
      default: return 8'hB3;
    endcase
  endfunction

  function automatic logic [7:0] smd_continuation(input logic [1:0] index);
    case (index)
      2'd0:    return 8'h61;
      2'd1:    return 8'h52;
      2'd2:    return 8'h9E;
      default: return 8'h2A;
    endcase
  endfunction

  // ==========================================================================
  // FIFO word fields
  // ==========================================================================

  logic        head_first;
  logic [1:0]  head_kind;
  logic        head_wait;
  logic [1:0]  head_smd;
  logic [1:0]  head_count;

  assign head_first = fifo_word[34];
  assign head_kind  = fifo_word[37:36];
  assign head_wait  = fifo_word[38];
  assign head_smd   = fifo_word[40:39];
  assign head_count = fifo_word[42:41];

  // ==========================================================================
  // Start strobe edge
  // ==========================================================================

  logic strobe_previous;
  logic strobe_edge;
  logic strobe_pending;
  logic start_tt;

  assign strobe_edge = start_strobe && !strobe_previous;

  // The strobe flops share the FIFO read-side reset, so that a core reset
  // clears them together with the strobe synchronizer
  always_ff @(posedge clock or negedge strobe_reset_n) begin
    if (!strobe_reset_n) begin
      strobe_previous <= 1'b0;
      strobe_pending  <= 1'b0;
    end else begin
      strobe_previous <= start_strobe;
      if (core_in_reset) begin
        strobe_pending <= 1'b0;
      end else if (start_tt) begin
        strobe_pending <= 1'b0;
      end else if (strobe_edge) begin
        strobe_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Octet sequence
  // ==========================================================================

  state_t      state;
  logic [2:0]  octet;
  logic [4:0]  gap;
  logic [1:0]  kind;
  logic [1:0]  smd;
  logic [1:0]  count;
  logic        word_last;
  logic [33:0] word;
  logic        start_rc;
  logic        word_done;

  // A TT start commits on the strobe alone, because the TT frame's first word
  // may become visible a cycle after it and the preamble covers that.
  assign start_rc  = state == IDLE && gap == 5'd0 && !core_in_reset && fifo_valid && head_first && !head_wait;
  assign start_tt  = state == IDLE && gap == 5'd0 && !core_in_reset && (strobe_pending || strobe_edge) && !start_rc;
  assign word_done = octet[1:0] == word[33:32];

  always_comb begin
    fifo_read = 1'b0;
    if (state == IDLE && fifo_valid && !head_first && !core_in_reset) begin
      fifo_read = 1'b1;
    end
    if (state == PREAMBLE && octet == 3'd7 && fifo_valid) begin
      fifo_read = 1'b1;
    end
    if (state == DATA && word_done && !word_last && fifo_valid) begin
      fifo_read = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state     <= IDLE;
      octet     <= '0;
      gap       <= '0;
      kind      <= '0;
      smd       <= '0;
      count     <= '0;
      word_last <= 1'b0;
      word      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (gap != 5'd0) begin
            gap <= gap - 5'd1;
          end
          octet <= '0;
          if (start_rc) begin
            state <= PREAMBLE;
            kind  <= head_kind;
            smd   <= head_smd;
            count <= head_count;
          end else if (start_tt) begin
            state <= PREAMBLE;
            kind  <= KIND_EXPRESS;
            smd   <= '0;
            count <= '0;
          end
        end

        PREAMBLE: begin
          octet <= octet + 3'd1;
          if (core_in_reset) begin
            state <= ABORT;
          end else if (octet == 3'd7) begin
            octet     <= '0;
            word_last <= fifo_word[35];
            word      <= fifo_word[33:0];
            if (fifo_valid) begin
              state <= DATA;
            end else begin
              state <= ABORT;
            end
          end
        end

        DATA: begin
          octet <= octet + 3'd1;
          if (core_in_reset) begin
            state <= ABORT;
          end else if (word_done) begin
            octet <= '0;
            if (word_last) begin
              state <= IDLE;
              gap   <= GAP_OCTETS - 5'd1;
            end else if (fifo_valid) begin
              word_last <= fifo_word[35];
              word      <= fifo_word[33:0];
            end else begin
              state <= ABORT;
            end
          end
        end

        ABORT: begin
          state <= HOLD;
        end

        default: begin
          gap <= GAP_OCTETS - 5'd1;
          if (!core_in_reset) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Octet out
  // ==========================================================================

  always_comb begin
    tx_data   = 8'h00;
    tx_enable = 1'b0;
    tx_error  = 1'b0;
    case (state)
      PREAMBLE: begin
        tx_enable = 1'b1;
        tx_data   = 8'h55;
        if (kind == KIND_CONTINUATION) begin
          if (octet == 3'd6) begin
            tx_data = smd_continuation(smd);
          end else if (octet == 3'd7) begin
            tx_data = smd_start(count);
          end
        end else if (octet == 3'd7) begin
          tx_data = (kind == KIND_PREEMPT) ? smd_start(smd) : 8'hD5;
        end
      end

      DATA: begin
        tx_enable = 1'b1;
        case (octet[1:0])
          2'd0:    tx_data = word[31:24];
          2'd1:    tx_data = word[23:16];
          2'd2:    tx_data = word[15:8];
          default: tx_data = word[7:0];
        endcase
      end

      ABORT: begin
        tx_enable = 1'b1;
        tx_error  = 1'b1;
      end

      default: begin
      end
    endcase
  end

endmodule
