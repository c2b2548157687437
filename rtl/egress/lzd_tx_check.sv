// egress unit check stage

module lzd_tx_check (
  input  logic        clk,
  input  logic        reset,

  input  logic [63:0] in_beat,
  input  logic [3:0]  in_frame,
  input  logic        in_check,

  input  logic        inject,
  input  logic        parity_error,

  output logic [63:0] beat,
  output logic [3:0]  frame,
  output logic        poisoned
);

  // CRC-32 step matrices
  // Thirty-two steps of the reflected register (one word of four bytes)
  // take state bit j to steps[31 - j], and w words take it to
  // steps[32w - 1 - j], so one run of 96 steps from the polynomial gives
  // every column up to three words. Each result bit is the parity of a fixed
  // subset of its inputs, which synthesis builds as an XOR tree.
  /* verilator coverage_off */
  function automatic logic [95:0][31:0] crc_steps();
    logic [95:0][31:0] steps;
    steps[0] = 32'hEDB88320;
    for (int k = 1; k < 96; k++)
      steps[k] = steps[k-1][0] ? (steps[k-1] >> 1) ^ 32'hEDB88320 : steps[k-1] >> 1;
    return steps;
  endfunction

  function automatic logic [31:0][31:0] step_masks(input int words);
    logic [95:0][31:0] steps;
    logic [31:0][31:0] masks;
    steps = crc_steps();
    for (int i = 0; i < 32; i++)
      for (int j = 0; j < 32; j++)
        masks[i][j] = steps[32 * words - 1 - j][i];
    return masks;
  endfunction
  /* verilator coverage_on */

  localparam logic [31:0][31:0] ONE_WORD = step_masks(1);
  localparam logic [31:0][31:0] TWO_WORDS = step_masks(2);
  localparam logic [31:0][31:0] THREE_WORDS = step_masks(3);

  // advance the CRC a beat behind the framer
  // Each half of the beat's share of the next state is registered first,
  // also advanced by one more word, so no XOR tree has more than 30
  // inputs. The state then holds the CRC of the unit's beats ahead of the
  // one whose shares are registered, and it is loaded with the initial
  // value as the header leaves the framer.
  logic [31:0] low_share;
  logic [31:0] high_share;
  logic [31:0] low_ahead;
  logic [31:0] high_ahead;
  logic [31:0] state;
  logic [31:0] check_value;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      low_share[i]  <= ^(in_beat[31:0] & TWO_WORDS[i]);
      high_share[i] <= ^(in_beat[63:32] & ONE_WORD[i]);
      low_ahead[i]  <= ^(in_beat[31:0] & THREE_WORDS[i]);
      high_ahead[i] <= ^(in_beat[63:32] & TWO_WORDS[i]);
    end
    if (in_frame == lzd_pkg::EGRESS_LANE_H)
      state <= '1;
    else
      for (int i = 0; i < 32; i++)
        state[i] <= ^(state & TWO_WORDS[i]) ^ low_share[i] ^ high_share[i];
  end

  // finish the CRC over the end word
  // Only bits 39 to 32 of a check beat's end word can be set, so the rest
  // of the word is left out.
  always_comb begin
    for (int i = 0; i < 32; i++)
      check_value[i] = ^(state & THREE_WORDS[i]) ^ low_ahead[i] ^ high_ahead[i]
                       ^ ^(in_beat[39:32] & ONE_WORD[i][7:0]);
  end

  // track poison requests
  // A request waits for the next header to pass, and that unit's check beat
  // is poisoned. A parity error poisons every check beat until reset.
  logic poison_pending;
  logic unit_poisoned;
  logic parity_failed;
  logic poison;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      poison_pending <= 1'b0;
      unit_poisoned  <= 1'b0;
      parity_failed  <= 1'b0;
    end else begin
      if (in_frame == lzd_pkg::EGRESS_LANE_H) begin
        unit_poisoned  <= poison_pending;
        poison_pending <= inject;
      end else if (inject) begin
        poison_pending <= 1'b1;
      end
      if (parity_error)
        parity_failed <= 1'b1;
    end
  end

  assign poison = unit_poisoned || parity_failed;

  // fill the check beat
  // The final XOR of the CRC is left out of a poisoned check, which sends
  // the field inverted.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      beat     <= '0;
      frame    <= '0;
      poisoned <= 1'b0;
    end else begin
      beat[63:32] <= in_beat[63:32];
      beat[31:0]  <= in_check ? check_value ^ {32{!poison}} : in_beat[31:0];
      frame       <= in_frame;
      poisoned    <= in_check && poison;
    end
  end

endmodule
