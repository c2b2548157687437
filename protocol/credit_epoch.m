-- Ingress credit and link-epoch protocol

const
  STREAMS: 1;
  DEPTH: 2;
  COUNT_MOD: 4;
  BLOCKS: 2;
  -- the block sent as two frames, 0 for none
  LONG_BLOCK: 1;
  FAULTS: 2;
  WIRE: 2;
  OUT_DEPTH: 2;
  UNITS: 2;
  PROGRESS: 0;

  -- egress buffers of the controller, 0 to leave out grants and data units
  BUFFERS: 0;
  -- selections of an egress test mode
  TESTS: 0;

  -- 1 selects the corrected rule, 0 the rule as first written
  EOE_SCOPE: 1;
  HEADER_VIEW: 1;
  EPOCH_ORDER: 1;
  REPEAT_ABORT: 1;
  FLUSH_LINK: 1;
  PATTERN_START: 1;

  -- 1 adds the unit check: data units carry their block's data and can
  -- carry its trailer, units can fail, and the controller recovers
  CHECK: 0;
  -- egress units lost or poisoned, resyncs lost after the controller's own
  -- reset, and output FIFO words upset
  UNIT_FAULTS: 0;
  RESYNC_LOSS: 0;
  PARITY: 0;

  -- 0 none, 1 stale frames accepted, 2 last word not held, 3 read counts
  -- restart at a decode reset and at the drop, before the egress sees flush,
  -- 4 grant count kept through a test mode, 5 pattern started without
  -- waiting for the end-of-epoch markers, 6 trailer taken after a failure,
  -- 7 only the unit that carries a bad word poisoned, 8 no second reset
  -- after a lost resync
  MUTATION: 0;

  -- every failure can start one recovery, and every recovery is a drop
  DROPS: FAULTS + TESTS + UNIT_FAULTS + RESYNC_LOSS + PARITY;
  GRANT_LIMIT: BUFFERS * (DROPS + 2);

type
  stream_t: scalarset(STREAMS);
  epoch_t: 0..DROPS+1;
  block_t: 0..BLOCKS;
  index_t: 0..2;
  words_t: 1..2;
  count_t: 0..COUNT_MOD-1;
  fault_t: 0..FAULTS;
  drops_t: 0..DROPS;

  frame_t: record
    train: boolean;
    stream: stream_t;
    block: block_t;
    first: index_t;
    words: words_t;
    sob: boolean;
    eob: boolean;
    epoch: epoch_t;
    corrupt: boolean;
    drops: drops_t;
  end;

  word_t: record
    block: block_t;
    index: index_t;
    sob: boolean;
    eob: boolean;
  end;

  status_t: enum { GOOD, LINK, LENGTH };

  marker_t: record
    eoe: boolean;
    block: block_t;
    status: status_t;
    epoch: epoch_t;
    data: boolean;
    bad: boolean;
  end;

  unit_kind_t: enum { U_TRAILER, U_EOE, U_CREDIT, U_RESYNC, U_DATA };

  unit_t: record
    kind: unit_kind_t;
    stream: stream_t;
    block: block_t;
    status: status_t;
    ended: epoch_t;
    up: boolean;
    epoch: epoch_t;
    count: array [stream_t] of count_t;
    sound: boolean;
    rides: boolean;
    failed: boolean;
  end;

  rx_state_t: enum { RX_RESET, RX_TRAIN, RX_UP, RX_FAILED };
  engine_state_t: enum { E_IDLE, E_OPEN, E_END, E_DISCARD, E_WAIT };
  sup_state_t: enum { S_UP, S_DROP, S_REPEAT, S_RELEASE };
  block_state_t: enum { B_WAIT, B_SENDING, B_SENT, B_GOOD, B_FAILED };
  grant_state_t: enum { G_START, G_GRANT, G_WAIT };
  recovery_t: enum { R_NONE, R_FAILED, R_RESET, R_WAIT };

var
  -- controller
  view_up: boolean;
  view_epoch: epoch_t;
  sent: array [stream_t] of count_t;
  read: array [stream_t] of count_t;
  next_block: array [stream_t] of 1..BLOCKS+1;
  next_frame: array [stream_t] of 0..1;
  block_state: array [stream_t] of array [1..BLOCKS] of block_state_t;
  block_epoch: array [stream_t] of array [1..BLOCKS] of epoch_t;
  grant_state: grant_state_t;
  buffer_granted: 0..BUFFERS;
  buffer_full: 0..BUFFERS;
  credit_line: 0..GRANT_LIMIT;
  recovery: recovery_t;
  doom_epoch: epoch_t;

  -- ingress wire
  wire: array [0..WIRE-1] of frame_t;
  wire_count: 0..WIRE;
  clock_lost: boolean;

  -- receiver and dispatch
  rx_state: rx_state_t;
  rx_frame: frame_t;
  rx_pos: 0..2;
  rx_held: word_t;
  framing_error: boolean;

  -- stream FIFOs
  fifo: array [stream_t] of array [0..DEPTH-1] of word_t;
  fifo_count: array [stream_t] of 0..DEPTH;
  read_count: array [stream_t] of count_t;

  -- engines
  dec_reset: boolean;
  engine_state: array [stream_t] of engine_state_t;
  engine_block: array [stream_t] of block_t;
  engine_got: array [stream_t] of 0..3;
  engine_clean: array [stream_t] of boolean;
  engine_flushed: array [stream_t] of boolean;
  engine_status: array [stream_t] of status_t;
  abort_seen: array [stream_t] of boolean;
  abort_ack: array [stream_t] of boolean;

  -- output FIFOs
  out: array [stream_t] of array [0..OUT_DEPTH-1] of marker_t;
  out_count: array [stream_t] of 0..OUT_DEPTH;

  -- egress
  tx_reset: boolean;
  resync_pending: boolean;
  tx_up: boolean;
  tx_flush: boolean;
  tx_epoch: epoch_t;
  tx_discard: array [stream_t] of boolean;
  link: array [0..UNITS-1] of unit_t;
  link_count: 0..UNITS;
  grant_count: 0..GRANT_LIMIT;
  resync_window: boolean;
  tx_test: boolean;
  pattern: boolean;
  eoe_owed: array [stream_t] of boolean;
  poison: boolean;

  -- management
  test_mode: boolean;
  tests: 0..TESTS;

  -- supervisor
  sup_state: sup_state_t;
  epoch: epoch_t;
  flush: boolean;
  stream_flush: boolean;
  abort: boolean;
  epoch_pending: boolean;
  repeat_abort: boolean;
  faults: fault_t;
  drops: drops_t;
  unit_faults: 0..UNIT_FAULTS;
  resync_losses: 0..RESYNC_LOSS;
  upsets: 0..PARITY;

  -- ghosts
  delivered_good: array [stream_t] of array [1..BLOCKS] of boolean;
  corrupt_read: boolean;
  closed_epoch: array [stream_t] of epoch_t;
  lost: array [stream_t] of array [1..BLOCKS] of boolean;

