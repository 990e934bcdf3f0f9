-- Lane pipeline of one head

const
  CHANNELS      : 4;
  LANE_CHANNELS : 2;
  BINS          : 2;
  ROTATIONS     : 2;
  QUEUE_DEPTH   : 3;
  EPOCHS        : 3;

  -- stream budget
  ROTATION_STARTS : 3;
  LINK_DROPS      : 1;
  NOT_READY_DROPS : 1;
  INTERRUPTIONS   : 1;

  -- protocol switches, set false only to plant a bug or show a finding
  EPOCH_RELEASE       : true;
  RELEASE_AFTER_JOIN  : true;
  LOST_ADVANCES_EPOCH : true;
  HALO_EPOCH_CHECK    : true;
  FILL_WAITS          : true;
  CONTROL_TOKENS_WAIT : true;
  REPORT_AT_COMPLETION : true;
  OWN_WRITE_WAITS     : true;
  CLOSE_HOLDS_TAKE    : true;
  CLOSE_WAITS_PULSES  : true;
  GAP_OPEN_ROTATION_ONLY : true;
  EPOCH_STEPS_AT_TAKE : true;

type
  lane_t     : 0..1;
  channel_t  : 0..CHANNELS-1;
  bin_t      : 0..BINS-1;
  rotation_t : 0..ROTATIONS;
  epoch_t    : 0..EPOCHS-1;
  slot_t     : 0..QUEUE_DEPTH-1;
  count_t    : 0..QUEUE_DEPTH;
  order_t    : 0..(ROTATIONS+1)*BINS*CHANNELS;
  visits_t   : 0..LANE_CHANNELS*BINS;

  kind_t : enum { TOKEN_SHOT, TOKEN_ROTATION, TOKEN_LOST, TOKEN_REJOIN };

  token_t : record
    kind       : kind_t;
    channel    : channel_t;
    bin        : bin_t;
    rotation   : rotation_t;
    incomplete : boolean;
  end;

  pulse_t : enum { PULSE_NONE, PULSE_VERDICT, PULSE_GAP };

  position_t : record
    channel  : channel_t;
    bin      : bin_t;
    rotation : rotation_t;
  end;

  entry_t : record
    valid    : boolean;
    epoch    : epoch_t;
    bin      : bin_t;
    rotation : rotation_t;
  end;

  line_t : array [0..1] of entry_t;

  stage_t : enum { STAGE_IDLE, STAGE_HALO_WAIT, STAGE_READ, STAGE_READ_WAIT, STAGE_OWN, STAGE_RESULT_WAIT,
                   STAGE_SCORE, STAGE_WRITE, STAGE_CLOSE };

  lane_state_t : record
    queue          : array [slot_t] of token_t;
    count          : count_t;
    stage          : stage_t;
    current        : position_t;
    filled         : boolean;
    reads          : 0..2;
    own_word       : boolean;
    open_word      : boolean;
    reported       : boolean;
    lost           : boolean;
    epoch          : epoch_t;
    epoch_start    : rotation_t;
    next           : position_t;
    own_line       : array [0..LANE_CHANNELS-1] of line_t;
    halo_line      : line_t;
    progress_valid : boolean;
    progress_epoch : epoch_t;
    progress       : position_t;
    halo_valid     : boolean;
    halo_bin       : bin_t;
    halo_rotation  : rotation_t;

    -- count record of the open rotation, and the close that waits to load it
    open             : boolean;
    open_rotation    : rotation_t;
    counted          : visits_t;
    gap              : boolean;
    pulse            : pulse_t;
    pulse_rotation   : rotation_t;
    close_pending    : boolean;
    close_lost       : boolean;
    close_incomplete : boolean;
    close_next       : rotation_t;
    close_epoch      : epoch_t;
  end;

  lanes_t : array [lane_t] of lane_state_t;

  -- reference record of one epoch, in stream order
  record_t : record
    shot      : array [channel_t] of array [bin_t] of array [0..ROTATIONS-1] of boolean;
    dropped   : array [channel_t] of array [bin_t] of array [0..ROTATIONS-1] of boolean;
  end;

