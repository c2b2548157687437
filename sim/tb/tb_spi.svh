// SPI register port master

localparam int REG_IMAGE_ID = 16'h0000;
localparam int REG_RELEASE = 16'h0001;
localparam int REG_SCRATCH = 16'h0002;
localparam int REG_CONTROL = 16'h0003;
localparam int REG_LINK_STATUS = 16'h0004;
localparam int REG_FRAME_ERRORS = 16'h0005;
localparam int REG_STALE_FRAMES = 16'h0006;
localparam int REG_EGRESS_STATUS = 16'h0007;
localparam int REG_LED = 16'h0008;
localparam int REG_EGRESS_MODE = 16'h0009;
localparam int REG_EGRESS_INJECT = 16'h000A;
localparam int REG_EGRESS_ERRORS = 16'h000B;
localparam int REG_LANE_0 = 16'h0010;
localparam int REG_STREAM_0 = 16'h0020;

localparam logic [31:0] RELEASE_VALUE = 32'h0000_0431;

localparam logic [7:0] STATUS_READY = 8'h80;
localparam logic [7:0] STATUS_LINK_UP = 8'h40;
localparam logic [7:0] STATUS_WRITE_DROPPED = 8'h20;
localparam logic [7:0] STATUS_RESET_SEEN = 8'h10;

int spi_half_ns = 20;
int spi_transfers;

// one master on the port at a time
// The controller's recovery writes CONTROL from a process of its own, so each
// transfer waits for the wire, and a register access keeps the port from its
// transfer to the status byte that confirms it. The turn is polled, because
// every task is inlined into each caller and a wait on the ticket would add
// one trigger per call site to every evaluation.
int spi_wire_next;
int spi_wire_serving;
int spi_access_next;
int spi_access_serving;

task automatic claim_spi_wire();
  int ticket;
  ticket = spi_wire_next;
  spi_wire_next++;
  while (spi_wire_serving != ticket)
    #20_000;
endtask

task automatic release_spi_wire();
  spi_wire_serving++;
endtask

task automatic claim_spi_access();
  int ticket;
  ticket = spi_access_next;
  spi_access_next++;
  while (spi_access_serving != ticket)
    #20_000;
endtask

task automatic release_spi_access();
  spi_access_serving++;
endtask