-- block shapes
function frames_of(block: block_t): 1..2;
begin
  if block = LONG_BLOCK then return 2; endif;
  return 1;
end;

function frame_words(block: block_t; frame: 0..1): words_t;
begin
  if block = LONG_BLOCK & frame = 0 then return 2; endif;
  return 1;
end;

-- block 0 stands for corrupt data
function declared_words(block: block_t): 0..3;
begin
  if block = 0 | block = LONG_BLOCK then return 3; endif;
  return 1;
end;

function previous_epoch(e: epoch_t): epoch_t;
begin
  if e <= 1 then return 0; endif;
  return e - 1;
end;

-- controller credits
function outstanding(s: stream_t): count_t;
begin
  return (sent[s] + COUNT_MOD - read[s]) % COUNT_MOD;
end;

function can_send(s: stream_t): boolean;
var b: block_t;
begin
  if !view_up | next_block[s] > BLOCKS | wire_count = WIRE then return false; endif;
  b := next_block[s];
  if next_frame[s] > 0 & (block_epoch[s][b] != view_epoch | block_state[s][b] != B_SENDING) then
    return false;
  endif;
  return outstanding(s) + frame_words(b, next_frame[s]) <= DEPTH;
end;

function block_abandoned(s: stream_t): boolean;
var b: block_t;
begin
  if next_block[s] > BLOCKS | next_frame[s] = 0 then return false; endif;
  b := next_block[s];
  return block_state[s][b] != B_SENDING | block_epoch[s][b] != view_epoch | !view_up;
end;

procedure zero_counts();
begin
  for s: stream_t do
    sent[s] := 0;
    read[s] := 0;
  endfor;
end;

procedure take_header(up: boolean; e: epoch_t);
begin
  if !up | e != view_epoch then
    zero_counts();
  endif;
  view_up := up;
  view_epoch := e;
end;

-- queues
procedure push_wire(f: frame_t);
begin
  wire[wire_count] := f;
  wire_count := wire_count + 1;
end;

procedure pop_wire();
begin
  for i: 0..WIRE-2 do
    wire[i] := wire[i+1];
  endfor;
  undefine wire[WIRE-1];
  wire_count := wire_count - 1;
end;

procedure push_out(s: stream_t; m: marker_t);
begin
  assert out_count[s] < OUT_DEPTH "output FIFO overflow";
  out[s][out_count[s]] := m;
  out_count[s] := out_count[s] + 1;
end;

procedure pop_out(s: stream_t);
begin
  for i: 0..OUT_DEPTH-2 do
    out[s][i] := out[s][i+1];
  endfor;
  undefine out[s][OUT_DEPTH-1];
  out_count[s] := out_count[s] - 1;
end;

-- mark the blocks whose data or trailer a failed unit carried
procedure taint(u: unit_t);
begin
  if u.kind = U_TRAILER | u.kind = U_DATA then
    if !isundefined(u.block) then
      if u.block > 0 then
        lost[u.stream][u.block] := true;
      endif;
    endif;
  endif;
end;

-- after a parity error every unit sent fails its check until the egress
-- is reset; the mutation fails only the unit that carries the bad word
procedure push_link(u: unit_t);
begin
  link[link_count] := u;
  link[link_count].failed := poison;
  if poison then
    taint(u);
  endif;
  link_count := link_count + 1;
  if MUTATION = 7 then
    poison := false;
  endif;
end;

procedure remove_link(position: 0..UNITS-1);
begin
  for i: 0..UNITS-2 do
    if i >= position then
      link[i] := link[i+1];
    endif;
  endfor;
  undefine link[UNITS-1];
  link_count := link_count - 1;
end;

procedure pop_link();
begin
  remove_link(0);
end;

procedure clear_fifos();
begin
  for s: stream_t do
    undefine fifo[s];
    fifo_count[s] := 0;
    read_count[s] := 0;
  endfor;
  corrupt_read := false;
end;

procedure clear_outputs();
begin
  for s: stream_t do
    undefine out[s];
    out_count[s] := 0;
    if engine_state[s] = E_OPEN | engine_state[s] = E_END then
      engine_flushed[s] := true;
    endif;
  endfor;
end;

-- The egress sees abort within three tx_clk cycles, long before an
-- end-of-epoch marker of that abort can reach it, so the discard starts with
-- the abort here. A rise that the egress meets in reset sets nothing.
procedure raise_abort();
begin
  abort := true;
  if !tx_reset then
    for s: stream_t do
      tx_discard[s] := true;
      if TESTS > 0 then
        eoe_owed[s] := true;
      endif;
    endfor;
  endif;