var
  lane         : lanes_t;
  live         : boolean;
  exhausted    : boolean;
  finished     : boolean;
  position     : position_t;
  rotation_due : boolean;
  stream_epoch : epoch_t;
  history      : array [epoch_t] of record_t;
  starts_left  : 0..ROTATION_STARTS;
  drops_left   : 0..LINK_DROPS;
  refusals_left : 0..NOT_READY_DROPS;
  breaks_left  : 0..INTERRUPTIONS;

-- firing order
function owner(c : channel_t) : lane_t;
begin
  return c / LANE_CHANNELS;
end;

function first_channel(l : lane_t) : channel_t;
begin
  return l * LANE_CHANNELS;
end;

function edge_channel(l : lane_t) : channel_t;
begin
  if l = 0 then return LANE_CHANNELS - 1; else return LANE_CHANNELS; end;
end;

function halo_channel(l : lane_t) : channel_t;
begin
  if l = 0 then return LANE_CHANNELS; else return LANE_CHANNELS - 1; end;
end;

function order(c : channel_t; b : bin_t; r : rotation_t) : order_t;
begin
  return (r * BINS + b) * CHANNELS + c;
end;

function successor(l : lane_t; p : position_t) : position_t;
var n : position_t;
begin
  n := p;
  if p.channel + 1 < first_channel(l) + LANE_CHANNELS then
    n.channel := p.channel + 1;
  else
    n.channel := first_channel(l);
    if p.bin + 1 < BINS then
      n.bin := p.bin + 1;
    else
      n.bin := 0;
      n.rotation := p.rotation + 1;
    end;
  end;
  return n;
end;

-- Line buffer. A visit goes to the entry of its parity, so consecutive
-- visits of a channel alternate.
function slot(bin : bin_t; rotation : rotation_t) : 0..1;
begin
  return (rotation * BINS + bin) % 2;
end;

function holds(var line : line_t; bin : bin_t; rotation : rotation_t) : boolean;
var i : 0..1;
begin
  i := slot(bin, rotation);
  return line[i].valid & line[i].bin = bin & line[i].rotation = rotation;
end;

function halo_holds(var line : line_t; epoch : epoch_t; bin : bin_t; rotation : rotation_t) : boolean;
var i : 0..1;
begin
  i := slot(bin, rotation);
  return line[i].valid & line[i].bin = bin & line[i].rotation = rotation
         & (!HALO_EPOCH_CHECK | line[i].epoch = epoch);
end;

procedure empty_line(var line : line_t);
begin
  for i : 0..1 do
    undefine line[i];
    line[i].valid := false;
  end;
end;

procedure empty_own_lines(var state : lane_state_t);
begin
  for k : 0..LANE_CHANNELS-1 do
    empty_line(state.own_line[k]);
  end;
end;

procedure write_line(var line : line_t; bin : bin_t; rotation : rotation_t);
var i : 0..1;
begin
  i := slot(bin, rotation);
  line[i].valid := true;
  line[i].bin := bin;
  line[i].rotation := rotation;
end;

-- Reference: a pixel was visited in an epoch when its SHOT reached the lane and
-- was not dropped there, or when a later SHOT of its lane in the epoch filled it.
function visited(e : epoch_t; c : channel_t; b : bin_t; r : rotation_t) : boolean;
begin
  if history[e].shot[c][b][r] then
    return !history[e].dropped[c][b][r];
  end;
  return exists k : 0..LANE_CHANNELS-1 do exists later_bin : bin_t do exists later_rotation : 0..ROTATIONS-1 do
    history[e].shot[first_channel(owner(c)) + k][later_bin][later_rotation]
    & order(first_channel(owner(c)) + k, later_bin, later_rotation) > order(c, b, r)
  endexists endexists endexists;
