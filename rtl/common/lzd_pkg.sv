// hornbeam-lzd shared definitions

package lzd_pkg;

  // status codes
  typedef enum logic [3:0] {
    ST_GOOD   = 4'd0,
    ST_LINK   = 4'd1,
    ST_ABORT  = 4'd2,
    ST_PARITY = 4'd3,
    ST_HEADER = 4'd4,
    ST_LENGTH = 4'd5,
    ST_OFFSET = 4'd6,
    ST_CRC    = 4'd7
  } status_t;

  // frame-lane codes, bit t is bit time t
  localparam logic [3:0] LANE_T = 4'h3;
  localparam logic [3:0] LANE_H = 4'h5;
  localparam logic [3:0] LANE_P = 4'hA;
  localparam logic [3:0] LANE_C = 4'h6;

  // egress frame-lane codes, each bit held for two bit times
  localparam logic [3:0] EGRESS_LANE_T = 4'h3;
  localparam logic [3:0] EGRESS_LANE_H = 4'hC;
  localparam logic [3:0] EGRESS_LANE_P = 4'hF;

  // ingress frame
  localparam logic [7:0] FRAME_TYPE_DATA = 8'h01;

  // stream FIFO word side bits
  localparam int IN_COUNT_LSB = 64;
  localparam int IN_SOB = 68;
  localparam int IN_EOB = 69;

  // output FIFO word kinds and side bits
  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_TRAILER = 2'd1;
  localparam logic [1:0] KIND_EOE     = 2'd2;
  localparam int OUT_KIND_LSB  = 64;
  localparam int OUT_FIRST     = 66;
  localparam int OUT_COUNT_LSB = 67;

  // egress unit types
  localparam logic [3:0] UNIT_DATA    = 4'd1;
  localparam logic [3:0] UNIT_TRAILER = 4'd2;
  localparam logic [3:0] UNIT_CREDIT  = 4'd3;
  localparam logic [3:0] UNIT_EOE     = 4'd4;
  localparam logic [3:0] UNIT_RESYNC  = 4'd5;

  // block limits
  localparam int HEADER_BYTES = 12;
  localparam int MAX_BLOCK = 65536;

  // copy operations between sequencer and copy unit
  typedef enum logic [1:0] {
    OP_WORD  = 2'd0,
    OP_START = 2'd1,
    OP_END   = 2'd2,
    OP_EOE   = 2'd3
  } op_kind_t;

  typedef struct packed {
    op_kind_t    kind;
    logic [3:0]  lits;
    logic [63:0] literal;
    logic [3:0]  match_bytes;
    logic [15:0] offset;
    logic [15:0] tag;
    logic [16:0] length;
    logic [31:0] crc;
    status_t     status;
    logic        shadow;        // dictionary shadow word, row in shadow_row
    logic [8:0]  shadow_row;
    logic [7:0]  shadow_check;  // lanes that hold dictionary bytes
  } copy_op_t;

  typedef struct packed {
    logic        block_open;
    logic        discarding;
    logic [31:0] blocks_good;
    logic [31:0] blocks_failed;
    logic [15:0] last_tag;
    status_t     last_status;
    logic [31:0] bytes_out;
    logic        dict_valid;
    logic [12:0] dict_length;
    logic [7:0]  dict_id;
    logic        dict_parity_failure;
    logic        dict_history_flag;
  } engine_status_t;

  // CRC-32 (IEEE 802.3, reflected) over the first count bytes of data
  function automatic logic [31:0] crc32_update(input logic [31:0] crc,
                                               input logic [63:0] data,
                                               input logic [3:0] count);
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < 8; b++) begin
      if (b < count) begin
        value = value ^ {24'd0, data[8*b +: 8]};
        for (int i = 0; i < 8; i++)
          value = value[0] ? (value >> 1) ^ 32'hEDB88320 : (value >> 1);
      end
    end
    return value;
  endfunction

  // CRC-32 over four bytes, for the ingress frame check
  function automatic logic [31:0] crc32_word(input logic [31:0] crc,
                                             input logic [31:0] data);
    logic [31:0] value;
    value = crc ^ data;
    for (int i = 0; i < 32; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : (value >> 1);
    return value;
  endfunction

  // CRC-8 (polynomial 0x07, initial 0) of header bytes 0 to 6
  function automatic logic [7:0] crc8_header(input logic [55:0] data);
    logic [7:0] value;
    value = 8'd0;
    for (int b = 0; b < 7; b++) begin
      value = value ^ data[8*b +: 8];
      for (int i = 0; i < 8; i++)
        value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [15:0] binary_to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction rather than a chain through the bits
  // above it, so synthesis builds shallow trees. The chain was the worst
  // tx_clk path of the full device.
  function automatic logic [15:0] gray_to_binary(input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

endpackage
