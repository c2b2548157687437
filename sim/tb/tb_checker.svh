// checks against the reference model

localparam int ST_GOOD = 0;
localparam int ST_LINK = 1;
localparam int ST_ABORT = 2;
localparam int ST_PARITY = 3;

string status_name[8] = '{"GOOD", "LINK", "ABORT", "PARITY", "HEADER", "LENGTH", "OFFSET", "CRC"};

// per stream: blocks started and not yet ended, and the data of the block on the egress
Block         expect_queue[STREAMS][$];
byte unsigned received[STREAMS][$];
int           received_beats[STREAMS];
bit           block_in_egress[STREAMS];
int           eoe_count[STREAMS];
int           last_eoe_generation[STREAMS];

// disturbances: a block that was open across one may end LINK or ABORT
int           disturb_count;
bit           disturb_open;
int           soft_count[STREAMS];
bit           soft_window[STREAMS];
int           parity_count[STREAMS];
bit           parity_on[STREAMS];

// results
int           errors;
int           blocks_good;
int           blocks_failed;
int           blocks_covered;
int           blocks_retried;
int           bytes_good[STREAMS];
realtime      first_data_time[STREAMS];
realtime      last_trailer_time[STREAMS];
int           trailers_by_status[8];
int           result_of_serial[int];

bit           expected_errors;

// every submission of a block traces back to its first, which must be taken
// GOOD exactly once in a test that runs to completion
int           origin_of[int];
Block         first_submission[int];
int           good_taken[int];
bit           resubmitted[int];
bit           completion_expected = 1;
int           trailers_past_lost;

// scenario overrides and per-block outcomes
int           expected_status_of[int];
int           alternative_status_of[int];
int           unknown_link_allowed[STREAMS];
int           unknown_link_seen[STREAMS];
realtime      trailer_time_of[int];
bit           covered_by_eoe[int];
int           eoe_resync_mark[STREAMS];
int           eoe_repeated;
realtime      last_eoe_time[STREAMS];
int           abort_tags[STREAMS][$];

function automatic string status_text(input int status);
  if (status >= 0 && status < 8)
    return status_name[status];
  return $sformatf("code %0d", status);
endfunction

function automatic void report_error(input string message);
  errors++;
  if (expected_errors) begin
    $display("[%0t] selftest: expected error: %s", $time, message);
    return;
  end
  if (errors <= 40)
    $display("ERROR [%0t] %s", $time, message);
  if (errors == 40)
    $display("ERROR further errors are counted, not shown");
endfunction

// a new block from a vector, with its own tag
function automatic Block make_block(input VectorCase source, input int stream);
  Block block;
  block = new;
  block.source = source;
  block.stream = stream;
  block.data = source.compressed;
  block.tag = next_tag[stream];
  next_tag[stream] = (next_tag[stream] + 1) & 16'hFFFF;
  if (block.data.size() >= 1)
    block.data[0] = byte'(block.tag);
  if (block.data.size() >= 2)
    block.data[1] = byte'(block.tag >> 8);
  else
    block.tag = block.tag & 16'h00FF;
  if (block.data.size() == 0)
    block.tag = 0;
  block.serial = block_serial++;
  block.frame_size = 0;
  return block;
endfunction

function automatic int origin_serial(input Block block);
  return origin_of.exists(block.serial) ? origin_of[block.serial] : block.serial;
endfunction

// note a block as it goes out for the first time
function automatic void track_submission(input Block block);
  if (!origin_of.exists(block.serial) && !first_submission.exists(block.serial))
    first_submission[block.serial] = block;
endfunction

function automatic Block copy_block(input Block old);
  Block block;
  block = make_block(old.source, old.stream);
  block.frame_size = old.frame_size;
  block.retried = 1;
  origin_of[block.serial] = origin_serial(old);
  resubmitted[old.serial] = 1;
  blocks_retried++;
  return block;
endfunction

// resubmit a failed block once, however many records fail it
function automatic void resubmit_block(input Block block);
  if (!retry_failed || resubmitted.exists(block.serial))
    return;
  send_queue[block.stream].push_back(copy_block(block));
endfunction

function automatic void queue_block(input VectorCase source, input int stream);
  send_queue[stream].push_back(make_block(source, stream));
endfunction

function automatic bit block_disturbed(input Block block);
  return block.disturb_mark < 0 || disturb_count != block.disturb_mark ||
         soft_count[block.stream] != block.soft_mark;
endfunction

