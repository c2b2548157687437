// egress receiver and credit line

localparam logic [3:0] UNIT_DATA = 4'd1;
localparam logic [3:0] UNIT_TRAILER = 4'd2;
localparam logic [3:0] UNIT_CREDIT = 4'd3;
localparam logic [3:0] UNIT_EOE = 4'd4;
localparam logic [3:0] UNIT_RESYNC = 4'd5;
localparam int IDLE_FIRST = 4'hD;
localparam int IDLE_SECOND = 4'h4;
localparam int MIRRORED_FIRST = 4'hB;
localparam int MIRRORED_SECOND = 4'h2;
localparam logic [3:0] EGRESS_T = 4'h3;
localparam logic [3:0] EGRESS_H = 4'hC;
localparam logic [3:0] EGRESS_P = 4'hF;

// receiver state
bit          egress_trained;
int          egress_phase;
int          egress_edges;
int          idle_run[4];
int          idle_last[4];
int          mirror_run[4];
int          mirror_last[4];
bit          egress_reversed;
logic [15:0] lane_bits[4];
logic [3:0]  frame_bits;
logic        frame_previous;
bit          frame_lane_late;
bit          reversal_expected;
bit          unit_open;
logic [63:0] unit_header;
logic [63:0] unit_payload[$];
bit          egress_quiet_ok;
bit          trace_units = $test$plusargs("trace_units");
int          units_received[8];
int          bad_beats;
realtime     last_clock_edge;
real         worst_margin;
int          margin_samples;

// credit line state
int          egress_buffers;
int          buffers_reserved;
int          buffers_in_use;
realtime     buffer_release[$];
int          drain_min_ns;
int          drain_max_ns;
int          grant_spacing_ns;
realtime     last_toggle;
bit          resync_hold;
bit          first_resync_seen;
realtime     resync_time;
int          grants_since_resync;
int          resync_units;
int          header_grants;
bit          grant_check_armed;
bit          credit_pause;

function automatic logic [7:0] crc8_bytes(input logic [55:0] data);
  logic [7:0] value;
  value = 8'h00;
  for (int index = 0; index < 7; index++) begin
    value = value ^ data[8 * index +: 8];
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
  end
  return value;
endfunction

