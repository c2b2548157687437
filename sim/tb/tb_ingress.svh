// ingress controller and lane driver

localparam int STREAMS = 4;
localparam int STREAM_CREDITS = 1024;
localparam logic [3:0] CODE_T = 4'h3;
localparam logic [3:0] CODE_H = 4'h5;
localparam logic [3:0] CODE_P = 4'hA;
localparam logic [3:0] CODE_C = 4'h6;
localparam logic [3:0] CODE_M1 = 4'hD;
localparam logic [3:0] CODE_M2 = 4'h4;
localparam int TRAINING_PERIOD = 16;

// controller view of the link, from the last credit unit
bit   link_known_up;
int   link_epoch;
int   epoch_generation;
int   epoch_generation_of[256];
bit   epoch_ended[256];
int   sent_words[STREAMS];
int   read_words[STREAMS];
int   credit_units;
int   link_downs_seen;

// blocks waiting to be sent, the head block may be part sent
Block send_queue[STREAMS][$];
int   next_tag[STREAMS];
int   block_serial;
int   round_robin;
bit   retry_failed;
bit   ingress_hold;
bit   stream_hold[STREAMS];

// credit waits, counted while armed by a test
// A stream waits when the controller, choosing its next frame, comes to the
// stream in its round robin with a frame ready and too few credits for it.
bit   credit_wait_check;
int   credit_waits[STREAMS];
int   frames_checked;

// frame payload sizes: 0 means 256 bytes, otherwise the size of every frame
// but a block's last, or -1 for random multiples of 8
int   frame_size;
int   frame_gap_beats;
int   gap_left;

// beats of the frame on the wire, {stop clock after, code, bytes 3..0}
logic [36:0] frame_beats[$];

// one-shot injections
bit   inject_check_error;
bit   inject_stale;
int   stale_epoch_value;
bit   stop_before_check;
int   header_flip_stream = -1;
int   header_flip_offset;
logic [63:0] header_flip;

// lane driver
bit   ingress_clock_run;
real  lane_offset[9];
int   lane_lag[9];
int   slip_bits;
int   training_position;
real  clock_offset;
real  ppm_offset;
real  ppm_wander;
real  wander_period_ps;
int   lane_order[10];
int   beats_sent;
int   frames_sent;
int   training_beats;

