// ingress lane training and lock

module lzd_rx_train (
  input  logic            clk,
  input  logic            reset,
  input  logic [8:0][3:0] raw,

  output logic [8:0]      delay_loadn,
  output logic [8:0]      delay_move,
  output logic [8:0]      delay_dir,

  output logic [8:0][3:0] aligned,
  output logic            locked,
  output logic [8:0][6:0] lane_tap,
  output logic [8:0][1:0] lane_rotation,
  output logic [8:0][1:0] lane_delay,
  output logic [8:0]      lane_fault,
  output logic [3:0]      fault,

  output logic [8:0][127:0] eye_map,
  output logic [8:0][6:0]   eye_first,
  output logic [8:0][7:0]   eye_length,
  output logic [15:0]       eye_sweeps
);

  localparam int LANES = 9;
  localparam logic [7:0] WATCH_BEATS = 8'd64;
  localparam logic [7:0] SETTLE_CYCLES = 8'd24;
  localparam logic [7:0] LOAD_CYCLES = 8'd4;
  localparam logic [7:0] ALIGN_CYCLES = 8'd8;
  localparam logic [7:0] REDUCE_CYCLES = 8'd3;
  localparam logic [7:0] SEARCH_BEATS = 8'd48;
  localparam logic [7:0] DESKEW_RANGE = 8'd2;
  localparam logic [7:0] CONFIRM_BEATS = 8'd16;
  localparam logic [7:0] LAST_LOCK_BEAT = 8'd255;
  localparam logic [6:0] LAST_TAP = 7'd127;

  localparam logic [3:0] FAULT_NONE = 4'd0;
  localparam logic [3:0] FAULT_NO_MARKER = 4'd1;
  localparam logic [3:0] FAULT_SKEW = 4'd2;
  localparam logic [3:0] FAULT_REVERSED = 4'd3;
  localparam logic [3:0] FAULT_UNSTABLE = 4'd4;

  // Keep the state one-hot, because every transition then reads one flop
  // instead of a five-bit decode.
  typedef enum int {
    LOAD, SETTLE, WATCH, CLOSE, MOVE, CHOOSE,
    CENTRE_LOAD, CENTRE_STEP, CENTRE_SETTLE, VERIFY, ROTATE,
    ALIGN_WAIT, SEARCH, SEARCH_END, COLLECT, CONFIRM, DESKEW, DESKEW_WAIT, QUALIFY, LOCK
  } state_t;

  localparam int STATES = LOCK + 1;

  logic [STATES-1:0] state;
  logic [STATES-1:0] next_state;
  logic [7:0] count;
  logic [6:0] tap;
  logic [6:0] step;
  logic [1:0] phase;
  logic       chosen;

  // Register each count compare a cycle ahead of the state that reads it.
  logic load_done;
  logic settle_done;
  logic watch_done;
  logic reduce_done;
  logic align_done;
  logic search_done;
  logic collect_done;
  logic confirm_done;
  logic qualify_done;
  logic tap_last;
  logic step_last;

  logic [LANES-1:0] found;
  logic [LANES-1:0] good;
  logic [LANES-1:0] training_beat;
  logic [LANES-1:0] first_beat;
  logic [LANES-1:0] second_beat;
  logic [LANES-1:0] marker;
  logic [LANES-1:0] seen;
  logic [LANES-1:0] reversed;
  logic [LANES-1:0] arrival_high;
  logic [LANES-1:0] arrival_low;
  logic [8:0][6:0]  centre;

  logic watch_first;
  logic watch;
  logic watching;
  logic sweep_clear;
  logic tap_close;
  logic choose;
  logic sweep_move;
  logic centre_move;
  logic set_rotation;
  logic search_clear;
  logic collect;
  logic mirror_collect;
  logic [1:0] collect_count;
  logic set_delay;
  logic [1:0] latest;

  logic found_all;
  logic good_all;
  logic marker_any;
  logic marker_all;
  logic [LANES-1:0] seen_held;
  logic [LANES-1:0] reversed_held;
  logic seen_all;
  logic seen_minority;
  logic reversed_any;

  // Decode every lane strobe a cycle early and register it, because each one
  // enables flops in all nine lanes and the lanes sit far from this logic.
  // The clear runs a cycle late, which only moves it into the first settling
  // cycle.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      watch_first    <= 1'b0;
      watch          <= 1'b0;
      watching       <= 1'b0;
      tap_close      <= 1'b0;
      sweep_clear    <= 1'b1;
      choose         <= 1'b0;
      sweep_move     <= 1'b0;
      centre_move    <= 1'b0;
      set_rotation   <= 1'b0;
      search_clear   <= 1'b0;
      collect        <= 1'b0;
      mirror_collect <= 1'b0;
      collect_count  <= '0;
      set_delay      <= 1'b0;
    end else begin
      watch_first    <= (state[SETTLE] || state[CENTRE_SETTLE]) && settle_done;
      watch          <= (state[WATCH] || state[VERIFY]) && !watch_done;
      watching       <= ((state[SETTLE] || state[CENTRE_SETTLE]) && settle_done)
                        || ((state[WATCH] || state[VERIFY]) && !watch_done);
      tap_close      <= state[WATCH] && watch_done;
      sweep_clear    <= state[LOAD];
      choose         <= state[CLOSE] && tap_last;
      sweep_move     <= state[CLOSE] && !tap_last;
      centre_move    <= (state[CENTRE_LOAD] && load_done)
                        || (state[CENTRE_STEP] && phase == 2'd3 && !step_last);
      set_rotation   <= state[ROTATE] && reduce_done && good_all;
      search_clear   <= state[ALIGN_WAIT];
      collect        <= state[SEARCH] || state[COLLECT];
      mirror_collect <= state[SEARCH] || state[COLLECT] || state[CONFIRM];
      collect_count  <= state[SEARCH] ? 2'd0 : count[1:0];
      set_delay      <= state[DESKEW] && reduce_done && seen_all && !reversed_any;
    end
  end

  // search every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    lzd_rx_lane lane_unit (
      .clk, .reset,
      .raw(raw[lane]),
      .watch_first, .watch, .watching, .sweep_clear, .tap_close, .tap, .choose,
      .sweep_move, .centre_move, .set_rotation,
      .search_clear, .collect, .mirror_collect, .collect_count, .set_delay, .latest,
      .found(found[lane]),
      .good(good[lane]),
      .centre(centre[lane]),
      .move(delay_move[lane]),
      .rotation(lane_rotation[lane]),
      .aligned(aligned[lane]),
      .training_beat(training_beat[lane]),
      .first_beat(first_beat[lane]),
      .second_beat(second_beat[lane]),
      .marker(marker[lane]),
      .seen(seen[lane]),
      .reversed(reversed[lane]),
      .arrival({arrival_high[lane], arrival_low[lane]}),
      .delay(lane_delay[lane]),
      .eye_map(eye_map[lane]),
      .eye_first(eye_first[lane]),
      .eye_length(eye_length[lane])
    );

    assign lane_tap[lane] = chosen ? centre[lane] : tap;
  end

  // Count the sweeps on the edge that loads the lanes' held reports. The
  // count has no reset, so that it runs on from configuration.
  logic report;
  /* verilator lint_off PROCASSINIT */
  logic [15:0] sweeps = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      report <= 1'b0;
    else
      report <= choose;
  end

  always_ff @(posedge clk)
    if (report)
      sweeps <= sweeps + 1'b1;

  assign eye_sweeps = sweeps;

  // Register what the lanes report before the state machine uses it. Every
  // decision on these waits REDUCE_CYCLES, so that a lane flag set by a
  // registered strobe has reached its reduction.
  logic [1:0] late_any;
  logic       every_training;
  logic       every_first;
  logic       every_second;

  // Reduce three lanes at a time through kept nets, so that each reduction
  // is two LUT levels deep and the lane flag enters the first.
  localparam int GROUPS = LANES / 3;

  (* keep *) logic [GROUPS-1:0] found_group;
  (* keep *) logic [GROUPS-1:0] good_group;
  (* keep *) logic [GROUPS-1:0] marker_group_any;
  (* keep *) logic [GROUPS-1:0] marker_group_all;
  (* keep *) logic [GROUPS-1:0] high_group;
  (* keep *) logic [GROUPS-1:0] low_group;
  (* keep *) logic [GROUPS-1:0] training_group;
  (* keep *) logic [GROUPS-1:0] first_group;
  (* keep *) logic [GROUPS-1:0] second_group;
  (* keep *) logic [GROUPS-1:0] seen_group;
  (* keep *) logic [GROUPS-1:0] reversed_group;

  for (genvar group = 0; group < GROUPS; group++) begin : groups
    assign found_group[group]      = &found[3*group +: 3];
    assign good_group[group]       = &good[3*group +: 3];
    assign marker_group_any[group] = |marker[3*group +: 3];
    assign marker_group_all[group] = &marker[3*group +: 3];
    assign high_group[group]       = |arrival_high[3*group +: 3];
    assign low_group[group]        = |arrival_low[3*group +: 3];
    assign training_group[group]   = &training_beat[3*group +: 3];
    assign first_group[group]      = &first_beat[3*group +: 3];
    assign second_group[group]     = &second_beat[3*group +: 3];
    assign seen_group[group]       = &seen[3*group +: 3];
    assign reversed_group[group]   = |reversed[3*group +: 3];
  end

  // Name the lanes that disagree with the majority, counted from the lanes
  // that saw the marker in time.
  logic [3:0] seen_count;

  always_comb begin
    seen_count = '0;
    for (int lane = 0; lane < LANES; lane++)
      seen_count = seen_count + 4'(seen[lane]);
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      found_all      <= 1'b0;
      good_all       <= 1'b0;
      marker_any     <= 1'b0;
      marker_all     <= 1'b0;
      seen_held      <= '0;
      reversed_held  <= '0;
      seen_all       <= 1'b0;
      seen_minority  <= 1'b1;
      reversed_any   <= 1'b0;
      late_any       <= '0;
      every_training <= 1'b0;
      every_first    <= 1'b0;
      every_second   <= 1'b0;
    end else begin
      found_all      <= &found_group;
      good_all       <= &good_group;
      marker_any     <= |marker_group_any;
      marker_all     <= &marker_group_all;
      seen_held      <= seen;
      reversed_held  <= reversed;
      seen_all       <= &seen_group;
      seen_minority  <= seen_count < 4'd5;
      reversed_any   <= |reversed_group;
      late_any       <= {|high_group, |low_group};
      every_training <= &training_group;
      every_first    <= &first_group;
      every_second   <= &second_group;
    end
  end

  // The latest lane is taken as is and every earlier lane waits for it. A
  // lane that missed the marker keeps arrival 0 and cannot raise it.
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      latest <= '0;
    else if (late_any[1])
      latest <= 2'd2;
    else
      latest <= {1'b0, late_any[0]};
  end

  // compare the lanes while qualifying
  logic all_training;
  logic marker_split;
  logic marker_joint;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      all_training <= 1'b0;
      marker_split <= 1'b0;
    end else begin
      all_training <= every_training || every_first || every_second;
      marker_split <= marker_any && !marker_all;
    end
  end

  // end each state
  logic [STATES-1:0] leave;
  logic [STATES-1:0] leaving;
  logic              unstable;

  assign unstable = !all_training || marker_split;

  always_comb begin
    leave                = '0;
    leave[LOAD]          = load_done;
    leave[SETTLE]        = settle_done;
    leave[WATCH]         = watch_done;
    leave[CLOSE]         = 1'b1;
    leave[MOVE]          = 1'b1;
    leave[CHOOSE]        = reduce_done;
    leave[CENTRE_LOAD]   = load_done;
    leave[CENTRE_STEP]   = phase == 2'd3 && step_last;
    leave[CENTRE_SETTLE] = settle_done;
    leave[VERIFY]        = watch_done;
    leave[ROTATE]        = reduce_done;
    leave[ALIGN_WAIT]    = align_done;
    leave[SEARCH]        = marker_any || search_done;
    leave[SEARCH_END]    = reduce_done;
    leave[COLLECT]       = collect_done;
    leave[CONFIRM]       = confirm_done;
    leave[DESKEW]        = reduce_done;
    leave[DESKEW_WAIT]   = align_done;
    leave[QUALIFY]       = unstable || qualify_done;
  end

  assign leaving = state & leave;

  // enter the next state
  always_comb begin
    next_state = state & ~leave;

    next_state[LOAD]          |= (leaving[CHOOSE] && !found_all)
                                 || (leaving[ROTATE] && !good_all)
                                 || leaving[SEARCH_END]
                                 || (leaving[DESKEW] && (!seen_all || reversed_any))
                                 || (leaving[QUALIFY] && (unstable || !marker_joint));
    next_state[SETTLE]        |= leaving[LOAD] || leaving[MOVE];
    next_state[WATCH]         |= leaving[SETTLE];
    next_state[CLOSE]         |= leaving[WATCH];
    next_state[MOVE]          |= leaving[CLOSE] && !tap_last;
    next_state[CHOOSE]        |= leaving[CLOSE] && tap_last;
    next_state[CENTRE_LOAD]   |= leaving[CHOOSE] && found_all;
    next_state[CENTRE_STEP]   |= leaving[CENTRE_LOAD];
    next_state[CENTRE_SETTLE] |= leaving[CENTRE_STEP];
    next_state[VERIFY]        |= leaving[CENTRE_SETTLE];
    next_state[ROTATE]        |= leaving[VERIFY];
    next_state[ALIGN_WAIT]    |= leaving[ROTATE] && good_all;
    next_state[SEARCH]        |= leaving[ALIGN_WAIT];
    next_state[SEARCH_END]    |= leaving[SEARCH] && !marker_any;
    next_state[COLLECT]       |= leaving[SEARCH] && marker_any;
    next_state[CONFIRM]       |= leaving[COLLECT];
    next_state[DESKEW]        |= leaving[CONFIRM];
    next_state[DESKEW_WAIT]   |= leaving[DESKEW] && seen_all && !reversed_any;
    next_state[QUALIFY]       |= leaving[DESKEW_WAIT];
    next_state[LOCK]          |= leaving[QUALIFY] && !unstable && marker_joint;
  end

  // Restart the count as each state ends, except where it runs on from WATCH
  // into CLOSE and from CENTRE_LOAD through the centring. The count wraps to
  // zero as QUALIFY runs out, so a restart there changes nothing.
  localparam logic [STATES-1:0] RUN_ON = (STATES'(1) << WATCH) | (STATES'(1) << CENTRE_LOAD);

  logic restart;

  assign restart = |(leaving & ~RUN_ON);

  // Start COLLECT at count 1, because the beat that ended SEARCH was
  // arrival 0.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state        <= STATES'(1) << LOAD;
      count        <= '0;
      load_done    <= 1'b0;
      settle_done  <= 1'b0;
      watch_done   <= 1'b0;
      reduce_done  <= 1'b0;
      align_done   <= 1'b0;
      search_done  <= 1'b0;
      collect_done <= 1'b0;
      confirm_done <= 1'b0;
      qualify_done <= 1'b0;
    end else begin
      state <= next_state;
      if (!state[LOCK]) begin
        count        <= restart ? 8'(state[SEARCH] && marker_any) : count + 1'b1;
        load_done    <= !restart && count == LOAD_CYCLES - 2;
        settle_done  <= !restart && count == SETTLE_CYCLES - 2;
        watch_done   <= !restart && count == WATCH_BEATS - 2;
        reduce_done  <= !restart && count == REDUCE_CYCLES - 2;
        align_done   <= !restart && count == ALIGN_CYCLES - 2;
        search_done  <= !restart && count == SEARCH_BEATS - 2;
        collect_done <= !restart && count == DESKEW_RANGE - 1;
        confirm_done <= !restart && count == CONFIRM_BEATS - 2;
        qualify_done <= !restart && count == LAST_LOCK_BEAT - 1;
      end
    end
  end

  // step the sweep and the centring
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      tap       <= '0;
      tap_last  <= 1'b0;
      step      <= '0;
      step_last <= 1'b0;
      phase     <= '0;
      chosen    <= 1'b0;
    end else begin
      if (state[LOAD]) begin
        tap      <= '0;
        tap_last <= 1'b0;
        chosen   <= 1'b0;
      end
      if (state[MOVE]) begin
        tap      <= tap + 1'b1;
        tap_last <= tap == LAST_TAP - 1;
      end
      if (state[CHOOSE] && reduce_done && found_all)
        chosen <= 1'b1;
      if (state[CENTRE_LOAD] && load_done) begin
        step      <= '0;
        step_last <= 1'b0;
        phase     <= '0;
      end
      if (state[CENTRE_STEP]) begin
        phase <= phase + 1'b1;
        if (phase == 2'd3) begin
          step      <= step + 1'b1;
          step_last <= step == LAST_TAP - 1;
        end
      end
    end
  end

  // report the outcome
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      locked       <= 1'b0;
      marker_joint <= 1'b0;
      fault        <= FAULT_NONE;
      lane_fault   <= '0;
    end else begin
      if (state[DESKEW_WAIT])
        marker_joint <= 1'b0;
      if (state[QUALIFY] && marker_all)
        marker_joint <= 1'b1;

      if (state[SEARCH_END] && reduce_done) begin
        fault      <= reversed_any ? FAULT_REVERSED : FAULT_NO_MARKER;
        lane_fault <= reversed_held;
      end

      if (state[DESKEW] && reduce_done) begin
        if (reversed_any) begin
          fault      <= FAULT_REVERSED;
          lane_fault <= reversed_held;
        end else if (!seen_all) begin
          fault      <= FAULT_SKEW;
          lane_fault <= seen_minority ? seen_held : ~seen_held;
        end
      end

      if (state[QUALIFY]) begin
        if (unstable) begin
          fault      <= FAULT_UNSTABLE;
          lane_fault <= '0;
        end else if (qualify_done) begin
          if (marker_joint) begin
            locked <= 1'b1;
            fault  <= FAULT_NONE;
          end else begin
            fault  <= FAULT_NO_MARKER;
          end
          lane_fault <= '0;
        end
      end
    end
  end

  // drive the delay cells from registers
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      delay_loadn <= '0;
    else
      delay_loadn <= {LANES{!state[LOAD] && !state[CENTRE_LOAD]}};
  end

  assign delay_dir = '0;

endmodule