function automatic void end_block(input Block block, input int status);
  int origin;
  result_of_serial[block.serial] = status;
  if (status == ST_GOOD) begin
    blocks_good++;
    origin = origin_serial(block);
    good_taken[origin] = good_taken.exists(origin) ? good_taken[origin] + 1 : 1;
    if (good_taken[origin] > 1)
      report_error($sformatf("stream %0d: block first sent as tag %0d taken GOOD %0d times, now as tag %0d",
                             block.stream, first_submission.exists(origin) ? first_submission[origin].tag : -1,
                             good_taken[origin], block.tag));
  end else
    blocks_failed++;
  if ((status == ST_LINK || status == ST_ABORT || status == ST_PARITY) && block.source.status != status)
    resubmit_block(block);
endfunction

// A block with neither a trailer nor an end-of-epoch record would be
// waited for by the controller for ever.
function automatic void check_nothing_waiting();
  for (int stream = 0; stream < STREAMS; stream++)
    for (int index = 0; index < expect_queue[stream].size(); index++)
      report_error($sformatf("stream %0d: block tag %0d (%s) has no trailer and no end-of-epoch record",
                             stream, expect_queue[stream][index].tag,
                             expect_queue[stream][index].source.name));
endfunction

// every block whose reference outcome is GOOD was taken GOOD exactly once
function automatic void check_completion();
  int   missing;
  int   origin;
  int   expected;
  Block block;
  missing = 0;
  if (!completion_expected)
    return;
  check_nothing_waiting();
  if (!retry_failed)
    return;
  foreach (first_submission[origin]) begin
    block = first_submission[origin];
    expected = block.source.status;
    if (expected_status_of.exists(block.serial))
      expected = expected_status_of[block.serial];
    if (expected != ST_GOOD || alternative_status_of.exists(block.serial))
      continue;
    if (!good_taken.exists(origin)) begin
      missing++;
      if (missing <= 8)
        report_error($sformatf("stream %0d: block first sent as tag %0d (%s) never taken GOOD",
                               block.stream, block.tag, block.source.name));
    end
  end
  for (int stream = 0; stream < STREAMS; stream++)
    if (send_queue[stream].size() != 0)
      report_error($sformatf("stream %0d: %0d blocks never sent", stream, send_queue[stream].size()));
  $display("[%0t] summary: %0d blocks submitted, %0d taken GOOD once, %0d never taken GOOD", $time,
           first_submission.size(), good_taken.size(), missing);
endfunction

function automatic void check_data_unit(input int stream, input bit first, input logic [63:0] beats[$],
                                        input bit rides = 0);
  if (first) begin
    if (block_in_egress[stream] && received[stream].size() != 0 && disturb_count == 0)
      report_error($sformatf("stream %0d: a block starts before the previous one has its trailer",
                             stream));
    received[stream] = {};
    received_beats[stream] = 0;
    block_in_egress[stream] = 1;
    if (first_data_time[stream] == 0)
      first_data_time[stream] = $realtime;
  end else if (!block_in_egress[stream]) begin
    // The head of a block can be lost in an output FIFO flush, and its tail
    // still arrives ahead of a LINK trailer.
    if (expect_queue[stream].size() == 0 || !block_disturbed(expect_queue[stream][0])) begin
      report_error($sformatf("stream %0d: data unit continues no block", stream));
      return;
    end
    received[stream] = {};
    received_beats[stream] = 0;
    block_in_egress[stream] = 1;
  end
  foreach (beats[index]) begin
    for (int byte_index = 0; byte_index < 8; byte_index++)
      received[stream].push_back(beats[index][8 * byte_index +: 8]);
    received_beats[stream]++;
  end
  if (!rides)
    note_trailer_behind(stream, beats.size());
endfunction

