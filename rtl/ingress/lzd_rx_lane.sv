// ingress lane eye search and alignment

module lzd_rx_lane (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] raw,

  input  logic       watch_first,
  input  logic       watch,
  input  logic       watching,
  input  logic       sweep_clear,
  input  logic       tap_close,
  input  logic [6:0] tap,
  input  logic       choose,
  input  logic       sweep_move,
  input  logic       centre_move,
  input  logic       set_rotation,

  input  logic       search_clear,
  input  logic       collect,
  input  logic       mirror_collect,
  input  logic [1:0] collect_count,
  input  logic       set_delay,
  input  logic [1:0] latest,

  output logic       found,
  output logic       good,
  output logic [6:0] centre,
  output logic       move,
  output logic [1:0] rotation,
  output logic [3:0] aligned,
  output logic       training_beat,
  output logic       first_beat,
  output logic       second_beat,
  output logic       marker,
  output logic       seen,
  output logic       reversed,
  output logic [1:0] arrival,
  output logic [1:0] delay,

  output logic [127:0] eye_map,
  output logic [6:0]   eye_first,
  output logic [7:0]   eye_length
);

  localparam logic [3:0] MARKER_FIRST = 4'hD;
  localparam logic [3:0] MARKER_SECOND = 4'h4;

  function automatic logic is_training(input logic [3:0] value);
    return value == 4'h3 || value == 4'h6 || value == 4'hC || value == 4'h9;
  endfunction

  // right rotation that turns a rotated training nibble back into 0x3
  function automatic logic [1:0] rotation_of(input logic [3:0] value);
    case (value)
      4'h6:    return 2'd1;
      4'hC:    return 2'd2;
      4'h9:    return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [3:0] mirror(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // Give every lane its own slot counter, so that the period memory
  // address never has to cross from the training controller.
  logic [3:0] slot;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      slot <= '0;
    else
      slot <= slot + 1'b1;
  end

  // keep one training period of raw nibbles
  logic [3:0] period [16];
  logic [3:0] earlier;

  always_ff @(posedge clk)
    period[slot] <= raw;

  assign earlier = period[slot];

  // Judge one tap against the raw nibble one training period earlier,
  // because the deskew marker breaks up the run of equal nibbles. The
  // reference for the rotation is taken where two equal 0x3 rotations meet.
  logic [3:0] previous;
  logic [3:0] reference;
  logic       stable;
  logic       plain;

  // Keep the nibble compares apart, so that the watch strobes from the
  // controller enter only the last LUT before these flops.
  (* keep *) logic same_period;
  (* keep *) logic repeat_training;

  assign same_period     = raw == earlier;
  assign repeat_training = raw == previous && is_training(raw);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      reference <= '0;
      stable    <= 1'b0;
      plain     <= 1'b0;
    end else begin
      if (watch_first) begin
        stable <= 1'b1;
        plain  <= 1'b0;
      end else if (watch) begin
        stable <= stable && same_period;
      end
      if (watching && repeat_training) begin
        reference <= raw;
        plain     <= 1'b1;
      end
    end
  end

  logic passing;

  assign passing = stable && plain;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      good <= 1'b0;
    else
      good <= passing;
  end

  // track the longest run of good taps
  logic [7:0] run_length;
  logic [6:0] run_start;
  logic [7:0] best_length;
  logic [6:0] best_start;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      run_length  <= '0;
      run_start   <= '0;
      best_length <= '0;
      best_start  <= '0;
      found       <= 1'b0;
    end else if (sweep_clear) begin
      run_length  <= '0;
      run_start   <= '0;
      best_length <= '0;
      best_start  <= '0;
      found       <= 1'b0;
    end else if (tap_close) begin
      if (passing) begin
        found      <= 1'b1;
        run_length <= run_length + 1'b1;
        if (run_length == 0)
          run_start <= tap;
        if (run_length >= best_length) begin
          best_length <= run_length + 1'b1;
          best_start  <= (run_length == 0) ? tap : run_start;
        end
      end else begin
        run_length <= '0;
      end
    end
  end

  // Shift the judgement into the working map from the registered pass flag
  // on the strobe that follows every tap close (the move, or choose after
  // the last tap), so the map loads neither the compare path nor tap_close.
  // The sweep runs from tap 0 upwards, so tap i ends in bit i.
  /* verilator lint_off PROCASSINIT */
  logic [127:0] working_map = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (sweep_move || choose)
      working_map <= {good, working_map[127:1]};

  // The held report has no reset, so it survives link drops and receiver
  // resets. It loads a cycle after the choose strobe, when the last shift of
  // the map has landed, and the controller's sweep count loads on the same
  // edge. The load strobe flop is kept in every lane, so that synthesis does
  // not merge the copies into one flop driving all nine reports.
  logic report;

  (* keep *) always_ff @(posedge clk or posedge reset) begin
    if (reset)
      report <= 1'b0;
    else
      report <= choose;
  end

  /* verilator lint_off PROCASSINIT */
  logic [127:0] held_map = '0;
  logic [6:0]   held_first = '0;
  logic [7:0]   held_length = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (report) begin
      held_map    <= working_map;
      held_first  <= best_start;
      held_length <= best_length;
    end

  assign eye_map    = held_map;
  assign eye_first  = held_first;
  assign eye_length = held_length;

  // pick the centre of the run
  logic [6:0] half_width;
  logic [6:0] moves_left;

  assign half_width = 7'((best_length - 1'b1) >> 1);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      centre     <= '0;
      moves_left <= '0;
      move       <= 1'b0;
    end else begin
      move <= sweep_move;
      if (choose) begin
        centre     <= best_start + half_width;
        moves_left <= best_start + half_width;
      end else if (centre_move && moves_left != '0) begin
        moves_left <= moves_left - 1'b1;
        move       <= 1'b1;
      end
    end
  end

  // align the word boundary, and in parallel as if the bit order were reversed
  logic [1:0] mirror_rotation;
  logic [3:0] shifted;
  logic [3:0] mirror_shifted;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      rotation        <= '0;
      mirror_rotation <= '0;
      previous        <= '0;
    end else begin
      if (set_rotation) begin
        rotation        <= rotation_of(reference);
        mirror_rotation <= rotation_of(mirror(reference));
      end
      previous <= raw;
    end
  end

  assign shifted        = 4'({raw, previous} >> rotation);
  assign mirror_shifted = 4'({mirror(raw), mirror(previous)} >> mirror_rotation);

  // delay the lane by 0 to 2 beats
  logic [1:0][3:0] held;
  logic [3:0]      mirror_aligned;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      held           <= '0;
      aligned        <= '0;
      mirror_aligned <= '0;
    end else begin
      held[0]        <= shifted;
      held[1]        <= held[0];
      mirror_aligned <= mirror_shifted;
      case (delay)
        2'd1:    aligned <= held[0];
        2'd2:    aligned <= held[1];
        default: aligned <= shifted;
      endcase
    end
  end

  // find the marker, and the marker as a reversed lane shows it
  logic mirror_first_beat;
  logic mirror_marker;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      training_beat     <= 1'b0;
      first_beat        <= 1'b0;
      second_beat       <= 1'b0;
      mirror_first_beat <= 1'b0;
      marker            <= 1'b0;
      mirror_marker     <= 1'b0;
    end else begin
      training_beat     <= aligned == 4'h3;
      first_beat        <= aligned == MARKER_FIRST;
      second_beat       <= aligned == MARKER_SECOND;
      mirror_first_beat <= mirror_aligned == MARKER_FIRST;
      marker            <= first_beat && aligned == MARKER_SECOND;
      mirror_marker     <= mirror_first_beat && mirror_aligned == MARKER_SECOND;
    end
  end

  // Hold both markers two more cycles before noting them. The controller
  // sees the marker a cycle late through its registered reductions and its
  // collect strobes arrive a cycle after that.
  logic [1:0] marker_held;
  logic [1:0] mirror_held;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      marker_held <= '0;
      mirror_held <= '0;
    end else begin
      marker_held <= {marker_held[0], marker};
      mirror_held <= {mirror_held[0], mirror_marker};
    end
  end

  // note when the marker arrives and choose the beat delay
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      seen     <= 1'b0;
      reversed <= 1'b0;
      arrival  <= '0;
      delay    <= '0;
    end else if (sweep_clear || search_clear) begin
      seen     <= 1'b0;
      reversed <= 1'b0;
      arrival  <= '0;
      delay    <= '0;
    end else begin
      if (collect && marker_held[1] && !seen) begin
        seen    <= 1'b1;
        arrival <= collect_count;
      end
      if (mirror_collect && mirror_held[1])
        reversed <= 1'b1;
      if (set_delay)
        delay <= latest - arrival;
    end
  end

endmodule