// check a unit when its last beat is known, then hand it on
function automatic void close_unit();
  logic [3:0] kind;
  int         stream;
  int         beats;
  int         grants;

  unit_open = 0;
  kind = unit_header[3:0];
  stream = int'(unit_header[5:4]);
  beats = unit_payload.size();
  if (crc8_bytes(unit_header[55:0]) != unit_header[63:56]) begin
    report_error($sformatf("egress header %h fails its CRC-8", unit_header));
    return;
  end
  if (unit_header[55:40] != 0)
    report_error($sformatf("egress header %h has reserved bits set", unit_header));
  if (kind != UNIT_EOE && unit_header[39:32] != 0)
    report_error($sformatf("egress header %h carries an ended epoch", unit_header));
  if (kind < UNIT_DATA || kind > UNIT_RESYNC) begin
    report_error($sformatf("egress unit type %0d", kind));
    return;
  end
  units_received[kind]++;
  if (trace_units)
    $display("[%0t] unit: type %0d stream %0d first %b up %b epoch %0d grants %0d ended %0d beats %0d%s",
             $time, kind, stream, unit_header[6], unit_header[7], unit_header[15:8],
             unit_header[31:16], unit_header[39:32], beats,
             kind == UNIT_TRAILER && beats == 1 ?
               $sformatf(" tag %0d status %0d bytes %0d", unit_payload[0][15:0],
                         unit_payload[0][23:16], unit_payload[0][63:32]) : "");

  // the absolute grant count never runs ahead of the grants sent
  grants = int'(unit_header[31:16]);
  header_grants = grants;
  if (grant_check_armed && kind != UNIT_RESYNC &&
      ((grants_since_resync - grants) & 16'hFFFF) > egress_buffers)
    report_error($sformatf("egress counts %0d grants, the controller sent %0d since resync",
                           grants, grants_since_resync));

  case (kind)
    UNIT_DATA: begin
      // An egress reset can cut the unit on the wire right after its header.
      if ((beats < 1 && !egress_quiet_ok) || beats > 64)
        report_error($sformatf("data unit of %0d beats", beats));
      data_unit_arrived();
      check_data_unit(stream, unit_header[6], unit_payload);
    end
    UNIT_TRAILER: begin
      if (beats != 1)
        report_error($sformatf("trailer unit of %0d beats", beats));
      else if (unit_payload[0][31:24] != 0)
        report_error($sformatf("trailer %h has reserved bits set", unit_payload[0]));
      else
        check_trailer(stream, int'(unit_payload[0][15:0]), int'(unit_payload[0][23:16]),
                      int'(unit_payload[0][63:32]));
    end
    UNIT_CREDIT: begin
      if (beats != 1)
        report_error($sformatf("credit unit of %0d beats", beats));
      else begin
        check_credit_counts(unit_header[7], int'(unit_header[15:8]), unit_payload[0]);
        take_credit_unit(unit_header[7], int'(unit_header[15:8]), unit_payload[0]);
      end
    end
    UNIT_EOE: begin
      if (beats != 0)
        report_error($sformatf("end-of-epoch unit of %0d beats", beats));
      check_end_of_epoch(stream, int'(unit_header[39:32]));
    end
    UNIT_RESYNC: begin
      if (beats != 0)
        report_error($sformatf("resync unit of %0d beats", beats));
      take_resync();
    end
    default: ;
  endcase
endfunction

function automatic void take_beat(input logic [3:0] code, input logic [63:0] beat);
  if (code == EGRESS_P) begin
    if (!unit_open)
      report_error("egress payload beat outside a unit");
    else
      unit_payload.push_back(beat);
    return;
  end
  if (unit_open)
    close_unit();
  if (code == EGRESS_H) begin
    check_unit_header(beat);
    unit_open = 1;
    unit_header = beat;
    unit_payload = {};
  end
endfunction

// the nibble that every data lane carries, or -1 when the lanes differ
function automatic int common_nibble();
  int nibble;
  nibble = 0;
  for (int t = 0; t < 4; t++) begin
    if (lane_bits[t] == 16'hFFFF)
      nibble |= 1 << t;
    else if (lane_bits[t] != 16'h0000)
      return -1;
  end
  return nibble;
endfunction

// frame-lane code from bits 1 and 3, bits 0 and 2 random on a late lane
function automatic logic [3:0] frame_code(input logic [3:0] bits);
  logic [3:0] taken;
  taken = bits;
  if (frame_lane_late) begin
    taken[0] = 1'($urandom_range(1));
    taken[2] = 1'($urandom_range(1));
  end
  return {taken[3], taken[3], taken[1], taken[1]};
endfunction

// sample the lanes on both forwarded-clock edges, align on the idle pattern
initial begin : egress_receiver
  logic [63:0] beat;
  logic [3:0]  code;
  logic        frame_sample;
  bit          idle;
  bit          mirrored;
  int          nibble;
  int          phase;
  last_clock_edge = 0;
  forever begin
    @(tx_clk_out);
    last_clock_edge = $realtime;
    for (int index = 0; index < 3; index++)
      lane_bits[index] = lane_bits[index + 1];
    lane_bits[3] = tx_data;

    // A frame lane late by up to a bit time is sampled on its own bit or on
    // the bit before it, so pick one of the two at random.
    frame_sample = tx_frame;
    if (frame_lane_late && $urandom_range(1) == 1)
      frame_sample = frame_previous;
    frame_previous = tx_frame;
    frame_bits = {frame_sample, frame_bits[3:1]};

    egress_edges++;
    nibble = common_nibble();
    code = frame_code(frame_bits);
    idle = code == EGRESS_T && (nibble == IDLE_FIRST || nibble == IDLE_SECOND);
    mirrored = nibble == MIRRORED_FIRST || nibble == MIRRORED_SECOND;

    // Train on eight idle beats that alternate at one bit phase, and report
    // the same run of bit-reversed nibbles as a reversed serializer.
    if (!egress_trained) begin
      phase = egress_edges % 4;
      idle_run[phase] = (idle && idle_run[phase] > 0 && nibble != idle_last[phase])
                        ? idle_run[phase] + 1 : int'(idle);
      idle_last[phase] = nibble;
      mirror_run[phase] = (mirrored && mirror_run[phase] > 0 && nibble != mirror_last[phase])
                          ? mirror_run[phase] + 1 : int'(mirrored);
      mirror_last[phase] = nibble;
      if (mirror_run[phase] >= 8 && !egress_reversed) begin
        egress_reversed = 1;
        if (reversal_expected)
          $display("[%0t] receiver: egress idle beats arrive with each lane's bit order reversed",
                   $time);
        else
          report_error("egress idle beats arrive with each lane's bit order reversed");
      end
      if (idle_run[phase] >= 8) begin
        egress_trained = 1;
        egress_phase = phase;
        $display("[%0t] receiver: trained on the egress idle pattern", $time);
      end
      continue;
    end

    if (egress_edges % 4 != egress_phase)
      continue;
    if (code == EGRESS_T && !idle && !egress_quiet_ok)
      report_error($sformatf("egress idle beat carries nibble %0d, not 0xD or 0x4 on every lane",
                             nibble));

    // check the two-bit rule on a lane in time
    if (!frame_lane_late && !egress_quiet_ok &&
        (frame_bits[0] != frame_bits[1] || frame_bits[2] != frame_bits[3]))
      report_error($sformatf("egress frame-lane nibble %h changes between bit times 0 and 1 or 2 and 3",
                             frame_bits));

    beat = {lane_bits[3], lane_bits[2], lane_bits[1], lane_bits[0]};
    if (code != EGRESS_T && code != EGRESS_H && code != EGRESS_P) begin
      bad_beats++;
      if (!egress_quiet_ok)
        report_error($sformatf("egress frame-lane code %h", code));
      egress_trained = 0;
      idle_run = '{default: 0};
      mirror_run = '{default: 0};
      unit_open = 0;
      continue;
    end
    take_beat(code, beat);
  end
end

// data edges must stay clear of the forwarded clock edges
initial begin : egress_margin
  real distance;
  worst_margin = 1000.0;
  forever begin
    @(tx_data or tx_frame);
    if (egress_trained && !egress_quiet_ok && $realtime - last_clock_edge < 2000.0) begin
      distance = $realtime - last_clock_edge;
      if (2000.0 - distance < distance)
        distance = 2000.0 - distance;
      margin_samples++;
      if (distance < worst_margin)
        worst_margin = distance;
    end
  end
end

// egress buffers: a data unit fills a granted buffer, which drains later
function automatic void data_unit_arrived();
  if (buffers_reserved == 0) begin
    report_error($sformatf("data unit without a grant: %0d buffers, %0d in use",
                           egress_buffers, buffers_in_use));
    return;
  end
  buffers_reserved--;
  buffers_in_use++;
  buffer_release.push_back($realtime + 1000.0 * $urandom_range(drain_min_ns, drain_max_ns));
endfunction

function automatic void take_resync();
  resync_units++;
  resync_hold = 1;
  first_resync_seen = 1;
  resync_time = $realtime;
  grant_check_armed = 0;
  $display("[%0t] controller: resync unit, holding grants for 40 us", $time);
endfunction

// toggle the credit line for every free buffer
initial begin : credit_line
  credit = 1'b0;
  last_toggle = 0;
  forever begin
    #(1000 + $urandom_range(0, 3000));
    while (buffer_release.size() > 0 && buffer_release[0] <= $realtime) begin
      void'(buffer_release.pop_front());
      buffers_in_use--;
    end
    if (resync_hold && $realtime - resync_time >= 40_000_000.0) begin
      resync_hold = 0;
      buffers_reserved = 0;
      grants_since_resync = 0;
      grant_check_armed = 1;
    end
    if (!first_resync_seen || resync_hold || credit_pause)
      continue;
    if (buffers_reserved + buffers_in_use < egress_buffers &&
        $realtime - last_toggle >= 1000.0 * grant_spacing_ns) begin
      credit = !credit;
      last_toggle = $realtime;
      buffers_reserved++;
      grants_since_resync = (grants_since_resync + 1) & 16'hFFFF;
    end
  end
end