function automatic void check_trailer(input int stream, input int tag, input int status, input int written);
  Block       block;
  int         expected_status;
  bit         disturbed;
  bit         data_ok;
  int         found;
  VectorCase  source;

  last_trailer_time[stream] = $realtime;
  if (status < 8)
    trailers_by_status[status]++;
  if (status == ST_ABORT)
    abort_tags[stream].push_back(tag);

  // A corrupt SOB opens a block whose tag came from data, and the abort ends it LINK.
  if (status == ST_LINK && unknown_link_allowed[stream] > 0 &&
      (expect_queue[stream].size() == 0 || expect_queue[stream][0].tag != tag)) begin
    unknown_link_allowed[stream]--;
    unknown_link_seen[stream]++;
    $display("[%0t] checker: stream %0d LINK trailer with unknown tag %0d ignored", $time, stream, tag);
    return;
  end
  if (expect_queue[stream].size() == 0) begin
    report_error($sformatf("stream %0d: trailer tag %0d status %0d with no block open",
                           stream, tag, status));
    return;
  end
  // Blocks ahead whose trailers were lost in a flush, or not taken after a
  // failed unit, are left to their end-of-epoch record.
  found = 0;
  while (found < expect_queue[stream].size() && expect_queue[stream][found].tag != tag &&
         block_disturbed(expect_queue[stream][found]))
    found++;
  if (found > 0 && found < expect_queue[stream].size() && expect_queue[stream][found].tag == tag) begin
    block = expect_queue[stream][found];
    expect_queue[stream].delete(found);
    trailers_past_lost++;
    $display("[%0t] checker: stream %0d trailer tag %0d passes %0d blocks left to their end-of-epoch record",
             $time, stream, tag, found);
  end else
    block = expect_queue[stream].pop_front();
  source = block.source;
  if (block.tag != tag) begin
    report_error($sformatf("stream %0d: trailer tag %0d, expected tag %0d (%s)",
                           stream, tag, block.tag, source.name));
    block_in_egress[stream] = 0;
    return;
  end
  if (block.epoch_generation <= last_eoe_generation[stream] && last_eoe_generation[stream] != 0)
    report_error($sformatf("stream %0d: trailer for tag %0d after its epoch ended", stream, tag));

  expected_status = source.status;
  if (expected_status_of.exists(block.serial))
    expected_status = expected_status_of[block.serial];
  if (alternative_status_of.exists(block.serial) && status == alternative_status_of[block.serial])
    expected_status = status;
  disturbed = block_disturbed(block);
  trailer_time_of[block.serial] = $realtime;

  if (status == expected_status) begin
    if (status == ST_GOOD) begin
      data_ok = written == source.declared && received[stream].size() >= written &&
                received_beats[stream] == (written + 7) / 8;
      for (int index = 0; data_ok && index < written; index++)
        if (received[stream][index] != source.expected[index]) begin
          report_error($sformatf("stream %0d: %s tag %0d byte %0d is %h, expected %h",
                                 stream, source.name, tag, index, received[stream][index],
                                 source.expected[index]));
          data_ok = 0;
        end
      if (!data_ok)
        report_error($sformatf("stream %0d: GOOD trailer for %s tag %0d with %0d bytes written, %0d received in %0d beats, %0d expected",
                               stream, source.name, tag, written, received[stream].size(),
                               received_beats[stream], source.declared));
      else
        bytes_good[stream] += written;
    end else if (!disturbed && received_beats[stream] != (written + 7) / 8 && block_in_egress[stream])
      report_error($sformatf("stream %0d: %s trailer for %s says %0d bytes, %0d beats arrived",
                             stream, status_name[status], source.name, written,
                             received_beats[stream]));
  end else if ((status == ST_LINK || status == ST_ABORT) && disturbed) begin
    // ended from outside while open, which is allowed
  end else if (status == ST_PARITY && (block.parity_mark < 0 || parity_count[stream] != block.parity_mark)) begin
    // parity injected while the block was open
  end else begin
    report_error($sformatf("stream %0d: %s tag %0d ended %s, the reference says %s%s",
                           stream, source.name, tag, status_text(status),
                           status_text(expected_status), disturbed ? " (disturbed)" : " "));
  end
  end_block(block, status);
  received[stream] = {};
  received_beats[stream] = 0;
  block_in_egress[stream] = 0;
endfunction

// the end of an epoch covers every block of that epoch without a trailer
function automatic void check_end_of_epoch(input int stream, input int ended);
  int generation;
  Block block;
  generation = epoch_generation_of[ended];
  eoe_count[stream]++;

  // An egress reset during a drop repeats the abort, so the record may come twice.
  if (generation != 0 && generation <= last_eoe_generation[stream]) begin
    if (eoe_resync_mark[stream] == resync_units)
      report_error($sformatf("stream %0d: second end-of-epoch for epoch %0d", stream, ended));
    else begin
      eoe_repeated++;
      $display("[%0t] checker: stream %0d end-of-epoch %0d repeated after an egress reset", $time,
               stream, ended);
    end
  end
  eoe_resync_mark[stream] = resync_units;
  last_eoe_time[stream] = $realtime;
  if (generation == 0)
    generation = epoch_generation;
  if (generation > last_eoe_generation[stream])
    last_eoe_generation[stream] = generation;
  epoch_ended[ended] = 1;
  while (expect_queue[stream].size() != 0 &&
         expect_queue[stream][0].epoch_generation <= generation) begin
    block = expect_queue[stream].pop_front();
    blocks_covered++;
    result_of_serial[block.serial] = ST_LINK;
    covered_by_eoe[block.serial] = 1;
    if (!block_disturbed(block))
      report_error($sformatf("stream %0d: end-of-epoch %0d covers undisturbed block tag %0d",
                             stream, ended, block.tag));
    resubmit_block(block);
  end
  received[stream] = {};
  received_beats[stream] = 0;
  block_in_egress[stream] = 0;
endfunction

function automatic bit streams_idle();
  for (int stream = 0; stream < STREAMS; stream++)
    if (send_queue[stream].size() != 0 || expect_queue[stream].size() != 0)
      return 0;
  return frame_beats.size() == 0;
endfunction

