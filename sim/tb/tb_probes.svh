// design probes and format self-check

// Internal nets of the design that the resets and first-cycle tests watch.
wire probe_rx_reset = dut.core.rx_domain_reset;
wire probe_dec_reset = dut.core.dec_reset;
wire probe_mgmt_reset = dut.core.mgmt_reset;
wire probe_tx_reset = dut.core.tx_reset;
wire probe_link_flush = dut.core.link_flush;
wire probe_rx_clk = dut.rx_clk;
wire probe_dec_clk = dut.dec_clk;
wire probe_mgmt_clk = dut.mgmt_clk;
wire probe_tx_clk = dut.tx_clk;
wire [7:0] probe_epoch = dut.core.epoch;

// A PLL that loses lock here also stops its outputs until lock returns.
task automatic core_pll_unlock(input bit unlocked);
  dut.core_pll.stop_on_unlock = 1'b1;
  dut.core_pll.force_unlock = unlocked;
endtask

task automatic egress_pll_unlock(input bit unlocked);
  dut.egress_pll.stop_on_unlock = 1'b1;
  dut.egress_pll.force_unlock = unlocked;
endtask

// compare the testbench framing with frames and headers from the reference model
task automatic self_check();
  string        path;
  int           file;
  string        line;
  int           stream;
  int           sob;
  int           eob;
  int           epoch;
  string        text;
  byte unsigned payload[$];
  byte unsigned header_bytes[$];
  logic [35:0]  beats[$];
  logic [35:0]  golden[$];
  int           code;
  int           checked;
  logic [55:0]  header;
  int           crc;

  if (!$value$plusargs("selfcheck=%s", path))
    path = "build/tb/vectors/selfcheck.txt";
  file = $fopen(path, "r");
  if (file == 0) begin
    report_error($sformatf("cannot open the format self-check file %s", path));
    return;
  end
  checked = 0;
  while ($fgets(line, file)) begin
    if ($sscanf(line, "frame %d %d %d %d %s", stream, sob, eob, epoch, text) == 5) begin
      payload = {};
      if (!append_hex(text, payload))
        report_error("self-check: bad payload hex");
      frame_to_beats(stream, sob, eob, epoch, payload, beats);
      golden = {};
    end else if ($sscanf(line, "beat %d %s", code, text) == 2) begin
      header_bytes = {};
      void'(append_hex(text, header_bytes));
      golden.push_back({4'(code), header_bytes[3], header_bytes[2], header_bytes[1], header_bytes[0]});
    end else if ($sscanf(line, "crc8 %s %d", text, crc) == 2) begin
      header_bytes = {};
      void'(append_hex(text, header_bytes));
      for (int index = 0; index < 7; index++)
        header[8 * index +: 8] = header_bytes[index];
      if (crc8_bytes(header) != 8'(crc))
        report_error($sformatf("self-check: CRC-8 of %s is %h, the model says %h", text,
                               crc8_bytes(header), crc));
      checked++;
    end else if (line.substr(0, 2) == "end") begin
      if (golden != beats)
        report_error($sformatf("self-check: frame of %0d bytes differs from the model",
                               payload.size()));
      checked++;
    end
  end
  $fclose(file);
  if (checked < 4)
    report_error($sformatf("self-check: only %0d items in %s", checked, path));
  else
    $display("[%0t] setup: framing and CRC-8 agree with the reference model on %0d items",
             $time, checked);
endtask

// link supervisor trace with +trace_link
wire [3:0] probe_abort_ack = dut.core.abort_ack;
wire       probe_abort = dut.core.abort;
wire       probe_output_flush = dut.core.output_flush;
wire       probe_locked = dut.core.rx_locked;

initial if ($test$plusargs("trace_link")) begin : link_trace
  forever begin
    @(probe_link_flush or probe_abort or probe_abort_ack or probe_output_flush or probe_locked or
      probe_epoch or probe_rx_reset or probe_dec_reset or probe_tx_reset or probe_mgmt_reset);
    $display("[%0t] trace: flush %b abort %b ack %b output_flush %b locked %b epoch %0d resets rx %b dec %b tx %b mgmt %b",
             $time, probe_link_flush, probe_abort, probe_abort_ack, probe_output_flush, probe_locked,
             probe_epoch, probe_rx_reset, probe_dec_reset, probe_tx_reset, probe_mgmt_reset);
  end
end

// rate counters, from the first frame of a rate test until every block has ended
bit      rate_test = 0;
bit      rate_counting = 0;
bit      rate_counted = 0;
realtime rate_count_start;
realtime rate_count_end;
longint  rate_rx_cycles;
longint  rate_dec_cycles;
longint  rate_tx_cycles;
longint  ingress_idle_cycles;
longint  ingress_starved_cycles;
longint  egress_data_beats;
longint  egress_other_beats;
longint  egress_idle_beats;
longint  fifo_full_cycles[STREAMS];
longint  credit_wait_cycles[STREAMS];
longint  credit_lag_cycles[STREAMS];
longint  fifo_empty_cycles[STREAMS];
longint  engine_read_cycles[STREAMS];
longint  engine_held_cycles[STREAMS];
longint  output_full_cycles[STREAMS];
realtime block_end_time[STREAMS][$];
longint  block_end_bytes[STREAMS][$];

// words the head block of a stream needs before its next frame can go
function automatic int frame_words_waiting(input int stream);
  Block block;
  int   size;
  if (send_queue[stream].size() == 0)
    return 0;
  block = send_queue[stream][0];
  size = pick_frame_size(block);
  if (block.data.size() - block.offset < size)
    size = block.data.size() - block.offset;
  return (size + 7) / 8;
endfunction

initial begin : rate_window
  string   name;
  realtime seen[STREAMS];
  if ($value$plusargs("test=%s", name) && name.substr(0, 4) == "rate_")
    rate_test = 1;
`ifdef NO_INCLUDES
  if (rate_test)
    report_error("the netlist keeps no stream FIFO flags or payload strobe, so the rate counters cannot run");
`endif
  while (rate_test && !rate_counted) begin
    #100_000;
    if (!rate_counting && frames_sent > 0) begin
      rate_counting = 1;
      rate_count_start = $realtime;
      for (int stream = 0; stream < STREAMS; stream++)
        seen[stream] = last_trailer_time[stream];
    end else if (rate_counting) begin
      for (int stream = 0; stream < STREAMS; stream++)
        if (last_trailer_time[stream] != seen[stream]) begin
          seen[stream] = last_trailer_time[stream];
          block_end_time[stream].push_back(seen[stream]);
          block_end_bytes[stream].push_back(bytes_good[stream]);
        end
      if (streams_idle()) begin
        rate_counting = 0;
        rate_counted = 1;
        rate_count_end = $realtime;
        show_rate_counters();
      end
    end
  end
end

// count ingress beats and the write side of the stream FIFOs
always @(posedge dut.rx_clk) if (rate_counting) begin
  bit waiting;
  rate_rx_cycles++;
  waiting = 0;
  for (int stream = 0; stream < STREAMS; stream++)
    if (frame_words_waiting(stream) > free_credits(stream))
      waiting = 1;
  if (frame_beats.size() == 0) begin
    ingress_idle_cycles++;
    if (waiting)
      ingress_starved_cycles++;
  end
end

// Only the gate-level build defines NO_INCLUDES. Its netlist keeps none of
// the FIFO flags and not the scheduler's payload strobe.
`ifndef NO_INCLUDES
for (genvar stream = 0; stream < STREAMS; stream++) begin : rate_stream_probe
  wire        fifo_full = dut.core.g_stream[stream].stream_fifo.full;
  wire [10:0] fifo_level = dut.core.g_stream[stream].stream_fifo.write_level;
  wire        in_valid = dut.core.g_stream[stream].in_valid;
  wire        in_read = dut.core.g_stream[stream].in_read;
  wire        out_full = dut.core.g_stream[stream].out_full;

  // The credit lag counts cycles in which the controller holds a frame back
  // for credit while the FIFO's own write side already has room for it.
  always @(posedge dut.rx_clk) if (rate_counting) begin
    int words;
    words = frame_words_waiting(stream);
    if (fifo_full)
      fifo_full_cycles[stream]++;
    if (words > free_credits(stream)) begin
      credit_wait_cycles[stream]++;
      if (STREAM_CREDITS - int'(fifo_level) >= words)
        credit_lag_cycles[stream]++;
    end
  end

  always @(posedge dut.dec_clk) if (rate_counting) begin
    if (stream == 0)
      rate_dec_cycles++;
    if (!in_valid)
      fifo_empty_cycles[stream]++;
    else if (in_read)
      engine_read_cycles[stream]++;
    else
      engine_held_cycles[stream]++;
    if (out_full)
      output_full_cycles[stream]++;
  end
end

// count egress beats
// The scheduler's unit type is valid only with its header, so keep it for
// the payload beats that follow.
logic [3:0] egress_unit_kind = '0;

always @(posedge dut.tx_clk) begin
  if (dut.core.transmitter.send_header)
    egress_unit_kind = dut.core.transmitter.unit_type;
  if (rate_counting) begin
    rate_tx_cycles++;
    if (dut.core.transmitter.send_header)
      egress_other_beats++;
    else if (dut.core.transmitter.send_payload && egress_unit_kind == UNIT_DATA)
      egress_data_beats++;
    else if (dut.core.transmitter.send_payload)
      egress_other_beats++;
    else
      egress_idle_beats++;
  end
end
`endif

function automatic real percent(input longint part, input longint whole);
  return whole == 0 ? 0.0 : 100.0 * part / whole;
endfunction

// rate from the end of each stream's second block to the end of its last
function automatic real rate_after_second_block();
  realtime first_end;
  realtime last_end;
  longint  bytes;
  int      count;
  first_end = 0;
  last_end = 0;
  bytes = 0;
  for (int stream = 0; stream < STREAMS; stream++) begin
    count = block_end_time[stream].size();
    if (count == 0)
      continue;
    if (count < 3)
      return 0.0;
    if (block_end_time[stream][1] > first_end)
      first_end = block_end_time[stream][1];
    if (block_end_time[stream][count - 1] > last_end)
      last_end = block_end_time[stream][count - 1];
    bytes += block_end_bytes[stream][count - 1] - block_end_bytes[stream][1];
  end
  if (last_end <= first_end)
    return 0.0;
  return bytes / ((last_end - first_end) * 1.0e-12) / 1.0e6;
endfunction

task automatic show_rate_counters();
  real steady;
  $display("[%0t] counters: window %0.1f us, %0d rx_clk, %0d dec_clk, %0d tx_clk cycles", $time,
           (rate_count_end - rate_count_start) * 1.0e-6, rate_rx_cycles, rate_dec_cycles,
           rate_tx_cycles);
  $display("[%0t] counters: ingress idle %0.1f %%, idle with a frame held for credit %0.1f %%",
           $time, percent(ingress_idle_cycles, rate_rx_cycles),
           percent(ingress_starved_cycles, rate_rx_cycles));
  $display("[%0t] counters: egress data beats %0.1f %% (%0d), other beats %0.1f %%, idle %0.1f %%",
           $time, percent(egress_data_beats, rate_tx_cycles), egress_data_beats,
           percent(egress_other_beats, rate_tx_cycles), percent(egress_idle_beats, rate_tx_cycles));
  for (int stream = 0; stream < STREAMS; stream++)
    $display("[%0t] counters: stream %0d FIFO full %0.1f %%, credit wait %0.1f %% (FIFO had room %0.1f %%), FIFO empty %0.1f %%, engine read %0.1f %%, held %0.1f %%, output full %0.1f %%, %0d blocks",
             $time, stream, percent(fifo_full_cycles[stream], rate_rx_cycles),
             percent(credit_wait_cycles[stream], rate_rx_cycles),
             percent(credit_lag_cycles[stream], rate_rx_cycles),
             percent(fifo_empty_cycles[stream], rate_dec_cycles),
             percent(engine_read_cycles[stream], rate_dec_cycles),
             percent(engine_held_cycles[stream], rate_dec_cycles),
             percent(output_full_cycles[stream], rate_dec_cycles), block_end_time[stream].size());
  steady = rate_after_second_block();
  if (steady > 0.0)
    $display("[%0t] counters: aggregate from the second block's end to the last %0.1f MB/s", $time,
             steady);
  else
    $display("[%0t] counters: fewer than three blocks a stream, no rate after the second block",
             $time);
endtask

// dictionary shadow words taken by each engine's copy unit
// A run is the shadow words between two other copy ops, so a copy reads as
// one run of up to 512 words and a bypass load as a run of 8. A decode reset
// ends a run.
int shadow_words[STREAMS];
int shadow_run[STREAMS];
bit shadow_running[STREAMS];
int shadow_runs[STREAMS][$];

function automatic void shadow_run_end(input int stream);
  if (!shadow_running[stream])
    return;
  shadow_running[stream] = 0;
  shadow_runs[stream].push_back(shadow_run[stream]);
endfunction

`ifndef NO_INCLUDES
for (genvar stream = 0; stream < STREAMS; stream++) begin : shadow_probe
  wire accept = dut.core.g_stream[stream].engine.op_valid && dut.core.g_stream[stream].engine.op_ready;
  wire shadow = dut.core.g_stream[stream].engine.op.shadow;

  always @(posedge dut.dec_clk) begin
    if (probe_dec_reset) begin
      shadow_run_end(stream);
    end else if (accept && shadow) begin
      if (!shadow_running[stream])
        shadow_run[stream] = 0;
      shadow_running[stream] = 1;
      shadow_run[stream]++;
      shadow_words[stream]++;
    end else if (accept) begin
      shadow_run_end(stream);
    end
  end
end

// dictionary registers served by the management domain
wire        probe_register_write = dut.core.registers.write;
wire [15:0] probe_register_address = dut.core.registers.request_address;
`else
wire        probe_register_write = 1'b0;
wire [15:0] probe_register_address = 16'h0;
`endif

// sweep count of the receiver's held eye report
`ifndef NO_INCLUDES
wire [15:0] probe_eye_sweeps = dut.core.eye_sweeps;
wire        probe_eye_reachable = 1'b1;
`else
wire [15:0] probe_eye_sweeps = 16'h0;
wire        probe_eye_reachable = 1'b0;
`endif

// dictionary requests, soft resets and shadow parity checks at each engine
// A header counts when the sequencer starts a dictionary block, whether it
// passes its checks or not. The open arrives when its toggle has crossed,
// before the engine serves it.
int dict_headers[STREAMS];
int open_arrivals[STREAMS];
int open_headers[STREAMS];
bit open_met_block[STREAMS];
bit dict_block_open[STREAMS];
int soft_arrivals[STREAMS];
bit soft_met_copy[STREAMS];
int soft_copy_words[STREAMS];
int commits_served[STREAMS];
int readback_failures[STREAMS];
int copy_parity_failures[STREAMS];

`ifndef NO_INCLUDES
for (genvar stream = 0; stream < STREAMS; stream++) begin : dict_probe
  wire open_pending = dut.core.g_stream[stream].engine.dict.open_pending;
  wire commit_done = dut.core.g_stream[stream].engine.dict.dict_flag_clear;
  wire readback_bad = dut.core.g_stream[stream].engine.dict.readback_parity_bad;
  wire copy_bad = dut.core.g_stream[stream].engine.shadow_parity_error;
  wire soft_reset = dut.core.g_stream[stream].engine.soft_reset;
  wire start = dut.core.g_stream[stream].engine.front.sequencer.do_start;
  wire start_dict = dut.core.g_stream[stream].engine.front.sequencer.start_dict;
  wire start_copy = dut.core.g_stream[stream].engine.front.sequencer.shadow_start;
  wire block_open = dut.core.g_stream[stream].engine.front.sequencer.open;
  wire copying = dut.core.g_stream[stream].engine.front.sequencer.shadow_active;
  bit  open_before = 0;
  bit  soft_before = 0;
  bit  dict_block = 0;

  always @(posedge dut.dec_clk) begin
    // note what the engine holds as a request or reset arrives
    if (open_pending && !open_before) begin
      open_arrivals[stream]++;
      open_headers[stream] = dict_headers[stream];
      open_met_block[stream] = block_open && dict_block;
      $display("[%0t] probe: open reaches engine %0d after %0d dictionary headers, dictionary block open %0d",
               $time, stream, dict_headers[stream], open_met_block[stream]);
    end
    open_before = open_pending;
    if (soft_reset && !soft_before && !probe_dec_reset) begin
      soft_arrivals[stream]++;
      soft_met_copy[stream] = copying;
      soft_copy_words[stream] = shadow_running[stream] ? shadow_run[stream] : 0;
      $display("[%0t] probe: soft reset reaches engine %0d, copy running %0d after %0d shadow words",
               $time, stream, copying, soft_copy_words[stream]);
    end
    soft_before = soft_reset;

    // count headers and parity results
    if (!probe_dec_reset) begin
      if (start && start_dict)
        dict_headers[stream]++;
      if (start)
        dict_block = start_copy;
      if (commit_done) begin
        commits_served[stream]++;
        if (readback_bad)
          readback_failures[stream]++;
      end
      if (copy_bad)
        copy_parity_failures[stream]++;
    end
    dict_block_open[stream] = block_open && dict_block;
  end
end
`endif

// blocks that a stream soft reset meets at each engine
// A block that is open after a dec_clk edge at which the sequencer sampled
// its soft reset must end ABORT. The probe keeps the tags of such blocks in
// order, and the times at which each SOB word left the stream FIFO and each
// block started and ended, keyed by stream * 65536 + tag.
int      soft_met_tags[STREAMS][$];
int      soft_rises[STREAMS];
realtime soft_rise_time[STREAMS];
realtime soft_fall_time[STREAMS];
int      soft_rise_open_tag[STREAMS];
int      soft_rise_last_sob[STREAMS];
realtime sob_read_time[int];
realtime block_start_time[int];
realtime block_end_time_of[int];

`ifndef NO_INCLUDES
for (genvar stream = 0; stream < STREAMS; stream++) begin : soft_probe
  wire        soft_reset = dut.core.g_stream[stream].engine.front.sequencer.soft_reset;
  wire        block_open = dut.core.g_stream[stream].engine.front.sequencer.open;
  wire        start = dut.core.g_stream[stream].engine.front.sequencer.do_start;
  wire [15:0] start_tag = dut.core.g_stream[stream].engine.front.sequencer.cur.offset;
  wire        sob_read = dut.core.g_stream[stream].in_valid && dut.core.g_stream[stream].in_read &&
                         dut.core.g_stream[stream].in_data[lzd_pkg::IN_SOB];
  wire [15:0] sob_tag = dut.core.g_stream[stream].in_data[15:0];
  bit soft_before = 0;
  bit open_before = 0;
  bit open_met = 0;
  int open_tag = -1;
  int last_sob = -1;

  always @(posedge dut.dec_clk) begin
    if (probe_dec_reset) begin
      soft_before = 0;
      open_before = 0;
      open_met = 0;
      open_tag = -1;
    end else begin
      // note the block left open by an edge that sampled the soft reset
      if (soft_before && block_open && !open_met) begin
        soft_met_tags[stream].push_back(open_tag);
        open_met = 1;
      end

      // note the edges of the soft reset
      if (soft_reset && !soft_before) begin
        soft_rises[stream]++;
        soft_rise_time[stream] = $realtime;
        soft_rise_open_tag[stream] = block_open ? open_tag : -1;
        soft_rise_last_sob[stream] = last_sob;
        $display("[%0t] probe: soft reset reaches engine %0d, open block %0d, last SOB read tag %0d",
                 $time, stream, soft_rise_open_tag[stream], last_sob);
      end else if (!soft_reset && soft_before) begin
        soft_fall_time[stream] = $realtime;
        $display("[%0t] probe: soft reset of engine %0d ends", $time, stream);
      end

      // time the SOB reads, starts and ends
      if (open_before && !block_open && open_tag >= 0)
        block_end_time_of[65536 * stream + open_tag] = $realtime;
      if (start) begin
        open_tag = int'(start_tag);
        open_met = 0;
        block_start_time[65536 * stream + open_tag] = $realtime;
      end
      if (sob_read) begin
        last_sob = int'(sob_tag);
        sob_read_time[65536 * stream + last_sob] = $realtime;
      end
      open_before = block_open;
      soft_before = soft_reset;
    end
  end
end
`endif

// every block that a soft reset met ended ABORT, and no other block did
task automatic check_soft_aborts(input int stream);
  int count;
`ifdef NO_INCLUDES
  report_error("the netlist keeps no sequencer state, so the soft reset outcomes cannot be checked");
`else
  count = soft_met_tags[stream].size() > abort_tags[stream].size() ? soft_met_tags[stream].size()
                                                                   : abort_tags[stream].size();
  $display("[%0t] checker: stream %0d: %0d blocks open while the soft reset was asserted, %0d ABORT trailers",
           $time, stream, soft_met_tags[stream].size(), abort_tags[stream].size());
  for (int index = 0; index < count; index++)
    if (index >= soft_met_tags[stream].size())
      report_error($sformatf("stream %0d: ABORT trailer for tag %0d, a block that no soft reset met",
                             stream, abort_tags[stream][index]));
    else if (index >= abort_tags[stream].size())
      report_error($sformatf("stream %0d: block tag %0d was open while the soft reset was asserted and has no ABORT trailer",
                             stream, soft_met_tags[stream][index]));
    else if (soft_met_tags[stream][index] != abort_tags[stream][index])
      report_error($sformatf("stream %0d: ABORT trailer %0d is for tag %0d, the soft reset met tag %0d",
                             stream, index, abort_tags[stream][index], soft_met_tags[stream][index]));
`endif
endtask

// engine marker counts with +trace_markers
// A count steps for every trailer and end-of-epoch word that an engine
// writes to its output FIFO.
`ifndef NO_INCLUDES
wire [3:0][15:0] probe_marker_gray = dut.core.marker_count_gray;

initial if ($test$plusargs("trace_markers")) begin : marker_trace
  forever begin
    @(probe_marker_gray);
    $display("[%0t] trace: marker counts %0d %0d %0d %0d", $time,
             lzd_pkg::gray_to_binary(probe_marker_gray[0]), lzd_pkg::gray_to_binary(probe_marker_gray[1]),
             lzd_pkg::gray_to_binary(probe_marker_gray[2]), lzd_pkg::gray_to_binary(probe_marker_gray[3]));
  end
end
`endif