// CRC-32 (IEEE 802.3) over bytes
function automatic logic [31:0] crc32_bytes(input byte unsigned data[$]);
  logic [31:0] value;
  value = 32'hFFFF_FFFF;
  foreach (data[index]) begin
    value = value ^ {24'd0, data[index]};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : (value >> 1);
  end
  return ~value;
endfunction

function automatic int free_credits(input int stream);
  return STREAM_CREDITS - ((sent_words[stream] - read_words[stream]) & 16'hFFFF);
endfunction

// build the beats of one frame: header, payload padded to whole beats, check
function automatic void frame_to_beats(input int stream, input bit sob, input bit eob,
                                       input int epoch, input byte unsigned payload[$],
                                       ref logic [35:0] beats[$]);
  byte unsigned body[$];
  logic [31:0]  check;
  body = {8'h01, byte'(stream | (sob << 2) | (eob << 3)), byte'(payload.size() - 1),
          byte'(epoch), 8'h00, 8'h00, 8'h00, 8'h00};
  foreach (payload[index])
    body.push_back(payload[index]);
  while (body.size() % 4 != 0)
    body.push_back(8'h00);
  check = crc32_bytes(body);
  beats = {};
  for (int index = 0; index < body.size(); index += 4)
    beats.push_back({(index < 8) ? CODE_H : CODE_P,
                     body[index + 3], body[index + 2], body[index + 1], body[index]});
  beats.push_back({CODE_C, check});
endfunction

function automatic int pick_frame_size(input Block block);
  int size;
  if (block.frame_size > 0)
    return block.frame_size;
  if (frame_size == 0)
    return 256;
  if (frame_size > 0)
    return frame_size;
  size = 8 * (1 + $urandom_range(0, 31));
  return size;
endfunction

function automatic void note_credit_wait(input int stream, input int words);
  if (!credit_wait_check)
    return;
  credit_waits[stream]++;
  if (credit_waits[stream] == 1)
    report_error($sformatf("ingress: stream %0d waits for credit, %0d words ready, %0d free",
                           stream, words, free_credits(stream)));
endfunction

// report the credit waits of a test that armed the check
function automatic void check_credit_waits();
  int total;
  total = 0;
  for (int stream = 0; stream < STREAMS; stream++) begin
    total += credit_waits[stream];
    $display("[%0t] ingress: stream %0d waited for credit at %0d frame choices", $time, stream,
             credit_waits[stream]);
  end
  if (frames_checked == 0)
    report_error("ingress: the credit wait check saw no frame");
  else if (total == 0)
    $display("[%0t] ingress: no credit wait in %0d frames", $time, frames_checked);
  else
    report_error($sformatf("ingress: %0d credit waits in %0d frames", total, frames_checked));
endfunction

// start the next frame: round robin over streams with a block and credits
function automatic bit start_frame();
  int           stream;
  Block         block;
  int           size;
  int           remaining;
  bit           last;
  int           words;
  int           epoch;
  byte unsigned payload[$];
  logic [35:0]  beats[$];

  if (ingress_hold || !link_known_up || link_epoch == 0 || epoch_ended[link_epoch])
    return 0;
  for (int step = 0; step < STREAMS; step++) begin
    stream = (round_robin + step) % STREAMS;
    if (stream_hold[stream] || send_queue[stream].size() == 0)
      continue;
    block = send_queue[stream][0];
    size = pick_frame_size(block);
    remaining = block.data.size() - block.offset;
    last = remaining <= size;
    if (last)
      size = remaining;
    words = (size + 7) / 8;
    if (free_credits(stream) < words) begin
      note_credit_wait(stream, words);
      continue;
    end

    // charge the frame and note the block as started
    epoch = link_epoch;
    if (inject_stale && block.stale) begin
      epoch = stale_epoch_value;
      inject_stale = 0;
    end
    if (block.offset == 0) begin
      block.started = 1;
      block.epoch = epoch;
      block.epoch_generation = epoch_generation;
      block.disturb_mark = disturb_open ? -1 : disturb_count;
      block.soft_mark = soft_window[stream] ? -1 : soft_count[stream];
      block.parity_mark = parity_on[stream] ? -1 : parity_count[stream];
      if (!block.stale) begin
        expect_queue[stream].push_back(block);
        track_submission(block);
      end
    end
    if (!block.stale)
      sent_words[stream] = (sent_words[stream] + words) & 16'hFFFF;
    payload = {};
    for (int index = 0; index < size; index++)
      payload.push_back(block.data[block.offset + index]);
    frame_to_beats(stream, block.offset == 0, last, epoch, payload, beats);
    if (header_flip_stream == stream && header_flip_offset == block.offset) begin
      beats[0][31:0] = beats[0][31:0] ^ header_flip[31:0];
      beats[1][31:0] = beats[1][31:0] ^ header_flip[63:32];
      header_flip_stream = -1;
      $display("[%0t] ingress: header bits %h flipped on stream %0d after the frame check", $time,
               header_flip, stream);
    end
    block.offset += size;
    if (last)
      void'(send_queue[stream].pop_front());

    // corrupt or cut the frame when asked
    if (inject_check_error) begin
      beats[beats.size() - 1][0] = !beats[beats.size() - 1][0];
      inject_check_error = 0;
      $display("[%0t] ingress: frame check corrupted on stream %0d", $time, stream);
    end
    foreach (beats[index])
      frame_beats.push_back({1'b0, beats[index]});
    if (stop_before_check) begin
      frame_beats[frame_beats.size() - 2][36] = 1'b1;
      stop_before_check = 0;
    end
    frames_sent++;
    if (credit_wait_check)
      frames_checked++;
    round_robin = stream + 1;
    return 1;
  end
  return 0;
endfunction

// training sequence: the two marker beats, then 0x3 to the end of the period
function automatic logic [36:0] training_beat();
  logic [36:0] beat;
  case (training_position)
    0:       beat = {1'b0, CODE_M1, 32'hFFFF_00FF};
    1:       beat = {1'b0, CODE_M2, 32'h00FF_0000};
    default: beat = {1'b0, CODE_T, 32'h0000_FFFF};
  endcase
  training_position = (training_position + 1) % TRAINING_PERIOD;
  training_beats++;
  return beat;
endfunction

// next beat on the wire: frame beats, else training; a marker is never cut
function automatic logic [36:0] next_beat();
  if (frame_beats.size() == 0 && (gap_left > 0 || training_position == 1)) begin
    if (gap_left > 0)
      gap_left--;
    return training_beat();
  end
  if (frame_beats.size() == 0 && start_frame())
    gap_left = frame_gap_beats;
  if (frame_beats.size() > 0)
    return frame_beats.pop_front();
  return training_beat();
endfunction

// the controller drops everything in flight when the link goes down
function automatic void abandon_blocks();
  Block block;
  Block copy;
  frame_beats = {};
  for (int stream = 0; stream < STREAMS; stream++) begin
    if (send_queue[stream].size() != 0 && send_queue[stream][0].offset != 0) begin
      block = send_queue[stream][0];
      void'(send_queue[stream].pop_front());
      // Its LINK trailer can arrive before the link-down header, and then
      // the block has been sent again already.
      if (retry_failed && !block.stale && !resubmitted.exists(block.serial)) begin
        copy = copy_block(block);
        send_queue[stream].push_front(copy);
      end
    end
  end
endfunction

// credit unit from the egress
function automatic void take_credit_unit(input bit up, input int epoch, input logic [63:0] counts);
  int outstanding;
  credit_units++;
  if (!up || epoch != link_epoch || !link_known_up) begin
    if (link_known_up) begin
      link_downs_seen++;
      $display("[%0t] controller: link %s, epoch %0d to %0d", $time,
               up ? "restarted" : "down", link_epoch, epoch);
      abandon_blocks();
    end
    if (epoch != link_epoch) begin
      epoch_generation++;
      epoch_generation_of[epoch] = epoch_generation;
      epoch_ended[epoch] = 0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      sent_words[stream] = 0;
      read_words[stream] = 0;
    end
    link_epoch = epoch;
    if (up) begin
      $display("[%0t] controller: link up in epoch %0d", $time, epoch);
      disturb_open = 0;
    end
    link_known_up = up;
    if (!up)
      return;
  end
  for (int stream = 0; stream < STREAMS; stream++) begin
    read_words[stream] = int'(counts[16 * stream +: 16]);
    outstanding = (sent_words[stream] - read_words[stream]) & 16'hFFFF;
    if (outstanding > STREAM_CREDITS)
      report_error($sformatf("stream %0d credit count reads %0d words, %0d sent, %0d outstanding",
                             stream, read_words[stream], sent_words[stream], outstanding));
  end
endfunction

function automatic bit credits_returned();
  for (int stream = 0; stream < STREAMS; stream++)
    if (sent_words[stream] != read_words[stream])
      return 0;
  return 1;
endfunction

// lane order within a bit time, data lanes and the clock by offset
function automatic void sort_lanes();
  real offset_of[10];
  int  swap;
  for (int index = 0; index < 9; index++)
    offset_of[index] = lane_offset[index];
  offset_of[9] = clock_offset;
  for (int index = 0; index < 10; index++)
    lane_order[index] = index;
  for (int pass = 0; pass < 10; pass++)
    for (int index = 0; index < 9; index++)
      if (offset_of[lane_order[index]] > offset_of[lane_order[index + 1]]) begin
        swap = lane_order[index];
        lane_order[index] = lane_order[index + 1];
        lane_order[index + 1] = swap;
      end
endfunction

// give each lane its own offset, 0 to 1999 ps
function automatic void set_lane_offsets(input real offsets[9]);
  lane_offset = offsets;
  sort_lanes();
  $display("[%0t] setup: lane offsets %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f ps",
           $time, lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3], lane_offset[4],
           lane_offset[5], lane_offset[6], lane_offset[7], lane_offset[8]);
endfunction

function automatic real offset_of_event(input int index);
  return (index == 9) ? clock_offset : lane_offset[index];
endfunction

// drive the lanes bit by bit from a drifting clock
initial begin : lane_driver
  real         bit_start;
  real         unit_interval;
  real         ppm;
  real         event_time;
  logic [36:0] beat;
  logic [36:0] sent[8];
  logic        value;
  int          lane;
  int          bit_times;

  rx_clk_in = 1'b0;
  rx_data = 8'hFF;
  rx_frame = 1'b1;
  foreach (sent[index])
    sent[index] = {1'b0, CODE_T, 32'h0000_FFFF};
  #1000;
  bit_start = $realtime;
  forever begin
    if (!ingress_clock_run) begin
      #2000;
      bit_start = $realtime;
      continue;
    end
    beat = next_beat();
    beats_sent++;

    // a lane given a lag sends the beat that many beats late
    for (int index = 7; index > 0; index--)
      sent[index] = sent[index - 1];
    sent[0] = beat;

    // A slip holds the data for one more clock edge, which moves the beat
    // boundary one bit time against the receiver's divided clock.
    bit_times = 4;
    if (slip_bits > 0) begin
      slip_bits--;
      bit_times = 5;
      $display("[%0t] ingress: one bit time slipped", $time);
    end
    for (int bit_time = 0; bit_time < bit_times; bit_time++) begin
      ppm = ppm_offset + ppm_wander * $sin(6.283185307 * bit_start / wander_period_ps);
      unit_interval = 2000.0 * (1.0 - ppm * 1.0e-6);
      for (int index = 0; index < 10; index++) begin
        lane = lane_order[index];
        event_time = bit_start + offset_of_event(lane);
        if (event_time > $realtime)
          #(event_time - $realtime);
        if (lane == 9)
          rx_clk_in = !rx_clk_in;
        else if (bit_time == 4)
          continue;
        else if (lane == 8)
          rx_frame = sent[lane_lag[8]][32 + bit_time];
        else
          rx_data[lane] = sent[lane_lag[lane]][8 * bit_time + lane];
      end
      bit_start = bit_start + unit_interval;
      if (bit_start > $realtime)
        #(bit_start - $realtime);
    end
    if (beat[36]) begin
      ingress_clock_run = 0;
      frame_beats = {};
      $display("[%0t] ingress: forwarded clock stopped before a frame check", $time);
    end
  end
end