function automatic void note_disturbance(input string what);
  disturb_count++;
  disturb_open = 1;
  forget_unit_order();
  $display("[%0t] scenario: %s", $time, what);
endfunction

// egress round robin
// A data unit of fewer than 64 beats that ends a block can only have started
// with the block's trailer already in the FIFO, so from then on that stream
// has a unit waiting. Data held for a grant or for 64 words, and end-of-epoch
// markers, cannot be seen from the pins and are not checked.
localparam realtime ORDER_SETTLE_PS = 64_000.0;

int      order_previous = -1;
int      eoe_count_at_resync[STREAMS];
bit      trailer_waiting[STREAMS];
realtime trailer_waiting_since[STREAMS];
int      order_checks;
int      order_checks_waiting;
realtime order_longest_pass;

function automatic void forget_unit_order();
  order_previous = -1;
  for (int stream = 0; stream < STREAMS; stream++)
    trailer_waiting[stream] = 0;
endfunction

function automatic void note_trailer_behind(input int stream, input int beats);
  Block block;
  if (disturb_open || beats >= 64 || expect_queue[stream].size() == 0)
    return;
  block = expect_queue[stream][0];
  if (block.source.status != ST_GOOD || block_disturbed(block) ||
      received_beats[stream] != (block.source.declared + 7) / 8)
    return;
  trailer_waiting[stream] = 1;
  trailer_waiting_since[stream] = beat_time;
endfunction

// Called for every unit that passed its check, with the time of its header
// beat. A marker that has waited ORDER_SETTLE_PS must not be passed over by
// a stream later in the rotation.
function automatic void check_unit_order(input logic [63:0] header, input realtime header_time);
  int kind;
  int stream;
  int skipped;
  bit waiting;
  kind = int'(header[3:0]);
  stream = int'(header[5:4]);

  // restart the rotation after an egress reset
  if (kind == int'(UNIT_RESYNC)) begin
    eoe_count_at_resync = eoe_count;
    forget_unit_order();
    order_previous = STREAMS - 1;
    return;
  end
  if (kind != int'(UNIT_DATA) && kind != int'(UNIT_TRAILER) && kind != int'(UNIT_EOE))
    return;

  waiting = 0;
  if (order_previous >= 0 && !disturb_open)
    for (int step = 1; step < STREAMS; step++) begin
      skipped = (order_previous + step) % STREAMS;
      if (skipped == stream)
        break;
      if (!trailer_waiting[skipped])
        continue;
      if (header_time - trailer_waiting_since[skipped] < ORDER_SETTLE_PS) begin
        if (header_time - trailer_waiting_since[skipped] > order_longest_pass)
          order_longest_pass = header_time - trailer_waiting_since[skipped];
      end else begin
        report_error($sformatf("egress order: stream %0d unit after stream %0d, while the trailer of stream %0d has waited %0.0f ns",
                               stream, order_previous, skipped,
                               (header_time - trailer_waiting_since[skipped]) / 1000.0));
      end
    end
  if (order_previous >= 0 && !disturb_open) begin
    order_checks++;
    for (int other = 0; other < STREAMS; other++)
      if (other != stream && trailer_waiting[other])
        waiting = 1;
    if (waiting)
      order_checks_waiting++;
  end
  trailer_waiting[stream] = 0;
  order_previous = stream;
endfunction

// link state and epoch in every header
// The link may be reported up in a new epoch only once the receiver has
// locked in it, and an end-of-epoch unit never reports the link up in the
// epoch it ends.
int last_up_epoch;
int headers_down;
int eoe_headers_up;
int eoe_headers_down;

function automatic bit epoch_newer(input int epoch, input int than);
  int distance;
  distance = ((epoch - 1) - (than - 1) + 255) % 255;
  return distance >= 1 && distance <= 127;
endfunction

function automatic void check_epoch_view(input logic [63:0] header, input bit locked);
  int kind;
  int epoch;
  int ended;
  kind = int'(header[3:0]);
  epoch = int'(header[15:8]);
  ended = int'(header[39:32]);
  if (kind == int'(UNIT_EOE)) begin
    if (header[7])
      eoe_headers_up++;
    else
      eoe_headers_down++;
  end
  if (!header[7]) begin
    headers_down++;
    return;
  end
  if (kind == int'(UNIT_EOE) && !epoch_newer(epoch, ended))
    report_error($sformatf("end-of-epoch unit for epoch %0d says the link is up in epoch %0d",
                           ended, epoch));
  if (epoch != last_up_epoch && !locked)
    report_error($sformatf("egress header says the link is up in epoch %0d with the receiver unlocked",
                           epoch));
  last_up_epoch = epoch;
endfunction

final
  $display("summary: egress order checked at %0d stream units, %0d with another trailer waiting, longest pass %0.0f ns",
           order_checks, order_checks_waiting, order_longest_pass / 1000.0);
