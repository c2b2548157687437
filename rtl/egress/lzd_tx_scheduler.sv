// egress unit scheduler

module lzd_tx_scheduler (
  input  logic             clk,
  input  logic             reset,

  input  logic [3:0][71:0] head,
  input  logic [3:0][1:0]  held,
  input  logic [3:0]       head_data,
  input  logic [3:0]       head_trailer,
  input  logic [3:0]       head_eoe,
  input  logic [3:0]       head_continues,
  output logic [3:0]       pop,
  input  logic [3:0]       fifo_read,
  input  logic [3:0][9:0]  fifo_level,
  input  logic [3:0][15:0] markers_written,

  input  logic [3:0][15:0] words_read,
  input  logic             link_up,
  input  logic [7:0]       epoch,
  input  logic             drop_abort,
  input  logic             marker_rebase,
  input  logic             grant,
  input  logic [15:0]      grant_count,

  output logic             send_header,
  output logic             send_payload,
  output logic             send_check,
  output logic             check_ride,
  output logic [3:0]       unit_type,
  output logic [1:0]       unit_stream,
  output logic             unit_first,
  output logic             unit_link_up,
  output logic [7:0]       unit_epoch,
  output logic [7:0]       unit_ended_epoch,
  output logic [63:0]      unit_payload,
  output logic [15:0]      data_unit_count,
  output logic [3:0]       marker_sent,
  output logic             unit_idle
);

  localparam int UNIT_WORDS = 64;
  localparam int CREDIT_INTERVAL = 96;

  logic        mode_data;
  logic        mode_trailer;
  logic        mode_credit;
  logic        mode_eoe;
  logic        mode_check;
  logic        boundary;
  logic        trailer_rode;
  logic [3:0]  current;
  logic [1:0]  current_index;
  logic [5:0]  words_sent;
  logic [3:0]  take_first;
  logic [3:0]  take_more;
  logic [3:0]  take_ride;
  logic [3:0]  take_marker;
  logic [3:0]  discard_open;
  logic        resync_pending;
  logic [2:0]  settle;
  logic [6:0]  credit_age;
  logic        credit_due;
  logic        resync_ready;
  logic        credit_ready;
  logic        stream_ready;
  logic [63:0] credit_payload;
  logic        have_grant;
  logic [15:0] data_units;
  logic [3:0]  popped;
  logic [3:0]  startable;
  logic [3:0]  pop_marker;
  logic [3:0]  discard;
  logic [3:0]  pop_discard;
  logic [3:0]  data_lost;
  logic [3:0]  pick;

  // continue the open unit
  // A data unit stops at a marker, at the first word of another block, when
  // the prefetch runs dry or after 64 words. The first word of a unit is
  // always there, because its head was seen when it started. When the head
  // is the block's trailer as the unit stops, the trailer rides as the last
  // payload beat. Every unit ends with its check beat, which an
  // end-of-epoch unit sends in the cycle its word is popped. The cycle after
  // a check beat is a unit boundary, so the next header follows without an
  // idle beat.
  logic [3:0] pop_data;
  logic [3:0] pop_ride;
  logic       continue_data;
  logic       ride;
  logic       data_stop;

  // Each stream's pop enables are registered, so a pop depends on them, the
  // stream's own head flags, the pick and the grant. A stream that discards
  // drops a data word only while the egress holds no grant and no unit of
  // the stream is picked or open.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pop_data[n]    = take_first[n] || (take_more[n] && head_continues[n]);
      pop_ride[n]    = take_ride[n] && head_trailer[n];
      pop_marker[n]  = take_marker[n] || pop_ride[n];
      pop_discard[n] = discard_open[n] && head_data[n] && !have_grant && !pick[n];
      pop[n]         = pop_data[n] || pop_marker[n] || pop_discard[n];
    end
  end

  assign continue_data = (pop_data != 4'd0);
  assign ride          = (pop_ride != 4'd0);
  assign data_stop     = mode_data && !continue_data;

  // pick round robin after the current stream, a cycle ahead
  // Every flag the pick reads can only rise by the next cycle, except those
  // of the current stream, which is popped, and the grant, which falls only
  // when a unit starts. The current stream comes last in the rotation, so a
  // pick of it is dropped when it was popped, and no boundary follows a unit
  // start.
  logic [3:0] eligible;
  logic [3:0] after_current;
  logic [3:0] pick_next;
  logic [1:0] pick_index_next;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      eligible[n] = head_trailer[n] || head_eoe[n] || (head_data[n] && have_grant && startable[n]);
      after_current[n] = eligible[n] && (2'(n) > current_index);
    end

    pick_next       = '0;
    pick_index_next = '0;
    for (int n = 3; n >= 0; n--) begin
      if (eligible[n] && (after_current == 4'd0 || after_current[n])) begin
        pick_next       = 4'(1) << n;
        pick_index_next = 2'(n);
      end
    end
  end

  logic [1:0] pick_index;
  logic       pick_any;
  logic       pick_current;
  logic       pick_data;
  logic       pick_trailer;
  logic       pick_eoe;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pick             <= '0;
      pick_index       <= '0;
      pick_any         <= 1'b0;
      pick_current     <= 1'b0;
      pick_data        <= 1'b0;
      pick_trailer     <= 1'b0;
      pick_eoe         <= 1'b0;
    end else begin
      pick             <= pick_next;
      pick_index       <= pick_index_next;
      pick_any         <= (eligible != 4'd0);
      pick_current     <= (pick_next == current);
      pick_data        <= (pick_next & head_data) != 4'd0;
      pick_trailer     <= (pick_next & head_trailer) != 4'd0;
      pick_eoe         <= (pick_next & head_eoe) != 4'd0;
    end
  end

  // choose the next unit
  logic pick_valid;
  logic choose_resync;
  logic choose_credit;
  logic choose_stream;
  logic start_data;

  assign pick_valid    = pick_any && !(pick_current && popped != 4'd0);
  assign choose_resync = boundary && resync_ready;
  assign choose_credit = boundary && credit_ready;
  assign choose_stream = boundary && stream_ready && pick_valid;
  assign start_data    = choose_stream && pick_data;

  // beats the framer takes next
  logic header_next;
  logic payload_next;
  logic check_next;

  assign header_next  = choose_resync || choose_credit || choose_stream;
  assign payload_next = mode_trailer || mode_credit || continue_data || ride;
  assign check_next   = mode_check || mode_eoe || (data_stop && !ride);

  // step the unit state
  logic       resync_next;
  logic       credit_due_next;
  logic [2:0] settle_next;

  assign settle_next     = (settle == 3'd0) ? 3'd0 : settle - 1'b1;
  assign resync_next     = resync_pending && !choose_resync;
  assign credit_due_next = !choose_credit && (credit_due || credit_age == 7'(CREDIT_INTERVAL - 1));

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      mode_data      <= 1'b0;
      mode_trailer   <= 1'b0;
      mode_credit    <= 1'b0;
      mode_eoe       <= 1'b0;
      mode_check     <= 1'b0;
      boundary       <= 1'b1;
      trailer_rode   <= 1'b0;
      current        <= 4'b1000;
      current_index  <= 2'd3;
      words_sent     <= '0;
      take_first     <= '0;
      take_more      <= '0;
      take_ride      <= '0;
      take_marker    <= '0;
      resync_pending <= 1'b1;
      settle         <= 3'd7;
      credit_age     <= '0;
      credit_due     <= 1'b1;
      resync_ready   <= 1'b0;
      credit_ready   <= 1'b0;
      stream_ready   <= 1'b0;
      credit_payload <= '0;
      data_units     <= '0;
      popped         <= '0;
      unit_idle      <= 1'b0;
    end else begin
      settle         <= settle_next;
      resync_pending <= resync_next;
      credit_due     <= credit_due_next;
      resync_ready   <= (settle_next == 3'd0) && resync_next;
      credit_ready   <= (settle_next == 3'd0) && !resync_next && credit_due_next;
      stream_ready   <= (settle_next == 3'd0) && !resync_next && !credit_due_next;
      popped         <= pop;

      // Restart the age in the credit payload cycle, one beat after the
      // header, so it counts beats since the header.
      if (mode_credit)
        credit_age <= 7'd2;
      else if (!credit_due)
        credit_age <= credit_age + 1'b1;

      // The payload is captured in every cycle but the payload cycle, so the
      // value sent is the one from the header cycle, like the link state.
      if (!mode_credit)
        credit_payload <= link_up ? words_read : '0;

      if (start_data)
        data_units <= data_units + 1'b1;

      if (choose_stream) begin
        current       <= pick;
        current_index <= pick_index;
        words_sent    <= '0;
      end else if (continue_data) begin
        words_sent <= words_sent + 1'b1;
      end

      // A unit's first word is taken unseen, every later one only if it
      // continues the block, and after any data word a trailer may ride.
      for (int n = 0; n < 4; n++) begin
        take_first[n]  <= start_data && pick[n];
        take_more[n]   <= pop_data[n] && words_sent != 6'(UNIT_WORDS - 1);
        take_ride[n]   <= pop_data[n];
        take_marker[n] <= choose_stream && (pick_trailer || pick_eoe) && pick[n];
      end

      mode_data    <= start_data || continue_data;
      mode_trailer <= choose_stream && pick_trailer;
      mode_credit  <= choose_credit;
      mode_eoe     <= choose_stream && pick_eoe;
      mode_check   <= choose_resync || mode_trailer || mode_credit || ride;
      boundary     <= check_next || (boundary && !header_next);

      if (header_next)
        trailer_rode <= 1'b0;
      else if (ride)
        trailer_rode <= 1'b1;

      // Flag a cycle that gives the framer no beat and pops no word, once
      // the resync unit has been chosen. A test pattern may start in it.
      unit_idle <= !header_next && !payload_next && !check_next && !resync_pending;
    end
  end

  // describe the next beat
  // A trailer whose block lost data words to the discard goes out as LINK.
  logic [63:0] current_word;
  logic [7:0]  picked_epoch;

  always_comb begin
    current_word = '0;
    picked_epoch = '0;
    for (int n = 0; n < 4; n++) begin
      if (current[n]) begin
        current_word = current_word | 64'(head[n]);
        if (head_trailer[n] && data_lost[n])
          current_word[23:16] = 8'(lzd_pkg::ST_LINK);
      end
      if (pick[n])
        picked_epoch = picked_epoch | 8'(head[n]);
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      send_header      <= 1'b0;
      send_payload     <= 1'b0;
      send_check       <= 1'b0;
      check_ride       <= 1'b0;
      unit_type        <= '0;
      unit_stream      <= '0;
      unit_first       <= 1'b0;
      unit_link_up     <= 1'b0;
      unit_epoch       <= '0;
      unit_ended_epoch <= '0;
      unit_payload     <= '0;
    end else begin
      send_header  <= header_next;
      send_payload <= payload_next;
      send_check   <= check_next;
      check_ride   <= trailer_rode;
      unit_link_up <= link_up;
      unit_epoch   <= epoch;
      unit_payload <= mode_credit ? credit_payload : current_word;

      if (resync_pending)
        unit_type <= lzd_pkg::UNIT_RESYNC;
      else if (credit_due)
        unit_type <= lzd_pkg::UNIT_CREDIT;
      else if (pick_data)
        unit_type <= lzd_pkg::UNIT_DATA;
      else if (pick_trailer)
        unit_type <= lzd_pkg::UNIT_TRAILER;
      else
        unit_type <= lzd_pkg::UNIT_EOE;

      if (resync_pending || credit_due) begin
        unit_stream      <= 2'd0;
        unit_first       <= 1'b0;
        unit_ended_epoch <= 8'd0;
      end else begin
        unit_stream      <= pick_index;
        unit_first       <= (pick & head_data & ~head_continues) != 4'd0;
        unit_ended_epoch <= pick_eoe ? picked_epoch : 8'd0;
      end
    end
  end

  // discard the ended epoch's data
  // From the rise of abort until its end-of-epoch marker is sent, a stream
  // drops the data words that no grant is there for, and marks the block that
  // lost words so that its trailer says LINK. Trailers and markers need no
  // grant, so a drop never waits for egress grants.
  logic abort_previous;

  always_ff @(posedge clk)
    abort_previous <= drop_abort;

  assign marker_sent = pop_marker & head_eoe;

  // The discard is registered once more together with whether a unit of the
  // stream is open in the next cycle, so the pop sees one flag.
  logic [3:0] discard_next;
  logic [3:0] busy_next;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (drop_abort && !abort_previous)
        discard_next[n] = 1'b1;
      else if (pop_marker[n] && head_eoe[n])
        discard_next[n] = 1'b0;
      else
        discard_next[n] = discard[n];
      busy_next[n] = (choose_stream && pick[n]) || pop_data[n];
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      discard      <= '0;
      discard_open <= '0;
      data_lost    <= '0;
    end else begin
      discard      <= discard_next;
      discard_open <= discard_next & ~busy_next;
      for (int n = 0; n < 4; n++) begin
        if (pop_discard[n])
          data_lost[n] <= 1'b1;
        else if (pop_marker[n])
          data_lost[n] <= 1'b0;
      end
    end
  end

  // track grants held
  // The flag is registered with this cycle's grant and unit start already
  // applied, so it is exact in the cycle it is used.
  logic [15:0] grants_held;
  logic        held_any;
  logic        held_several;

  assign grants_held  = grant_count - data_units;
  assign held_any     = (grants_held != 16'd0);
  assign held_several = (grants_held[15:1] != 15'd0);

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      have_grant <= 1'b0;
    else
      case ({grant, start_data})
        2'b10:   have_grant <= 1'b1;
        2'b01:   have_grant <= held_several;
        default: have_grant <= held_any;
      endcase
  end

  // count data units for the register port
  // Count a registered copy of the start, never data_units itself. The
  // register port's snapshot is far away on the die, and a direct load pulled
  // the counter and start_data out of the scheduler. The count lags by one
  // cycle.
  logic data_started;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      data_started    <= 1'b0;
      data_unit_count <= '0;
    end else begin
      data_started <= start_data;
      if (data_started)
        data_unit_count <= data_unit_count + 1'b1;
    end
  end

  // track words and markers per stream
  // A data unit may start once 64 words or a marker are there. Both counts
  // are lower bounds that include this cycle's pop. The count of markers
  // read is reloaded in reset and for as long as the output FIFOs are
  // flushed, because no marker can be written then and the engine's count
  // may have restarted. The flush ends two decode-side synchronizers before
  // the first marker can be counted here. The reload when the count runs
  // ahead covers the few cycles between an engine reset and the flush.
  //
  // The FIFO level less the word being read is compared a cycle early with
  // the four thresholds that the held words and the pop can select. The
  // level is compared with constants and the read strobe only selects a
  // result, which keeps carry chains off the read strobe.
  logic [3:0][3:0]  level_above;
  logic [3:0]       enough;
  logic [3:0]       marker_pending;
  logic [3:0]       marker_gap;
  logic [3:0][15:0] markers_read;
  logic [3:0][15:0] markers_read_next;
  logic [3:0]       markers_ahead;

  // Compare bit by bit from the top, so that a constant bound leaves plain
  // logic rather than a subtractor.
  function automatic logic at_least(input logic [9:0] value, input logic [9:0] limit);
    logic above;
    logic equal;
    above = 1'b0;
    equal = 1'b1;
    for (int i = 9; i >= 0; i--) begin
      above = above || (equal && value[i] && !limit[i]);
      equal = equal && (value[i] == limit[i]);
    end
    return above || equal;
  endfunction

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      case ({pop[n], held[n]})
        3'b000:  enough[n] = level_above[n][2];
        3'b001:  enough[n] = level_above[n][1];
        3'b100:  enough[n] = level_above[n][3];
        3'b101:  enough[n] = level_above[n][2];
        3'b110:  enough[n] = level_above[n][1];
        default: enough[n] = level_above[n][0];
      endcase
      marker_pending[n] = pop_marker[n] ? (markers_written[n] != markers_read_next[n])
                                        : (markers_written[n] != markers_read[n]);
      marker_gap[n] = (6'((markers_written[n] - markers_read[n]) >> 10) != 6'd0);
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      level_above   <= '0;
      startable     <= '0;
      markers_ahead <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 4; k++)
          level_above[n][k] <= fifo_read[n] ? at_least(fifo_level[n], 10'(UNIT_WORDS - 1 + k))
                                            : at_least(fifo_level[n], 10'(UNIT_WORDS - 2 + k));
        startable[n] <= enough[n] || marker_pending[n];
      end
      markers_ahead <= marker_gap;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset || marker_rebase || markers_ahead[n]) begin
        markers_read[n]      <= markers_written[n];
        markers_read_next[n] <= markers_written[n] + 1'b1;
      end else if (pop_marker[n]) begin
        markers_read[n]      <= markers_read_next[n];
        markers_read_next[n] <= markers_read_next[n] + 1'b1;
      end
    end
  end

endmodule
