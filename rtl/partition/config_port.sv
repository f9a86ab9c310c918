// ============================================================================
// config_port.sv: configuration write decode and port control
// ============================================================================

module config_port (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        config_valid,
  input  logic [15:0] config_address,
  input  logic [63:0] config_data,
  output logic        config_done,

  // Table writes, held until the owner reports them done
  output logic        schedule_write,
  output logic [8:0]  schedule_address,
  output logic [63:0] schedule_data,
  input  logic        schedule_done,
  output logic        interval_write,
  output logic [7:0]  interval_link,
  output logic [10:0] interval_bag,
  input  logic        interval_done,

  output logic [2:0]  port_enable,
  output logic [2:0]  port_preempt
);

  logic        pending;
  logic [15:0] address;
  logic [63:0] data;
  logic        to_schedule;
  logic        to_interval;
  logic        to_control;

  assign to_schedule = address[15:9] == 7'h00 && address[7:6] != 2'd3;
  assign to_interval = address[15:8] == 8'h04;
  assign to_control  = address[15:2] == 14'h0200 && address[1:0] != 2'd3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending      <= 1'b0;
      address      <= '0;
      data         <= '0;
      config_done  <= 1'b0;
      port_enable  <= '0;
      port_preempt <= '0;
    end else begin
      config_done <= 1'b0;
      if (config_valid && !pending) begin
        pending <= 1'b1;
        address <= config_address;
        data    <= config_data;
      end else if (pending) begin
        if (to_schedule) begin
          if (schedule_done) begin
            pending     <= 1'b0;
            config_done <= 1'b1;
          end
        end else if (to_interval) begin
          if (interval_done) begin
            pending     <= 1'b0;
            config_done <= 1'b1;
          end
        end else begin
          // Port control lands at once, and an unmapped address is ignored
          pending     <= 1'b0;
          config_done <= 1'b1;
          if (to_control) begin
            port_enable[address[1:0]]  <= data[0];
            port_preempt[address[1:0]] <= data[1];
          end
        end
      end
    end
  end

  assign schedule_write   = pending && to_schedule && !schedule_done;
  assign schedule_address = address[8:0];
  assign schedule_data    = data;
  assign interval_write   = pending && to_interval && !interval_done;
  assign interval_link    = address[7:0];
  assign interval_bag     = data[10:0];

endmodule