end;

procedure reset_rx(state: rx_state_t);
begin
  rx_state := state;
  undefine rx_frame;
  undefine rx_held;
  rx_pos := 0;
end;

-- dispatch write; a FIFO in reset reports full
procedure dispatch(w: word_t; corrupt: boolean);
var s: stream_t;
begin
  s := rx_frame.stream;
  if dec_reset | fifo_count[s] = DEPTH then
    assert corrupt | dec_reset "stream FIFO overflow";
    reset_rx(RX_FAILED);
    framing_error := true;
  else
    fifo[s][fifo_count[s]] := w;
    fifo_count[s] := fifo_count[s] + 1;
  endif;
end;

procedure engine_reset(s: stream_t);
begin
  engine_state[s] := E_IDLE;
  undefine engine_block[s];
  engine_got[s] := 0;
  engine_clean[s] := true;
  engine_flushed[s] := false;
  undefine engine_status[s];
  abort_seen[s] := false;
  abort_ack[s] := false;
end;

procedure engine_open(s: stream_t; w: word_t);
begin
  engine_state[s] := E_OPEN;
  engine_block[s] := w.block;
  engine_got[s] := 1;
  engine_clean[s] := w.block != 0 & w.index = 0;
  engine_flushed[s] := false;
  undefine engine_status[s];
  if w.eob then
    engine_state[s] := E_END;
    if declared_words(w.block) = 1 then
      engine_status[s] := GOOD;
    else
      engine_status[s] := LENGTH;
    endif;
  endif;
end;

procedure write_trailer(s: stream_t; status_in: status_t);
var m: marker_t;
    status: status_t;
begin
  -- part of the block's output went with the flushed output FIFO
  status := status_in;
  if status = GOOD & engine_flushed[s] & FLUSH_LINK = 1 then
    status := LINK;
  endif;

  if status = GOOD then
    assert !engine_flushed[s] "GOOD trailer after flushed output data";
    assert engine_clean[s] & engine_got[s] = declared_words(engine_block[s])
      "GOOD trailer after lost, stale or corrupt data";
    delivered_good[s][engine_block[s]] := true;
  endif;
  m.eoe := false;
  m.block := engine_block[s];
  m.status := status;
  undefine m.epoch;
  m.data := CHECK = 1 & BUFFERS > 0;
  m.bad := false;
  push_out(s, m);
  undefine engine_block[s];
  engine_got[s] := 0;
  engine_clean[s] := true;
  engine_flushed[s] := false;
  undefine engine_status[s];
end;

-- The runs with a test mode also take it that the markers of a drop have
-- left before the link locks again. The egress sends or discards what is
-- ahead of them within a few microseconds, and lock takes 68 us.
function settled(): boolean;
begin
  return !tx_reset & !isundefined(tx_epoch)
    & tx_flush = flush & tx_epoch = epoch & tx_up = (rx_state = RX_UP)
    & forall s: stream_t do abort_seen[s] = abort endforall
    & (TESTS = 0 | forall s: stream_t do
                     forall i: 0..OUT_DEPTH-1 do i >= out_count[s] | !out[s][i].eoe endforall
                   endforall);
end;

function all_resolved(): boolean;
begin
  return forall s: stream_t do
    forall b: 1..BLOCKS do
      block_state[s][b] = B_GOOD | block_state[s][b] = B_FAILED
    endforall
  endforall;
end;

function resync_on_link(): boolean;
begin
  return exists i: 0..UNITS-1 do i < link_count & link[i].kind = U_RESYNC endexists;
end;

-- a trailer or end-of-epoch unit already on the link will resolve the block
function resolution_sent(s: stream_t; b: 1..BLOCKS): boolean;
begin
  return exists i: 0..UNITS-1 do
    i < link_count
    & (((link[i].kind = U_TRAILER | (CHECK = 1 & link[i].kind = U_DATA & link[i].rides))
        & link[i].stream = s & link[i].block = b)
       | (link[i].kind = U_EOE & link[i].stream = s & link[i].ended >= block_epoch[s][b]))
  endexists;
end;

procedure send_header(var u: unit_t);
begin
  u.up := tx_up & !tx_flush;
  u.epoch := tx_epoch;
end;

procedure reset_egress();
begin
  tx_reset := true;
  if REPEAT_ABORT = 1 & sup_state = S_DROP then
    repeat_abort := true;
  endif;
  -- the egress settles for seven cycles after its reset, and by then it
  -- sees the flush that the reset causes
  resync_pending := true;
  tx_up := false;
  tx_flush := true;
  undefine tx_epoch;
  for s: stream_t do
    tx_discard[s] := false;
    eoe_owed[s] := false;
  endfor;
  grant_count := 0;
  resync_window := false;
  pattern := false;
  poison := false;
  clear_outputs();
end;

startstate "power-up"
begin
  view_up := false;
  view_epoch := 0;
  zero_counts();
  grant_state := G_START;
  buffer_granted := 0;
  buffer_full := 0;
  credit_line := 0;
  recovery := R_NONE;
  doom_epoch := 0;
  for s: stream_t do
    next_block[s] := 1;
    next_frame[s] := 0;
    for b: 1..BLOCKS do
      block_state[s][b] := B_WAIT;
      undefine block_epoch[s][b];
      delivered_good[s][b] := false;
      lost[s][b] := false;
    endfor;
    closed_epoch[s] := 0;
  endfor;

  undefine wire;
  wire_count := 0;
  clock_lost := false;

  reset_rx(RX_TRAIN);
  framing_error := false;
  clear_fifos();

  dec_reset := false;
  for s: stream_t do
    engine_reset(s);
  endfor;
  clear_outputs();

  tx_reset := false;
  resync_pending := true;
  tx_up := false;
  tx_flush := false;
  tx_epoch := 1;
  for s: stream_t do
    tx_discard[s] := false;
  endfor;
  undefine link;
  link_count := 0;
  grant_count := 0;
  resync_window := false;
  tx_test := false;
  pattern := false;
  for s: stream_t do
    eoe_owed[s] := false;
  endfor;
  poison := false;

  test_mode := false;
  tests := 0;

  sup_state := S_UP;
  epoch := 1;
  flush := false;
  stream_flush := false;
  abort := false;
  epoch_pending := false;
  repeat_abort := false;
  faults := 0;
  drops := 0;
  unit_faults := 0;
  resync_losses := 0;
  upsets := 0;
