// Token parser and input window

module lzd_parser
  import lzd_pkg::*;
  import lzd_parser_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,

  input  logic             in_valid,
  input  logic [71:0]      in_data,
  output logic             in_read,

  input  logic             space,
  output logic             record_valid,
  output record_t          record,

  output logic [3:0][63:0] window,
  output logic             discarding
);

  typedef enum logic [2:0] {
    IDLE,
    TOKEN,
    LITERAL_EXTENSION,
    LITERALS,
    MATCH_EXTENSION,
    DISCARD
  } state_t;

  typedef enum logic [1:0] {
    STOP_OPEN = 2'd0,  // more bytes of the block can still arrive
    STOP_EOB  = 2'd1,
    STOP_CUT  = 2'd2   // a start of block or a cut slot ends the bytes
  } stop_t;

  typedef enum logic [1:0] {
    MOVE_HOLD,
    MOVE_SKIP,
    MOVE_ONE,
    MOVE_HEADER
  } move_t;

  // hold four input words
  logic [3:0][63:0] slot_data;
  logic [3:0][3:0]  slot_count;
  logic [3:0]       slot_sob;
  logic [3:0]       slot_eob;
  logic [3:0]       slot_cut;

  logic [5:0] ptr;   // wrap bit, slot, byte
  logic [1:0] tail;

  assign window = slot_data;

  // Keep a slot from its write until the cycle after the pointer leaves it.
  // The pointer moves at most two slots a cycle.
  logic [3:0] slot_held;
  logic [1:0] head_before;  // pointer slot a cycle ago
  logic [3:0] passed;
  logic [3:0] valid_now;

  always_comb begin
    logic [1:0] advance;
    advance = ptr[4:3] - head_before;
    for (int k = 0; k < 4; k++) begin
      passed[k]    = (advance != 2'd0 && 2'(k) == head_before)
                     || (advance == 2'd2 && 2'(k) == head_before + 2'd1);
      valid_now[k] = slot_held[k] && !passed[k];
    end
  end

  // write input words into slots
  logic       between;  // outside a block, waiting for a start of block
  logic       hunting;  // after a flush, until a start of block is taken
  logic [63:0] gather;
  logic [3:0] gather_count;
  logic       gather_sob;
  logic       gather_eob;
  logic       gather_cut;
  logic [2:0] gather_index;

  logic [3:0] word_count;
  logic       word_sob;
  logic       word_eob;
  logic [7:0] word_byte;
  logic       room;
  logic       serial;
  logic       gather_done;
  logic       full_word;
  logic       drop;
  logic       direct;
  logic       emit_gather;
  logic       cut;
  logic       take;
  logic       take_last;
  logic       slot_write;

  // take a count of 0 or above 8 as a full word
  assign word_count = (in_data[67:64] == 4'd0 || in_data[67:64] > 4'd8) ? 4'd8 : in_data[67:64];
  assign word_sob   = in_data[IN_SOB];
  assign word_eob   = in_data[IN_EOB];
  assign word_byte  = in_data[8*gather_index +: 8];

  assign room        = !valid_now[tail];
  assign serial      = gather_count != 4'd0 || gather_index != 3'd0;
  assign gather_done = gather_count[3] || gather_eob || gather_cut;
  assign full_word   = word_count[3] || word_eob;

  assign drop        = in_valid && !serial && between && !word_sob;
  assign direct      = in_valid && !serial && !drop && full_word && room;
  assign emit_gather = gather_done && room;

  // Pack a partial word inside a block a byte a cycle, so that only an end
  // of block or a cut slot holds fewer than 8 bytes.
  assign cut  = in_valid && serial && !gather_done && gather_index == 3'd0
                && gather_count != 4'd0 && word_sob;
  assign take = in_valid && !gather_done && !cut
                && (serial || (!drop && !full_word));
  assign take_last = take && {1'b0, gather_index} == word_count - 4'd1;

  assign in_read    = flush ? in_valid : (drop || direct || take_last);
  assign slot_write = !flush && (direct || emit_gather);

  always_ff @(posedge clk) begin
    if (slot_write) begin
      slot_data[tail]  <= direct ? in_data[63:0] : gather;
      slot_count[tail] <= direct ? word_count : gather_count;
      slot_sob[tail]   <= direct ? word_sob : gather_sob;
      slot_eob[tail]   <= direct ? word_eob : gather_eob;
      slot_cut[tail]   <= direct ? 1'b0 : gather_cut;
    end
    for (int i = 0; i < 8; i++)
      if (take && gather_count[2:0] == 3'(i))
        gather[8*i +: 8] <= word_byte;
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      tail         <= '0;
      slot_held    <= '0;
      head_before  <= '0;
      between      <= 1'b1;
      hunting      <= 1'b1;
      gather_count <= '0;
      gather_sob   <= 1'b0;
      gather_eob   <= 1'b0;
      gather_cut   <= 1'b0;
      gather_index <= '0;
    end else begin
      if (slot_write)
        tail <= tail + 2'd1;
      head_before <= ptr[4:3];
      for (int k = 0; k < 4; k++)
        slot_held[k] <= valid_now[k] || (slot_write && tail == 2'(k));
      if (direct) begin
        between <= word_eob;
        if (word_sob)
          hunting <= 1'b0;
      end
      if (emit_gather) begin
        between      <= gather_eob;
        gather_count <= '0;
        gather_sob   <= 1'b0;
        gather_eob   <= 1'b0;
        gather_cut   <= 1'b0;
      end
      if (cut)
        gather_cut <= 1'b1;
      if (take) begin
        gather_count <= gather_count + 4'd1;
        if (gather_index == 3'd0 && word_sob) begin
          gather_sob <= 1'b1;
          between    <= 1'b0;
          hunting    <= 1'b0;
        end
        if (take_last) begin
          gather_index <= '0;
          gather_eob   <= word_eob;
        end else begin
          gather_index <= gather_index + 3'd1;
        end
      end
    end
  end

  // Count the bytes of the block present from each position over its slot
  // and the next two, and what ends them. The token look-ahead built on
  // these counts is used two cycles after the slots were checked as held,
  // which only hides bytes, because a slot ahead of the pointer never
  // changes. One more cycle of lag would be unsafe: a refilled slot can be
  // reached again three one-step tokens after the pointer was inside it.
  logic [31:0][5:0] reach;
  logic [3:0][1:0]  stop;
  logic [3:0]      header_bad;

  // count the block's bytes in each slot
  logic [3:0]      present;
  logic [3:0][3:0] limit_now;

  always_comb begin
    for (int k = 0; k < 4; k++)
      limit_now[k] = !valid_now[k] || slot_sob[k] ? 4'd0
                     : slot_eob[k] || slot_cut[k] ? slot_count[k] : 4'd8;
  end

  // Prepare each slot's count for one, two or three slots held, from the
  // slot flags alone, and pick one a cycle later. A slot then counts as
  // held only if it was held a cycle ago too, so that the prepared count
  // describes its present contents.
  logic [3:0][2:0][4:0] count_if;   // one, two or three slots held
  logic [3:0][2:0][1:0] kind_if;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] k1;
      logic [1:0] k2;
      logic [4:0] count;
      stop_t      kind;

      k1 = 2'(k + 1);
      k2 = 2'(k + 2);
      for (int held = 0; held < 3; held++) begin
        if (slot_sob[k]) begin
          count = 5'd0;
          kind  = STOP_CUT;
        end else if (slot_eob[k] || slot_cut[k]) begin
          count = {1'b0, slot_count[k]};
          kind  = slot_eob[k] ? STOP_EOB : STOP_CUT;
        end else if (held == 0) begin
          count = 5'd8;
          kind  = STOP_OPEN;
        end else if (slot_sob[k1]) begin
          count = 5'd8;
          kind  = STOP_CUT;
        end else if (slot_eob[k1] || slot_cut[k1]) begin
          count = 5'd8 + {1'b0, slot_count[k1]};
          kind  = slot_eob[k1] ? STOP_EOB : STOP_CUT;
        end else if (held == 1) begin
          count = 5'd16;
          kind  = STOP_OPEN;
        end else if (slot_sob[k2]) begin
          count = 5'd16;
          kind  = STOP_CUT;
        end else if (slot_eob[k2] || slot_cut[k2]) begin
          count = 5'd16 + {1'b0, slot_count[k2]};
          kind  = slot_eob[k2] ? STOP_EOB : STOP_CUT;
        end else begin
          count = 5'd24;
          kind  = STOP_OPEN;
        end
        count_if[k][held] <= count;
        kind_if[k][held]  <= kind;
      end
    end
  end

  logic [3:0] settled_slot;

  assign settled_slot = valid_now & present;

  // Subtract each byte index from the three prepared counts ahead of the
  // select, so that the pointer's path into the counts ends in a mux.
  logic [3:0][2:0][7:0][5:0] reach_if;

  always_comb begin
    for (int k = 0; k < 4; k++)
      for (int held = 0; held < 3; held++)
        for (int b = 0; b < 8; b++)
          reach_if[k][held][b] = {1'b0, count_if[k][held]} - 6'(b);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] k1;
      logic [1:0] k2;
      logic       valid1;
      logic       valid2;
      logic [1:0] held;
      stop_t      kind;

      // skip the pointer's slot as a successor
      k1     = 2'(k + 1);
      k2     = 2'(k + 2);
      valid1 = settled_slot[k1] && k1 != ptr[4:3];
      valid2 = valid1 && settled_slot[k2] && k2 != ptr[4:3];
      held   = !valid1 ? 2'd0 : !valid2 ? 2'd1 : 2'd2;
      kind   = settled_slot[k] ? stop_t'(kind_if[k][held]) : STOP_OPEN;

      if (reset || flush) begin
        stop[k]    <= STOP_OPEN;
        present[k] <= 1'b0;
        for (int b = 0; b < 8; b++)
          reach[8*k + b] <= '0;
      end else begin
        stop[k]    <= kind;
        present[k] <= valid_now[k];
        for (int b = 0; b < 8; b++)
          reach[8*k + b] <= settled_slot[k] ? reach_if[k][held][b] : -6'(b);
      end

      // check a header in the slot
      header_bad[k] <= slot_data[k][23:17] != 7'd0       // reserved flag bits
                       || (!slot_data[k][16]             // identifier without
                           && slot_data[k][31:24] != 8'd0)  // the dictionary flag
                       || slot_data[k][63:32] == 32'd0
                       || slot_data[k][63:32] > 32'd65536;
    end
  end

  // Decode every byte position as a token start with no extension bytes.
  // The token-boundary loop then only selects a precomputed step.
  logic [31:0]       position_fast;     // the token goes in one step
  logic [31:0][10:0] position_step;     // one-hot step of 1 to 11 bytes
  logic [31:0][5:0]  position_next;     // position after the step
  logic [31:0]       position_slow;     // the token needs the byte-wise path
  logic [31:0]       position_long;     // nine to fourteen literals
  logic [31:0]       position_extended; // the literal length has extension bytes
  logic [31:0]       position_pending;  // the match length has extension bytes
  logic [31:0]       position_last;     // literals end the block
  logic [31:0]       position_ends;     // the token ends the block
  logic [31:0][3:0]  position_left;     // bytes left, at most 15
  logic [3:0][1:0]   slot_stop;

  logic [31:0][16:0] position_run;      // run after the step
  logic [31:0]       position_ready;    // a long token's tail is complete
  logic [31:0]       position_more;     // the byte is 255

  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      logic [5:0]  from_here;
      stop_t       kind;
      logic [7:0]  token;
      logic [3:0]  lit_nibble;
      logic [3:0]  match_nibble;
      logic [5:0]  beyond;     // bytes present less the literals
      logic        here;
      logic        is_last;
      logic        is_whole;
      logic        is_fast;
      logic        is_wait;
      logic [5:0]  short_next;
      logic [5:0]  full_next;
      logic [10:0] lit_onehot;
      logic [4:0]  left;

      from_here    = reach[p];
      kind         = stop_t'(stop[p / 8]);
      token        = slot_data[p / 8][8 * (p % 8) +: 8];
      lit_nibble   = token[7:4];
      match_nibble = token[3:0];
      beyond       = from_here - {2'b00, lit_nibble};
      here         = !from_here[5] && from_here != 6'd0;
      is_last      = lit_nibble != 4'd15 && kind == STOP_EOB && beyond == 6'd1;
      is_whole     = lit_nibble != 4'd15 && !beyond[5] && beyond >= 6'd3;

      // take a whole token, eight literals of a longer one, or a token byte
      if (lit_nibble == 4'd15)
        is_fast = 1'b1;
      else if (lit_nibble > 4'd8)
        is_fast = !beyond[5] && beyond != 6'd0;
      else
        is_fast = is_last ? match_nibble == 4'd0 : is_whole;
      is_wait = kind == STOP_OPEN && !(here && is_fast);

      short_next = 6'(p + 1) + {2'b00, lit_nibble};
      full_next  = 6'(p + 3) + {2'b00, lit_nibble};
      lit_onehot = 11'(1) << lit_nibble;
      left       = here ? from_here[4:0] : 5'd0;

      if (reset || flush) begin
        position_fast[p] <= 1'b0;
        position_slow[p] <= 1'b0;
      end else begin
        position_fast[p] <= here && is_fast;
        position_slow[p] <= !(here && is_fast) && !is_wait;
      end
      if (lit_nibble == 4'd15) begin
        position_step[p] <= 11'd1;
        position_next[p] <= 6'(p + 1);
      end else if (lit_nibble > 4'd8) begin
        position_step[p] <= 11'd1 << 8;
        position_next[p] <= 6'(p + 9);
      end else if (is_last) begin
        position_step[p] <= lit_onehot;
        position_next[p] <= short_next;
      end else begin
        position_step[p] <= {lit_onehot[8:0], 2'b00};
        position_next[p] <= full_next;
      end
      position_run[p]    <= lit_nibble == 4'd15 ? 17'd15 : {13'd0, lit_nibble - 4'd8};
      position_ready[p]  <= is_whole || is_last;
      position_more[p]   <= token == 8'hFF;
      position_long[p]     <= lit_nibble > 4'd8 && lit_nibble != 4'd15;
      position_extended[p] <= lit_nibble == 4'd15;
      position_last[p]     <= is_last;
      position_pending[p]  <= lit_nibble <= 4'd8 && !is_last && match_nibble == 4'd15;
      position_ends[p]     <= kind == STOP_EOB && (lit_nibble == 4'd15 ? from_here == 6'd1
                                                   : beyond == 6'd1 || beyond == 6'd3);
      position_left[p]     <= left[4] ? 4'd15 : left[3:0];
    end
    for (int k = 0; k < 4; k++)
      slot_stop[k] <= stop[k];
  end

  // flag one or eight bytes present, for the streams
  logic [31:0] position_has1;
  logic [31:0] position_end1;
  logic [31:0] position_has8;
  logic [31:0] position_end8;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      logic [3:0] here_limit;
      logic [3:0] next_limit;
      logic       here_stop;
      logic       here_eob;
      logic       next_eob;

      here_limit = limit_now[p / 8];
      next_limit = limit_now[(p / 8 + 1) % 4];
      here_stop  = slot_eob[p / 8] || slot_cut[p / 8];
      here_eob   = slot_eob[p / 8];
      next_eob   = slot_eob[(p / 8 + 1) % 4];

      if (reset || flush) begin
        position_has1[p] <= 1'b0;
        position_has8[p] <= 1'b0;
      end else begin
        position_has1[p] <= here_limit > 4'(p % 8);
        position_has8[p] <= here_limit[3] && (p % 8 == 0 || (!here_stop && next_limit >= 4'(p % 8)));
      end
      position_end1[p] <= here_eob && here_limit == 4'(p % 8 + 1);
      position_end8[p] <= p % 8 == 0 ? here_eob && here_limit[3]
                          : here_limit[3] && !here_stop && next_eob && next_limit == 4'(p % 8);
    end
  end

  // parse tokens
  state_t      state;
  logic        ended;         // the pointer is at the end of the block
  logic [16:0] run;           // literals of the token not yet taken
  logic        run_big;       // more than eight literals left
  logic [7:0]  ext_byte;      // extension byte taken last, added a cycle later
  logic        ext_pending;
  logic        closing;       // the match length is complete, its record goes next
  logic [3:0]  match_nibble;
  logic [16:0] match_sum;
  logic        tail_ready;    // a long token's tail was seen complete
  logic        tail_last;
  logic        tail_ends;

  // Keep the pointer one-hot as well. A per-position figure is then an
  // AND-OR of three levels, and a one-step token rotates the one-hot
  // pointer, so the token loop never decodes a binary value.
  logic [31:0] at;

  function automatic logic [31:0] decode(input logic [4:0] value);
    return 32'(1) << value;
  endfunction

  // select the figures at the pointer
  logic [4:0]  position;
  logic [1:0]  head_slot;
  logic [1:0]  next_slot;
  logic [2:0]  byte_index;
  logic        view_fast;
  logic        view_slow;
  logic        view_long;
  logic        view_extended;
  logic        view_last;
  logic        view_ends;
  logic [3:0]  view_left;
  logic [7:0]  view_byte;
  logic        has1;
  logic        end1;
  logic        has8;
  logic        end8;
  logic [5:0]  view_next;
  logic        view_pending;
  logic [16:0] view_run;
  logic        view_ready;
  logic        byte_final;    // a present extension byte below 255

  // Keep the selections that decide a step as trees of pairs and quads,
  // which synthesis otherwise deepens.
  (* keep *) logic [15:0] fast_pairs;
  (* keep *) logic [3:0]  fast_quads;
  (* keep *) logic [15:0] has1_pairs;
  (* keep *) logic [3:0]  has1_quads;
  (* keep *) logic [15:0] has8_pairs;
  (* keep *) logic [3:0]  has8_quads;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      fast_pairs[i] = (at[2*i] && position_fast[2*i]) || (at[2*i+1] && position_fast[2*i+1]);
      has1_pairs[i] = (at[2*i] && position_has1[2*i]) || (at[2*i+1] && position_has1[2*i+1]);
      has8_pairs[i] = (at[2*i] && position_has8[2*i]) || (at[2*i+1] && position_has8[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      fast_quads[i] = |fast_pairs[4*i +: 4];
      has1_quads[i] = |has1_pairs[4*i +: 4];
      has8_quads[i] = |has8_pairs[4*i +: 4];
    end
    has1 = |has1_quads;
    has8 = |has8_quads;
  end

  always_comb begin
    view_fast     = |fast_quads;
    view_slow     = |(at & position_slow);
    view_long     = |(at & position_long);
    view_extended = |(at & position_extended);
    view_last     = |(at & position_last);
    view_ends     = |(at & position_ends);
    view_pending  = |(at & position_pending);
    view_ready    = |(at & position_ready);
    end1          = |(at & position_end1);
    end8          = |(at & position_end8);
    byte_final    = |(at & position_has1 & ~position_more);
    view_next     = '0;
    view_run      = '0;
    view_left     = '0;
    view_byte     = '0;
    for (int p = 0; p < 32; p++) begin
      view_next   = view_next | (at[p] ? position_next[p] : 6'd0);
      view_run    = view_run | (at[p] ? position_run[p] : 17'd0);
      view_left   = view_left | (at[p] ? position_left[p] : 4'd0);
      view_byte   = view_byte | (at[p] ? slot_data[p / 8][8 * (p % 8) +: 8] : 8'd0);
    end
  end

  // Move the one-hot pointer bit by bit. Each bit looks only at the few
  // positions that can step onto it, and a position that cannot go keeps
  // its bit, so the pointer shares no step decision.
  logic [31:0] token_at;    // one-step token, or stay
  logic [31:0] stream_at;   // eight literals, or stay
  logic [31:0] byte_at;     // one byte, or stay

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      token_at[q] = at[q] && !position_fast[q];
      for (int d = 1; d <= 11; d++)
        token_at[q] = token_at[q] | (at[(q + 32 - d) % 32] & position_fast[(q + 32 - d) % 32]
                                     & position_step[(q + 32 - d) % 32][d - 1]);
      stream_at[q] = (at[(q + 24) % 32] && position_has8[(q + 24) % 32]) || (at[q] && !position_has8[q]);
      byte_at[q]   = (at[(q + 31) % 32] && position_has1[(q + 31) % 32]) || (at[q] && !position_has1[q]);
    end
  end

  logic head_valid;
  logic next_valid;
  logic at_block_start;
  logic dead1;
  logic dead8;

  assign position       = ptr[4:0];
  assign head_slot      = ptr[4:3];
  assign next_slot      = ptr[4:3] + 2'd1;
  assign byte_index     = ptr[2:0];
  assign head_valid     = present[head_slot];
  assign next_valid     = present[next_slot];
  assign at_block_start = head_valid && slot_sob[head_slot] && byte_index == 3'd0;
  assign dead1 = ended || (head_valid && (slot_sob[head_slot]
                 || ((slot_eob[head_slot] || slot_cut[head_slot])
                     && slot_count[head_slot] <= {1'b0, byte_index})));
  assign dead8 = ended || (head_valid && (slot_sob[head_slot] || slot_eob[head_slot] || slot_cut[head_slot]))
                 || (next_valid && (slot_sob[next_slot] || slot_eob[next_slot] || slot_cut[next_slot]));

  // Keep the same figures a cycle longer. Slow steps act on them once the
  // pointer has stood still a cycle, which keeps them off the token loop.
  logic        settled;
  logic        late_slow;
  logic [3:0]  late_left;
  logic [7:0]  late_byte;
  stop_t       late_stop;
  logic        late_tail_fits;   // literals and offset present
  logic        late_tail_last;   // literals end the block
  logic        late_tail_ends;   // literals and offset end the block

  always_ff @(posedge clk) begin
    stop_t kind;

    kind = stop_t'(slot_stop[head_slot]);

    late_slow      <= view_slow;
    late_left      <= view_left;
    late_byte      <= view_byte;
    late_stop      <= kind;
    late_tail_fits <= {1'b0, view_left} >= {1'b0, run[3:0]} + 5'd2;
    late_tail_last <= kind == STOP_EOB && view_left == run[3:0];
    late_tail_ends <= kind == STOP_EOB && {1'b0, view_left} == {1'b0, run[3:0]} + 5'd2;
  end

  // add the pointer steps
  logic [5:0] ptr_skip;
  logic [5:0] ptr_one;
  logic [5:0] ptr_eight;
  logic [5:0] ptr_run;
  logic [5:0] ptr_tail;
  logic [5:0] ptr_header;

  assign ptr_skip   = {ptr[5:3] + 3'd1, 3'b000};
  assign ptr_one    = ptr + 6'd1;
  assign ptr_eight  = ptr + 6'd8;
  assign ptr_run    = ptr + {2'b00, run[3:0]};
  assign ptr_tail   = ptr + {2'b00, run[3:0]} + 6'd2;
  assign ptr_header = ptr + 6'd12;

  move_t       move;
  logic        late_step_ends;
  logic [3:0]  lit_nibble;
  logic [3:0]  token_match;
  logic [17:0] run_sum;
  logic [17:0] match_total;
  logic        tail_go;
  logic        tail_is_last;
  logic        tail_is_end;

  assign lit_nibble  = view_byte[7:4];
  assign token_match = view_byte[3:0];

  // Add an extension byte in the cycle after it is taken, when no step can
  // go, so that the adder feeds only the run and match registers and no
  // step reads its sum.
  logic [7:0]  ext_add;
  logic [16:0] run_eff;     // literal count with the last extension byte

  assign ext_add     = ext_pending ? ext_byte : 8'd0;
  assign run_sum     = {1'b0, run} + {10'd0, ext_add};
  assign run_eff     = run_sum[17] ? 17'h1FFFF : run_sum[16:0];
  assign match_total = {1'b0, match_sum} + {10'd0, ext_add};

  // see a long token's tail complete
  assign tail_go      = tail_ready || (settled && (late_tail_fits || late_tail_last));
  assign tail_is_last = tail_ready ? tail_last : late_tail_last;
  assign tail_is_end  = tail_ready ? tail_ends : late_tail_last || late_tail_ends;

  // Steps come in three kinds, which exclude each other by state and by
  // condition. A one-step token and the quick steps (literal stream,
  // extension bytes, a long token's tail) go at once. Every other step is
  // planned from the settled figures and committed a cycle later, if
  // nothing moved in between.
  (* keep *) logic fast_enable;
  (* keep *) logic fast_go;
  (* keep *) logic quick_stream;
  (* keep *) logic quick_tail;
  (* keep *) logic quick_byte;
  (* keep *) logic quick_go;
  (* keep *) logic commit;
  logic quick_emit;

  assign fast_enable  = state == TOKEN && !ended && space;
  assign fast_go      = view_fast && fast_enable;
  assign quick_stream = !ended && state == LITERALS && run_big && !ext_pending && space;
  assign quick_tail   = !ended && state == LITERALS && !ext_pending && !run_big && tail_go && space;
  assign quick_byte   = !ended && !ext_pending
                        && (state == LITERAL_EXTENSION || (state == MATCH_EXTENSION && !closing));
  assign quick_go     = (quick_stream && has8) || (quick_byte && has1) || quick_tail;

  // a token byte is at the pointer and the step only waits for its bytes
  logic token_mode;

  assign token_mode = fast_enable;

  // Rotate the one-hot pointer by the tail of a long token, at most eight
  // literals and the offset. The two distances are decoded a cycle ahead,
  // from the token at the pointer in token mode and from the run otherwise,
  // because a tail goes either right after its token step or after the run
  // stood still for a cycle.
  logic [10:0] tail_short;   // one-hot literal count
  logic [10:0] tail_full;    // one-hot literal count plus the offset
  logic [10:0] tail_distance;
  logic [31:0] tail_at;

  always_ff @(posedge clk) begin
    if (token_mode) begin
      tail_short <= 11'(1) << view_run[3:0];
      tail_full  <= 11'(1) << (view_run[3:0] + 4'd2);
    end else begin
      tail_short <= 11'(1) << run[3:0];
      tail_full  <= 11'(1) << (run[3:0] + 4'd2);
    end
  end

  assign tail_distance = tail_is_last ? tail_short : tail_full;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      tail_at[q] = 1'b0;
      for (int d = 0; d <= 10; d++)
        tail_at[q] = tail_at[q] | (at[(q + 32 - d) % 32] & tail_distance[d]);
    end
  end

  // plan a settled step
  logic        plan_act;
  logic        plan_emit_next;
  record_t     plan_record_next;
  state_t      plan_state_next;
  logic [5:0]  plan_ptr_next;
  logic        plan_ended_next;
  logic [16:0] plan_run_next;
  logic [3:0]  plan_nibble_next;
  logic        plan_moves;

  logic        plan_valid;
  logic        plan_emit;
  record_t     plan_record;
  state_t      plan_state;
  logic [5:0]  plan_ptr;
  logic [31:0] plan_at;
  logic        plan_ended;
  logic [16:0] plan_run;
  logic        plan_run_big;
  logic [3:0]  plan_nibble;
  logic        plan_moved;

  // decode the planned pointer where it is used, off the plan's own path
  assign plan_at = decode(plan_ptr[4:0]);

  always_comb begin
    move             = MOVE_HOLD;
    plan_state_next  = state;
    plan_ended_next  = ended;
    plan_run_next    = run;
    plan_nibble_next = match_nibble;
    plan_emit_next   = 1'b0;
    plan_record_next = '0;
    plan_record_next.status = ST_GOOD;
    late_step_ends   = 1'b0;

    case (state)

      IDLE: begin
        plan_record_next.kind     = REC_START;
        plan_record_next.position = {head_slot, 3'b000};
        if (head_valid) begin
          if (!slot_sob[head_slot]) begin
            move = MOVE_SKIP;
          end else if (slot_eob[head_slot] || slot_cut[head_slot]) begin
            // end inside the header
            plan_emit_next          = 1'b1;
            plan_record_next.status = ST_LENGTH;
            move                    = MOVE_SKIP;
            plan_ended_next         = slot_eob[head_slot];
            plan_state_next         = DISCARD;
          end else if (next_valid) begin
            if (slot_sob[next_slot]
                || ((slot_eob[next_slot] || slot_cut[next_slot]) && slot_count[next_slot] < 4'd4)) begin
              plan_emit_next          = 1'b1;
              plan_record_next.status = ST_LENGTH;
              move                    = MOVE_SKIP;
              plan_ended_next         = 1'b0;
              plan_state_next         = DISCARD;
            end else begin
              plan_emit_next          = 1'b1;
              plan_record_next.status = header_bad[head_slot] ? ST_HEADER : ST_GOOD;
              move                    = MOVE_HEADER;
              plan_ended_next         = slot_eob[next_slot] && slot_count[next_slot] == 4'd4;
              plan_state_next         = header_bad[head_slot] ? DISCARD : TOKEN;
            end
          end
        end
      end

      TOKEN: begin
        plan_record_next.kind = REC_END;
        if (ended) begin
          plan_emit_next  = 1'b1;
          move            = byte_index != 3'd0 ? MOVE_SKIP : MOVE_HOLD;
          plan_ended_next = 1'b0;
          plan_state_next = IDLE;
        end else if (at_block_start) begin
          // end the block at a new start
          plan_record_next.status = ST_LENGTH;
          plan_emit_next          = 1'b1;
          plan_state_next         = IDLE;
        end else if (settled && late_slow) begin
          if (late_left != 4'd0) begin
            move             = MOVE_ONE;
            late_step_ends   = late_left == 4'd1;
            plan_nibble_next = late_byte[3:0];
            plan_run_next    = {13'd0, late_byte[7:4]};
            plan_state_next  = LITERALS;
          end else begin
            plan_state_next = DISCARD;
          end
        end
      end

      LITERAL_EXTENSION:
        if (!has1 && dead1)
          plan_state_next = DISCARD;

      MATCH_EXTENSION:
        if (closing) begin
          // send the extended match
          plan_emit_next         = 1'b1;
          plan_record_next.kind  = REC_WORD;
          plan_record_next.match = match_total[17] ? 17'h1FFFF : match_total[16:0];
          plan_state_next        = TOKEN;
        end else if (!has1 && dead1) begin
          plan_state_next = DISCARD;
        end

      LITERALS: begin
        plan_record_next.kind     = REC_WORD;
        plan_record_next.position = position;
        plan_record_next.run      = run;
        if (ended) begin
          // end after the token byte
          if (run_eff == 17'd0 && match_nibble == 4'd0)
            plan_state_next = TOKEN;
          else
            plan_state_next = DISCARD;
        end else if (run_big) begin
          if (!has8 && dead8)
            plan_state_next = DISCARD;
        end else if (!tail_ready && settled && !late_tail_fits && !late_tail_last) begin
          plan_record_next.lits = run[3:0];
          if (late_stop != STOP_OPEN) begin
            // write the literals present, then fail
            plan_emit_next  = late_left >= run[3:0];
            plan_state_next = DISCARD;
          end
        end
      end

      DISCARD: begin
        plan_record_next.kind   = REC_END;
        plan_record_next.status = ST_LENGTH;
        if (ended) begin
          plan_emit_next  = 1'b1;
          move            = byte_index != 3'd0 ? MOVE_SKIP : MOVE_HOLD;
          plan_ended_next = 1'b0;
          plan_state_next = IDLE;
        end else if (head_valid) begin
          if (at_block_start) begin
            plan_emit_next  = 1'b1;
            plan_state_next = IDLE;
          end else begin
            plan_emit_next  = slot_eob[head_slot];
            move            = MOVE_SKIP;
            plan_state_next = slot_eob[head_slot] ? IDLE : DISCARD;
          end
        end
      end

      default:
        plan_state_next = IDLE;

    endcase

    if (late_step_ends)
      plan_ended_next = late_stop == STOP_EOB;

    case (move)
      MOVE_SKIP:   plan_ptr_next = ptr_skip;
      MOVE_ONE:    plan_ptr_next = ptr_one;
      MOVE_HEADER: plan_ptr_next = ptr_header;
      default:     plan_ptr_next = ptr;
    endcase

    plan_moves = move != MOVE_HOLD;
    plan_act   = plan_moves || plan_emit_next || plan_state_next != state;
  end

  assign commit = plan_valid && (!plan_emit || space);

  // take a quick step
  state_t      quick_state;
  logic        quick_ended;
  logic [16:0] quick_run;
  record_t     quick_record;
  logic [5:0]  quick_ptr;
  logic        quick_run_big;

  always_comb begin
    quick_state  = state;
    quick_ended  = end1;
    quick_run    = 17'd0;
    quick_emit   = 1'b0;
    quick_record = '0;
    quick_record.kind     = REC_WORD;
    quick_record.position = position;
    quick_record.run      = run;
    quick_record.status   = ST_GOOD;
    quick_ptr    = ptr_one;
    quick_run_big = 1'b0;

    case (state)
      LITERALS:
        if (!run_big) begin
          // finish a long token
          quick_emit        = 1'b1;
          quick_record.lits = run[3:0];
          quick_ended       = tail_is_end;
          if (tail_is_last) begin
            quick_ptr   = ptr_run;
            quick_state = match_nibble == 4'd0 ? TOKEN : DISCARD;
          end else begin
            quick_record.offset = 1'b1;
            quick_record.match  = match_nibble == 4'd15 ? 17'd0 : {13'd0, match_nibble} + 17'd4;
            quick_ptr           = ptr_tail;
            quick_state         = match_nibble == 4'd15 ? MATCH_EXTENSION : TOKEN;
          end
        end else begin
          // stream eight literals
          quick_emit        = 1'b1;
          quick_record.lits = 4'd8;
          quick_record.run  = run;
          quick_state       = LITERALS;
          quick_ended       = end8;
          quick_run         = run - 17'd8;
          quick_run_big     = run > 17'd16;
          quick_ptr         = ptr_eight;
        end
      LITERAL_EXTENSION: begin
        quick_run     = run;
        quick_run_big = 1'b1;
        quick_state   = byte_final ? LITERALS : LITERAL_EXTENSION;
      end
      default:
        quick_state = MATCH_EXTENSION;
    endcase
  end

  // build a one-step token's record
  record_t     fast_record;
  state_t      fast_state;

  always_comb begin
    fast_record          = '0;
    fast_record.kind     = REC_WORD;
    fast_record.position = position + 5'd1;
    fast_record.lits     = view_long ? 4'd8 : lit_nibble;
    fast_record.run      = {13'd0, lit_nibble};
    fast_record.offset   = !view_long && !view_last;
    fast_record.match    = (!view_long && !view_last && token_match != 4'd15)
                           ? {13'd0, token_match} + 17'd4 : 17'd0;
    fast_record.status   = ST_GOOD;
    if (view_long)
      fast_state = LITERALS;
    else if (view_extended)
      fast_state = LITERAL_EXTENSION;
    else if (view_pending)
      fast_state = MATCH_EXTENSION;
    else
      fast_state = TOKEN;
  end

  // In token mode only the binary pointer, the state and the end flag wait
  // for the step decision, which keeps its fanout small. The one-hot pointer
  // moves through its own per-bit logic, and the registers read only after
  // a step load every cycle. Clear and a committed plan come first, and a
  // quick step is only possible outside token mode.
  logic clear;

  assign clear = reset || flush;

  // select the next pointer
  logic [5:0]  ptr_next;
  logic [31:0] at_next;

  always_comb begin
    if (clear) begin
      ptr_next = 6'd0;
      at_next  = 32'd1;
    end else if (commit) begin
      ptr_next = plan_ptr;
      at_next  = plan_at;
    end else if (token_mode) begin
      ptr_next = fast_go ? {ptr[5] ^ view_next[5], view_next[4:0]} : ptr;
      at_next  = token_at;
    end else begin
      ptr_next = quick_go ? quick_ptr : ptr;
      if (quick_stream)
        at_next = stream_at;
      else if (quick_byte)
        at_next = byte_at;
      else if (quick_tail)
        at_next = tail_at;
      else
        at_next = at;
    end
  end

  // choose the next values
  state_t      state_next;
  logic        ended_next;
  logic        tail_ready_next;
  logic [16:0] run_next;
  logic        run_big_next;

  always_comb begin
    if (clear) begin
      state_next      = IDLE;
      ended_next      = 1'b0;
      tail_ready_next = 1'b0;
      run_next        = plan_run;
      run_big_next    = plan_run_big;
    end else if (commit) begin
      state_next      = plan_state;
      ended_next      = plan_ended;
      tail_ready_next = 1'b0;
      run_next        = plan_run;
      run_big_next    = plan_run_big;
    end else if (token_mode) begin
      state_next      = fast_go ? fast_state : state;
      ended_next      = fast_go && view_ends && !view_long;
      tail_ready_next = view_ready;
      run_next        = view_run;
      run_big_next    = view_extended;
    end else if (quick_go) begin
      state_next      = quick_state;
      ended_next      = quick_ended;
      tail_ready_next = 1'b0;
      run_next        = quick_run;
      run_big_next    = quick_run_big;
    end else begin
      state_next      = state;
      ended_next      = ended;
      tail_ready_next = tail_ready;
      run_next        = run;
      run_big_next    = run_big;
    end
  end

  record_t     fast_held;
  record_t     quick_held;
  record_t     plan_held;
  logic [1:0]  record_from;

  always_ff @(posedge clk) begin
    ptr        <= ptr_next;
    at         <= at_next;
    state      <= state_next;
    ended      <= ended_next;
    tail_ready <= tail_ready_next;

    if (reset || flush) begin
      settled      <= 1'b0;
      record_valid <= 1'b0;
      plan_valid   <= 1'b0;
      ext_pending  <= 1'b0;
      closing      <= 1'b0;
    end else begin
      settled      <= !fast_go && !quick_go && !(commit && plan_moved);
      record_valid <= (fast_go && !view_extended) || (quick_go && quick_emit) || (commit && plan_emit);
      plan_valid   <= plan_act && !fast_go && !quick_go && !commit;
      ext_pending  <= quick_go && state != LITERALS;
      closing      <= (quick_byte && state == MATCH_EXTENSION && byte_final)
                      || (closing && !commit && !fast_go);
    end
  end

  always_ff @(posedge clk) begin
    plan_emit    <= plan_emit_next;
    plan_record  <= plan_record_next;
    plan_state   <= plan_state_next;
    plan_ptr     <= plan_ptr_next;
    plan_ended   <= plan_ended_next;
    plan_run     <= plan_run_next;
    plan_run_big <= plan_run_next > 17'd8;
    plan_nibble  <= plan_nibble_next;
    plan_moved   <= plan_moves;

    // Fold in the extension byte while the steps wait on it. A literal
    // run is 15 or more then, so its flag stays set.
    if (ext_pending) begin
      run <= run_eff;
    end else begin
      run     <= run_next;
      run_big <= run_big_next;
    end

    fast_held  <= fast_record;
    quick_held <= quick_record;
    if (commit)
      plan_held <= plan_record;
    record_from <= fast_go ? 2'd0 : quick_go ? 2'd1 : 2'd2;

    if (quick_byte)
      ext_byte <= view_byte;

    if (state != MATCH_EXTENSION)
      match_sum <= 17'd19;
    else if (ext_pending)
      match_sum <= match_total[17] ? 17'h1FFFF : match_total[16:0];

    // A token step loads these whether or not the token goes, because
    // they are read only outside token mode.
    if (commit) begin
      match_nibble <= plan_nibble;
    end else if (token_mode) begin
      match_nibble <= token_match;
      tail_last    <= view_last;
      tail_ends    <= view_ends;
    end
  end

  always_comb begin
    case (record_from)
      2'd0:    record = fast_held;
      2'd1:    record = quick_held;
      default: record = plan_held;
    endcase
  end

  assign discarding = state == DISCARD || hunting;

endmodule
