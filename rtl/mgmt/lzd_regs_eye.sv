// eye report registers

module lzd_regs_eye (
  input  logic               clk,
  input  logic               reset,

  input  logic               write,
  input  logic [15:0]        address,
  // EYE_CONTROL has one bit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               hit,
  output logic [31:0]        read_value,

  input  logic               rx_clk,
  input  logic               rx_reset,
  input  logic [8:0][127:0]  eye_map,
  input  logic [8:0][6:0]    eye_first,
  input  logic [8:0][7:0]    eye_length,
  input  logic [15:0]        eye_sweeps
);

  localparam int WORDS = 45;
  localparam int MAP_WORDS = 36;

  localparam logic [15:0] ADDRESS_CONTROL    = 16'h0200;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0201;
  localparam logic [15:0] ADDRESS_LANE_FIRST = 16'h0210;
  localparam logic [15:0] ADDRESS_LANE_LAST  = 16'h0218;
  localparam logic [15:0] ADDRESS_MAP_FIRST  = 16'h0220;
  localparam logic [15:0] ADDRESS_MAP_LAST   = 16'h0243;

  // lay out the held report as words
  logic [WORDS-1:0][31:0] report_words;

  for (genvar lane = 0; lane < 9; lane++) begin : g_lane_words
    for (genvar w = 0; w < 4; w++) begin : g_map_words
      assign report_words[4*lane + w] = eye_map[lane][32*w +: 32];
    end
    assign report_words[MAP_WORDS + lane] = {16'd0, eye_length[lane], 1'b0, eye_first[lane]};
  end

  // Send one word per pass of the handshake, with its index and the sweep
  // count of its report. Nothing on this side has a reset, so the words go
  // on through receiver resets, and a word sent while the receiver is held
  // in reset is marked so that it does not count as a running ingress.
  logic        send_taken;

  /* verilator lint_off PROCASSINIT */
  logic [5:0]  send_index = '0;
  logic [54:0] send_word = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    send_word <= {rx_reset, send_index, eye_sweeps,
                  send_index < 6'(WORDS) ? report_words[send_index] : 32'd0};
    if (send_taken)
      send_index <= (send_index == 6'(WORDS - 1)) ? 6'd0 : send_index + 1'b1;
  end

  // carry the words to mgmt_clk
  logic [54:0] received;
  logic        arrived;

  lzd_snapshot #(.WIDTH(55)) transfer (
    .source_clk(rx_clk), .source_reset(1'b0), .source_data(send_word),
    .dest_clk(clk), .dest_reset(reset), .dest_data(received),
    .source_capture(send_taken), .dest_update(arrived)
  );

  logic        word_in_reset;
  logic [5:0]  word_index;
  logic [15:0] word_sweep;
  logic [31:0] word_value;

  assign {word_in_reset, word_index, word_sweep, word_value} = received;

  // Remember the sweep of the last word across a management reset, so that
  // the words of that sweep are not taken again after it.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] last_sweep = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (arrived)
      last_sweep <= word_sweep;

  // decide whether to take the word
  logic        freeze;
  logic        ignoring;
  logic        filled;
  logic [5:0]  match_count;
  logic [15:0] report_sweep;
  logic        complete;
  logic        frozen;
  logic        take;
  logic        same_report;
  logic [5:0]  next_count;

  assign complete    = match_count == 6'(WORDS);
  assign frozen      = freeze && complete;
  assign take        = arrived && !frozen && word_index < 6'(WORDS)
                       && !(ignoring && word_sweep == last_sweep);
  assign same_report = match_count != 6'd0 && word_sweep == report_sweep;
  assign next_count  = !same_report ? 6'd1 : complete ? match_count : match_count + 1'b1;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      ignoring     <= 1'b1;
      filled       <= 1'b0;
      match_count  <= '0;
      report_sweep <= '0;
    end else if (take) begin
      ignoring     <= 1'b0;
      match_count  <= next_count;
      report_sweep <= word_sweep;
      if (next_count == 6'(WORDS))
        filled <= 1'b1;
    end
  end

  // keep the copy in distributed RAM
  logic [31:0] copy [WORDS];

  always_ff @(posedge clk)
    if (take)
      copy[word_index] <= word_value;

  // note a running ingress
  logic [7:0] silence;
  logic       running;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      silence <= '1;
    else if (arrived && !word_in_reset)
      silence <= '0;
    else if (silence != '1)
      silence <= silence + 1'b1;
  end

  assign running = silence != '1;

  // write EYE_CONTROL
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      freeze <= 1'b0;
    else if (write && address == ADDRESS_CONTROL)
      freeze <= write_data[0];
  end

  // read the registers
  logic       lane_hit;
  logic       map_hit;
  logic [5:0] read_index;

  assign lane_hit = address >= ADDRESS_LANE_FIRST && address <= ADDRESS_LANE_LAST;
  assign map_hit  = address >= ADDRESS_MAP_FIRST && address <= ADDRESS_MAP_LAST;

  assign read_index = lane_hit ? 6'(MAP_WORDS) + {2'd0, address[3:0]}
                               : address[5:0] - 6'(ADDRESS_MAP_FIRST);

  always_comb begin
    hit        = 1'b1;
    read_value = '0;
    if (address == ADDRESS_CONTROL)
      read_value = {31'd0, freeze};
    else if (address == ADDRESS_STATUS)
      read_value = {filled ? report_sweep : 16'd0, 13'd0, running, complete, frozen};
    else if (lane_hit || map_hit)
      read_value = filled ? copy[read_index] : 32'd0;
    else
      hit = 1'b0;
  end

endmodule