end;

-- controller

ruleset s: stream_t do

  rule "controller sends a frame"
    can_send(s)
  ==>
  var f: frame_t;
      b: block_t;
  begin
    b := next_block[s];

    -- nothing would resolve a block of an epoch whose record has arrived
    assert view_epoch > closed_epoch[s] "block sent in an epoch already ended";

    f.train := false;
    f.stream := s;
    f.block := b;
    if next_frame[s] = 0 then f.first := 0; else f.first := 2; endif;
    f.words := frame_words(b, next_frame[s]);
    f.sob := next_frame[s] = 0;
    f.eob := next_frame[s] + 1 = frames_of(b);
    f.epoch := view_epoch;
    f.corrupt := false;
    undefine f.drops;
    push_wire(f);
    sent[s] := (sent[s] + f.words) % COUNT_MOD;

    if next_frame[s] = 0 then
      block_epoch[s][b] := view_epoch;
    endif;
    if f.eob then
      block_state[s][b] := B_SENT;
      next_block[s] := b + 1;
      next_frame[s] := 0;
    else
      block_state[s][b] := B_SENDING;
      next_frame[s] := next_frame[s] + 1;
    endif;
  end;

  -- the rest of a block whose epoch has ended is never sent; its trailer or
  -- an end-of-epoch record resolves it
  rule "controller abandons a block"
    block_abandoned(s)
  ==>
  begin
    if block_state[s][next_block[s]] = B_SENDING then
      block_state[s][next_block[s]] := B_SENT;
    endif;
    next_block[s] := next_block[s] + 1;
    next_frame[s] := 0;
  end;

endruleset;

rule "controller sends training"
  wire_count < WIRE
  & !(exists i: 0..WIRE-1 do i < wire_count & wire[i].train endexists)
  & !(exists s: stream_t do can_send(s) | block_abandoned(s) endexists)
==>
var f: frame_t;
begin
  undefine f;
  f.train := true;
  f.drops := drops;
  push_wire(f);
end;

-- A trailer taken after a failure, or of a block that was outstanding at a
-- failure, fails its block whatever its status, because one of the block's
-- units may have been lost.
procedure take_trailer(s: stream_t; b: block_t; status: status_t);
begin
  if b = 0 then
    -- a corrupt SOB opened a block the controller never sent
    assert status = LINK "trailer of an unknown block that is not LINK";
  else
    assert block_state[s][b] = B_SENDING | block_state[s][b] = B_SENT
      "trailer of a block that is not outstanding";
    if status = GOOD
       & (MUTATION = 6 | (recovery = R_NONE & block_epoch[s][b] > doom_epoch)) then
      assert delivered_good[s][b] "GOOD trailer for undelivered data";
      assert !lost[s][b] "GOOD trailer for a block with a lost or poisoned unit";
      block_state[s][b] := B_GOOD;
    else
      block_state[s][b] := B_FAILED;
    endif;
  endif;
end;

-- Failures in units that began before the release of the controller's
-- reset are ignored. After the release a failure starts a new recovery.
procedure take_failure();
begin
  if recovery = R_NONE | (recovery = R_WAIT & MUTATION != 8) then
    recovery := R_FAILED;
    if view_epoch > doom_epoch then
      doom_epoch := view_epoch;
    endif;
  endif;
end;

rule "controller receives a unit"
  link_count > 0
==>
var u: unit_t;
begin
  u := link[0];
  pop_link();

  -- nothing is taken from a unit that fails its check
  if u.failed then
    take_failure();
  else
    if HEADER_VIEW = 1 & u.kind != U_CREDIT & u.kind != U_RESYNC then
      take_header(u.up, u.epoch);
    endif;

    switch u.kind
    case U_CREDIT:
      -- within an epoch a count moves forward, and never past the words sent;
      -- a corrupt frame that reached another stream's FIFO is left to the
      -- drop that its check causes
      if u.up & u.sound & view_up & u.epoch = view_epoch then
        for s: stream_t do
          assert (u.count[s] + COUNT_MOD - read[s]) % COUNT_MOD <= outstanding(s)
            "credit count moved back or past the words sent";
        endfor;
      endif;
      take_header(u.up, u.epoch);
      if u.up then
        for s: stream_t do
          read[s] := u.count[s];
        endfor;
      endif;

    case U_TRAILER:
      take_trailer(u.stream, u.block, u.status);

    case U_EOE:
      if u.ended > closed_epoch[u.stream] then
        closed_epoch[u.stream] := u.ended;
      endif;
      for older: 1..BLOCKS do
        if (block_state[u.stream][older] = B_SENDING | block_state[u.stream][older] = B_SENT)
           & (EOE_SCOPE = 0 | block_epoch[u.stream][older] <= u.ended) then
          block_state[u.stream][older] := B_FAILED;
        endif;
      endfor;

    case U_DATA:
      assert buffer_granted > 0 "data unit without a granted buffer";
      buffer_granted := buffer_granted - 1;
      buffer_full := buffer_full + 1;
      if CHECK = 1 then
        if u.rides then
          take_trailer(u.stream, u.block, u.status);
        endif;
      endif;

    -- the controller stops toggling and waits 40 us before it grants again
    case U_RESYNC:
      if BUFFERS > 0 then
        grant_state := G_WAIT;
      endif;
      if recovery = R_WAIT then
        recovery := R_NONE;
      endif;
    endswitch;
  endif;