// one transfer, mode 0, most significant bit first
task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] write_data, output logic [7:0] status,
                            output logic [31:0] read_data);
  logic [63:0] out_bits;
  logic [63:0] in_bits;
  int          clocks;
  clocks = (command == 8'h03) ? 64 : 56;
  out_bits = (command == 8'h03) ? {command, address, 8'h00, 32'h0} : {command, address, write_data, 8'h00};
  in_bits = '0;
  claim_spi_wire();
  spi_mosi = out_bits[63];
  spi_cs_n = 1'b0;
  #(spi_half_ns * 1000);
  for (int index = 0; index < clocks; index++) begin
    spi_sck = 1'b1;
    in_bits = {in_bits[62:0], spi_miso};
    #(spi_half_ns * 1000);
    spi_sck = 1'b0;
    if (index < 63)
      spi_mosi = out_bits[62 - index];
    #(spi_half_ns * 1000);
  end
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(2 * spi_half_ns * 1000);
  release_spi_wire();
  status = in_bits[clocks - 9 -: 8];
  read_data = in_bits[31:0];
  spi_transfers++;
  if (in_bits[clocks - 17 -: 8] != 8'h00)
    report_error($sformatf("SPI: address phase bits after the status byte read %h",
                           in_bits[clocks - 17 -: 8]));
  if (status[3:0] != 4'b0101)
    report_error($sformatf("SPI: status byte %h lacks its fixed pattern", status));
endtask

// read command ended after the status byte, which requests nothing
task automatic spi_poll_status(output logic [7:0] status);
  logic [15:0] out_bits;
  logic [15:0] in_bits;
  out_bits = 16'h0300;
  in_bits = '0;
  claim_spi_wire();
  spi_mosi = out_bits[15];
  spi_cs_n = 1'b0;
  #(spi_half_ns * 1000);
  for (int index = 0; index < 16; index++) begin
    spi_sck = 1'b1;
    in_bits = {in_bits[14:0], spi_miso};
    #(spi_half_ns * 1000);
    spi_sck = 1'b0;
    if (index < 15)
      spi_mosi = out_bits[14 - index];
    #(spi_half_ns * 1000);
  end
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(2 * spi_half_ns * 1000);
  release_spi_wire();
  status = in_bits[7:0];
  spi_transfers++;
  if (status[3:0] != 4'b0101)
    report_error($sformatf("SPI: polled status byte %h lacks its fixed pattern", status));
endtask

task automatic spi_read(input int address, output logic [7:0] status, output logic [31:0] data);
  spi_transfer(8'h03, 16'(address), 32'h0, status, data);
  if (!status[7] && data != 0)
    report_error($sformatf("SPI: read of %h without READY returned %h", address, data));
endtask

task automatic spi_write(input int address, input logic [31:0] data, output logic [7:0] status);
  logic [31:0] unused;
  spi_transfer(8'h02, 16'(address), data, status, unused);
endtask

// register access that waits for READY
// The status byte of the next transfer confirms the access. A management
// reset since then (RESET_SEEN) means the data or the write may be lost, so
// the access is repeated.
task automatic read_register(input int address, output logic [31:0] data);
  logic [7:0] status;
  logic [7:0] next_status;
  bit         taken;
  taken = 0;
  claim_spi_access();
  for (int attempt = 0; attempt < 20 && !taken; attempt++) begin
    spi_read(address, status, data);
    if (status[7]) begin
      spi_poll_status(next_status);
      if (!next_status[4])
        taken = 1;
      else
        $display("[%0t] SPI: read of %h met a management reset, repeating", $time, address);
    end else begin
      #1000000;
    end
  end
  release_spi_access();
  if (!taken)
    report_error($sformatf("SPI: register %h never READY", address));
endtask

// The time returned is the end of the write transfer that was taken.
task automatic write_register_at(input int address, input logic [31:0] data, output realtime taken_at);
  logic [7:0] status;
  logic [7:0] next_status;
  bit         taken;
  realtime    written;
  taken = 0;
  taken_at = $realtime;
  claim_spi_access();
  for (int attempt = 0; attempt < 20 && !taken; attempt++) begin
    spi_write(address, data, status);
    written = $realtime;
    spi_poll_status(next_status);
    if (status[7] && !next_status[5] && !next_status[4]) begin
      taken = 1;
      taken_at = written;
    end else if (status[7] && next_status[4])
      $display("[%0t] SPI: write to %h met a management reset, repeating", $time, address);
    else
      #1000000;
  end
  release_spi_access();
  if (!taken)
    report_error($sformatf("SPI: write of %h to %h never taken", data, address));
endtask

task automatic write_register(input int address, input logic [31:0] data);
  realtime taken_at;
  write_register_at(address, data, taken_at);
endtask

// CONTROL: the test's bits, with bit 2 also held while the controller recovers
// The egress is taken as held in reset from the start of a write that sets
// bit 2 until a write that clears it has been taken. Units whose header
// arrived before that release may be cut short by the reset.
logic [31:0] control_value;
bit          control_recovery_hold;
bit          egress_reset_pending;
realtime     egress_hold_time;
realtime     egress_release_time;

task automatic write_control();
  logic [31:0] value;
  realtime     taken_at;
  value = control_value | (control_recovery_hold ? 32'h4 : 32'h0);
  if (value[2])
    egress_reset_pending = 1;

  // A block sent from the start of a write that sets a stream soft reset
  // until a write that clears it has been taken may meet the soft reset.
  for (int stream = 0; stream < STREAMS; stream++)
    if (value[4 + stream])
      soft_window[stream] = 1;
  write_register_at(REG_CONTROL, value, taken_at);
  note_control_taken(value, taken_at);
  for (int stream = 0; stream < STREAMS; stream++)
    if (!value[4 + stream])
      soft_window[stream] = 0;
endtask

// The egress counts grants from zero after its reset, and the controller
// counts them again only from the resync, which can be lost. The grant check
// therefore waits for the next resync.
function automatic void note_control_taken(input logic [31:0] value, input realtime taken_at);
  if (value[2]) begin
    egress_reset_pending = 1;
    egress_hold_time = taken_at;
    grant_check_armed = 0;
  end else if (egress_reset_pending) begin
    egress_reset_pending = 0;
    egress_release_time = taken_at;
  end
endfunction

task automatic set_control(input logic [31:0] value);
  control_value = value;
  write_control();
endtask

// dictionary registers, stream n at REG_DICT_0 + 8n
localparam int REG_DICT_0 = 16'h0100;
localparam int DICT_CONTROL = 0;
localparam int DICT_LENGTH = 1;
localparam int DICT_ID = 2;
localparam int DICT_DATA = 3;
localparam int DICT_COUNT = 4;
localparam int DICT_CRC = 5;
localparam int DICT_STATUS = 6;

localparam int DICT_OPEN_US = 20;
localparam int DICT_COMMIT_US = 100;
localparam int DICT_BURST_WORDS = 128;

bit           dict_inject[STREAMS];
byte unsigned shadow_image[STREAMS][4096];

function automatic int dict_register(input int stream, input int offset);
  return REG_DICT_0 + 8 * stream + offset;
endfunction

// one write transfer with several data words, each written to the same address
task automatic spi_burst_write(input int address, input logic [31:0] words[$],
                               output logic [7:0] status);
  logic [23:0] head;
  logic [23:0] in_bits;
  head = {8'h02, 16'(address)};
  in_bits = '0;
  claim_spi_wire();
  spi_mosi = head[23];
  spi_cs_n = 1'b0;
  #(spi_half_ns * 1000);

  // command and address, status byte in
  for (int index = 0; index < 24; index++) begin
    spi_sck = 1'b1;
    in_bits = {in_bits[22:0], spi_miso};
    #(spi_half_ns * 1000);
    spi_sck = 1'b0;
    if (index < 23)
      spi_mosi = head[22 - index];
    else if (words.size() > 0)
      spi_mosi = words[0][31];
    #(spi_half_ns * 1000);
  end

  // data words back to back
  foreach (words[word])
    for (int index = 0; index < 32; index++) begin
      spi_sck = 1'b1;
      #(spi_half_ns * 1000);
      spi_sck = 1'b0;
      if (index < 31)
        spi_mosi = words[word][30 - index];
      else if (word + 1 < words.size())
        spi_mosi = words[word + 1][31];
      #(spi_half_ns * 1000);
    end
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(2 * spi_half_ns * 1000);
  release_spi_wire();
  status = in_bits[15:8];
  spi_transfers++;
  if (in_bits[7:0] != 8'h00)
    report_error($sformatf("SPI: address phase bits after the status byte read %h", in_bits[7:0]));
  if (status[3:0] != 4'b0101)
    report_error($sformatf("SPI: status byte %h lacks its fixed pattern", status));
endtask

// A burst is never repeated, because the data port has moved on. A word that
// met a reset or was dropped is an error, and the byte count shows the rest.
task automatic write_burst(input int address, input logic [31:0] words[$]);
  logic [7:0] status;
  logic [7:0] next_status;
  claim_spi_access();
  spi_burst_write(address, words, status);
  spi_poll_status(next_status);
  release_spi_access();
  if (!status[7] || next_status[5] || next_status[4])
    report_error($sformatf("SPI: burst of %0d words to %h not taken, status %h then %h",
                           words.size(), address, status, next_status));
endtask

// 4-byte words of a dictionary as the data port takes them
// The shadow is laid out by history address, so the first word of a length
// that is not a multiple of 4 carries the dictionary's first bytes in its
// high bytes and padding below them.
function automatic void dict_words(input Dictionary dictionary, ref logic [31:0] words[$]);
  int first;
  int position;
  first = (4096 - dictionary.length) % 4;
  words = {};
  for (position = -first; position < dictionary.length; position += 4) begin
    logic [31:0] word;
    word = '0;
    for (int lane = 0; lane < 4; lane++)
      if (position + lane >= 0)
        word[8 * lane +: 8] = dictionary.data[position + lane];
    words.push_back(word);
  end
endfunction

function automatic logic [31:0] dict_crc(input Dictionary dictionary);
  return crc32_bytes(dictionary.data);
endfunction

task automatic read_dict_control(input int stream, output logic [31:0] value);
  read_register(dict_register(stream, DICT_CONTROL), value);
endtask

task automatic write_dict_control(input int stream, input logic [31:0] value);
  write_register(dict_register(stream, DICT_CONTROL), value | (dict_inject[stream] << 4));
endtask

// open without waiting for the engine
task automatic dict_request_open(input int stream, input int length);
  write_register(dict_register(stream, DICT_LENGTH), 32'(length));
  write_dict_control(stream, 32'h1);
  $display("[%0t] dict: stream %0d open requested, %0d bytes", $time, stream, length);
endtask

// poll until the engine has acknowledged the open
// Bit 3 stays set from a write refused after the open was taken, so it is
// checked only when nothing was refused since.
task automatic dict_wait_open(input int stream, input int limit_us, input bit refused_ok = 0);
  logic [31:0] control;
  logic [31:0] count;
  realtime     start;
  start = $realtime;
  read_dict_control(stream, control);
  while ((!control[1] || control[2]) && $realtime - start < limit_us * 1_000_000.0) begin
    #1_000_000;
    read_dict_control(stream, control);
  end
  if (!control[1] || control[2] || !control[0] || (control[3] && !refused_ok))
    report_error($sformatf("dict: stream %0d open not acknowledged in %0d us, DICT_CONTROL %h",
                           stream, limit_us, control));
  read_register(dict_register(stream, DICT_COUNT), count);
  if (count != 0)
    report_error($sformatf("dict: stream %0d DICT_COUNT %0d after an open", stream, count));
  $display("[%0t] dict: stream %0d open acknowledged, DICT_CONTROL %h", $time, stream, control);
endtask

task automatic dict_open(input int stream, input int length);
  dict_request_open(stream, length);
  dict_wait_open(stream, DICT_OPEN_US);
endtask

// write the dictionary's words, or only the first word_limit of them
// The word at inject_word is written alone with DICT_CONTROL bit 4 set, so
// that its bytes are stored with inverted parity.
task automatic dict_load(input int stream, input Dictionary dictionary, input int word_limit = -1,
                         input int inject_word = -1);
  logic [31:0] words[$];
  logic [31:0] burst[$];
  logic [31:0] control;
  logic [31:0] count;
  int          first_word;
  int          expected;
  int          index;
  bit          refused_before;
  read_dict_control(stream, control);
  refused_before = control[3];
  dict_words(dictionary, words);
  while (word_limit >= 0 && words.size() > word_limit)
    void'(words.pop_back());
  $display("[%0t] dict: stream %0d loading %s, %0d words", $time, stream, dictionary.name,
           words.size());

  // send bursts, the injected word on its own
  index = 0;
  while (index < words.size()) begin
    burst = {};
    if (index == inject_word) begin
      dict_inject[stream] = 1;
      write_dict_control(stream, 32'h0);
      burst.push_back(words[index]);
      write_burst(dict_register(stream, DICT_DATA), burst);
      dict_inject[stream] = 0;
      write_dict_control(stream, 32'h0);
      $display("[%0t] dict: stream %0d word %0d written with inverted parity", $time, stream, index);
      index++;
      continue;
    end
    while (index < words.size() && burst.size() < DICT_BURST_WORDS && index != inject_word)
      burst.push_back(words[index++]);
    write_burst(dict_register(stream, DICT_DATA), burst);
  end

  // keep the testbench's image of the shadow
  first_word = (4096 - dictionary.length) / 4;
  foreach (words[word])
    for (int lane = 0; lane < 4; lane++)
      shadow_image[stream][4 * (first_word + word) + lane] = words[word][8 * lane +: 8];

  // check the byte count and that no word was refused
  expected = words.size() == 0 ? 0 : 4 * words.size() - (4096 - dictionary.length) % 4;
  read_register(dict_register(stream, DICT_COUNT), count);
  read_dict_control(stream, control);
  if (count != expected || (control[3] && !refused_before))
    report_error($sformatf("dict: stream %0d DICT_COUNT %0d after %0d words, expected %0d, DICT_CONTROL %h",
                           stream, count, words.size(), expected, control));
  $display("[%0t] dict: stream %0d loaded, DICT_COUNT %0d", $time, stream, count);
endtask

// CRC-32 of the last length bytes of the testbench's shadow image
function automatic logic [31:0] shadow_image_crc(input int stream, input int length);
  byte unsigned data[$];
  for (int address = 4096 - length; address < 4096; address++)
    data.push_back(shadow_image[stream][address]);
  return crc32_bytes(data);
endfunction

// commit, wait for the engine, and read the CRC it returns
task automatic dict_commit(input int stream, input int identifier, output logic [31:0] crc);
  logic [31:0] control;
  realtime     start;
  write_register(dict_register(stream, DICT_ID), 32'(identifier));
  write_dict_control(stream, 32'h2);
  start = $realtime;
  read_dict_control(stream, control);
  while (control[2] && $realtime - start < DICT_COMMIT_US * 1_000_000.0) begin
    #1_000_000;
    read_dict_control(stream, control);
  end
  if (control[2] || control[0] || control[3])
    report_error($sformatf("dict: stream %0d commit not acknowledged in %0d us, DICT_CONTROL %h",
                           stream, DICT_COMMIT_US, control));
  read_register(dict_register(stream, DICT_CRC), crc);
  $display("[%0t] dict: stream %0d committed identifier %h, DICT_CRC %h", $time, stream,
           identifier, crc);
endtask

task automatic dict_read_status(input int stream, output logic [31:0] status);
  read_register(dict_register(stream, DICT_STATUS), status);
  $display("[%0t] dict: stream %0d DICT_STATUS %h: valid %0d, parity failure %0d, history flag %0d, identifier %h, length %0d",
           $time, stream, status, status[0], status[1], status[2], status[15:8], status[28:16]);
endtask

// open, load and commit a whole dictionary, and check its CRC and status
task automatic dict_install(input int stream, input Dictionary dictionary);
  logic [31:0] crc;
  logic [31:0] status;
  if (dictionary == null) begin
    report_error($sformatf("dict: no dictionary for stream %0d", stream));
    return;
  end
  dict_open(stream, dictionary.length);
  dict_load(stream, dictionary);
  dict_commit(stream, dictionary.identifier, crc);
  if (crc != dict_crc(dictionary))
    report_error($sformatf("dict: stream %0d %s returned CRC %h, the testbench computes %h", stream,
                           dictionary.name, crc, dict_crc(dictionary)));
  #3_000_000;
  dict_read_status(stream, status);
  if (!status[0] || status[1] || status[15:8] != dictionary.identifier ||
      status[28:16] != dictionary.length)
    report_error($sformatf("dict: stream %0d DICT_STATUS %h after committing %s (identifier %h, %0d bytes)",
                           stream, status, dictionary.name, dictionary.identifier, dictionary.length));
endtask