end;

-- halo wait release, positions compared by epoch first
function released(var me : lane_state_t; var other : lane_state_t; l : lane_t) : boolean;
var target : position_t;
begin
  target.channel := halo_channel(l);
  if me.current.bin > 0 then
    target.bin := me.current.bin - 1;
    target.rotation := me.current.rotation;
  elsif me.current.rotation = me.epoch_start then
    if !EPOCH_RELEASE then
      return other.progress_epoch > me.epoch;
    end;
    if RELEASE_AFTER_JOIN then
      return other.progress_epoch >= me.epoch;
    end;
    return true;
  else
    target.bin := BINS - 1;
    target.rotation := me.current.rotation - 1;
  end;
  if other.progress_epoch != me.epoch then
    return other.progress_epoch > me.epoch;
  end;
  return other.progress_valid
         & order(other.progress.channel, other.progress.bin, other.progress.rotation)
           >= order(target.channel, target.bin, target.rotation);
end;

-- lane queue
procedure pop_token(var state : lane_state_t);
begin
  for i : slot_t do
    if i + 1 < state.count then
      state.queue[i] := state.queue[i + 1];
    else
      undefine state.queue[i];
    end;
  end;
  state.count := state.count - 1;
end;

procedure push_token(var state : lane_state_t; token : token_t);
begin
  if state.count < QUEUE_DEPTH then
    state.queue[state.count] := token;
    state.count := state.count + 1;
  else
    assert !CONTROL_TOKENS_WAIT "token pushed into a full lane queue";
  end;
end;

procedure start_epoch(var state : lane_state_t; epoch : epoch_t);
begin
  state.epoch := epoch;
  state.progress_valid := false;
  state.progress_epoch := epoch;
  undefine state.progress;
  empty_own_lines(state);
end;

procedure report(var state : lane_state_t; epoch : epoch_t; p : position_t);
begin
  state.progress_valid := true;
  state.progress_epoch := epoch;
  state.progress := p;
end;

procedure complete(var state : lane_state_t; epoch : epoch_t; p : position_t; l : lane_t);
begin
  if !state.reported then
    report(state, epoch, p);
  end;
  state.next := successor(l, p);
  undefine state.current;
  undefine state.filled;
  undefine state.own_word;
  undefine state.open_word;
  undefine state.reported;
  state.reads := 0;
  state.stage := STAGE_IDLE;
end;

-- Compare one neighbor of the open visit, as the line buffer holds it at the
-- start of the cycle, with the reference. side 0 is channel c - 1, 2 is c + 1.
procedure check_neighbor(l : lane_t; var me : lane_state_t; var other : lane_state_t; side : 0..2);
var c : channel_t;
var present : boolean;
var expected : boolean;
var pb : bin_t;
var pr : rotation_t;
begin
  present := false;
  expected := false;
  if me.current.channel + side >= 1 & me.current.channel + side <= CHANNELS
     & (me.current.bin > 0 | me.current.rotation > 0) then
    c := me.current.channel + side - 1;
    if me.current.bin > 0 then
      pb := me.current.bin - 1;
      pr := me.current.rotation;
    else
      pb := BINS - 1;
      pr := me.current.rotation - 1;
    end;
    if owner(c) = l then
      present := holds(me.own_line[c - first_channel(l)], pb, pr);
    else
      present := halo_holds(me.halo_line, me.epoch, pb, pr);

      -- The RAM returns the old word on a read of the word being written,
      -- and the back stage has no bypass, so no read may meet a write.
      assert !(other.halo_valid & slot(other.halo_bin, other.halo_rotation) = slot(pb, pr))
             "line buffer read meets a write of the same word";
    end;
    expected := visited(me.epoch, c, pb, pr);
  end;
  assert present = expected "neighbor set differs from the reference";
end;