end;

-- recovery

rule "controller resets the egress"
  recovery = R_FAILED
==>
begin
  reset_egress();
  recovery := R_RESET;
end;

-- CONTROL bit 2 stays set for a whole SPI write, far longer than any unit
-- already sent takes to arrive, so every unit that began before the
-- release has arrived by then
rule "controller releases the egress reset"
  recovery = R_RESET & link_count = 0 & (sup_state = S_DROP | sup_state = S_REPEAT)
==>
begin
  recovery := R_WAIT;
end;

-- The time-out (10 us) is far longer than the egress takes to send its
-- resync after the release, so it is taken only once that resync is gone.
rule "controller times out waiting for the resync"
  recovery = R_WAIT & MUTATION != 8 & !tx_reset & !resync_pending & !resync_on_link()
==>
begin
  recovery := R_FAILED;
  if view_epoch > doom_epoch then
    doom_epoch := view_epoch;
  endif;
end;

-- controller buffers and the credit line

rule "controller grants a buffer"
  grant_state = G_GRANT & buffer_granted + buffer_full < BUFFERS
==>
begin
  buffer_granted := buffer_granted + 1;
  credit_line := credit_line + 1;
end;

rule "controller empties a buffer"
  buffer_full > 0
==>
begin
  buffer_full := buffer_full - 1;
end;

-- The wait of 40 us outlasts the resync window of 32.8 us that the last
-- resync received opened. A window opened by a later resync does not hold
-- the controller back.
rule "controller grants its free buffers again"
  grant_state = G_WAIT & !(resync_window & !resync_on_link())
==>
begin
  buffer_granted := BUFFERS - buffer_full;
  credit_line := credit_line + buffer_granted;
  grant_state := G_GRANT;
end;

rule "credit line transition reaches the egress"
  credit_line > 0
==>
begin
  credit_line := credit_line - 1;
  if !tx_reset & !pattern & !resync_pending & !resync_window then
    grant_count := grant_count + 1;
  endif;
end;

-- The controller's round trip is below the window, so every transition sent
-- before it took the resync has arrived when the window ends.
rule "egress ends the resync window"
  resync_window & credit_line = 0 & !resync_on_link()
==>
begin
  resync_window := false;
end;

-- management

rule "software selects a test mode"
  tests < TESTS & !test_mode
==>
begin
  test_mode := true;
  tests := tests + 1;
end;

-- software waits for the pattern (EGRESS_MODE bit 8) before it selects
-- normal again
rule "software selects normal"
  test_mode & pattern
==>
begin
  test_mode := false;
end;

-- ingress wire faults

ruleset i: 0..WIRE-1; e: 1..DROPS+1; target: stream_t; sob: boolean do
  rule "bit error corrupts a frame"
    faults < FAULTS & i < wire_count & !wire[i].train & !wire[i].corrupt
    & (sob -> wire[i].words = 2)
  ==>
  begin
    faults := faults + 1;
    wire[i].corrupt := true;
    wire[i].epoch := e;
    wire[i].stream := target;
    wire[i].sob := wire[i].sob != sob;
  end;
endruleset;

rule "forwarded clock stops"
  faults < FAULTS & !clock_lost
==>
begin
  faults := faults + 1;
  clock_lost := true;
end;

rule "forwarded clock returns"
  clock_lost & sup_state = S_DROP
==>
begin
  clock_lost := false;
end;

rule "frame lost without a clock"
  clock_lost & wire_count > 0
==>
begin
  pop_wire();
end;

-- receiver

rule "receiver discards while down"
  !clock_lost & wire_count > 0 & (rx_state = RX_RESET | rx_state = RX_FAILED)
==>
begin
  pop_wire();
end;

rule "receiver trains"
  !clock_lost & wire_count > 0 & rx_state = RX_TRAIN
==>
begin
  -- lock takes thousands of beats of training sent after the drop, so every
  -- synchronizer has settled and every frame sent before it has arrived;
  -- it takes 68 us after the release of a reset of the egress, longer than
  -- the controller waits for the resync of that reset
  if wire[0].train & wire[0].drops = drops & settled() & recovery != R_WAIT then
    rx_state := RX_UP;
  endif;
  pop_wire();
end;

rule "receiver takes a beat"
  !clock_lost & wire_count > 0 & rx_state = RX_UP & isundefined(rx_frame.words)
==>
begin
  if !wire[0].train then
    rx_frame := wire[0];
    rx_pos := 0;
  endif;
  pop_wire();
end;

rule "dispatch assembles a word"
  !clock_lost & rx_state = RX_UP & !isundefined(rx_frame.words) & rx_pos < rx_frame.words
==>
var w: word_t;
    stale: boolean;
begin
  stale := rx_frame.epoch != epoch & MUTATION != 1;
  if rx_frame.corrupt then
    w.block := 0;
    w.index := 0;
  else
    w.block := rx_frame.block;
    w.index := rx_frame.first + rx_pos;
  endif;
  w.sob := rx_frame.sob & rx_pos = 0;
  w.eob := rx_frame.eob & rx_pos + 1 = rx_frame.words;
  rx_pos := rx_pos + 1;

  if !stale then
    if rx_pos = rx_frame.words & MUTATION != 2 then
      rx_held := w;
    else
      dispatch(w, rx_frame.corrupt);
    endif;
  endif;
end;

