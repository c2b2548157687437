// Token sequencer

module lzd_sequencer
  import lzd_pkg::*;
  import lzd_parser_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic     clk,
  input  logic     reset,

  input  logic     entry_valid,
  input  entry_t   entry,
  output logic     space,

  output logic     op_valid,
  output copy_op_t op,
  input  logic     op_ready,

  input  logic     abort,
  output logic     abort_ack,
  input  logic     soft_reset,
  output logic     flush,

  output logic     block_open,
  output logic     block_discarding,

  input  logic        dict_valid,
  input  logic [12:0] dict_length,
  input  logic [7:0]  dict_id,
  input  logic        dict_request_pending,
  input  logic        dict_flag_clear,
  output logic        shadow_busy,
  output logic        history_flag
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // queue the entries
  entry_t                queue [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   level;
  logic                  push;
  logic                  pop;

  entry_t cur;
  logic   cur_valid;
  logic   cur_done;
  logic   skip_now;

  assign push = entry_valid && !flush;
  assign pop  = !flush && level != '0 && (!cur_valid || cur_done);

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return index == INDEX_BITS'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (push)
      queue[write_index] <= entry;
    if (pop)
      cur <= queue[read_index];
  end

  // Give the parser space only while three entries are free, because the
  // parser and the aligner can hold two records on their way in.
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      write_index <= '0;
      read_index  <= '0;
      level       <= '0;
      space       <= 1'b0;
      cur_valid   <= 1'b0;
    end else begin
      if (push)
        write_index <= advance(write_index);
      if (pop)
        read_index <= advance(read_index);
      level <= level + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
      space <= level + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop) <= (INDEX_BITS+1)'(DEPTH - 3);
      if (pop)
        cur_valid <= !skip_now || queue[read_index].kind == REC_START;
      else if (cur_done)
        cur_valid <= 1'b0;
    end
  end

  // track the open block
  logic        open;
  logic        failed;
  status_t     error;
  logic [16:0] written;
  logic [16:0] remaining;
  logic [15:0] last_offset;
  logic        active;      // issuing the match of the current entry
  logic [17:0] match_left;

  // prepare the current entry as it loads
  logic [17:0] cur_reach;   // offset minus lits, two's complement
  logic        cur_offset_zero;
  logic [3:0]  cur_lead;    // match bytes in the first operation
  logic [17:0] cur_rest;    // match bytes after the first operation

  always_ff @(posedge clk) begin
    if (pop) begin
      cur_reach       <= {2'b00, queue[read_index].offset} - {14'd0, queue[read_index].lits};
      cur_offset_zero <= queue[read_index].offset == 16'd0;
      cur_lead        <= queue[read_index].first - queue[read_index].lits;
      cur_rest        <= queue[read_index].total - {14'd0, queue[read_index].first};
    end
  end

  logic        take;
  logic        run_short;
  logic        offset_bad;
  logic        match_short;
  logic [15:0] offset_used;
  logic [3:0]  next_match;
  logic        match_last;

  assign take        = !op_valid || op_ready;
  assign run_short   = cur.run > remaining;
  assign offset_bad  = cur.offset_valid
                       && (cur_offset_zero || (!cur_reach[17] && cur_reach[16:0] > written));
  assign match_short = cur.total > {1'b0, remaining};
  assign offset_used = cur.offset_valid ? cur.offset : last_offset;
  assign next_match  = match_left[17:3] != '0 ? 4'd8 : match_left[3:0];
  assign match_last  = match_left[17:3] == '0 || match_left == 18'd8;

  // sum the three operation sizes ahead of the checks
  logic [16:0] written_lits;
  logic [16:0] written_first;
  logic [16:0] written_match;
  logic [16:0] remaining_lits;
  logic [16:0] remaining_first;
  logic [16:0] remaining_match;

  assign written_lits    = written + {13'd0, cur.lits};
  assign written_first   = written + {13'd0, cur.first};
  assign written_match   = written + {13'd0, next_match};
  assign remaining_lits  = remaining - {13'd0, cur.lits};
  assign remaining_first = remaining - {13'd0, cur.first};
  assign remaining_match = remaining - {13'd0, next_match};

  // track an abort
  logic abort_seen;
  logic end_pending;
  logic eoe_pending;
  logic soft_seen;
  logic skipping;     // the rest of a block that a soft reset ended

  // check the block's dictionary at its start
  logic start_dict;
  logic start_dict_bad;
  logic start_long;

  assign start_dict     = cur.literal[32];
  assign start_dict_bad = start_dict
                          && (!dict_valid || cur.literal[47:40] != dict_id || dict_request_pending);
  assign start_long     = cur.total > 18'd61440;

  // prepare the first shadow row and the first dictionary byte
  // These registers lag dict_length by two cycles. The length changes only when
  // an open is served, which clears dict_valid, so no copy can use a stale
  // value.
  logic [11:0] dict_low;
  logic [8:0]  copy_first_row;

  always_ff @(posedge clk) begin
    dict_low       <= 12'(13'd4096 - dict_length);
    copy_first_row <= dict_low[11:3] > 9'd504 ? 9'd504 : dict_low[11:3];
  end

  // issue shadow words ahead of the first token
  logic       shadow_active;
  logic [8:0] shadow_row;
  logic       shadow_sets_flag;
  logic       do_shadow;
  logic       shadow_start;
  logic [7:0] shadow_check;

  assign do_shadow    = shadow_active && !abort_seen && !soft_seen && take;
  assign shadow_check = shadow_row > dict_low[11:3] ? 8'hFF
                      : shadow_row == dict_low[11:3] ? 8'hFF << dict_low[2:0]
                      : 8'h00;

  // decide one action a cycle
  logic    do_link;       // END (LINK) of the open block
  logic    do_link_skip;  // abort with no block open
  logic    do_eoe;
  logic    do_abort;      // END (ABORT) of the open block
  logic    normal;
  logic    do_start;
  logic    do_drop;       // entry of a failed block
  logic    do_more;       // next part of a long match
  logic    do_run_fail;   // literals beyond the declared length
  logic    do_late_fail;  // offset or match fails, literals go out
  logic    do_pass;
  logic    do_end;
  status_t end_status;

  always_comb begin
    do_link      = abort_seen && end_pending && open && take;
    do_link_skip = abort_seen && end_pending && !open;
    do_eoe       = abort_seen && !end_pending && eoe_pending && take;
    do_abort     = !abort_seen && soft_seen && open && take;
    skip_now     = skipping || do_abort;
    normal       = !abort_seen && !soft_seen && !flush && !shadow_active && cur_valid && take;
    do_start     = normal && cur.kind == REC_START;
    do_end       = normal && cur.kind == REC_END;
    do_drop      = normal && cur.kind == REC_WORD && failed;
    do_more      = normal && cur.kind == REC_WORD && !failed && active;
    do_run_fail  = normal && cur.kind == REC_WORD && !failed && !active && run_short;
    do_late_fail = normal && cur.kind == REC_WORD && !failed && !active && !run_short
                   && (offset_bad || match_short);
    do_pass      = normal && cur.kind == REC_WORD && !failed && !active && !run_short
                   && !offset_bad && !match_short;

    if (failed)
      end_status = error;
    else if (cur.status != ST_GOOD)
      end_status = cur.status;
    else if (remaining != 17'd0)
      end_status = ST_LENGTH;
    else
      end_status = ST_GOOD;
  end

  // Drop a failed entry of several operations a cycle later, which keeps
  // the checks off the queue's pop.
  assign cur_done = do_start || do_end || do_drop || do_abort || (do_more && match_last)
                    || ((do_run_fail || do_late_fail || do_pass) && cur.single)
                    || (normal && !(cur.kind inside {REC_START, REC_WORD, REC_END}));

  logic op_load;
  logic op_fill;
  logic word_checked;

  assign op_load = do_link || do_eoe || do_abort || do_start || do_end || do_more || do_shadow
                   || (do_late_fail && cur.lits != 4'd0) || (do_pass && cur.first != 4'd0);

  // Load the operation fields on a wider condition that leaves out the
  // offset and match checks, so that their carry chains drive only the valid
  // flag and the match byte count. The extra loads happen only while the
  // operation register is free.
  assign word_checked = normal && cur.kind == REC_WORD && !failed && !active && !run_short;
  assign op_fill      = do_link || do_eoe || do_abort || do_start || do_end || do_more
                        || do_shadow || (word_checked && (cur.lits != 4'd0 || cur.first != 4'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid    <= 1'b0;
      open        <= 1'b0;
      failed      <= 1'b0;
      error       <= ST_GOOD;
      active      <= 1'b0;
      abort_seen  <= 1'b0;
      end_pending <= 1'b0;
      eoe_pending <= 1'b0;
      abort_ack   <= 1'b0;
      soft_seen   <= 1'b0;
      skipping    <= 1'b0;
      flush       <= 1'b0;
      shadow_active    <= 1'b0;
      shadow_row       <= '0;
      shadow_sets_flag <= 1'b0;
      history_flag     <= 1'b0;
    end else begin
      if (op_load)
        op_valid <= 1'b1;
      else if (op_ready)
        op_valid <= 1'b0;

      if (do_start)
        open <= 1'b1;
      else if (do_link || do_abort || do_end)
        open <= 1'b0;

      if (do_start) begin
        failed <= cur.status != ST_GOOD || start_dict_bad;
        error  <= cur.status != ST_GOOD ? cur.status : ST_HEADER;
      end else if (do_run_fail || do_late_fail) begin
        failed <= 1'b1;
        error  <= do_late_fail && offset_bad ? ST_OFFSET : ST_LENGTH;
      end else if (do_link || do_abort || do_end) begin
        failed <= 1'b0;
      end

      if (flush || do_abort)
        active <= 1'b0;
      else if (do_pass)
        active <= !cur.single;
      else if (do_more && match_last)
        active <= 1'b0;

      // end the open block with LINK, send EOE, then acknowledge
      if (abort && !abort_seen) begin
        abort_seen  <= 1'b1;
        end_pending <= 1'b1;
        eoe_pending <= 1'b1;
      end else begin
        if (do_link || do_link_skip)
          end_pending <= 1'b0;
        if (do_eoe)
          eoe_pending <= 1'b0;
        if (!abort && !end_pending && !eoe_pending)
          abort_seen <= 1'b0;
      end
      abort_ack <= abort && abort_seen && !end_pending && !eoe_pending && !op_valid;

      // copy the whole dictionary unless the history still holds it
      if (shadow_start) begin
        shadow_active    <= 1'b1;
        shadow_row       <= history_flag ? 9'd504 : copy_first_row;
        shadow_sets_flag <= !history_flag && !start_long;
      end else if (abort_seen || soft_seen || (do_shadow && shadow_row == 9'd511)) begin
        shadow_active    <= 1'b0;
      end else if (do_shadow) begin
        shadow_row       <= shadow_row + 9'd1;
      end

      // Clear the flag at the header of any block long enough to write below
      // the block base, before it writes anything there.
      if (dict_flag_clear || (do_start && start_long))
        history_flag <= 1'b0;
      else if (do_shadow && shadow_row == 9'd511 && shadow_sets_flag)
        history_flag <= 1'b1;

      // End the open block, and a block that starts while the soft reset is
      // held, with ABORT. The rest of such a block is dropped up to the next
      // start record, so the start of a later block is never lost.
      soft_seen <= ((soft_reset || soft_seen) && open && !do_abort) || (soft_reset && do_start);
      if (flush)
        skipping <= 1'b0;
      else if (pop)
        skipping <= skip_now && queue[read_index].kind != REC_START;
      else if (do_abort)
        skipping <= 1'b1;
      flush <= abort || abort_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      written   <= start_dict ? {4'd0, dict_length} : '0;
      remaining <= cur.total[16:0];
    end else if (do_more) begin
      written   <= written_match;
      remaining <= remaining_match;
    end else if (do_late_fail) begin
      written   <= written_lits;
      remaining <= remaining_lits;
    end else if (do_pass) begin
      written   <= written_first;
      remaining <= remaining_first;
    end

    if (do_pass) begin
      last_offset <= offset_used;
      match_left  <= cur_rest;
    end else if (do_more) begin
      match_left  <= match_left - {14'd0, next_match};
    end

    // load the operation
    if (op_fill) begin
      op.literal <= cur.literal;
      op.tag     <= cur.offset;
      op.length  <= cur.total[16:0];
      op.crc     <= cur.literal[31:0];
      op.offset  <= do_more ? last_offset : offset_used;
      op.lits    <= do_shadow ? 4'd8 : do_pass || do_late_fail ? cur.lits : 4'd0;
      op.shadow       <= do_shadow;
      op.shadow_row   <= shadow_row;
      op.shadow_check <= shadow_check;
      op.match_bytes <= do_more ? next_match : do_pass ? cur_lead : 4'd0;
      if (do_start)
        op.kind <= OP_START;
      else if (do_eoe)
        op.kind <= OP_EOE;
      else if (do_link || do_abort || do_end)
        op.kind <= OP_END;
      else
        op.kind <= OP_WORD;
      if (do_link)
        op.status <= ST_LINK;
      else if (do_abort)
        op.status <= ST_ABORT;
      else if (do_end)
        op.status <= end_status;
      else
        op.status <= ST_GOOD;
    end
  end

  assign shadow_start = do_start && start_dict && !start_dict_bad && cur.status == ST_GOOD;
  assign shadow_busy  = shadow_active || (op_valid && op.shadow);

  assign block_open   = open;
  assign block_discarding = (open && failed) || skipping;

endmodule