-- Count record. The reference counts a verdict for every visit of the
-- rotation whose SHOT reached the lane and was not dropped. GAP is set by a
-- dropped or filled position, and at a ROTATION close also by a position that
-- the lane never reached, through the incomplete mark.
function last_channel(l : lane_t) : channel_t;
begin
  return first_channel(l) + LANE_CHANNELS - 1;
end;

function expected_visits(l : lane_t; e : epoch_t; r : rotation_t) : visits_t;
var n : visits_t;
begin
  n := 0;
  for k : 0..LANE_CHANNELS-1 do
    for b : bin_t do
      if history[e].shot[first_channel(l) + k][b][r] & !history[e].dropped[first_channel(l) + k][b][r] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function expected_gap(l : lane_t; e : epoch_t; r : rotation_t; lost : boolean) : boolean;
begin
  return exists k : 0..LANE_CHANNELS-1 do exists b : bin_t do
    history[e].dropped[first_channel(l) + k][b][r]
    | (!history[e].shot[first_channel(l) + k][b][r]
       & (!lost | exists later_k : 0..LANE_CHANNELS-1 do exists later_b : bin_t do
            history[e].shot[first_channel(l) + later_k][later_b][r]
            & order(first_channel(l) + later_k, later_b, r) > order(first_channel(l) + k, b, r)
          endexists endexists))
  endexists endexists;
end;

procedure open_rotation(var state : lane_state_t; r : rotation_t);
begin
  state.open := true;
  state.open_rotation := r;
  state.counted := 0;
  state.gap := false;
end;

procedure close_rotation(var state : lane_state_t);
begin
  state.open := false;
  undefine state.open_rotation;
  undefine state.counted;
  undefine state.gap;
end;

procedure start_close(var me : lane_state_t; var state : lane_state_t; lost : boolean; incomplete : boolean;
                      next : rotation_t);
begin
  state.close_pending := true;
  state.close_lost := lost;
  state.close_incomplete := incomplete;
  if lost then
    undefine state.close_next;
  else
    state.close_next := next;
  end;
  state.close_epoch := me.epoch;
  if CLOSE_HOLDS_TAKE then
    state.stage := STAGE_CLOSE;
  end;
end;

-- Load the record into the point register. The counts as they stand at the
-- start of the cycle go into the record, and a pulse that arrives in this
-- cycle is lost to the clear.
procedure load_record(l : lane_t; var me : lane_state_t; var state : lane_state_t);
begin
  assert me.counted = expected_visits(l, me.close_epoch, me.open_rotation)
         "record count differs from the reference";
  assert (me.gap | me.close_incomplete)
         = expected_gap(l, me.close_epoch, me.open_rotation, me.close_lost)
         "record GAP differs from the reference";
  if me.close_lost then
    close_rotation(state);
    if LOST_ADVANCES_EPOCH & !EPOCH_STEPS_AT_TAKE then
      start_epoch(state, me.epoch + 1);
    end;
  else
    open_rotation(state, me.close_next);
  end;
  state.close_pending := false;
  undefine state.close_lost;
  undefine state.close_incomplete;
  undefine state.close_next;
  undefine state.close_epoch;
end;

procedure send_pulse(var state : lane_state_t; kind : pulse_t; r : rotation_t);
begin
  state.pulse := kind;
  if kind = PULSE_GAP then
    state.pulse_rotation := r;
  end;
end;

-- One core cycle of a lane. Every table read uses the state at the start of the
-- cycle. With refuse set, a SHOT at the head of the queue is dropped because the
-- history port is not ready.
procedure lane_cycle(l : lane_t; var me : lane_state_t; var other : lane_state_t; data : boolean;
                     refuse : boolean; var state : lane_state_t);
