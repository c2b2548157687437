// Engine front-end testbench

`timescale 1ns/1ps

module tb_engine_front;
  import lzd_pkg::*;

  localparam int MAX_ENTRIES = 1 << 21;
  localparam int TIMEOUT     = 200000;

  localparam logic [7:0] CMD_WORD     = 8'h01;
  localparam logic [7:0] CMD_BLOCK    = 8'h02;
  localparam logic [7:0] CMD_DATA     = 8'h03;
  localparam logic [7:0] CMD_ABORT    = 8'h04;
  localparam logic [7:0] CMD_SOFT     = 8'h05;
  localparam logic [7:0] CMD_TEST     = 8'h06;
  localparam logic [7:0] CMD_TEST_END = 8'h07;
  localparam logic [7:0] CMD_RATE     = 8'h08;
  localparam logic [7:0] CMD_SOFT_LEVEL = 8'h09;
  localparam logic [7:0] CMD_FINISH   = 8'hFF;

  localparam int MODE_GAPS   = 1;
  localparam int MODE_STALLS = 2;
  localparam int MODE_RATE   = 4;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [71:0] in_data = '0;
  logic        in_read;
  logic        op_valid;
  copy_op_t    op;
  logic        op_ready = 1'b1;
  logic        abort = 1'b0;
  logic        abort_ack;
  logic        soft_reset = 1'b0;
  logic        block_open;
  logic        discarding;

  always #5 clk = ~clk;

  lzd_engine_front dut (
    .clk                  (clk),
    .reset                (reset),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_read              (in_read),
    .op_valid             (op_valid),
    .op                   (op),
    .op_ready             (op_ready),
    .abort                (abort),
    .abort_ack            (abort_ack),
    .soft_reset           (soft_reset),
    .block_open           (block_open),
    .discarding           (discarding),
    .dict_valid           (1'b0),
    .dict_length          (13'd0),
    .dict_id              (8'd0),
    .dict_request_pending (1'b0),
    .dict_flag_clear      (1'b0),
    .shadow_busy          (),
    .history_flag         ()
  );

  logic [79:0] stimulus [MAX_ENTRIES];

  // expectations of the running test
  int          expect_tag[$];
  int          expect_status[$];
  int          expect_length[$];
  int          expect_start[$];
  bit          expect_check[$];
  bit          expect_affected[$];
  bit          expect_short[$];
  bit          expect_lost[$];
  bit          expect_seen[$];
  byte         expect_data[$];

  // input items of the running test
  int          feed_kind[$];   // 0 word, 1 abort, 2 soft reset pulse, 3 soft reset level
  logic [71:0] feed_value[$];

  // running checker state
  int          open_block;
  int          next_expect;
  int          written;
  byte         output_bytes[131072];
  int          errors;
  int          test_errors;
  int          checks_passed;
  int          checks_failed;
  int          in_abort;
  bit          soft_level;
  bit          eoe_seen;
  longint      bytes_out;
  longint      first_cycle;
  longint      last_end_cycle;
  longint      cycle;
  bit          held_valid;
  copy_op_t    held_op;
  int          ended_link;
  int          ended_abort;
  int          ended_error;
  int          epochs;

  // blocks against the soft reset, counted at the sequencer and at the op port
  bit          must_abort[$];
  int          sequencer_starts;
  int          starts_met;
  int          op_starts;
  int          op_ends;
  bit          soft_before;
  bit          open_before;
  bit          skip_expected;
  int          skip_gap;

  function automatic void fail(input string message);
    if (test_errors < 10)
      $display("  error at cycle %0d: %s", cycle, message);
    test_errors++;
  endfunction

  function automatic bit tag_matches(input int index, input logic [15:0] tag);
    if (expect_short[index])
      return tag[7:0] == expect_tag[index][7:0];
    return tag == expect_tag[index][15:0];
  endfunction

  bit trace;

  // apply one operation to the reference output
  function automatic void check_op(input copy_op_t value);
    if (trace)
      $display("  op %0d: kind %0d lits %0d match %0d offset %0d tag %04x status %0d literal %016x",
               cycle, value.kind, value.lits, value.match_bytes, value.offset, value.tag,
               value.status, value.literal);
    case (value.kind)

      OP_START: begin
        int found;
        found = -1;
        if (open_block >= 0)
          fail("start inside an open block");
        for (int i = next_expect; i < expect_tag.size(); i++) begin
          if (tag_matches(i, value.tag)) begin
            found = i;
            break;
          end
          if (!expect_lost[i] && found < 0) begin
            fail($sformatf("block %0d (tag %04x) skipped", i, expect_tag[i]));
            expect_seen[i] = 1'b1;
          end
        end
        if (found < 0) begin
          fail($sformatf("start with unexpected tag %04x", value.tag));
        end else begin
          open_block  = found;
          next_expect = found + 1;
        end
        written = 0;
        op_starts++;
      end

      OP_WORD: begin
        int count;
        count = int'(value.lits) + int'(value.match_bytes);
        if (open_block < 0)
          fail("word outside a block");
        if (value.lits > 4'd8 || count > 8 || count == 0)
          fail($sformatf("word with %0d literals and %0d match bytes", value.lits, value.match_bytes));
        for (int i = 0; i < int'(value.lits) && i < 8; i++) begin
          output_bytes[written % 131072] = value.literal[8*i +: 8];
          written++;
        end
        for (int i = 0; i < int'(value.match_bytes) && i < 8; i++) begin
          if (value.offset == 16'd0 || int'(value.offset) > written) begin
            fail($sformatf("match offset %0d with %0d bytes written", value.offset, written));
            break;
          end
          output_bytes[written % 131072] = output_bytes[(written - int'(value.offset)) % 131072];
          written++;
        end
        bytes_out += longint'(count);
      end

      OP_END: begin
        if (open_block < 0) begin
          fail("end outside a block");
        end else begin
          int index;
          bit outside;
          bit abort_due;
          index     = open_block;
          abort_due = op_starts > 0 && op_starts <= must_abort.size() && must_abort[op_starts - 1];
          outside   = (value.status == ST_LINK && in_abort != 0)
                      || (value.status == ST_ABORT && abort_due);
          if (abort_due && !outside)
            fail($sformatf("block %04x was open while the soft reset was asserted and ended %0d",
                           expect_tag[index], value.status));
          if (value.status == ST_ABORT && !abort_due)
            fail($sformatf("block %04x ended ABORT, but no soft reset met it", expect_tag[index]));
          if (outside) begin
            if (!expect_affected[index])
              fail($sformatf("block %04x ended by %0d while not affected", expect_tag[index], value.status));
          end else if (int'(value.status) != expect_status[index]) begin
            fail($sformatf("block %04x status %0d, expected %0d",
                           expect_tag[index], value.status, expect_status[index]));
          end
          if (expect_check[index]) begin
            if (!outside && written != expect_length[index])
              fail($sformatf("block %04x wrote %0d bytes, expected %0d",
                             expect_tag[index], written, expect_length[index]));
            for (int i = 0; i < written && i < expect_length[index]; i++)
              if (output_bytes[i] != expect_data[expect_start[index] + i]) begin
                fail($sformatf("block %04x byte %0d is %02x, expected %02x", expect_tag[index],
                               i, output_bytes[i], expect_data[expect_start[index] + i]));
                break;
              end
            if (outside && written > expect_length[index])
              fail($sformatf("block %04x wrote %0d bytes before its end", expect_tag[index], written));
          end
          expect_seen[index] = 1'b1;
          last_end_cycle     = cycle;
          if (value.status == ST_LINK)
            ended_link++;
          else if (value.status == ST_ABORT)
            ended_abort++;
          else if (value.status != ST_GOOD)
            ended_error++;
        end
        open_block = -1;
        op_ends++;
      end

      OP_EOE: begin
        if (in_abort == 0)
          fail("end of epoch without an abort");
        if (open_block >= 0)
          fail("end of epoch inside an open block");
        eoe_seen = 1'b1;
        epochs++;
      end

    endcase
  endfunction

  // one test: feed the words, play the events, check every operation
  task automatic run_test(input logic [63:0] name, input int mode, input int minimum_rate);
    int     feed_index;
    int     gap;
    int     phase;
    int     wait_count;
    int     idle;
    int     flag_delay;
    int     blocks_ok;
    bit     started;
    real    rate;

    test_errors    = 0;
    open_block     = -1;
    next_expect    = 0;
    bytes_out      = 0;
    first_cycle    = -1;
    last_end_cycle = 0;
    feed_index     = 0;
    gap            = 0;
    phase          = 0;
    wait_count     = 0;
    idle           = 0;
    flag_delay     = 0;
    held_valid     = 1'b0;
    started        = 1'b0;
    ended_link     = 0;
    ended_abort    = 0;
    ended_error    = 0;
    epochs         = 0;
    must_abort.delete();
    sequencer_starts = 0;
    starts_met       = 0;
    op_starts        = 0;
    op_ends          = 0;
    skip_gap         = 0;

    $display("test %s: %0d blocks, %0d input items", name, expect_tag.size(), feed_kind.size());

    for (int limit = 0; limit < TIMEOUT + 80 * feed_kind.size(); limit++) begin
      @(negedge clk);
      cycle++;

      // drive the FIFO head, events and the ready
      in_valid   = 1'b0;
      abort      = 1'b0;
      soft_reset = 1'b0;
      if (feed_index < feed_kind.size()) begin
        case (feed_kind[feed_index])
          0: if (gap == 0) begin
               in_valid = 1'b1;
               in_data  = feed_value[feed_index];
             end
          1: abort = phase < 2;
          2: soft_reset = phase == 0;
          default: ;
        endcase
      end
      soft_reset = soft_reset || soft_level;
      op_ready = (mode & MODE_STALLS) != 0 ? $urandom_range(0, 3) != 0 : 1'b1;
      if (in_valid && !started) begin
        started     = 1'b1;
        first_cycle = cycle;
      end

      #4;

      // check a one-step token against the window it is decoded from, since
      // the per-position look-ahead is computed up to three cycles earlier
      if (dut.parser.fast_go) begin
        int        start;
        int        step;
        int        expected;
        logic [7:0] token;
        start    = int'(dut.parser.ptr[4:0]);
        token    = dut.parser.slot_data[start / 8][8 * (start % 8) +: 8];
        step     = (int'(dut.parser.view_next[4:0]) - start + 32) % 32;
        if (token[7:4] == 4'd15)
          expected = 1;
        else if (token[7:4] > 4'd8)
          expected = 9;
        else
          expected = int'(token[7:4]) + (dut.parser.view_last ? 1 : 3);
        if (step != expected || dut.parser.view_extended != (token[7:4] == 4'd15)
            || dut.parser.view_long != (token[7:4] > 4'd8 && token[7:4] != 4'd15))
          fail($sformatf("one-step token %02x at %0d steps %0d", token, start, step));
        for (int i = 0; i < step; i++) begin
          int q;
          int slot;
          q    = (start + i) % 32;
          slot = q / 8;
          if (!dut.parser.valid_now[slot] || dut.parser.slot_sob[slot]
              || ((dut.parser.slot_eob[slot] || dut.parser.slot_cut[slot])
                  && q % 8 >= int'(dut.parser.slot_count[slot]))
              || (i > 0 && q % 8 == 0 && slot == int'(dut.parser.ptr[4:3])))
            fail($sformatf("one-step token at %0d takes byte %0d, which is not held", start, q));
        end
      end

      // check that input is discarded while abort is held
      if (abort && flag_delay >= 2 && !discarding)
        fail("not discarding during abort");
      flag_delay = abort ? flag_delay + 1 : 0;

      // A block that is open after an edge that sampled the soft reset
      // must end ABORT, whether it was open before or started at that edge.
      if (block_open && !open_before) begin
        must_abort.push_back(1'b0);
        sequencer_starts++;
      end
      if (soft_before && block_open && !must_abort[sequencer_starts - 1]) begin
        must_abort[sequencer_starts - 1] = 1'b1;
        starts_met++;
      end

      // After an ABORT the rest of the block is discarded up to the next
      // start. The start record at the head of the queue takes one cycle
      // to open the block, more while the op port stalls.
      if (open_before && !block_open && op_valid && op.kind == OP_END && op.status == ST_ABORT) begin
        skip_expected = 1'b1;
        skip_gap      = 0;
      end
      if (block_open) begin
        skip_expected = 1'b0;
      end else if (skip_expected && !discarding && (!op_valid || op_ready)) begin
        skip_gap++;
        if (skip_gap == 2)
          fail("not discarding the rest of a block ended by the soft reset");
      end
      open_before = block_open;
      soft_before = soft_reset;

      // check that the one-hot pointer follows the binary one
      if (dut.parser.at !== 32'd1 << dut.parser.ptr[4:0])
        fail($sformatf("one-hot pointer %08x against pointer %0d", dut.parser.at, dut.parser.ptr[4:0]));

      // check that no step goes while an extension byte is added, because
      // the run register then takes the sum in place of the step's value
      if (dut.parser.ext_pending && !dut.parser.clear
          && (dut.parser.fast_go || dut.parser.quick_go || dut.parser.commit))
        fail("step during an extension byte add");

      // check that a committed plan never meets a token or quick step,
      // because the parser's step select gives the commit priority
      if (!dut.parser.clear && dut.parser.commit && (dut.parser.fast_go || dut.parser.quick_go))
        fail("planned step during a token or quick step");

      // check that a held operation does not change
      if (held_valid && (!op_valid || op !== held_op))
        fail("operation changed while not taken");
      held_valid = op_valid && !op_ready;
      held_op    = op;

      if (op_valid && op_ready) begin
        check_op(op);
        idle = 0;
      end else begin
        idle++;
      end

      // advance the input
      if (feed_index < feed_kind.size()) begin
        case (feed_kind[feed_index])
          0: begin
            if (in_valid && in_read) begin
              feed_index++;
              gap = (mode & MODE_GAPS) != 0 && $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0;
            end else if (gap != 0) begin
              gap--;
            end
          end
          1: begin
            in_abort = 1;
            case (phase)
              0: begin
                if (abort_ack) begin
                  if (!eoe_seen)
                    fail("abort acknowledged before the end of epoch");
                  phase      = 1;
                  wait_count = int'(feed_value[feed_index][7:0]);
                end else begin
                  wait_count++;
                  if (wait_count > 2000) begin
                    fail("abort not acknowledged");
                    phase = 1;
                  end
                end
              end
              1: begin
                if (wait_count <= 0) begin
                  phase      = 2;
                  wait_count = 0;
                end
                wait_count--;
              end
              default: begin
                if (!abort_ack) begin
                  in_abort   = 0;
                  eoe_seen   = 1'b0;
                  phase      = 0;
                  wait_count = 0;
                  feed_index++;
                end else begin
                  wait_count++;
                  if (wait_count > 100) begin
                    fail("abort acknowledge stuck high");
                    feed_index++;
                  end
                end
              end
            endcase
          end
          2: begin
            wait_count++;
            if (phase == 0 && wait_count >= int'(feed_value[feed_index][7:0])) begin
              phase      = 1;
              wait_count = 0;
            end else if (phase == 1 && wait_count >= 40) begin
              phase      = 0;
              wait_count = 0;
              feed_index++;
            end
          end
          default: begin
            soft_level = feed_value[feed_index][0];
            feed_index++;
          end
        endcase
      end else if (idle > 300 && !block_open) begin
        break;
      end
    end

    @(negedge clk);
    in_valid   = 1'b0;
    abort      = 1'b0;
    soft_reset = 1'b0;

    if (feed_index < feed_kind.size())
      fail($sformatf("timed out with %0d of %0d input items taken", feed_index, feed_kind.size()));
    if (open_block >= 0)
      fail("a block is still open");
    if (op_starts != op_ends || op_starts != sequencer_starts)
      fail($sformatf("%0d blocks started in the sequencer, %0d starts and %0d ends at the op port",
                     sequencer_starts, op_starts, op_ends));

    blocks_ok = 0;
    for (int i = 0; i < expect_tag.size(); i++) begin
      if (!expect_seen[i] && !expect_lost[i])
        fail($sformatf("block %0d (tag %04x) never ended", i, expect_tag[i]));
      else
        blocks_ok++;
    end

    if ((mode & MODE_RATE) != 0) begin
      rate = real'(bytes_out) / real'(last_end_cycle - first_cycle + 1);
      $display("  rate %s: %0d bytes in %0d cycles, %.2f bytes a cycle (floor %.2f)", name,
               bytes_out, last_end_cycle - first_cycle + 1, rate, real'(minimum_rate) / 100.0);
      if (rate * 100.0 < real'(minimum_rate))
        fail("rate below its floor");
    end

    $display("  ends: %0d with an error, %0d LINK, %0d ABORT; %0d end-of-epoch operations; %0d blocks met by the soft reset",
             ended_error, ended_link, ended_abort, epochs, starts_met);
    if (test_errors == 0) begin
      checks_passed++;
      $display("  pass: %0d blocks", blocks_ok);
    end else begin
      checks_failed++;
      $display("  FAIL: %0d errors", test_errors);
    end
    errors += test_errors;
  endtask

  initial begin
    string path;
    int    index;
    logic [7:0] command;
    logic [63:0] name;
    int    mode;
    int    minimum_rate;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("error: no +stimulus= file given");
      $display("0 passed, 1 failed");
      $finish;
    end
    for (int i = 0; i < MAX_ENTRIES; i++)
      stimulus[i] = '0;
    $readmemh(path, stimulus);

    checks_passed = 0;
    checks_failed = 0;
    errors        = 0;
    cycle         = 0;
    in_abort      = 0;
    soft_level    = 1'b0;
    soft_before   = 1'b0;
    open_before   = 1'b0;
    skip_expected = 1'b0;
    eoe_seen      = 1'b0;

    repeat (4) @(negedge clk);
    reset = 1'b0;

    index = 0;
    forever begin
      command = stimulus[index][79:72];
      if (command == CMD_FINISH)
        break;
      if (command != CMD_TEST) begin
        $display("error: stimulus entry %0d is %02x, not a test start", index, command);
        checks_failed++;
        break;
      end
      name         = stimulus[index][63:0];
      mode         = int'(stimulus[index][71:64]);
      minimum_rate = 0;
      index++;

      expect_tag.delete();
      expect_status.delete();
      expect_length.delete();
      expect_start.delete();
      expect_check.delete();
      expect_affected.delete();
      expect_short.delete();
      expect_lost.delete();
      expect_seen.delete();
      expect_data.delete();
      feed_kind.delete();
      feed_value.delete();

      // collect the test's entries
      for (command = stimulus[index][79:72]; command != CMD_TEST_END;
           command = stimulus[index][79:72]) begin
        logic [71:0] payload;
        payload = stimulus[index][71:0];
        case (command)
          CMD_WORD: begin
            feed_kind.push_back(0);
            feed_value.push_back(payload);
          end
          CMD_ABORT: begin
            feed_kind.push_back(1);
            feed_value.push_back(payload);
          end
          CMD_SOFT: begin
            feed_kind.push_back(2);
            feed_value.push_back(payload);
          end
          CMD_SOFT_LEVEL: begin
            feed_kind.push_back(3);
            feed_value.push_back(payload);
          end
          CMD_RATE:
            minimum_rate = int'(payload[31:0]);
          CMD_BLOCK: begin
            expect_tag.push_back(int'(payload[15:0]));
            expect_status.push_back(int'(payload[19:16]));
            expect_length.push_back(int'(payload[36:20]));
            expect_check.push_back(payload[37]);
            expect_affected.push_back(payload[38]);
            expect_short.push_back(payload[39]);
            expect_lost.push_back(payload[40]);
            expect_seen.push_back(1'b0);
            expect_start.push_back(expect_data.size());
          end
          CMD_DATA:
            for (int i = 0; i < int'(payload[67:64]); i++)
              expect_data.push_back(payload[8*i +: 8]);
          default: begin
            $display("error: stimulus entry %0d has command %02x", index, command);
            $display("%0d passed, %0d failed", checks_passed, checks_failed + 1);
            $finish;
          end
        endcase
        index++;
        if (index >= MAX_ENTRIES) begin
          $display("error: stimulus ends inside a test");
          $display("%0d passed, %0d failed", checks_passed, checks_failed + 1);
          $finish;
        end
      end
      index++;

      run_test(name, mode, minimum_rate);
    end

    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
