// copy pipeline, stages C0 to C5

module lzd_copy
  import lzd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        accept,
  input  copy_op_t    op,
  input  logic [7:0]  epoch,
  output logic [1:0]  reserve,
  input  logic        parity_inject,

  output logic        word_valid,
  output op_kind_t    word_kind,
  output logic [63:0] word_data,
  output logic [7:0]  word_lanes,
  output logic [2:0]  word_start,
  output logic [3:0]  word_count,
  output logic        word_parity_error,
  output status_t     word_status,
  output logic        word_length_high,
  output logic        word_shadow,

  output logic        shadow_read_enable,
  output logic [8:0]  shadow_read_row,
  input  logic [71:0] shadow_read_data,
  output logic        shadow_parity_error
);

  localparam logic [1:0] FROM_LITERAL = 2'd0;
  localparam logic [1:0] FROM_RECENT  = 2'd1;
  localparam logic [1:0] FROM_FAR     = 2'd2;

  // match byte m of a short offset d repeats byte m mod d
  /* verilator coverage_off */
  function automatic logic [191:0] modulo_table();
    logic [191:0] table_value;
    for (int value = 0; value < 8; value++)
      for (int divisor = 0; divisor < 8; divisor++)
        table_value[3 * (8 * value + divisor) +: 3] = (divisor == 0) ? 3'(value) : 3'(value % divisor);
    return table_value;
  endfunction
  /* verilator coverage_on */

  localparam logic [191:0] MODULO = modulo_table();

  localparam logic [15:0] BLOCK_BASE = 16'd4096;

  // accept
  logic        block_open;
  logic [15:0] position;
  logic [15:0] block_tag;
  logic [16:0] block_length;
  logic [31:0] block_crc;
  logic [3:0]  accept_lits;
  logic [3:0]  accept_match;
  logic [3:0]  accept_count;
  logic        accept_keep;

  always_comb begin
    accept_lits  = (op.lits > 4'd8) ? 4'd8 : op.lits;
    accept_match = (op.match_bytes > 4'd8 - accept_lits) ? 4'd8 - accept_lits : op.match_bytes;
    accept_count = accept_lits + accept_match;
    accept_keep  = (op.kind == OP_WORD || op.kind == OP_END) ? block_open : 1'b1;
    if (!accept_keep || op.kind == OP_START || op.shadow)
      reserve = 2'd0;
    else if (op.kind == OP_END)
      reserve = 2'd2;
    else
      reserve = 2'd1;
  end

  // Start every block at history address 4,096, with or without a
  // dictionary, so that the dictionary below it needs no address case.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      block_open <= 1'b0;
      position   <= '0;
    end else if (accept) begin
      case (op.kind)
        OP_START: begin
          block_open <= 1'b1;
          position   <= BLOCK_BASE;
        end
        OP_END:
          block_open <= 1'b0;
        OP_WORD:
          if (block_open && !op.shadow)
            position <= position + 16'(accept_count);
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept && op.kind == OP_START) begin
      block_tag    <= op.tag;
      block_length <= op.length;
      block_crc    <= op.crc;
    end
  end

  // C0
  logic        c0_valid;
  op_kind_t    c0_kind;
  logic [3:0]  c0_lits;
  logic [3:0]  c0_count;
  logic [63:0] c0_data;
  logic [15:0] c0_position;
  logic [15:0] c0_source;
  logic        c0_far;
  logic [5:0]  c0_offset;
  status_t     c0_status;
  logic        c0_length_high;
  logic        c0_shadow;
  logic [7:0]  c0_check;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      c0_valid <= 1'b0;
    else
      c0_valid <= accept && accept_keep;
  end

  // read a shadow row at accept, its data arrives in C0
  assign shadow_read_enable = accept && op.shadow;
  assign shadow_read_row    = op.shadow_row;

  always_ff @(posedge clk) begin
    c0_kind        <= op.kind;
    c0_lits        <= accept_lits;
    c0_count       <= accept_count;
    c0_position    <= op.shadow ? {4'd0, op.shadow_row, 3'b000} : position;
    c0_shadow      <= op.shadow;
    c0_check       <= op.shadow_check;
    c0_source      <= position + 16'(accept_lits) - op.offset;
    c0_far         <= op.offset[15:6] != '0 || op.offset == '0;
    c0_offset      <= op.offset[5:0];
    c0_status      <= op.status;
    c0_length_high <= block_length[16];
    case (op.kind)
      OP_END:  c0_data <= {block_crc, block_tag, block_length[15:0]};
      OP_EOE:  c0_data <= {56'd0, epoch};
      default: c0_data <= op.literal;
    endcase
  end

  // issue the history read, each bank its own row
  logic [12:0]      source_row;
  logic [12:0]      source_row_next;
  logic [7:0]       source_wrapped;
  logic [7:0][12:0] read_row;
  logic [7:0][8:0]  read_data;

  assign source_row      = c0_source[15:3];
  assign source_row_next = source_row + 13'd1;
  assign source_wrapped  = (8'd1 << c0_source[2:0]) - 8'd1;

  for (genvar lane = 0; lane < 8; lane++) begin : read_address
    assign read_row[lane] = source_wrapped[lane] ? source_row_next : source_row;
  end

  // C1
  logic        c1_valid;
  op_kind_t    c1_kind;
  logic [3:0]  c1_lits;
  logic [3:0]  c1_count;
  logic [63:0] c1_data;
  logic [15:0] c1_position;
  logic [2:0]  c1_source_lane;
  logic        c1_far;
  logic [5:0]  c1_offset;
  status_t     c1_status;
  logic        c1_length_high;
  logic        c1_shadow;
  logic [7:0]  c1_check;
  logic [7:0]  c1_parity;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      c1_valid <= 1'b0;
    else
      c1_valid <= c0_valid;
  end

  always_ff @(posedge clk) begin
    c1_kind        <= c0_kind;
    c1_lits        <= c0_lits;
    c1_count       <= c0_count;
    c1_data        <= c0_shadow ? shadow_read_data[63:0] : c0_data;
    c1_shadow      <= c0_shadow;
    c1_check       <= c0_check;
    c1_parity      <= shadow_read_data[71:64];
    c1_position    <= c0_position;
    c1_source_lane <= c0_source[2:0];
    c1_far         <= c0_far;
    c1_offset      <= c0_offset;
    c1_status      <= c0_status;
    c1_length_high <= c0_length_high;
  end

  // classify every output lane
  logic [7:0]      c1_lanes;
  logic [7:0]      c1_literal;
  logic [7:0][2:0] c1_byte;
  logic [7:0][2:0] c1_repeat;
  logic [7:0]      c1_near;
  logic [7:0]      c1_used;
  logic [7:0][2:0] c1_window_row;

  always_comb begin
    logic       is_word;
    logic [3:0] match;
    logic [5:0] back;
    logic [2:0] m;
    logic [2:0] distance;

    is_word = c1_kind == OP_WORD;
    match   = c1_count - c1_lits;
    back    = c1_position[5:0] - c1_offset;

    for (int lane = 0; lane < 8; lane++) begin
      c1_byte[lane]    = is_word ? 3'(lane) - c1_position[2:0] : 3'(lane);
      c1_lanes[lane]   = is_word && ({1'b0, c1_byte[lane]} < c1_count);
      c1_literal[lane] = !is_word || ({1'b0, c1_byte[lane]} < c1_lits);
      m = c1_byte[lane] - c1_lits[2:0];
      c1_repeat[lane] = MODULO[3 * {m, c1_offset[2:0]} +: 3];
      c1_near[lane] = c1_offset <= 6'(c1_byte[lane]) + 6'd8;

      distance = 3'(lane) - c1_source_lane;
      c1_used[lane] = is_word && c1_far && ({1'b0, distance} < match);

      c1_window_row[lane] = back[5:3] + ((3'(lane) < back[2:0]) ? 3'd1 : 3'd0);
    end
  end

  // check the shadow bytes
  logic [7:0] c1_flip;

  for (genvar lane = 0; lane < 8; lane++) begin : shadow_check
    assign c1_flip[lane] = c1_shadow && (^{c1_parity[lane], c1_data[8*lane +: 8]});
  end

  // C2
  logic              c2_valid;
  op_kind_t          c2_kind;
  logic [3:0]        c2_count;
  logic [63:0]       c2_data;
  logic [15:0]       c2_position;
  logic [12:0]       c2_row_next;
  logic [3:0]        c2_lits;
  logic [5:0]        c2_offset;
  logic [7:0]        c2_literal;
  logic [7:0][2:0]   c2_byte;
  logic [7:0][2:0]   c2_repeat;
  logic [7:0]        c2_near;
  logic [7:0]        c2_lanes;
  logic [7:0]        c2_used;
  logic [7:0][2:0]   c2_window_row;
  logic              c2_far;
  status_t           c2_status;
  logic              c2_length_high;
  logic              c2_shadow;
  logic [7:0]        c2_flip;
  logic              c2_shadow_error;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
  end

  always_ff @(posedge clk) begin
    c2_kind        <= c1_kind;
    c2_count       <= c1_count;
    c2_data        <= c1_data;
    c2_position    <= c1_position;
    c2_row_next    <= c1_position[15:3] + 13'd1;
    c2_lits        <= c1_lits;
    c2_offset      <= c1_offset;
    c2_literal     <= c1_literal;
    c2_byte        <= c1_byte;
    c2_repeat      <= c1_repeat;
    c2_near        <= c1_near;
    c2_lanes       <= c1_lanes;
    c2_used        <= c1_used;
    c2_window_row  <= c1_window_row;
    c2_far         <= c1_far;
    c2_status      <= c1_status;
    c2_length_high <= c1_length_high;
    c2_shadow      <= c1_shadow;
    c2_flip        <= c1_flip;
    c2_shadow_error <= (c1_flip & c1_check) != 8'd0;
  end

  assign shadow_parity_error = c2_valid && c2_shadow_error;

  // choose the source of every output lane
  logic [7:0][1:0] c2_from;
  logic [7:0][2:0] c2_index;

  always_comb begin
    logic [3:0] q;
    for (int lane = 0; lane < 8; lane++) begin
      q = c2_lits + 4'(c2_repeat[lane]) - 4'(c2_offset[2:0]);
      c2_from[lane]  = FROM_LITERAL;
      c2_index[lane] = c2_byte[lane];
      if (!c2_literal[lane]) begin
        if (c2_far || (c2_offset >= 6'd8 && !c2_near[lane])) begin
          c2_from[lane] = FROM_FAR;
        end else if (c2_offset >= 6'd8) begin
          c2_from[lane]  = FROM_RECENT;
          c2_index[lane] = 3'(lane) - c2_offset[2:0];
        end else if (!q[3]) begin
          c2_index[lane] = q[2:0];
        end else begin
          c2_from[lane]  = FROM_RECENT;
          c2_index[lane] = c2_position[2:0] + q[2:0];
        end
      end
    end
  end

  // check parity of the bytes the match uses
  logic [7:0] parity_bad;

  for (genvar lane = 0; lane < 8; lane++) begin : parity_check
    assign parity_bad[lane] = (^read_data[lane]) && c2_used[lane];
  end

  // C3
  logic              c3_valid;
  op_kind_t          c3_kind;
  logic [3:0]        c3_count;
  logic [63:0]       c3_data;
  logic [15:0]       c3_position;
  logic [12:0]       c3_row_next;
  logic [7:0][1:0]   c3_from;
  logic [7:0][2:0]   c3_index;
  logic [7:0]        c3_lanes;
  logic [7:0][7:0]   c3_window_select;
  logic [7:0]        c3_rotate;
  logic              c3_far;
  logic [7:0][7:0]   c3_ram;
  logic              c3_parity_error;
  status_t           c3_status;
  logic              c3_length_high;
  logic              c3_shadow;
  logic [7:0]        c3_flip;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      c3_valid <= 1'b0;
    else
      c3_valid <= c2_valid;
  end

  always_ff @(posedge clk) begin
    c3_kind         <= c2_kind;
    c3_count        <= c2_count;
    c3_data         <= c2_data;
    c3_position     <= c2_position;
    c3_row_next     <= c2_row_next;
    c3_from         <= c2_from;
    c3_index        <= c2_index;
    c3_lanes        <= c2_lanes;
    c3_far          <= c2_far;
    c3_parity_error <= c2_valid && (parity_bad != '0 || c2_shadow_error);
    c3_status       <= c2_status;
    c3_length_high  <= c2_length_high;
    c3_shadow       <= c2_shadow;
    c3_flip         <= c2_flip;
    c3_rotate       <= 8'd1 << c2_offset[2:0];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : ram_byte
    always_ff @(posedge clk) begin
      c3_window_select[lane] <= 8'd1 << c2_window_row[lane];
      c3_ram[lane]           <= read_data[lane][7:0];
    end
  end

  // bypass window, 8 lanes by 8 rows, and the last byte written to each lane
  // The window is read in C3, before the word in C4 has been written into it,
  // so sources 9 to 63 back come from the window and sources up to 8 back
  // from the recent lanes in C4.
  logic [7:0][7:0][7:0] window;
  logic [7:0][7:0]      recent;

  // fetch far bytes from the RAM or the window, then rotate into output lanes
  logic [7:0][7:0] source;
  logic [7:0][7:0] far;

  for (genvar lane = 0; lane < 8; lane++) begin : fetch
    always_comb begin
      source[lane] = '0;
      for (int row = 0; row < 8; row++)
        source[lane] |= window[lane][row] & {8{c3_window_select[lane][row]}};
      if (c3_far)
        source[lane] = c3_ram[lane];
    end

    always_comb begin
      far[lane] = '0;
      for (int shift = 0; shift < 8; shift++)
        far[lane] |= source[(lane - shift) & 7] & {8{c3_rotate[shift]}};
    end
  end

  // C4
  logic              c4_valid;
  op_kind_t          c4_kind;
  logic [3:0]        c4_count;
  logic [63:0]       c4_data;
  logic [15:0]       c4_position;
  logic [12:0]       c4_row_next;
  logic [7:0][7:0]   c4_pick_literal;
  logic [7:0][7:0]   c4_pick_recent;
  logic [7:0]        c4_pick_far;
  logic [7:0]        c4_lanes;
  logic [7:0][7:0]   c4_window_write;
  logic [7:0][7:0]   c4_far;
  logic              c4_parity_error;
  status_t           c4_status;
  logic              c4_length_high;
  logic              c4_shadow;
  logic [7:0]        c4_flip;

  // find the window row each written lane goes to
  logic [7:0][7:0] window_write;

  always_comb begin
    logic [2:0] row;
    for (int lane = 0; lane < 8; lane++) begin
      row = c3_position[5:3] + ((3'(lane) < c3_position[2:0]) ? 3'd1 : 3'd0);
      window_write[lane] = (c3_valid && c3_lanes[lane]) ? (8'd1 << row) : 8'd0;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      c4_valid        <= 1'b0;
      c4_lanes        <= '0;
      c4_window_write <= '0;
    end else begin
      c4_valid        <= c3_valid;
      c4_lanes        <= c3_valid ? c3_lanes : 8'd0;
      c4_window_write <= window_write;
    end
  end

  always_ff @(posedge clk) begin
    c4_kind         <= c3_kind;
    c4_count        <= c3_count;
    c4_data         <= c3_data;
    c4_position     <= c3_position;
    c4_row_next     <= c3_row_next;
    c4_far          <= far;
    c4_parity_error <= c3_parity_error;
    c4_status       <= c3_status;
    c4_length_high  <= c3_length_high;
    c4_shadow       <= c3_shadow;
    c4_flip         <= c3_flip;
    for (int lane = 0; lane < 8; lane++) begin
      c4_pick_literal[lane] <= (c3_from[lane] == FROM_LITERAL) ? (8'd1 << c3_index[lane]) : 8'd0;
      c4_pick_recent[lane]  <= (c3_from[lane] == FROM_RECENT)  ? (8'd1 << c3_index[lane]) : 8'd0;
      c4_pick_far[lane]     <= c3_from[lane] == FROM_FAR;
    end
  end

  // assemble the word in lane order
  logic [7:0][7:0] assembled;

  for (genvar lane = 0; lane < 8; lane++) begin : assemble
    always_comb begin
      assembled[lane] = c4_far[lane] & {8{c4_pick_far[lane]}};
      for (int i = 0; i < 8; i++) begin
        assembled[lane] |= c4_data[8*i +: 8] & {8{c4_pick_literal[lane][i]}};
        assembled[lane] |= recent[i] & {8{c4_pick_recent[lane][i]}};
      end
    end

    // shift the word into the bypass window
    always_ff @(posedge clk) begin
      if (c4_lanes[lane])
        recent[lane] <= assembled[lane];
      for (int row = 0; row < 8; row++)
        if (c4_window_write[lane][row])
          window[lane][row] <= assembled[lane];
    end
  end

  // C5
  logic        c5_valid;
  op_kind_t    c5_kind;
  logic [3:0]  c5_count;
  logic [63:0] c5_data;
  logic [2:0]  c5_start;
  logic [12:0] c5_row;
  logic [12:0] c5_row_next;
  logic [7:0]  c5_lanes;
  logic        c5_parity_error;
  status_t     c5_status;
  logic        c5_length_high;
  logic        c5_shadow;
  logic [7:0]  c5_flip;
  logic        inject;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      c5_valid <= 1'b0;
      c5_lanes <= '0;
      inject   <= 1'b0;
    end else begin
      c5_valid <= c4_valid;
      c5_lanes <= c4_lanes;
      inject   <= parity_inject;
    end
  end

  always_ff @(posedge clk) begin
    c5_kind         <= c4_kind;
    c5_count        <= c4_count;
    c5_data         <= assembled;
    c5_start        <= c4_position[2:0];
    c5_row          <= c4_position[15:3];
    c5_row_next     <= c4_row_next;
    c5_parity_error <= c4_parity_error;
    c5_status       <= c4_status;
    c5_length_high  <= c4_length_high;
    c5_shadow       <= c4_shadow;
    c5_flip         <= c4_flip;
  end

  // write the word into the history
  // A shadow byte keeps the parity it had in the shadow, so that a bad
  // dictionary byte is still caught by a later far match.
  logic [7:0]       write_enable;
  logic [7:0]       write_wrapped;
  logic [7:0][12:0] write_row;
  logic [7:0][8:0]  write_data;

  assign write_wrapped = (8'd1 << c5_start) - 8'd1;

  for (genvar lane = 0; lane < 8; lane++) begin : history_write
    assign write_enable[lane] = c5_lanes[lane];
    assign write_row[lane]    = write_wrapped[lane] ? c5_row_next : c5_row;
    assign write_data[lane]   = {(^c5_data[8*lane +: 8]) ^ inject ^ c5_flip[lane], c5_data[8*lane +: 8]};
  end

  lzd_history history (
    .clk          (clk),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  assign word_valid        = c5_valid;
  assign word_kind         = c5_kind;
  assign word_data         = c5_data;
  assign word_lanes        = c5_lanes;
  assign word_start        = c5_start;
  assign word_count        = c5_count;
  assign word_parity_error = c5_parity_error;
  assign word_status       = c5_status;
  assign word_length_high  = c5_length_high;
  assign word_shadow       = c5_shadow;

endmodule