var head : token_t;
begin
  state.halo_valid := false;
  undefine state.halo_bin;
  undefine state.halo_rotation;

  -- Count the pulse sent in the last cycle into the open rotation. A gap
  -- pulse of another rotation is a late fill or drop and is ignored.
  state.pulse := PULSE_NONE;
  undefine state.pulse_rotation;
  if me.open & me.pulse = PULSE_VERDICT then
    assert me.counted < LANE_CHANNELS * BINS "count beyond the visits of a rotation";
    state.counted := me.counted + 1;
  end;
  if me.open & me.pulse = PULSE_GAP & (!GAP_OPEN_ROTATION_ONLY | me.pulse_rotation = me.open_rotation) then
    state.gap := true;
  end;

  -- Planted: the back stage goes on taking entries while the record waits.
  if !CLOSE_HOLDS_TAKE & me.close_pending & me.stage = STAGE_IDLE & data
     & (me.pulse = PULSE_NONE | !CLOSE_WAITS_PULSES) then
    load_record(l, me, state);
  end;

  -- Tag the halo pixel with the epoch of the report that comes with it. Halo
  -- entries are never emptied, so one of the next epoch can arrive early.
  if other.halo_valid then
    write_line(state.halo_line, other.halo_bin, other.halo_rotation);
    state.halo_line[slot(other.halo_bin, other.halo_rotation)].epoch := other.progress_epoch;
  end;

  switch me.stage
  case STAGE_IDLE:
    if me.count > 0 then
      head := me.queue[0];
      switch head.kind
      case TOKEN_ROTATION:
        assert !me.lost "ROTATION token at a lost lane";
        if !me.close_pending then
          pop_token(state);
          if me.open then
            start_close(me, state, false, head.incomplete, head.rotation);
          else
            open_rotation(state, head.rotation);
          end;
        end;

      case TOKEN_LOST:
        assert !me.lost "LOST token at a lost lane";
        if !me.close_pending then
          pop_token(state);
          if me.open then
            start_close(me, state, true, false, 0);
          end;
          if LOST_ADVANCES_EPOCH & (EPOCH_STEPS_AT_TAKE | !me.open) then
            start_epoch(state, me.epoch + 1);
          end;
          state.lost := true;
          undefine state.next;
          undefine state.epoch_start;
        end;

      -- A control token waits while a record waits for the point register.
      case TOKEN_REJOIN:
        assert me.lost "rejoin at a live lane";
        if !me.close_pending then
          pop_token(state);
          if !LOST_ADVANCES_EPOCH then
            start_epoch(state, me.epoch + 1);
          end;
          state.lost := false;
          assert !me.open "rejoin with a rotation open";
          open_rotation(state, head.rotation);
          state.epoch_start := head.rotation;
          state.next.channel := first_channel(l);
          state.next.bin := 0;
          state.next.rotation := head.rotation;
        end;

      case TOKEN_SHOT:
        assert !me.lost "SHOT token at a lost lane";
        assert owner(head.channel) = l "SHOT token at a lane that does not own its channel";
        assert order(head.channel, head.bin, head.rotation)
               >= order(me.next.channel, me.next.bin, me.next.rotation) "SHOT token behind the firing order";
        state.current := me.next;
        state.reads := 0;
        if head.channel = me.next.channel & head.bin = me.next.bin & head.rotation = me.next.rotation then
          pop_token(state);
          if refuse then

            -- The dropped shot counts as completed but writes nothing.
            history[me.epoch].dropped[head.channel][head.bin][head.rotation] := true;
            send_pulse(state, PULSE_GAP, head.rotation);
            state.reported := false;
            complete(state, me.epoch, me.next, l);
          else
            state.filled := false;
            if head.channel = edge_channel(l) then
              state.stage := STAGE_HALO_WAIT;
            else
              state.stage := STAGE_READ;
            end;
          end;
        else
          state.filled := true;
          if me.next.channel = edge_channel(l) & FILL_WAITS then
            state.stage := STAGE_HALO_WAIT;
          else
            state.stage := STAGE_READ;
          end;
        end;
      end;
    end;

  case STAGE_HALO_WAIT:
    if released(me, other, l) then
      state.stage := STAGE_READ;
    end;

  case STAGE_READ:
    state.reads := me.reads + 1;
    state.stage := STAGE_READ_WAIT;

  -- The take. The open pixel's word is stale until it is written again.
  case STAGE_READ_WAIT:
    if data then
      state.own_word := false;
      state.open_word := false;
      state.reported := false;

      -- Planted: report the visit, progress and halo pixel, at the take.
      if !REPORT_AT_COMPLETION then
        state.reported := true;
        report(state, me.epoch, me.current);
        if me.current.channel = edge_channel(l) then
          state.halo_valid := true;
          state.halo_bin := me.current.bin;
          state.halo_rotation := me.current.rotation;
        end;
      end;
      state.stage := STAGE_OWN;
    end;

  -- Write the own sources word. A halo pixel that arrives takes the write
  -- port, and the own write waits a cycle.
  case STAGE_OWN:
    if !other.halo_valid then
      state.own_word := true;
    end;
    if !other.halo_valid | !OWN_WRITE_WAITS then
      if me.filled then
        state.stage := STAGE_WRITE;
      else
        state.stage := STAGE_RESULT_WAIT;
      end;
    end;

  -- Wait for the shot's return, reading the own sources word in every cycle
  -- and writing the open pixel's word. data is the result at the stage queue.
  -- Only a visit of the edge channel reads a word that the other lane
  -- writes, so only its return may come late.
  case STAGE_RESULT_WAIT:
    if !other.halo_valid then
      state.open_word := true;
    end;
    if data | me.current.channel != edge_channel(l) then
      assert me.own_word "own sources read before they are written";
      state.stage := STAGE_SCORE;
    end;

  -- Read c - 1, c and c + 1 again for the return and write the open pixel's
  -- word once more. The design reads them in three cycles, which the late
  -- return already places at any distance from the take.
  case STAGE_SCORE:
    for side : 0..2 do
      check_neighbor(l, me, other, side);
    end;
    send_pulse(state, PULSE_VERDICT, 0);
    if !other.halo_valid then
      state.open_word := true;
    end;
    state.stage := STAGE_WRITE;

  case STAGE_WRITE:
    assert me.filled | me.open_word "open pixel read before it is written";
    assert owner(me.current.channel) = l "lane writes a pixel that it does not own";
    assert me.reads = 1 "open pixel not read exactly once before its write";

    -- record the visit, after a halo pixel that takes the write port
    if !other.halo_valid then
      write_line(state.own_line[me.current.channel - first_channel(l)], me.current.bin, me.current.rotation);
      if me.current.channel = edge_channel(l) & !me.reported then
        state.halo_valid := true;
        state.halo_bin := me.current.bin;
        state.halo_rotation := me.current.rotation;
      end;
      if me.filled then
        send_pulse(state, PULSE_GAP, me.current.rotation);
      end;
      complete(state, me.epoch, me.current, l);
    end;

  -- BACK_CLOSE. The point register frees after any number of cycles (data),
  -- and the record loads once no pulse is on its way to the counts.
  case STAGE_CLOSE:
    if data & (me.pulse = PULSE_NONE | !CLOSE_WAITS_PULSES) then
      load_record(l, me, state);
      state.stage := STAGE_IDLE;
    end;
  end;