rule "dispatch checks the frame"
  !clock_lost & rx_state = RX_UP & !isundefined(rx_frame.words) & rx_pos = rx_frame.words
==>
begin
  if rx_frame.corrupt then
    reset_rx(RX_FAILED);
    framing_error := true;
  else
    if !isundefined(rx_held.index) then
      dispatch(rx_held, false);
    endif;
    if rx_state = RX_UP then
      undefine rx_frame;
      undefine rx_held;
      rx_pos := 0;
    endif;
  endif;
end;

-- engines

ruleset s: stream_t do

  rule "engine sees abort change"
    !dec_reset & abort_seen[s] != abort
  ==>
  begin
    abort_seen[s] := abort;
  end;

  rule "engine reads a word"
    !dec_reset & !tx_reset & !abort_seen[s] & !abort_ack[s] & fifo_count[s] > 0
    & engine_state[s] != E_END & out_count[s] < OUT_DEPTH
  ==>
  var w: word_t;
  begin
    w := fifo[s][0];
    for i: 0..DEPTH-2 do
      fifo[s][i] := fifo[s][i+1];
    endfor;
    undefine fifo[s][DEPTH-1];
    fifo_count[s] := fifo_count[s] - 1;
    read_count[s] := (read_count[s] + 1) % COUNT_MOD;
    if w.block = 0 then
      corrupt_read := true;
    endif;

    switch engine_state[s]
    case E_IDLE:
      -- only a corrupt frame can put a word without SOB here
      assert w.sob | w.block = 0 "word without SOB outside a block";
      if w.sob then
        engine_open(s, w);
      endif;

    case E_DISCARD:
      if w.sob then
        engine_open(s, w);
      endif;

    case E_OPEN:
      if w.sob then
        write_trailer(s, LENGTH);
        engine_open(s, w);
      else
        engine_got[s] := engine_got[s] + 1;
        engine_clean[s] := engine_clean[s] & w.block = engine_block[s]
          & w.index + 1 = engine_got[s];
        if w.eob then
          engine_state[s] := E_END;
          if engine_got[s] = declared_words(engine_block[s]) then
            engine_status[s] := GOOD;
          else
            engine_status[s] := LENGTH;
          endif;
        endif;
      endif;

    else
      error "engine read in a state that takes no input";
    endswitch;
  end;

  rule "engine writes a trailer"
    !dec_reset & !tx_reset & !abort_seen[s] & engine_state[s] = E_END
    & out_count[s] < OUT_DEPTH
  ==>
  begin
    write_trailer(s, engine_status[s]);
    engine_state[s] := E_IDLE;
  end;

  -- a block end read before the abort keeps its status or turns into LINK;
  -- both are allowed
  ruleset keep_status: boolean do
    rule "engine takes the abort"
      !dec_reset & !tx_reset & abort_seen[s] & !abort_ack[s]
      & out_count[s] + 2 <= OUT_DEPTH
      & (keep_status -> engine_state[s] = E_END)
    ==>
    var m: marker_t;
    begin
      if engine_state[s] = E_OPEN then
        write_trailer(s, LINK);
      elsif engine_state[s] = E_END then
        if keep_status then
          write_trailer(s, engine_status[s]);
        else
          write_trailer(s, LINK);
        endif;
      endif;
      m.eoe := true;
      undefine m.block;
      undefine m.status;
      m.epoch := previous_epoch(epoch);
      m.data := false;
      m.bad := false;
      push_out(s, m);
      abort_ack[s] := true;
      engine_state[s] := E_WAIT;
    end;
  endruleset;

  rule "engine ends the abort"
    !dec_reset & !abort_seen[s] & abort_ack[s]
  ==>
  begin
    abort_ack[s] := false;
    engine_state[s] := E_DISCARD;
  end;

endruleset;

rule "decode domain reset"
  faults < FAULTS & !dec_reset
==>
begin
  faults := faults + 1;
  dec_reset := true;
  if REPEAT_ABORT = 1 & sup_state = S_DROP then
    repeat_abort := true;
  endif;
  for s: stream_t do
    engine_reset(s);
    -- the stream FIFO is cleared, and its read count kept until the flush;
    -- the engine leaves reset looking for SOB, because the receiver can
    -- still write the rest of a frame before the flush
    undefine fifo[s];
    fifo_count[s] := 0;
    if MUTATION != 3 then
      engine_state[s] := E_DISCARD;
    endif;
  endfor;
  if MUTATION = 3 then
    clear_fifos();
  endif;
  clear_outputs();
end;

-- the reset is held far longer than the supervisor takes to see it, so
-- an abort to be repeated has been withdrawn before the reset ends
rule "decode domain leaves reset"
  dec_reset & (sup_state = S_DROP | sup_state = S_REPEAT) & !repeat_abort
==>
begin
  dec_reset := false;
end;

-- egress

rule "egress domain reset"
  faults < FAULTS & !tx_reset
==>
begin
  faults := faults + 1;
  reset_egress();
end;

-- abort already high in the first cycle after the reset counts as a rise
rule "egress domain leaves reset"
  tx_reset & recovery != R_RESET & (sup_state = S_DROP | sup_state = S_REPEAT)
==>
begin
  tx_reset := false;
  if TESTS > 0 & abort then
    for s: stream_t do
      eoe_owed[s] := true;
    endfor;
  endif;
end;

-- the test bit's synchronizer has no reset
rule "egress samples the test bit"
  tx_test != test_mode
==>
begin
  tx_test := test_mode;
end;

-- Abort and link_flush rise together and cross with the same depth, so
-- after 8 cycles of link_flush the egress has seen the abort of the drop.
rule "egress starts the pattern"
  !tx_reset & !pattern & tx_test
  & (PATTERN_START = 0 -> !tx_flush)
  & (PATTERN_START = 1 -> tx_flush
     & (MUTATION = 5 | (!epoch_pending & forall s: stream_t do !eoe_owed[s] endforall)))
