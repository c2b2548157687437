// four-state run of one engine with its dictionary
`timescale 1ps/1ps

// The engine is the Yosys elaboration of lzd_engine, as in the whole-image
// four-state run. Its stream FIFO and output FIFO are modelled here.
module tb_xcheck_engine;

  localparam integer STATUS_GOOD   = 0;
  localparam integer STATUS_HEADER = 4;

  reg          clk;
  reg          mgmt_clk;
  reg          reset;

  reg          in_valid;
  reg  [71:0]  in_data;
  wire         in_read;
  wire         out_write;
  wire [71:0]  out_data;
  wire [15:0]  marker_count_gray;
  wire         abort_ack;

  reg          shadow_write_enable;
  reg  [9:0]   shadow_write_word;
  reg  [35:0]  shadow_write_data;
  reg          dict_open_toggle;
  reg  [12:0]  dict_open_length;
  reg          dict_commit_toggle;
  reg  [7:0]   dict_commit_id;
  wire         dict_open_ack;
  wire         dict_commit_ack;
  wire [31:0]  dict_commit_crc;
  wire [141:0] status;

  lzd_engine dut (
    .clk(clk), .reset(reset),
    .in_valid(in_valid), .in_data(in_data), .in_read(in_read),
    .out_ready(1'b1), .out_write(out_write), .out_data(out_data),
    .marker_count_gray(marker_count_gray),
    .abort(1'b0), .abort_ack(abort_ack), .epoch(8'd1), .soft_reset(1'b0), .parity_inject(1'b0),
    .shadow_write_clk(mgmt_clk), .shadow_write_enable(shadow_write_enable),
    .shadow_write_word(shadow_write_word), .shadow_write_data(shadow_write_data),
    .dict_open_toggle(dict_open_toggle), .dict_open_length(dict_open_length),
    .dict_commit_toggle(dict_commit_toggle), .dict_commit_id(dict_commit_id),
    .dict_open_ack(dict_open_ack), .dict_commit_ack(dict_commit_ack),
    .dict_commit_crc(dict_commit_crc), .status(status)
  );

  // clocks, 87.5 MHz and 50 MHz
  initial clk = 1'b0;
  always #5714 clk = !clk;
  initial mgmt_clk = 1'b0;
  always #10000 mgmt_clk = !mgmt_clk;

  // inputs from sim/tb/xcheck_engine_inputs.py
  reg [71:0] block_words [0:8191];
  reg [35:0] shadow_data [0:1023];
  reg [63:0] expected_words [0:8191];
  reg [31:0] settings [0:6];
  integer    block_count;
  integer    shadow_count;
  integer    shadow_first;
  integer    dictionary_length;
  integer    dictionary_id;
  integer    dictionary_crc;
  integer    expected_bytes;

  integer errors;
  integer samples;
  reg     checking;
  reg     inject;
  string  inputs;

  // check every control output and every written word for unknown bits
  always @(posedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^{in_read, out_write, marker_count_gray, abort_ack, dict_open_ack, dict_commit_ack,
            status} === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
          $display("ERROR %0t ps: unknown control output: in_read %b out_write %b markers %h abort_ack %b acks %b%b status %h",
                   $time, in_read, out_write, marker_count_gray, abort_ack, dict_open_ack,
                   dict_commit_ack, status);
      end
      if (out_write === 1'b1 && ^out_data === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
          $display("ERROR %0t ps: unknown bits in an output word %h", $time, out_data);
      end
    end
  end

  // stream FIFO, first word through
  integer next_word;
  integer words_to_send;

  always @(posedge clk) begin
    if (in_valid && in_read)
      next_word = next_word + 1;
  end

  always @(*) begin
    in_valid = next_word < words_to_send;
    in_data = in_valid ? block_words[next_word] : 72'd0;
  end

  // collect the output: data words and the trailer's status
  integer data_words;
  integer data_errors;
  integer trailer_status;
  integer trailers;

  always @(posedge clk) begin
    if (checking && out_write === 1'b1) begin
      if (out_data[65:64] == 2'd0) begin
        if (data_words < 8192 && out_data[63:0] !== expected_words[data_words])
          data_errors = data_errors + 1;
        data_words = data_words + 1;
      end else if (out_data[65:64] == 2'd1) begin
        trailer_status = out_data[19:16];
        trailers = trailers + 1;
      end
    end
  end

  // send the block once and wait for its trailer
  task send_block;
    input integer expected_status;
    input [127:0] what;
    integer waited;
    begin
      data_words = 0;
      data_errors = 0;
      trailer_status = -1;
      trailers = 0;
      @(negedge clk);
      next_word = 0;
      words_to_send = block_count;
      waited = 0;
      while (trailers == 0 && waited < 20000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      repeat (20) @(posedge clk);
      if (trailers != 1 || trailer_status != expected_status) begin
        errors = errors + 1;
        $display("ERROR block %0s: %0d trailers, status %0d, expected status %0d", what, trailers,
                 trailer_status, expected_status);
      end else if (expected_status == STATUS_GOOD && (data_errors != 0 || 8 * data_words < expected_bytes)) begin
        errors = errors + 1;
        $display("ERROR block %0s: %0d data words, %0d differ from the model", what, data_words,
                 data_errors);
      end else begin
        $display("xcheck_engine: block %0s ended with status %0d after %0d cycles", what,
                 trailer_status, waited);
      end
    end
  endtask

  // wait for an acknowledge toggle to follow its request
  task wait_ack;
    input integer which;
    integer waited;
    begin
      waited = 0;
      while (waited < 20000 && ((which == 0 && dict_open_ack !== dict_open_toggle) ||
                                (which == 1 && dict_commit_ack !== dict_commit_toggle))) begin
        @(posedge mgmt_clk);
        waited = waited + 1;
      end
      if (waited == 20000) begin
        errors = errors + 1;
        $display("ERROR %s never acknowledged", which == 0 ? "open" : "commit");
      end
    end
  endtask

  // open, load and commit the dictionary from the management side
  task load_dictionary;
    integer index;
    begin
      @(posedge mgmt_clk);
      dict_open_length <= dictionary_length[12:0];
      @(posedge mgmt_clk);
      dict_open_toggle <= !dict_open_toggle;
      @(posedge mgmt_clk);
      wait_ack(0);
      $display("xcheck_engine: open of %0d bytes acknowledged at %0t ps", dictionary_length, $time);
      for (index = 0; index < shadow_count; index = index + 1) begin
        @(posedge mgmt_clk);
        shadow_write_enable <= 1'b1;
        shadow_write_word <= shadow_first + index;
        shadow_write_data <= shadow_data[index];
      end
      @(posedge mgmt_clk);
      shadow_write_enable <= 1'b0;
      dict_commit_id <= dictionary_id[7:0];
      @(posedge mgmt_clk);
      dict_commit_toggle <= !dict_commit_toggle;
      @(posedge mgmt_clk);
      wait_ack(1);
      if (dict_commit_crc !== dictionary_crc) begin
        errors = errors + 1;
        $display("ERROR commit CRC %h, expected %h", dict_commit_crc, dictionary_crc);
      end else begin
        $display("xcheck_engine: commit acknowledged with CRC %h at %0t ps", dict_commit_crc, $time);
      end
    end
  endtask

  initial begin
    errors = 0;
    samples = 0;
    checking = 1'b0;
    next_word = 0;
    words_to_send = 0;
    trailers = 0;
    data_words = 0;
    shadow_write_enable = 1'b0;
    shadow_write_word = 10'd0;
    shadow_write_data = 36'd0;
    dict_open_toggle = 1'b0;
    dict_open_length = 13'd0;
    dict_commit_toggle = 1'b0;
    dict_commit_id = 8'd0;
    if (!$value$plusargs("inputs=%s", inputs))
      inputs = "xcheck_engine";
    $readmemh({inputs, "/settings.hex"}, settings);
    block_count = settings[0];
    shadow_count = settings[1];
    shadow_first = settings[2];
    dictionary_length = settings[3];
    dictionary_id = settings[4];
    dictionary_crc = settings[5];
    expected_bytes = settings[6];
    if (!(block_count >= 2 && shadow_count >= 1 && dictionary_length >= 1)) begin
      $display("FAIL xcheck_engine: inputs missing in %0s", inputs);
      $finish;
    end
    $readmemh({inputs, "/block.hex"}, block_words, 0, block_count - 1);
    $readmemh({inputs, "/shadow.hex"}, shadow_data, 0, shadow_count - 1);
    $readmemh({inputs, "/expected.hex"}, expected_words, 0, (expected_bytes + 7) / 8 - 1);

    // with +inject_x, one unknown dictionary byte must reach the output and be caught
    inject = $test$plusargs("inject_x");
    if (inject)
      shadow_data[shadow_count - 1][7:0] = 8'bx;

    // reset with the clocks running, then check from the first cycle after it
    reset = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    @(posedge clk);
    checking = 1'b1;
    $display("xcheck_engine: reset released at %0t ps, checking outputs", $time);
    repeat (50) @(posedge clk);

    // a dictionary block before any load ends HEADER
    send_block(STATUS_HEADER, "before the load");

    // load, then the same block decodes from the dictionary
    load_dictionary;
    send_block(STATUS_GOOD, "after the load");

    $display("xcheck_engine: %0d samples", samples);
    if (samples < 500) begin
      errors = errors + 1;
      $display("ERROR too few samples");
    end
    if (inject && errors > 0)
      $display("PASS xcheck_engine_inject: the unknown dictionary byte was caught");
    else if (inject)
      $display("FAIL xcheck_engine_inject: the unknown dictionary byte was not caught");
    else if (errors == 0)
      $display("PASS xcheck_engine");
    else
      $display("FAIL xcheck_engine: %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000_000;
    $display("FAIL xcheck_engine: time limit");
    $finish;
  end

endmodule
