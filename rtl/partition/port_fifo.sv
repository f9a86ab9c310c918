// ============================================================================
// port_fifo.sv: asynchronous word FIFO from core to transmit clock
// ============================================================================

module port_fifo #(
  parameter int WIDTH = 43
) (
  input  logic             scan_enable,

  // Core side
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_word,
  output logic [4:0]       read_pointer_core,

  // Transmit side
  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_word
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // ==========================================================================
  // Storage, one gated clock per word
  // ==========================================================================

  logic [WIDTH-1:0] storage [16];
  logic [4:0]       write_pointer;

  for (genvar i = 0; i < 16; i++) begin : g_word
    logic             word_clock;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clock       (write_clock),
      .enable      (write && write_pointer[3:0] == 4'(i)),
      .scan_enable (scan_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock or negedge write_reset_n) begin
      if (!write_reset_n) begin
        word <= '0;
      end else begin
        word <= write_word;
      end
    end

    assign storage[i] = word;
  end

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  logic [4:0] write_gray;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray    <= to_gray(write_pointer + 5'd1);
    end
  end

  // ==========================================================================
  // Read pointer
  // ==========================================================================

  logic [4:0] read_pointer;
  logic [4:0] read_gray;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray    <= to_gray(read_pointer + 5'd1);
    end
  end

  // ==========================================================================
  // Pointer crossings
  // ==========================================================================

  logic [4:0] write_gray_tx;
  logic [4:0] read_gray_core;

  for (genvar b = 0; b < 5; b++) begin : g_sync
    sync_cell u_write_sync (
      .clock    (read_clock),
      .reset_n  (read_reset_n),
      .data_in  (write_gray[b]),
      .data_out (write_gray_tx[b])
    );

    sync_cell u_read_sync (
      .clock    (write_clock),
      .reset_n  (write_reset_n),
      .data_in  (read_gray[b]),
      .data_out (read_gray_core[b])
    );
  end

  assign read_pointer_core = from_gray(read_gray_core);
  assign read_valid        = write_gray_tx != read_gray;
  assign read_word         = storage[read_pointer[3:0]];

endmodule