==>
begin
  for s: stream_t do
    for b: 1..BLOCKS do
      if block_state[s][b] = B_SENDING | block_state[s][b] = B_SENT then
        assert resolution_sent(s, b) "pattern started before a block was resolved";
      endif;
    endfor;
  endfor;
  pattern := true;
  resync_window := false;
  if MUTATION != 4 then
    grant_count := 0;
  endif;
end;

-- leaving the pattern is leaving a reset
rule "egress leaves the pattern"
  !tx_reset & pattern & !tx_test
==>
begin
  pattern := false;
  resync_pending := true;
  if MUTATION != 4 then
    grant_count := 0;
  endif;
end;

rule "egress samples link up"
  !tx_reset & tx_up != (rx_state = RX_UP)
==>
begin
  tx_up := rx_state = RX_UP;
end;

rule "egress samples link flush"
  !tx_reset & tx_flush != flush
==>
begin
  tx_flush := flush;
end;

rule "egress samples the epoch"
  !tx_reset & (isundefined(tx_epoch) | tx_epoch != epoch)
==>
begin
  tx_epoch := epoch;
end;

-- from the abort to its end-of-epoch marker a stream's data words are
-- dropped, so the drop never waits for egress grants; the model has no data
-- words, and a trailer whose block lost some goes out as LINK
ruleset s: stream_t do
  rule "egress drops the data of a trailer's block"
    !tx_reset & !pattern & tx_discard[s] & out_count[s] > 0 & !out[s][0].eoe
    & ((CHECK = 0 | BUFFERS = 0) -> out[s][0].status != LINK)
    & ((CHECK = 1 & BUFFERS > 0) -> out[s][0].data)
  ==>
  begin
    out[s][0].status := LINK;
    out[s][0].data := false;
  end;

  -- An upset can change a word's kind, so a bad trailer or marker can read
  -- as a data word, which the discard drops without sending it.
  rule "egress drops a bad word as data"
    !tx_reset & !pattern & tx_discard[s] & out_count[s] > 0 & out[s][0].bad
  ==>
  begin
    if MUTATION != 7 then
      poison := true;
    endif;
    pop_out(s);
  end;
endruleset;

rule "egress sends resync"
  !tx_reset & !pattern & resync_pending & link_count < UNITS
==>
var u: unit_t;
begin
  undefine u;
  u.kind := U_RESYNC;
  push_link(u);
  resync_pending := false;
  resync_window := BUFFERS > 0;
end;

-- without the unit check any data waiting is sent on a grant, and the
-- stream and the data are left out
rule "egress sends a data unit"
  CHECK = 0 & !tx_reset & !pattern & !resync_pending & !isundefined(tx_epoch) & grant_count > 0
  & link_count < UNITS
==>
var u: unit_t;
begin
  undefine u;
  u.kind := U_DATA;
  send_header(u);
  grant_count := grant_count - 1;
  push_link(u);
end;

-- A data unit carries the whole of a block's output that waits ahead of the
-- trailer. The trailer rides in it, or follows in a unit of its own when the
-- prefetch was dry as the data unit stopped.
ruleset s: stream_t; ride: boolean do
  rule "egress sends a block's data unit"
    CHECK = 1 & !tx_reset & !pattern & !resync_pending & !isundefined(tx_epoch)
    & grant_count > 0 & link_count < UNITS
    & out_count[s] > 0 & !out[s][0].eoe & out[s][0].data
  ==>
  var u: unit_t;
  begin
    undefine u;
    u.kind := U_DATA;
    u.stream := s;
    u.block := out[s][0].block;
    send_header(u);
    u.rides := ride;
    grant_count := grant_count - 1;
    if ride then
      u.status := out[s][0].status;
      if out[s][0].bad then
        poison := true;
      endif;
      pop_out(s);
    else
      out[s][0].data := false;
    endif;
    push_link(u);
  end;
endruleset;

rule "egress sends a credit unit"
  !tx_reset & !pattern & !resync_pending & !isundefined(tx_epoch) & link_count < UNITS
  & !(exists i: 0..UNITS-1 do i < link_count & link[i].kind = U_CREDIT endexists)
==>
var u: unit_t;
begin
  undefine u;
  u.kind := U_CREDIT;
  u.up := tx_up & !tx_flush;
  u.epoch := tx_epoch;
  u.sound := !corrupt_read;
  for s: stream_t do
    if u.up then
      u.count[s] := read_count[s];
    else
      u.count[s] := 0;
    endif;
  endfor;
  push_link(u);
end;

ruleset s: stream_t do
  rule "egress sends a marker"
    !tx_reset & !pattern & !resync_pending & !isundefined(tx_epoch) & out_count[s] > 0
    & link_count < UNITS & (out[s][0].eoe | !out[s][0].data)
  ==>
  var u: unit_t;
  begin
    undefine u;
    if out[s][0].bad then
      poison := true;
    endif;
    u.stream := s;
    u.up := tx_up & !tx_flush;
    u.epoch := tx_epoch;
    if out[s][0].eoe then
      u.kind := U_EOE;
      u.ended := out[s][0].epoch;
      tx_discard[s] := false;
      eoe_owed[s] := false;
    else
      u.kind := U_TRAILER;
      u.block := out[s][0].block;
      u.status := out[s][0].status;
    endif;
    pop_out(s);
    push_link(u);
  end;
endruleset;

-- egress link faults

