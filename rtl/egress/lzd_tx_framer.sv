// egress beat framer

module lzd_tx_framer (
  input  logic        clk,
  input  logic        reset,
  input  logic        idle_hold,

  input  logic        send_header,
  input  logic        send_payload,
  input  logic        send_check,
  input  logic        check_ride,
  input  logic [3:0]  unit_type,
  input  logic [1:0]  stream,
  input  logic        first,
  input  logic        link_up,
  input  logic [7:0]  epoch,
  input  logic [7:0]  ended_epoch,
  input  logic [63:0] payload,
  input  logic [15:0] grant_count,

  output logic [63:0] beat,
  output logic [3:0]  frame,
  output logic        check_beat,
  output logic        resync_sent
);

  // Idle beats alternate the nibbles 0xD and 0x4 on every data lane. No
  // rotation or beat offset of that pair read with the four bits of each
  // nibble reversed gives the pair again, so the controller can tell a
  // reversed serializer bit order from a good link.
  localparam logic [63:0] IDLE_FIRST = 64'hFFFF_FFFF_0000_FFFF;
  localparam logic [63:0] IDLE_SECOND = 64'h0000_FFFF_0000_0000;

  // The CRC is linear, so each check bit is the parity of a fixed subset of
  // the header bits. Writing it that way gives a balanced XOR tree.
  /* verilator coverage_off */
  function automatic logic [55:0] crc_mask(input logic [2:0] check_bit);
    logic [55:0] mask;
    logic [7:0]  check;
    for (int i = 0; i < 56; i++) begin
      check   = lzd_pkg::crc8_header(56'(1) << i);
      mask[i] = check[check_bit];
    end
    return mask;
  endfunction
  /* verilator coverage_on */

  // assemble the header
  logic [55:0] header_fields;
  logic [7:0]  header_check;
  logic [63:0] header;

  assign header_fields = {16'd0, ended_epoch, grant_count, epoch,
                          link_up, first, stream, unit_type};

  for (genvar j = 0; j < 8; j++) begin : check_bit
    localparam logic [55:0] MASK = crc_mask(3'(j));
    assign header_check[j] = ^(header_fields & MASK);
  end

  assign header = {header_check, header_fields};

  // register the beat
  // The frame lane leaves through an emulated LVDS25E driver, later than the
  // data lanes. Every code holds over bit times 0 and 1 and over 2 and 3, so
  // the controller samples it on bits 1 and 3 only. A check beat leaves
  // here with its end word and a zero CRC field, which the check stage fills.
  // Only a domain reset restarts the idle pair. While a test pattern replaces
  // the beats the pair keeps its place, so the idle beats on the lanes
  // alternate across the pattern.
  logic       idle_second;
  logic [6:0] payload_beats;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      beat          <= '0;
      frame         <= '0;
      check_beat    <= 1'b0;
      resync_sent   <= 1'b0;
      idle_second   <= 1'b0;
      payload_beats <= '0;
    end else begin
      resync_sent <= send_header && (unit_type == lzd_pkg::UNIT_RESYNC);
      check_beat  <= send_check;
      if (send_header) begin
        beat          <= header;
        frame         <= lzd_pkg::EGRESS_LANE_H;
        payload_beats <= '0;
      end else if (send_payload) begin
        beat          <= payload;
        frame         <= lzd_pkg::EGRESS_LANE_P;
        payload_beats <= payload_beats + 1'b1;
      end else if (send_check) begin
        beat  <= {24'd0, check_ride, payload_beats, 32'd0};
        frame <= lzd_pkg::EGRESS_LANE_P;
      end else begin
        beat        <= idle_second ? IDLE_SECOND : IDLE_FIRST;
        frame       <= lzd_pkg::EGRESS_LANE_T;
        idle_second <= idle_second ^ !idle_hold;
      end
    end
  end

endmodule