end;

-- stream
procedure deliver_shot(var lanes : lanes_t);
var token : token_t;
var l : lane_t;
begin
  l := owner(position.channel);
  undefine token;
  token.kind := TOKEN_SHOT;
  token.channel := position.channel;
  token.bin := position.bin;
  token.rotation := position.rotation;
  push_token(lanes[l], token);
  history[stream_epoch].shot[position.channel][position.bin][position.rotation] := true;
end;

procedure advance_stream();
begin
  if position.channel + 1 < CHANNELS then
    position.channel := position.channel + 1;
  elsif position.bin + 1 < BINS then
    position.channel := 0;
    position.bin := position.bin + 1;
  elsif starts_left > 0 & position.rotation + 1 < ROTATIONS then
    rotation_due := true;
  else
    exhausted := true;
  end;
end;

-- ROTATION token of the next rotation. Each lane's copy is marked incomplete
-- when the SHOT of its last position in the rotation did not reach it.
procedure send_rotation(var lanes : lanes_t);
var token : token_t;
begin
  undefine token;
  token.kind := TOKEN_ROTATION;
  token.rotation := position.rotation + 1;
  for l : lane_t do
    token.incomplete := !history[stream_epoch].shot[last_channel(l)][BINS-1][position.rotation];
    push_token(lanes[l], token);
  end;
  starts_left := starts_left - 1;
  rotation_due := false;
  position.channel := 0;
  position.bin := 0;
  position.rotation := position.rotation + 1;