-- A unit hit by a bit error fails its check at the controller. One whose
-- header is lost can merge with the unit ahead of it, which then fails and
-- takes the lost unit with it.
ruleset i: 0..UNITS-1; merge: boolean do
  rule "egress unit lost or poisoned"
    unit_faults < UNIT_FAULTS & i < link_count & !link[i].failed
    & (merge -> i + 1 < link_count)
  ==>
  begin
    unit_faults := unit_faults + 1;
    link[i].failed := true;
    taint(link[i]);
    if merge then
      taint(link[i+1]);
      remove_link(i + 1);
    endif;
  end;
endruleset;

ruleset i: 0..UNITS-1; unseen: boolean do
  rule "resync after the controller's reset lost"
    resync_losses < RESYNC_LOSS & recovery = R_WAIT & i < link_count
    & link[i].kind = U_RESYNC & !link[i].failed
  ==>
  begin
    resync_losses := resync_losses + 1;
    if unseen then
      remove_link(i);
    else
      link[i].failed := true;
    endif;
  end;
endruleset;

ruleset s: stream_t; i: 0..OUT_DEPTH-1 do
  rule "output FIFO word upset"
    upsets < PARITY & i < out_count[s] & !out[s][i].bad
  ==>
  begin
    upsets := upsets + 1;
    out[s][i].bad := true;
  end;
endruleset;

-- supervisor

rule "supervisor drops the link"
  sup_state = S_UP & (framing_error | clock_lost | dec_reset | tx_reset | test_mode)
==>
begin
  framing_error := false;
  drops := drops + 1;
  flush := true;
  -- the receiver goes into reset with the stream flush a few cycles later;
  -- the frames it can still write meanwhile are left out
  reset_rx(RX_RESET);
  if MUTATION = 3 then
    clear_fifos();
    stream_flush := true;
  endif;
  sup_state := S_DROP;
  if EPOCH_ORDER = 0 then
    epoch := epoch + 1;
    raise_abort();
  else
    epoch_pending := true;
  endif;
end;

-- the ingress and the stream FIFOs, with their read counts, are flushed only
-- once the egress has taken the link down
rule "supervisor flushes the stream FIFOs"
  flush & !stream_flush & !tx_reset & tx_flush
==>
begin
  clear_fifos();
  stream_flush := true;
end;

-- the epoch moves only once the egress reports the link down
rule "supervisor moves the epoch"
  epoch_pending & stream_flush & (tx_reset | (tx_flush & !tx_up))
==>
begin
  epoch := epoch + 1;
  raise_abort();
  epoch_pending := false;
end;

-- a decode or egress reset in the drop may have flushed end-of-epoch
-- markers already written, so the engines are asked for them again. Abort
-- is withdrawn during a decode reset, so that no engine leaves the reset
-- with the old abort high, and after an egress reset, so that the egress
-- leaves its reset with abort high and waits for the markers.
rule "supervisor withdraws the abort"
  sup_state = S_DROP & repeat_abort & !tx_reset & abort
==>
begin
  abort := false;
  repeat_abort := false;
  sup_state := S_REPEAT;
end;

rule "supervisor repeats the abort"
  sup_state = S_REPEAT & !dec_reset & !tx_reset
  & forall s: stream_t do !abort_ack[s] endforall
==>
begin
  raise_abort();
  sup_state := S_DROP;
end;

-- the release waits 64 osc_clk cycles, far longer than the egress takes to
-- see the receiver in reset
rule "supervisor releases the link"
  sup_state = S_DROP & !epoch_pending & !repeat_abort & !dec_reset & !tx_reset & !clock_lost
  & !test_mode
  & stream_flush & !tx_up
  & forall s: stream_t do abort_ack[s] endforall
==>
begin
  -- a framing error seen during the drop is absorbed by it
  framing_error := false;
  flush := false;
  stream_flush := false;
  abort := false;
  reset_rx(RX_TRAIN);
  sup_state := S_RELEASE;
end;

rule "supervisor completes the drop"
  sup_state = S_RELEASE & forall s: stream_t do !abort_ack[s] endforall
==>
begin
  sup_state := S_UP;
end;

-- properties

-- a corrupt frame always fails its check and drops the link, so the counts
-- are not judged while one is on its way
function healthy(): boolean;
begin
  return sup_state = S_UP & rx_state = RX_UP & !dec_reset & !tx_reset & !clock_lost
    & !framing_error
    & (isundefined(rx_frame.words) | !rx_frame.corrupt)
    & !(exists i: 0..WIRE-1 do i < wire_count & !wire[i].train & wire[i].corrupt endexists);
end;

invariant "credits return at idle"
  (healthy() & view_up & view_epoch = epoch & wire_count = 0 & isundefined(rx_frame.words))
  -> forall s: stream_t do
       (fifo_count[s] = 0 & read[s] = read_count[s]) -> sent[s] = read[s]
     endforall;

invariant "outstanding credits within the FIFO"
  forall s: stream_t do
    (healthy() & view_up & view_epoch = epoch) -> outstanding(s) <= DEPTH
  endforall;

function data_on_link(): 0..UNITS;
var count: 0..UNITS;
begin
  count := 0;
  for i: 0..UNITS-1 do
    if i < link_count then
      if link[i].kind = U_DATA then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

invariant "egress grants within the free buffers"
  BUFFERS = 0 | grant_count + data_on_link() <= BUFFERS - buffer_full;

-- traffic: no recovery open, and every buffer granted to the egress again
function traffic_returns(): boolean;
begin
  return recovery = R_NONE
    & (BUFFERS = 0 | (grant_state = G_GRANT & buffer_full = 0 & grant_count = BUFFERS));
end;

-- PROGRESS is 0 only for runs too large for the liveness search
liveness "every block resolved"
  PROGRESS = 0 | all_resolved();

liveness "every stream returns to traffic"
  PROGRESS = 0 | CHECK = 0 | traffic_returns();
