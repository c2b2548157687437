// egress test pattern generator

module lzd_tx_pattern (
  input  logic        clk,
  input  logic        reset,

  input  logic        run,
  input  logic        prbs,

  output logic [63:0] beat,
  output logic [3:0]  frame
);

  localparam int LANES = 17;
  localparam int LANE_STEP = 8;
  localparam logic [63:0] CLOCK_BEAT = 64'hFFFF_0000_FFFF_0000;
  localparam logic [3:0]  CLOCK_FRAME = 4'hA;

  // bits 8k to 8k + 6 of PRBS-7, where lane k starts
  // Compute every lane's start in one call, because read_slang gives up
  // after unrolling 4,000 loop iterations and a call per lane needs more.
  /* verilator coverage_off */
  function automatic logic [LANES-1:0][6:0] lane_seeds();
    logic [126:0]          sequence_bits;
    logic [LANES-1:0][6:0] seeds;
    for (int n = 0; n < 127; n++)
      sequence_bits[n] = (n < 7) ? 1'b1 : sequence_bits[n-6] ^ sequence_bits[n-7];
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 7; i++)
        seeds[k][i] = sequence_bits[(LANE_STEP * k + i) % 127];
    return seeds;
  endfunction
  /* verilator coverage_on */

  localparam logic [LANES-1:0][6:0] SEEDS = lane_seeds();

  // Each lane keeps the seven sequence bits from its next bit time on, so
  // bits 0 to 3 are the beat and four steps of the recurrence are one XOR
  // level deep.
  logic [LANES-1:0][6:0] window;
  logic [LANES-1:0][3:0] lane_bits;

  always_comb begin
    for (int k = 0; k < LANES; k++)
      lane_bits[k] = window[k][3:0];
  end

  // step the sequence while PRBS-7 is on the lanes
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (run && prbs)
        window[k] <= {window[k][4] ^ window[k][3], window[k][3] ^ window[k][2],
                      window[k][2] ^ window[k][1], window[k][1] ^ window[k][0],
                      window[k][6:4]};
      else
        window[k] <= SEEDS[k];
    end
  end

  // register the pattern beat
  logic [63:0] prbs_beat;

  always_comb begin
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 16; k++)
        prbs_beat[16*t + k] = lane_bits[k][t];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      beat  <= CLOCK_BEAT;
      frame <= CLOCK_FRAME;
    end else if (prbs) begin
      beat  <= prbs_beat;
      frame <= lane_bits[16];
    end else begin
      beat  <= CLOCK_BEAT;
      frame <= CLOCK_FRAME;
    end
  end

endmodule
