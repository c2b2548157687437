// ingress receiver testbench

`timescale 1ns / 1ps

module tb_lzd_rx;

  import lzd_pkg::*;

  localparam int LANES = 9;
  localparam int LOCK_TIMEOUT = 60000;
  localparam int SETTLE_GARBAGE = 4;
  localparam logic [35:0] TRAINING_BEAT = {4'h3, 32'h0000FFFF};
  localparam logic [35:0] MARKER_FIRST = {4'hD, 32'hFFFF00FF};
  localparam logic [35:0] MARKER_SECOND = {4'h4, 32'h00FF0000};
  localparam int TRAINING_PERIOD = 16;
  localparam logic [3:0] FAULT_NONE = 4'd0;
  localparam logic [3:0] FAULT_SKEW = 4'd2;
  localparam logic [3:0] FAULT_REVERSED = 4'd3;

  // frame faults
  localparam int F_NONE = 0;
  localparam int F_CRC = 1;
  localparam int F_TYPE = 2;
  localparam int F_RESERVED_CONTROL = 3;
  localparam int F_RESERVED_WORD = 4;
  localparam int F_LENGTH = 5;
  localparam int F_SHORT = 6;
  localparam int F_LONG = 7;
  localparam int F_T_IN_PAYLOAD = 8;
  localparam int F_CODE_IN_PAYLOAD = 9;
  localparam int F_H_IN_PAYLOAD = 10;
  localparam int F_ONE_HEADER = 11;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic [8:0][3:0]  rx_nibble = '0;
  logic [8:0]       delay_loadn;
  logic [8:0]       delay_move;
  logic [8:0]       delay_dir;
  logic [7:0]       epoch = 8'd1;
  logic             locked;
  logic             framing_error_toggle;
  logic             stale_frame_toggle;
  logic [3:0]       fifo_write;
  logic [3:0][71:0] fifo_data;
  logic [3:0]       fifo_full = '0;
  logic [8:0][6:0]  lane_tap;
  logic [8:0][1:0]  lane_rotation;
  logic [8:0][1:0]  lane_delay;
  logic [8:0]       lane_fault;
  logic [3:0]       training_fault;
  logic [8:0][127:0] eye_map;
  logic [8:0][6:0]   eye_first;
  logic [8:0][7:0]   eye_length;
  logic [15:0]       eye_sweeps;

  lzd_rx dut (
    .clk, .reset, .rx_nibble, .delay_loadn, .delay_move, .delay_dir,
    .epoch, .locked, .framing_error_toggle, .stale_frame_toggle,
    .fifo_write, .fifo_data, .fifo_full, .lane_tap, .lane_rotation,
    .lane_delay, .lane_fault, .training_fault,
    .eye_map, .eye_first, .eye_length, .eye_sweeps
  );

  always #4 clk = !clk;

  int errors = 0;
  int passed = 0;
  int failed = 0;
  string test_name = "";
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("  error at cycle %0d in %s: %s", cycle, test_name, message);
  endtask

  // reference CRC-32, one byte at a time
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      result = result[0] ? (result >> 1) ^ 32'hEDB88320 : (result >> 1);
    return result;
  endfunction

  // lane model: a correct eye, an optional shorter eye at another rotation,
  // garbage everywhere else and for a few cycles after every tap change,
  // and optionally a lag of whole beats or a reversed capture order
  int tap [LANES];
  int garbage_left [LANES];
  int last_move [LANES];
  int skew [LANES];
  int eye_low [LANES];
  int eye_high [LANES];
  int alt_skew [LANES];
  int alt_low [LANES];
  int alt_high [LANES];
  bit dead [LANES];
  int lag [LANES];
  bit reversed [LANES];
  int load_events = 0;
  int sweeps_ended = 0;
  bit loading = 1'b0;

  logic [35:0] beat_now = TRAINING_BEAT;
  logic [35:0] history [8];
  int          training_position = 0;
  logic [35:0] beat_queue [$];
  int          mark_queue [$];
  int          emit_cycle [0:65535];
  int          next_mark = 1;

  function automatic logic [3:0] lane_nibble(input logic [35:0] beat, input int lane);
    logic [3:0] nibble;
    if (lane == 8)
      return beat[35:32];
    for (int t = 0; t < 4; t++)
      nibble[t] = beat[8*t + lane];
    return nibble;
  endfunction

  // what a lane's capture cell hands over, s bit times late
  function automatic logic [3:0] captured(input int lane, input int s);
    logic [3:0] nibble;
    nibble = sampled(lane_nibble(history[lag[lane]], lane),
                     lane_nibble(history[lag[lane] + 1], lane), s);
    return reversed[lane] ? mirror(nibble) : nibble;
  endfunction

  // bit t of a lane sampled s bit times late
  function automatic logic [3:0] sampled(input logic [3:0] now, input logic [3:0] earlier,
                                          input int s);
    logic [7:0] both;
    logic [3:0] nibble;
    both = {now, earlier};
    for (int t = 0; t < 4; t++)
      nibble[t] = both[4 + t - s];
    return nibble;
  endfunction

  function automatic logic [3:0] mirror(input logic [3:0] nibble);
    return {nibble[0], nibble[1], nibble[2], nibble[3]};
  endfunction

  // training sequence: two marker beats, then 0x3 to the end of the period
  function automatic logic [35:0] training_beat();
    logic [35:0] beat;
    beat = (training_position == 0) ? MARKER_FIRST
         : (training_position == 1) ? MARKER_SECOND : TRAINING_BEAT;
    training_position = (training_position + 1) % TRAINING_PERIOD;
    return beat;
  endfunction

  initial
    foreach (history[index])
      history[index] = TRAINING_BEAT;

  always @(posedge clk) begin
    cycle = cycle + 1;

    // next beat, training when nothing is queued, and never inside a marker
    for (int index = 7; index > 0; index--)
      history[index] = history[index - 1];
    if (beat_queue.size() > 0 && training_position != 1) begin
      int mark;
      beat_now = beat_queue.pop_front();
      mark = mark_queue.pop_front();
      if (mark > 0)
        emit_cycle[mark] = cycle;
    end else begin
      beat_now = training_beat();
    end
    history[0] = beat_now;

    // delay cells and their control rules
    // A sweep has ended when the cells load again from the last tap.
    if (!delay_loadn[0] && !loading) begin
      load_events++;
      if (tap[0] == 127 && !reset)
        sweeps_ended++;
    end
    loading = !delay_loadn[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset && locked && (delay_move[lane] || !delay_loadn[lane]))
        fail($sformatf("lane %0d delay changed while locked", lane));
      if (!delay_loadn[lane]) begin
        if (delay_move[lane])
          fail($sformatf("lane %0d move during load", lane));
        tap[lane] = 0;
        garbage_left[lane] = SETTLE_GARBAGE;
      end else if (delay_move[lane]) begin
        if (delay_dir[lane])
          fail($sformatf("lane %0d moved down", lane));
        if (cycle - last_move[lane] < 3)
          fail($sformatf("lane %0d move pulses %0d cycles apart", lane, cycle - last_move[lane]));
        last_move[lane] = cycle;
        if (tap[lane] < 127)
          tap[lane]++;
        garbage_left[lane] = SETTLE_GARBAGE;
      end else if (garbage_left[lane] > 0) begin
        garbage_left[lane]--;
      end

      if (dead[lane] || garbage_left[lane] > 0)
        rx_nibble[lane] <= 4'($urandom);
      else if (tap[lane] >= eye_low[lane] && tap[lane] <= eye_high[lane])
        rx_nibble[lane] <= captured(lane, skew[lane]);
      else if (tap[lane] >= alt_low[lane] && tap[lane] <= alt_high[lane])
        rx_nibble[lane] <= captured(lane, alt_skew[lane]);
      else
        rx_nibble[lane] <= 4'($urandom);
    end
  end

  // expected FIFO writes, in write order across the streams
  logic [71:0] expected_word [$];
  int          expected_stream [$];
  int          expected_mark [$];
  bit          expected_last [$];
  int          full_writes = 0;
  int          writes = 0;
  bit          ignore_writes = 1'b0;
  bit          link_dead = 1'b0;
  int          max_latency = 0;
  int          min_hold = 1000;

  always @(posedge clk) begin
    if (fifo_write != 4'd0) begin
      int stream;
      stream = 0;
      for (int s = 0; s < 4; s++)
        if (fifo_write[s])
          stream = s;
      writes++;
      if ((fifo_write & (fifo_write - 4'd1)) != 4'd0)
        fail($sformatf("write strobes %b", fifo_write));
      if (!dut.trained)
        fail("write before lock");
      if (fifo_full[stream]) begin
        full_writes++;
      end else if (!ignore_writes) begin
        if (expected_word.size() == 0) begin
          fail($sformatf("unexpected write %h to stream %0d", fifo_data[stream], stream));
        end else begin
          logic [71:0] word;
          int          want_stream;
          int          mark;
          bit          last;
          int          age;
          word        = expected_word.pop_front();
          want_stream = expected_stream.pop_front();
          mark        = expected_mark.pop_front();
          last        = expected_last.pop_front();
          if (stream != want_stream || fifo_data[stream] !== word)
            fail($sformatf("stream %0d word %h, expected stream %0d word %h",
                           stream, fifo_data[stream], want_stream, word));
          age = cycle - emit_cycle[mark];
          if (mark != 0 && last) begin
            if (age < min_hold)
              min_hold = age;
            if (age < 4)
              fail($sformatf("last word written %0d cycles after its check beat", age));
          end else if (mark != 0) begin
            if (age > max_latency)
              max_latency = age;
            if (age > 8)
              fail($sformatf("word written %0d cycles after its last beat", age));
          end
        end
      end
    end
  end

  // event toggles
  int error_events = 0;
  int stale_events = 0;
  logic error_before = 1'b0;
  logic stale_before = 1'b0;

  always @(posedge clk) begin
    if (framing_error_toggle !== error_before) begin
      error_events++;
      $display("  framing error at cycle %0d", cycle);
    end
    if (stale_frame_toggle !== stale_before)
      stale_events++;
    error_before <= framing_error_toggle;
    stale_before <= stale_frame_toggle;
    if (framing_error_toggle === 1'bx || stale_frame_toggle === 1'bx)
      fail("event toggle unknown");
  end

  // queue one beat
  task automatic push_beat(input logic [3:0] code, input logic [31:0] data, input int mark);
    beat_queue.push_back({code, data});
    mark_queue.push_back(mark);
  endtask

  task automatic push_training(input int count);
    for (int i = 0; i < count; i++)
      push_beat(4'h3, 32'h0000FFFF, 0);
  endtask

  // build a frame, optionally with a fault, and the words it must produce
  task automatic send_frame(input int stream, input bit sob, input bit eob, input int length,
                            input int fault, input logic [7:0] frame_epoch);
    logic [7:0]  payload [256];
    logic [31:0] header [2];
    logic [31:0] beats [68];
    logic [3:0]  codes [68];
    logic [31:0] crc;
    int          payload_beats;
    int          count;
    int          good_beats;
    int          fault_beat;
    int          words;
    int          beat_mark [68];
    bit          written;

    for (int i = 0; i < 256; i++)
      payload[i] = (i < length) ? 8'($urandom) : 8'd0;
    payload_beats = (length + 3) / 4;

    // header
    header[0] = {frame_epoch, 8'(length - 1), 4'd0, eob, sob, 2'(stream), FRAME_TYPE_DATA};
    header[1] = 32'd0;
    if (fault == F_TYPE)
      header[0][7:0] = 8'h02;
    if (fault == F_RESERVED_CONTROL) begin
      int bit_index;
      bit_index = 12 + $urandom_range(3);
      header[0][bit_index] = 1'b1;
    end
    if (fault == F_RESERVED_WORD) begin
      int bit_index;
      bit_index = $urandom_range(31);
      header[1][bit_index] = 1'b1;
    end

    count = 0;
    codes[count] = LANE_H;
    beats[count] = header[0];
    count++;
    codes[count] = LANE_H;
    beats[count] = header[1];
    count++;
    for (int b = 0; b < payload_beats; b++) begin
      codes[count] = LANE_P;
      beats[count] = {payload[4*b + 3], payload[4*b + 2], payload[4*b + 1], payload[4*b]};
      count++;
    end

    // frame check as sent
    crc = 32'hFFFFFFFF;
    for (int b = 0; b < count; b++)
      for (int j = 0; j < 4; j++)
        crc = crc_byte(crc, beats[b][8*j +: 8]);
    codes[count] = LANE_C;
    beats[count] = ~crc;
    if (fault == F_CRC) begin
      int flip;
      flip = $urandom_range(31);
      beats[count][flip] = !beats[count][flip];
    end
    count++;

    // sequence faults
    good_beats = payload_beats;
    fault_beat = 2 + $urandom_range(payload_beats - 1);
    case (fault)
      F_SHORT: begin
        codes[count - 2] = LANE_C;
        beats[count - 2] = beats[count - 1];
        count--;
        good_beats = payload_beats - 1;
      end
      F_LONG: begin
        codes[count] = LANE_C;
        beats[count] = beats[count - 1];
        codes[count - 1] = LANE_P;
        count++;
      end
      F_T_IN_PAYLOAD, F_CODE_IN_PAYLOAD, F_H_IN_PAYLOAD: begin
        codes[fault_beat] = (fault == F_T_IN_PAYLOAD) ? LANE_T
                          : (fault == F_H_IN_PAYLOAD) ? LANE_H : (($urandom_range(1) == 0) ? 4'h0 : 4'hF);
        good_beats = fault_beat - 2;
      end
      F_ONE_HEADER: begin
        codes[1] = LANE_P;
        good_beats = 0;
      end
      default: ;
    endcase
    if (fault == F_TYPE || fault == F_RESERVED_CONTROL || fault == F_RESERVED_WORD
        || fault == F_LENGTH)
      good_beats = 0;

    for (int b = 0; b < count; b++) begin
      beat_mark[b] = next_mark;
      push_beat(codes[b], beats[b], next_mark);
      emit_cycle[next_mark] = 0;
      next_mark = (next_mark == 65535) ? 1 : next_mark + 1;
    end

    // words due, each with the beat that completes it
    words = (length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      logic [71:0] word;
      bit          last;
      last = w == words - 1;
      word = '0;
      for (int j = 0; j < 8; j++)
        if (8*w + j < length)
          word[8*j +: 8] = payload[8*w + j];
      word[IN_COUNT_LSB +: 4] = last ? 4'(length - 8*w) : 4'd8;
      word[IN_SOB] = sob && w == 0;
      word[IN_EOB] = eob && last;
      if (frame_epoch != epoch || link_dead)
        written = 1'b0;
      else if (last)
        written = fault == F_NONE;
      else
        written = 2*w + 2 <= good_beats;
      if (written) begin
        expected_word.push_back(word);
        expected_stream.push_back(stream);
        expected_last.push_back(last);
        expected_mark.push_back(last ? beat_mark[2 + payload_beats] : beat_mark[2 + 2*w + 1]);
      end
    end
  endtask

  task automatic clear_expected();
    expected_word.delete();
    expected_stream.delete();
    expected_mark.delete();
    expected_last.delete();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    while (beat_queue.size() > 0)
      @(posedge clk);
    wait_cycles(16);
  endtask

  task automatic check_drained();
    if (expected_word.size() != 0)
      fail($sformatf("%0d expected words never written", expected_word.size()));
    clear_expected();
  endtask

  // lane set-ups
  task automatic lanes_default();
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane]     = (lane * 3 + 1) % 4;
      eye_low[lane]  = 12 + 7 * lane;
      eye_high[lane] = (eye_low[lane] + 40 + 3 * lane > 127) ? 127 : eye_low[lane] + 40 + 3 * lane;
      alt_skew[lane] = (skew[lane] + 1) % 4;
      alt_low[lane]  = eye_high[lane] + 6;
      alt_high[lane] = (alt_low[lane] + 20 > 127) ? 127 : alt_low[lane] + 20;
      dead[lane]     = 1'b0;
      lag[lane]      = 0;
      reversed[lane] = 1'b0;
    end
  endtask

  function automatic int expected_centre(input int lane);
    return eye_low[lane] + (eye_high[lane] - eye_low[lane]) / 2;
  endfunction

  // taps that the lane model passes: either eye, never a dead lane
  function automatic logic [127:0] expected_map(input int lane);
    logic [127:0] map;
    map = '0;
    for (int t = 0; t < 128; t++)
      if (!dead[lane] && ((t >= eye_low[lane] && t <= eye_high[lane])
                          || (t >= alt_low[lane] && t <= alt_high[lane])))
        map[t] = 1'b1;
    return map;
  endfunction

  // the first of the longest runs of set bits, as {first, length}
  function automatic logic [14:0] longest_run(input logic [127:0] map);
    int first;
    int length;
    int run;
    first = 0;
    length = 0;
    run = 0;
    for (int t = 0; t < 128; t++) begin
      run = map[t] ? run + 1 : 0;
      if (run > length) begin
        length = run;
        first = t - run + 1;
      end
    end
    return {7'(first), 8'(length)};
  endfunction

  // compare the held report with the lane model
  task automatic check_eye(input string what);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [127:0] map;
      logic [14:0]  run;
      map = expected_map(lane);
      run = longest_run(map);
      if (eye_map[lane] !== map)
        fail($sformatf("%s: lane %0d map %h, expected %h", what, lane, eye_map[lane], map));
      if ({eye_first[lane], eye_length[lane]} !== run)
        fail($sformatf("%s: lane %0d run at %0d of %0d taps, expected at %0d of %0d", what, lane,
                       eye_first[lane], eye_length[lane], run[14:8], run[7:0]));
    end
    if (int'(eye_sweeps) != sweeps_ended % 65536)
      fail($sformatf("%s: sweep count %0d, expected %0d", what, eye_sweeps, sweeps_ended));
  endtask

  // the chosen tap follows from the reported run
  task automatic check_eye_centre();
    for (int lane = 0; lane < LANES; lane++)
      if (int'(lane_tap[lane]) != int'(eye_first[lane]) + (int'(eye_length[lane]) - 1) / 2)
        fail($sformatf("lane %0d tap %0d, report gives %0d", lane, lane_tap[lane],
                       int'(eye_first[lane]) + (int'(eye_length[lane]) - 1) / 2));
  endtask

  task automatic wait_sweep(input int count);
    int target;
    int cycles;
    target = sweeps_ended + count;
    cycles = 0;
    while (sweeps_ended < target && cycles < LOCK_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (sweeps_ended < target)
      fail("no sweep ended");
  endtask

  task automatic start_test(input string name);
    test_name = name;
    errors = 0;
    $display("test %s", name);
  endtask

  task automatic end_test();
    if (errors == 0) begin
      passed++;
      $display("  pass");
    end else begin
      failed++;
      $display("  FAIL (%0d errors)", errors);
    end
  endtask

  // drive the receiver's inputs between clock edges
  task automatic do_reset();
    @(negedge clk);
    reset = 1'b1;
    link_dead = 1'b0;
    beat_queue.delete();
    mark_queue.delete();
    fifo_full = '0;
    wait_cycles(4);
    @(negedge clk);
    reset = 1'b0;
  endtask

  task automatic set_full(input int stream, input bit value);
    @(negedge clk);
    fifo_full[stream] = value;
  endtask

  task automatic wait_lock(output int cycles);
    cycles = 0;
    while (!locked && cycles < LOCK_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (!locked)
      fail("no lock");
  endtask

  task automatic check_training();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_tap[lane] != 7'(expected_centre(lane)))
        fail($sformatf("lane %0d tap %0d, expected %0d", lane, lane_tap[lane],
                       expected_centre(lane)));
      if (tap[lane] != expected_centre(lane))
        fail($sformatf("lane %0d delay cell at tap %0d, expected %0d", lane, tap[lane],
                       expected_centre(lane)));
      if (lane_rotation[lane] != 2'(skew[lane]))
        fail($sformatf("lane %0d rotation %0d, expected %0d", lane, lane_rotation[lane],
                       skew[lane]));
    end
  endtask

  // train with a fault in place: the fault and its lanes show, and no lock
  task automatic expect_fault(input logic [3:0] code, input logic [8:0] lanes);
    int cycles;
    int writes_before;
    do_reset();
    writes_before = writes;
    cycles = 0;
    while (training_fault != code && cycles < LOCK_TIMEOUT) begin
      @(posedge clk);
      cycles++;
      if (locked)
        fail("locked with a fault in place");
    end
    $display("  training fault %0d on lanes %b after %0d cycles", training_fault, lane_fault, cycles);
    if (training_fault != code || lane_fault != lanes)
      fail($sformatf("training fault %0d on lanes %b, expected %0d on %b", training_fault,
                     lane_fault, code, lanes));
    link_dead = 1'b1;
    send_frame(0, 1'b1, 1'b1, 16, F_NONE, epoch);
    wait_cycles(15000);
    if (locked || writes != writes_before)
      fail("locked or written after the fault");
    if (training_fault != code)
      fail($sformatf("training fault changed to %0d", training_fault));
    clear_expected();
  endtask

  task automatic relock();
    int cycles;
    do_reset();
    wait_lock(cycles);
  endtask

  // a frame with one fault drops the link and nothing follows it
  task automatic framing_fault(input string name, input int fault, input int length, input bit eob);
    int errors_seen;
    start_test(name);
    relock();
    errors_seen = error_events;
    send_frame(1, 1'b1, 1'b1, 16, F_NONE, epoch);
    send_frame(2, 1'b1, eob, length, fault, epoch);
    link_dead = 1'b1;
    drain();
    if (error_events != errors_seen + 1)
      fail($sformatf("%0d framing errors, expected 1", error_events - errors_seen));
    if (locked)
      fail("still locked after a framing error");
    check_drained();

    // nothing more until the flush
    send_frame(3, 1'b1, 1'b1, 24, F_NONE, epoch);
    send_frame(0, 1'b1, 1'b1, 4, F_CRC, epoch);
    drain();
    if (error_events != errors_seen + 1)
      fail("events after the first framing error");
    end_test();
  endtask

  // lone frame-lane codes outside a frame
  task automatic idle_fault(input string name, input logic [3:0] code);
    int errors_seen;
    start_test(name);
    relock();
    errors_seen = error_events;
    push_training(3);
    push_beat(code, 32'h0000FFFF, 0);
    push_training(3);
    link_dead = 1'b1;
    send_frame(0, 1'b1, 1'b1, 8, F_NONE, epoch);
    drain();
    if (error_events != errors_seen + 1)
      fail($sformatf("%0d framing errors, expected 1", error_events - errors_seen));
    end_test();
  endtask

  logic [35:0] model_beats [0:16383];
  logic [75:0] model_words [0:8191];
  string       model_beats_file;
  string       model_words_file;

  int lock_cycles;
  int errors_seen;
  int stale_seen;
  int writes_seen;

  initial begin
    logic [31:0] check;

    for (int lane = 0; lane < LANES; lane++) begin
      tap[lane] = 0;
      garbage_left[lane] = 0;
      last_move[lane] = -10;
    end
    lanes_default();

    start_test("reference_crc");
    check = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++)
      check = crc_byte(check, 8'h31 + 8'(i));
    if (~check != 32'hCBF43926)
      fail($sformatf("check value %h", ~check));
    end_test();

    // training
    start_test("train_skewed_lanes");
    do_reset();
    @(posedge clk);
    if (^{locked, fifo_write, delay_loadn, delay_move, delay_dir,
          framing_error_toggle, stale_frame_toggle, lane_tap, lane_rotation} === 1'bx)
      fail("unknown control output after reset");
    if (^{eye_map, eye_first, eye_length, eye_sweeps} === 1'bx)
      fail("unknown eye report before the first sweep");
    if (eye_sweeps != 16'd0 || eye_map != '0)
      fail("eye report before the first sweep is not empty");
    wait_lock(lock_cycles);
    $display("  locked after %0d cycles", lock_cycles);
    check_training();
    check_eye("first lock");
    check_eye_centre();
    if (writes != 0)
      fail("write during training");
    end_test();

    start_test("train_edges_and_longer_second_eye");
    eye_low[0] = 0;    eye_high[0] = 45;  alt_low[0] = 60; alt_high[0] = 80;
    eye_low[8] = 90;   eye_high[8] = 127; alt_low[8] = 0;  alt_high[8] = 30;
    eye_low[3] = 70;   eye_high[3] = 120; alt_low[3] = 0;  alt_high[3] = 49;
    eye_low[5] = 64;   eye_high[5] = 64;  alt_low[5] = 200; alt_high[5] = 200;
    relock();
    check_training();
    check_eye("edges and second eyes");
    check_eye_centre();
    end_test();
    lanes_default();

    start_test("eye_report_survives_reset");
    begin
      logic [8:0][127:0] map_before;
      logic [8:0][6:0]   first_before;
      logic [8:0][7:0]   length_before;
      logic [15:0]       sweeps_before;
      map_before    = eye_map;
      first_before  = eye_first;
      length_before = eye_length;
      sweeps_before = eye_sweeps;
      eye_low[2] = 20;
      eye_high[2] = 60;
      do_reset();
      wait_cycles(2000);
      if (eye_map !== map_before || eye_first !== first_before || eye_length !== length_before
          || eye_sweeps !== sweeps_before)
        fail("held report changed by a reset and a partial sweep");
      do_reset();
      wait_cycles(6000);
      if (eye_map !== map_before || eye_sweeps !== sweeps_before)
        fail("held report changed by a reset in the middle of a sweep");
      do_reset();
      wait_lock(lock_cycles);
      check_eye("lock after a reset");
      if (eye_sweeps != sweeps_before + 16'd1)
        fail($sformatf("sweep count %0d after one sweep from %0d", eye_sweeps, sweeps_before));
    end
    end_test();
    lanes_default();

    start_test("eye_report_of_lane_without_good_tap");
    dead[4] = 1'b1;
    do_reset();
    wait_sweep(1);
    check_eye("sweep with a dead lane");
    if (eye_length[4] != 8'd0 || eye_first[4] != 7'd0 || eye_map[4] != '0)
      fail("dead lane reports good taps");
    wait_sweep(1);
    check_eye("second sweep with a dead lane");
    dead[4] = 1'b0;
    wait_lock(lock_cycles);
    check_eye("lock after the dead lane");
    end_test();

    start_test("train_restart_without_good_tap");
    dead[4] = 1'b1;
    load_events = 0;
    do_reset();
    wait_cycles(12000);
    dead[4] = 1'b0;
    wait_lock(lock_cycles);
    check_training();
    if (load_events != 3)
      fail($sformatf("%0d delay loads, expected 3 (failed sweep, sweep, centring)", load_events));
    end_test();

    start_test("train_verify_fails");
    load_events = 0;
    do_reset();
    while (load_events < 2)
      @(posedge clk);
    dead[2] = 1'b1;
    wait_cycles(700);
    dead[2] = 1'b0;
    wait_lock(lock_cycles);
    if (load_events != 4)
      fail($sformatf("%0d delay loads, expected 4", load_events));
    check_training();
    end_test();

    start_test("train_qualify_broken");
    load_events = 0;
    do_reset();
    while (!dut.train.state[dut.train.QUALIFY])
      @(posedge clk);
    wait_cycles(50);
    push_beat(LANE_H, 32'h0000FFFF, 0);
    wait_lock(lock_cycles);
    if (load_events != 4)
      fail($sformatf("%0d delay loads, expected 4", load_events));
    check_training();
    if (writes != 0)
      fail("write before lock");
    end_test();

    // beat deskew
    start_test("train_beat_skew");
    lag[2] = 1;
    lag[5] = 2;
    lag[8] = 1;
    relock();
    check_training();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_delay[lane] != 2'(2 - lag[lane]))
        fail($sformatf("lane %0d beat delay %0d, expected %0d", lane, lane_delay[lane],
                       2 - lag[lane]));
    if (training_fault != FAULT_NONE || lane_fault != '0)
      fail($sformatf("training fault %0d on lanes %b after lock", training_fault, lane_fault));
    send_frame(1, 1'b1, 1'b1, 40, F_NONE, epoch);
    send_frame(3, 1'b1, 1'b1, 256, F_NONE, epoch);
    drain();
    check_drained();
    end_test();
    lanes_default();

    start_test("train_skew_out_of_range_late");
    lag[4] = 3;
    expect_fault(FAULT_SKEW, 9'(1 << 4));
    end_test();
    lanes_default();

    start_test("train_skew_out_of_range_early");
    for (int lane = 0; lane < LANES; lane++)
      lag[lane] = (lane == 7) ? 0 : 3;
    expect_fault(FAULT_SKEW, 9'(1 << 7));
    end_test();
    lanes_default();

    start_test("train_reversed_lane");
    reversed[6] = 1'b1;
    expect_fault(FAULT_REVERSED, 9'(1 << 6));
    begin
      int sweeps_before;
      sweeps_before = sweeps_ended;
      wait_sweep(2);
      check_eye("reversed lane, every sweep reported");
      if (int'(eye_sweeps) != sweeps_before + 2)
        fail("sweeps of a link that never locks are not counted");
    end
    reversed[6] = 1'b0;
    wait_lock(lock_cycles);
    if (training_fault != FAULT_NONE || lane_fault != '0)
      fail($sformatf("training fault %0d on lanes %b after lock", training_fault, lane_fault));
    end_test();
    lanes_default();

    // frames
    start_test("one_word_frames");
    relock();
    for (int length = 1; length <= 8; length++)
      send_frame(length % 4, 1'b1, 1'b1, length, F_NONE, epoch);
    drain();
    check_drained();
    end_test();

    start_test("frame_right_after_lock");
    do_reset();
    while (!locked)
      @(posedge clk);
    send_frame(2, 1'b1, 1'b1, 20, F_NONE, epoch);
    drain();
    check_drained();
    end_test();

    start_test("block_in_frames_back_to_back");
    relock();
    send_frame(3, 1'b1, 1'b0, 256, F_NONE, epoch);
    send_frame(3, 1'b0, 1'b0, 256, F_NONE, epoch);
    send_frame(1, 1'b1, 1'b1, 13, F_NONE, epoch);
    send_frame(3, 1'b0, 1'b0, 8, F_NONE, epoch);
    send_frame(3, 1'b0, 1'b1, 100, F_NONE, epoch);
    send_frame(0, 1'b1, 1'b1, 256, F_NONE, epoch);
    send_frame(2, 1'b1, 1'b1, 255, F_NONE, epoch);
    drain();
    check_drained();
    $display("  non-last words within %0d cycles of their beat, last words %0d after the check",
             max_latency, min_hold);
    end_test();

    start_test("random_frames");
    relock();
    writes_seen = writes;
    for (int i = 0; i < 300; i++) begin
      bit eob;
      int length;
      eob = $urandom_range(1) == 1;
      length = eob ? 1 + $urandom_range(255) : 8 * (1 + $urandom_range(31));
      send_frame($urandom_range(3), $urandom_range(1) == 1, eob, length, F_NONE, epoch);
      if ($urandom_range(2) == 0)
        push_training($urandom_range(5));
      if (i % 50 == 49)
        drain();
    end
    drain();
    check_drained();
    $display("  %0d words written", writes - writes_seen);
    end_test();

    // frame check and stale epoch
    framing_fault("bad_frame_check", F_CRC, 40, 1'b1);
    framing_fault("bad_frame_check_one_word", F_CRC, 5, 1'b1);

    start_test("stale_epoch");
    relock();
    stale_seen = stale_events;
    errors_seen = error_events;
    send_frame(1, 1'b1, 1'b1, 64, F_NONE, epoch + 8'd1);
    send_frame(1, 1'b1, 1'b1, 3, F_NONE, epoch - 8'd1);
    send_frame(2, 1'b1, 1'b1, 17, F_NONE, epoch);
    drain();
    check_drained();
    if (stale_events != stale_seen + 2)
      fail($sformatf("%0d stale frames, expected 2", stale_events - stale_seen));
    if (error_events != errors_seen)
      fail("framing error on a stale frame");
    end_test();

    start_test("stale_epoch_bad_check");
    relock();
    stale_seen = stale_events;
    errors_seen = error_events;
    send_frame(1, 1'b1, 1'b1, 64, F_CRC, epoch + 8'd3);
    drain();
    check_drained();
    if (stale_events != stale_seen)
      fail("stale frame counted despite a bad check");
    if (error_events != errors_seen + 1)
      fail("no framing error");
    end_test();

    // every framing error
    framing_fault("frame_type", F_TYPE, 24, 1'b1);
    framing_fault("reserved_control_bits", F_RESERVED_CONTROL, 24, 1'b1);
    framing_fault("reserved_header_word", F_RESERVED_WORD, 24, 1'b1);
    framing_fault("length_without_eob", F_LENGTH, 36, 1'b0);
    framing_fault("payload_short", F_SHORT, 72, 1'b1);
    framing_fault("payload_long", F_LONG, 72, 1'b1);
    framing_fault("training_in_payload", F_T_IN_PAYLOAD, 200, 1'b1);
    framing_fault("unknown_code_in_payload", F_CODE_IN_PAYLOAD, 200, 1'b1);
    framing_fault("header_in_payload", F_H_IN_PAYLOAD, 200, 1'b1);
    framing_fault("one_header_beat", F_ONE_HEADER, 24, 1'b1);
    idle_fault("payload_outside_frame", LANE_P);
    idle_fault("check_outside_frame", LANE_C);
    idle_fault("unknown_code_0", 4'h0);
    idle_fault("unknown_code_f", 4'hF);

    start_test("write_into_full_fifo");
    relock();
    errors_seen = error_events;
    send_frame(0, 1'b1, 1'b1, 24, F_NONE, epoch);
    drain();
    set_full(1, 1'b1);
    full_writes = 0;
    link_dead = 1'b1;
    send_frame(1, 1'b1, 1'b0, 64, F_NONE, epoch);
    drain();
    // The overflow is reported a cycle late, so one more word may be offered
    // to the full FIFO, which drops it.
    if (full_writes < 1 || full_writes > 2)
      fail($sformatf("%0d writes into the full FIFO, expected 1 or 2", full_writes));
    if (error_events != errors_seen + 1)
      fail("no framing error");
    set_full(1, 1'b0);
    send_frame(2, 1'b1, 1'b1, 24, F_NONE, epoch);
    drain();
    end_test();

    start_test("held_word_into_full_fifo");
    relock();
    errors_seen = error_events;
    writes_seen = writes;
    set_full(3, 1'b1);
    full_writes = 0;
    link_dead = 1'b1;
    send_frame(3, 1'b1, 1'b1, 7, F_NONE, epoch);
    drain();
    if (full_writes != 1 || writes != writes_seen + 1)
      fail($sformatf("%0d writes into the full FIFO, expected 1", full_writes));
    if (error_events != errors_seen + 1)
      fail("no framing error");
    end_test();

    // frames and words from the reference model
    start_test("model_frames");
    if (!$value$plusargs("model_beats=%s", model_beats_file)
        || !$value$plusargs("model_words=%s", model_words_file)) begin
      fail("no model files given");
    end else begin
      model_beats[0] = 'x;
      model_words[0] = 'x;
      $readmemh(model_beats_file, model_beats);
      $readmemh(model_words_file, model_words);
      if (^model_beats[0] === 1'bx || ^model_words[0] === 1'bx) begin
        fail("model files unreadable");
      end else begin
        relock();
        for (int i = 1; i <= int'(model_words[0]); i++) begin
          expected_word.push_back(model_words[i][71:0]);
          expected_stream.push_back(int'(model_words[i][75:72]));
          expected_mark.push_back(0);
          expected_last.push_back(1'b0);
        end
        for (int i = 1; i <= int'(model_beats[0]); i++)
          push_beat(model_beats[i][35:32], model_beats[i][31:0], 0);
        drain();
        $display("  %0d beats, %0d words from the model", model_beats[0], model_words[0]);
        check_drained();
      end
    end
    end_test();

    // reset in mid-traffic, then a frame at once
    start_test("reset_in_frame");
    relock();
    send_frame(0, 1'b1, 1'b0, 256, F_NONE, epoch);
    wait_cycles(40);
    ignore_writes = 1'b1;
    @(negedge clk);
    reset = 1'b1;
    #1;
    if (fifo_write != 4'd0 || locked)
      fail("outputs active in reset");
    beat_queue.delete();
    mark_queue.delete();
    clear_expected();
    wait_cycles(3);
    ignore_writes = 1'b0;
    writes_seen = writes;
    @(negedge clk);
    reset = 1'b0;
    while (!locked)
      @(posedge clk);
    if (writes != writes_seen)
      fail("write between reset and lock");
    @(negedge clk);
    epoch = epoch + 8'd1;
    send_frame(1, 1'b1, 1'b1, 9, F_NONE, epoch);
    drain();
    check_drained();
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
