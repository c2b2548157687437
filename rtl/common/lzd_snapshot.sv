// status snapshot across clock domains

module lzd_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,

  input  logic             dest_clk,
  input  logic             dest_reset,
  output logic [WIDTH-1:0] dest_data,

  output logic             source_capture,
  output logic             dest_update
);

  // The handshake and the holding register have no reset. A reset on either
  // side would otherwise change holding while the other side copies it. They
  // start from their power-up values, so that no unknown enters the loop.
  /* verilator lint_off PROCASSINIT */
  logic             request = 1'b0;
  logic             acknowledge = 1'b0;
  logic [WIDTH-1:0] holding = '0;
  logic             source_reset_late = 1'b0;
  logic [1:0]       recent_capture = '0;

  (* async_reg = "true" *) logic request_sync = 1'b0;
  (* async_reg = "true" *) logic request_seen = 1'b0;
  (* async_reg = "true" *) logic acknowledge_sync = 1'b0;
  (* async_reg = "true" *) logic acknowledge_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic             capture;

  // synchronize both toggles
  always_ff @(posedge source_clk) begin
    request_sync <= request;
    request_seen <= request_sync;
  end

  always_ff @(posedge dest_clk) begin
    acknowledge_sync <= acknowledge;
    acknowledge_seen <= acknowledge_sync;
  end

  // capture on a new request
  assign capture        = request_seen != acknowledge;
  assign source_capture = capture;

  always_ff @(posedge source_clk)
    if (capture)
      acknowledge <= request_seen;

  // A source reset clears source_data asynchronously, so a capture on the
  // same edge can mix old and cleared bits. Capture again in the two cycles
  // after a capture while the reset is seen. Both edges come at most 23 ns
  // after acknowledge toggles, and dest_clk copies holding no earlier than
  // its third edge after that (40 ns at 50 MHz).
  always_ff @(posedge source_clk) begin
    source_reset_late <= source_reset;
    recent_capture    <= {recent_capture[0], capture};
    if (capture || (source_reset_late && recent_capture != 2'b00))
      holding <= source_data;
  end

  // copy once acknowledged, then ask again
  always_ff @(posedge dest_clk)
    if (acknowledge_seen == request)
      request <= !request;

  always_ff @(posedge dest_clk or posedge dest_reset) begin
    if (dest_reset) begin
      dest_data   <= '0;
      dest_update <= 1'b0;
    end else begin
      dest_update <= acknowledge_seen == request;
      if (acknowledge_seen == request)
        dest_data <= holding;
    end
  end

endmodule