end;

procedure send_both(var lanes : lanes_t; kind : kind_t);
var token : token_t;
begin
  undefine token;
  token.kind := kind;
  if kind = TOKEN_REJOIN then
    token.rotation := 0;
  end;
  for l : lane_t do
    push_token(lanes[l], token);
  end;
end;

procedure clear_record(e : epoch_t);
begin
  for c : channel_t do
    for b : bin_t do
      for r : 0..ROTATIONS-1 do
        history[e].shot[c][b][r] := false;
        history[e].dropped[c][b][r] := false;
      end;
    end;
  end;
end;

-- A SHOT needs two free entries, one kept for a LOST or ROTATION token. The stream
-- waits instead of dropping it, because a queue-full drop is the same gap in the
-- firing order as a SHOT lost on the link.
function room_for_shot(var lanes : lanes_t) : boolean;
begin
  return QUEUE_DEPTH - lanes[owner(position.channel)].count >= 2;
end;

function room_for_both(var lanes : lanes_t; tokens : count_t) : boolean;
begin
  return !CONTROL_TOKENS_WAIT | forall l : lane_t do QUEUE_DEPTH - lanes[l].count >= tokens endforall;
end;

function can_refuse(var state : lane_state_t) : boolean;
begin
  return state.stage = STAGE_IDLE & state.count > 0 & state.queue[0].kind = TOKEN_SHOT
         & state.queue[0].channel = state.next.channel & state.queue[0].bin = state.next.bin
         & state.queue[0].rotation = state.next.rotation;
end;

-- Forget the record of an epoch that both lanes have left and whose last
-- record is loaded.
procedure forget_finished_epochs();
begin
  for e : epoch_t do
    if e < stream_epoch
       & forall l : lane_t do lane[l].epoch > e & (!lane[l].close_pending | lane[l].close_epoch != e) endforall then
      clear_record(e);
    end;
  end;
end;

function drained(var lanes : lanes_t) : boolean;
begin
  return forall l : lane_t do lanes[l].count = 0 & lanes[l].stage = STAGE_IDLE & !lanes[l].close_pending endforall;
end;

startstate "power-up, head lost"
begin
  for l : lane_t do
    undefine lane[l];
    lane[l].count := 0;
    lane[l].stage := STAGE_IDLE;
    lane[l].reads := 0;
    undefine lane[l].own_word;
    undefine lane[l].open_word;
    undefine lane[l].reported;
    lane[l].lost := true;
    lane[l].epoch := 0;
    empty_own_lines(lane[l]);
    empty_line(lane[l].halo_line);
    lane[l].progress_valid := false;
    lane[l].progress_epoch := 0;
    lane[l].halo_valid := false;
    lane[l].open := false;
    lane[l].pulse := PULSE_NONE;
    lane[l].close_pending := false;
  end;
  live := false;
  rotation_due := false;
  exhausted := false;
  finished := false;
  undefine position;
  stream_epoch := 0;
  for e : epoch_t do
    clear_record(e);
  end;
  starts_left := ROTATION_STARTS;
  drops_left := LINK_DROPS;
  refusals_left := NOT_READY_DROPS;
  breaks_left := INTERRUPTIONS;
