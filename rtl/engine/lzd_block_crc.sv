// block CRC-32, 8 bytes a cycle

module lzd_block_crc
  import lzd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        event_valid,
  input  logic [1:0]  event_kind,
  input  logic [63:0] event_data,
  input  logic [3:0]  event_count,
  input  logic        event_first,
  input  logic        event_check_crc,
  input  logic [31:0] event_crc,

  output logic        result_valid,
  output logic [1:0]  result_kind,
  output logic [63:0] result_data,
  output logic [3:0]  result_count,
  output logic        result_first,
  output logic        result_crc_bad
);

  // undo zero bytes that were processed after the block's last byte
  /* verilator coverage_off */
  function automatic logic [31:0] unprocess(input logic [31:0] value, input int bytes);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < 8 * bytes; i++)
      result = ((result ^ (result[31] ? 32'hEDB88320 : 32'd0)) << 1) | 32'(result[31]);
    return result;
  endfunction
  /* verilator coverage_on */

  // Both steps are linear, so they are built as constant matrices, which
  // gives every state bit one flat XOR instead of a chain of 64 bit steps.
  // Row i is bits 96i to 96i + 95 of the update and 32i to 32i + 31 of an undo.
  /* verilator coverage_off */
  function automatic logic [3071:0] update_matrix();
    logic [3071:0] matrix;
    logic [31:0]   column;
    for (int k = 0; k < 96; k++) begin
      if (k < 64)
        column = crc32_update(32'd0, 64'd1 << k, 4'd8);
      else
        column = crc32_update(32'd1 << (k - 64), 64'd0, 4'd8);
      for (int i = 0; i < 32; i++)
        matrix[96 * i + k] = column[i];
    end
    return matrix;
  endfunction
  /* verilator coverage_on */

  /* verilator coverage_off */
  function automatic logic [1023:0] unprocess_matrix(input int bytes);
    logic [1023:0] matrix;
    logic [31:0]   column;
    for (int k = 0; k < 32; k++) begin
      column = unprocess(32'd1 << k, bytes);
      for (int i = 0; i < 32; i++)
        matrix[32 * i + k] = column[i];
    end
    return matrix;
  endfunction
  /* verilator coverage_on */

  localparam logic [3071:0] UPDATE = update_matrix();
  localparam logic [1023:0] UNDO_1 = unprocess_matrix(1);
  localparam logic [1023:0] UNDO_2 = unprocess_matrix(2);
  localparam logic [1023:0] UNDO_4 = unprocess_matrix(4);

  function automatic logic [31:0] apply_update(input logic [31:0] value, input logic [63:0] data);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      result[i] = ^(UPDATE[96 * i +: 96] & {value, data});
    return result;
  endfunction

  function automatic logic [31:0] apply_undo(input logic [31:0] value, input int step);
    logic [31:0] result;
    for (int i = 0; i < 32; i++)
      case (step)
        1:       result[i] = ^(UNDO_1[32 * i +: 32] & value);
        2:       result[i] = ^(UNDO_2[32 * i +: 32] & value);
        default: result[i] = ^(UNDO_4[32 * i +: 32] & value);
      endcase
    return result;
  endfunction

  typedef struct packed {
    logic [1:0]  kind;
    logic [63:0] data;
    logic [3:0]  count;
    logic        first;
    logic        check_crc;
    logic [31:0] expected;
    logic [31:0] state;
    logic [2:0]  excess;
  } crc_stage_t;

  // run the state over zero-padded words
  // A partial last word is processed as 8 bytes with zeros after the data,
  // and the extra zero bytes are taken out again below, off the loop.
  logic [31:0] state;
  logic [2:0]  excess;
  crc_stage_t [3:0] stage;
  logic [3:0]  stage_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state  <= 32'hFFFFFFFF;
      excess <= 3'd0;
    end else if (event_valid) begin
      if (event_kind == KIND_DATA) begin
        state  <= apply_update(state, event_data);
        excess <= 3'(4'd8 - event_count);
      end else if (event_kind == KIND_TRAILER) begin
        state  <= 32'hFFFFFFFF;
        excess <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[2:0], event_valid};
  end

  always_ff @(posedge clk) begin
    stage[0].kind      <= event_kind;
    stage[0].data      <= event_data;
    stage[0].count     <= event_count;
    stage[0].first     <= event_first;
    stage[0].check_crc <= event_check_crc;
    stage[0].expected  <= event_crc;
    stage[0].state     <= state;
    stage[0].excess    <= excess;
  end

  // take out 1, 2 and 4 zero bytes
  for (genvar i = 1; i < 4; i++) begin : undo
    always_ff @(posedge clk) begin
      stage[i] <= stage[i-1];
      if (stage[i-1].excess[i-1])
        stage[i].state <= apply_undo(stage[i-1].state, 1 << (i - 1));
    end
  end

  // Compare the CRC a stage ahead of the retire queue. The queue is placed
  // by the output FIFO, which can be far from this unit, so only flops drive
  // the nets between them.
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= stage_valid[3];
  end

  always_ff @(posedge clk) begin
    result_kind    <= stage[3].kind;
    result_data    <= stage[3].data;
    result_count   <= stage[3].count;
    result_first   <= stage[3].first;
    result_crc_bad <= stage[3].kind == KIND_TRAILER && stage[3].check_crc
                      && stage[3].state != ~stage[3].expected;
  end

endmodule