end;

-- Stream events: 0 none, 1 SHOT delivered, 2 SHOT lost on the link, 3 LOST,
-- 4 rejoin, 5 LOST and rejoin at once (receiver restarted), 6 stream ends,
-- 7 and 8 lane 0 or 1 drops the SHOT at its queue head (history port not ready),
-- 9 ROTATION token of the next rotation. Every rejoin starts at rotation 0, so
-- rotation numbers repeat across epochs.
ruleset event : 0..9; data0 : boolean; data1 : boolean do
  rule "core cycle"
    !finished
    & (event != 1 | (live & !exhausted & !rotation_due & room_for_shot(lane)))
    & (event != 2 | (live & !exhausted & !rotation_due & drops_left > 0))
    & (event != 9 | (live & rotation_due & room_for_both(lane, 1)))
    & (event != 3 | (live & (exhausted | breaks_left > 0) & room_for_both(lane, 1)))
    & (event != 4 | (!live & !exhausted & starts_left > 0 & room_for_both(lane, 1)))
    & (event != 5 | (live & !exhausted & breaks_left > 0 & starts_left > 0 & room_for_both(lane, 2)))
    & (event != 6 | !live)
    & (event < 7 | event > 8 | (refusals_left > 0 & can_refuse(lane[event - 7])))
  ==>
  var old : lanes_t;
  var next : lanes_t;
  begin
    old := lane;
    next := lane;
    lane_cycle(0, old[0], old[1], data0, event = 7, next[0]);
    lane_cycle(1, old[1], old[0], data1, event = 8, next[1]);

    switch event
    case 1:
      deliver_shot(next);
      advance_stream();
    case 2:
      drops_left := drops_left - 1;
      advance_stream();
    case 3, 5:
      if !exhausted then
        breaks_left := breaks_left - 1;
      end;
      send_both(next, TOKEN_LOST);
      live := false;
      rotation_due := false;
      if LOST_ADVANCES_EPOCH then
        stream_epoch := stream_epoch + 1;
      end;
      if event = 5 then
        starts_left := starts_left - 1;
        send_both(next, TOKEN_REJOIN);
        if !LOST_ADVANCES_EPOCH then
          stream_epoch := stream_epoch + 1;
        end;
        live := true;
        position.channel := 0;
        position.bin := 0;
        position.rotation := 0;
      end;
    case 4:
      starts_left := starts_left - 1;
      send_both(next, TOKEN_REJOIN);
      if !LOST_ADVANCES_EPOCH then
        stream_epoch := stream_epoch + 1;
      end;
      live := true;
      exhausted := false;
      position.channel := 0;
      position.bin := 0;
      position.rotation := 0;
    case 6:
      finished := true;
      undefine position;
    case 7, 8:
      refusals_left := refusals_left - 1;
    case 9:
      send_rotation(next);
    end;
    lane := next;
    forget_finished_epochs();
  end;
end;

-- drain after the stream ends
ruleset data0 : boolean; data1 : boolean do
  rule "core cycle after the stream"
    finished & !drained(lane)
  ==>
  var old : lanes_t;
  var next : lanes_t;
  begin
    old := lane;
    next := lane;
    lane_cycle(0, old[0], old[1], data0, false, next[0]);
    lane_cycle(1, old[1], old[0], data1, false, next[1]);

    -- Without a stall and without further tokens the lanes must keep moving.
    if data0 & data1 then
      assert next != old "lanes stop before the stream drains";
    end;
    lane := next;
    forget_finished_epochs();
  end;
end;

rule "stream drained"
  finished & drained(lane)
==>
begin
  for l : lane_t do
    assert lane[l].lost "lane not lost after the last LOST token";
    assert !lane[l].open "rotation left open after the last LOST token";
  end;
end;
