-- Lane jump of one head

const
  LANE_CHANNELS : 2;
  BINS          : 2;
  ROTATIONS     : 2;
  QUEUE_DEPTH   : 2;
  SLOTS         : 2;
  MAX_FILL      : 2;

  -- protocol switches, set false only to plant a bug
  JUMP_DRAINS : true;
  SKIP_REPORT : true;

  CHANNELS  : 2 * LANE_CHANNELS;
  SWEEP     : LANE_CHANNELS * BINS;
  POSITIONS : ROTATIONS * SWEEP;
  SHOTS     : 2 * POSITIONS;

type
  lane_t   : 0..1;
  index_t  : 0..POSITIONS;
  pixel_t  : 0..SWEEP-1;
  bin_number_t : 0..ROTATIONS*BINS-1;
  shot_t   : 0..SHOTS;
  count_t  : 0..QUEUE_DEPTH;
  used_t   : 0..SLOTS;

  kind_t : enum { TOKEN_SHOT, TOKEN_END };

  token_t : record
    kind  : kind_t;
    index : index_t;
  end;

  slot_t : record
    index : index_t;
    first : boolean;
  end;

  halo_t : record
    valid      : boolean;
    bin_number : bin_number_t;
  end;

  front_t : enum { FRONT_IDLE, FRONT_FILL, FRONT_END };
  back_t  : enum { BACK_IDLE, BACK_WAIT, BACK_HOLD, BACK_ENDED };

  lane_state_t : record
    queue    : array [0..QUEUE_DEPTH-1] of token_t;
    count    : count_t;

    front    : front_t;
    expected : index_t;
    fill     : index_t;
    shot     : index_t;
    jump     : boolean;

    slots    : array [0..SLOTS-1] of slot_t;
    used     : used_t;

    back     : back_t;
    visit    : index_t;

    progress_valid : boolean;
    progress       : index_t;
    halo           : array [0..1] of halo_t;

    -- reference: positions that the front stage skipped at a jump
    skipped : array [0..POSITIONS-1] of boolean;
  end;

var
  lane     : array [lane_t] of lane_state_t;
  stream   : shot_t;
  end_sent : boolean;

-- Positions. A lane numbers its own positions in firing order, channel
-- fastest, so index i is channel i % LANE_CHANNELS of the lane, bin
-- (i / LANE_CHANNELS) % BINS, rotation i / SWEEP.
function first_channel(l : lane_t) : 0..CHANNELS-1;
begin
  return l * LANE_CHANNELS;
end;

function edge_offset(l : lane_t) : 0..LANE_CHANNELS-1;
begin
  if l = 0 then return LANE_CHANNELS - 1; else return 0; end;
end;

function bin_number(i : index_t) : bin_number_t;
begin
  return i / LANE_CHANNELS;
end;

function pixel(i : index_t) : pixel_t;
begin
  return i % SWEEP;
end;

function is_edge(l : lane_t; i : index_t) : boolean;
begin
  return i % LANE_CHANNELS = edge_offset(l);
end;

-- The halo neighbor of an edge visit is the other lane's edge channel in the
-- bin before, as an index of the other lane.
function halo_target(l : lane_t; i : index_t) : index_t;
begin
  return (bin_number(i) - 1) * LANE_CHANNELS + edge_offset(1 - l);
end;

-- Positions that the front stage has passed, visited or skipped. After the
-- last token it passes no more.
function planned(var state : lane_state_t) : index_t;
begin
  switch state.front
  case FRONT_FILL: return state.fill;
  else return state.expected;
  end;
end;

function visited(var state : lane_state_t; i : index_t) : boolean;
begin
  return i < planned(state) & !state.skipped[i];
end;

function decided(var state : lane_state_t; i : index_t) : boolean;
begin
  return state.front = FRONT_END | i < planned(state);
end;

-- Lane queue
procedure push_token(var state : lane_state_t; kind : kind_t; i : index_t);
begin
  assert state.count < QUEUE_DEPTH "token pushed into a full lane queue";
  state.queue[state.count].kind := kind;
  if kind = TOKEN_SHOT then
    state.queue[state.count].index := i;
  end;
  state.count := state.count + 1;
end;

procedure pop_token(var state : lane_state_t);
begin
  for k : 0..QUEUE_DEPTH-1 do
    if k + 1 < state.count then
      state.queue[k] := state.queue[k + 1];
    else
      undefine state.queue[k];
    end;
  end;
  state.count := state.count - 1;
end;

-- History slots, oldest first
procedure pop_slot(var state : lane_state_t);
begin
  for k : 0..SLOTS-1 do
    if k + 1 < state.used then
      state.slots[k] := state.slots[k + 1];
    else
      undefine state.slots[k];
    end;
  end;
  state.used := state.used - 1;
end;

procedure report(var state : lane_state_t; i : index_t);
begin
  assert !state.progress_valid | i >= state.progress "progress report moves back";
  state.progress_valid := true;
  state.progress := i;
end;

-- Halo wait. A lane past its last token has stepped its epoch, which
-- releases every wait for it.
function released(l : lane_t; i : index_t) : boolean;
begin
  if !is_edge(l, i) | bin_number(i) = 0 | lane[1 - l].back = BACK_ENDED then
    return true;
  end;
  return lane[1 - l].progress_valid & lane[1 - l].progress >= halo_target(l, i);
end;

-- Compare the halo entry of an edge visit with the reference. The other
-- lane's front stage must have settled the neighbor, and the entry holds it
-- exactly when it was visited.
procedure check_halo(l : lane_t; i : index_t);
var target : index_t;
var present : boolean;
begin
  if is_edge(l, i) & bin_number(i) > 0 then
    target := halo_target(l, i);
    assert decided(lane[1 - l], target) "halo released before the neighbor is settled";
    present := lane[l].halo[(bin_number(i) - 1) % 2].valid
               & lane[l].halo[(bin_number(i) - 1) % 2].bin_number = bin_number(i) - 1;
    assert present = visited(lane[1 - l], target) "halo neighbor differs from the reference";
  end;
end;

-- Every earlier visit of the pixel must be written back before the read is
-- sent. It can still be in a slot or in the back stage.
procedure check_read(var state : lane_state_t; i : index_t);
begin
  assert !(state.back = BACK_HOLD & pixel(state.visit) = pixel(i)) "read sent before the write of the previous visit";
  for k : 0..SLOTS-1 do
    if k < state.used then
      assert pixel(state.slots[k].index) != pixel(i) "read sent before the write of the previous visit";
    end;
  end;
end;

function stream_lane(s : shot_t) : lane_t;
begin
  return (s % CHANNELS) / LANE_CHANNELS;
end;

function stream_index(s : shot_t) : index_t;
begin
  return (s / CHANNELS) * LANE_CHANNELS + s % LANE_CHANNELS;
end;

startstate "first rotation of an epoch"
begin
  for l : lane_t do
    undefine lane[l];
    lane[l].count := 0;
    lane[l].front := FRONT_IDLE;
    lane[l].expected := 0;
    lane[l].jump := false;
    lane[l].used := 0;
    lane[l].back := BACK_IDLE;
    lane[l].progress_valid := false;
    for k : 0..1 do
      lane[l].halo[k].valid := false;
    end;
    for i : 0..POSITIONS-1 do
      lane[l].skipped[i] := false;
    end;
  end;
  stream := 0;
  end_sent := false;
end;

-- Distributor. A SHOT needs two free entries, one kept for the last token,
-- and is refused otherwise. The refused position is filled or skipped at
-- the lane's next SHOT.
rule "distributor sends or refuses a SHOT"
  stream < SHOTS
==>
begin
  if QUEUE_DEPTH - lane[stream_lane(stream)].count >= 2 then
    push_token(lane[stream_lane(stream)], TOKEN_SHOT, stream_index(stream));
  end;
  stream := stream + 1;
end;

-- The head is lost after its last SHOT. The token waits for room in both lanes.
rule "distributor sends the last token"
  stream = SHOTS & !end_sent & forall l : lane_t do lane[l].count < QUEUE_DEPTH endforall
==>
begin
  for l : lane_t do
    push_token(lane[l], TOKEN_END, 0);
  end;
  end_sent := true;
end;

ruleset l : lane_t do

  -- Plan a SHOT. A gap longer than MAX_FILL is cut to the MAX_FILL positions
  -- before the SHOT, and the positions between are skipped.
  rule "front stage takes a SHOT"
    lane[l].front = FRONT_IDLE & lane[l].count > 0 & lane[l].queue[0].kind = TOKEN_SHOT
  ==>
  var shot : index_t;
  begin
    alias me : lane[l] do
      shot := me.queue[0].index;
      assert shot >= me.expected "SHOT behind the firing order";
      pop_token(me);
      me.shot := shot;
      if shot - me.expected > MAX_FILL then
        for i : 0..POSITIONS-1 do
          if i >= me.expected & i < shot - MAX_FILL then
            me.skipped[i] := true;
          end;
        end;
        me.fill := shot - MAX_FILL;
        me.jump := true;
      else
        me.fill := me.expected;
      end;
      me.front := FRONT_FILL;
    end;
  end;

  -- Send the next filled visit or the shot's own visit into a free slot, and
  -- its read at once. The first fill after a jump waits until every earlier
  -- visit is written back.
  rule "front stage sends a visit"
    lane[l].front = FRONT_FILL & lane[l].used < SLOTS
    & (!lane[l].jump | !JUMP_DRAINS | (lane[l].used = 0 & lane[l].back = BACK_IDLE))
  ==>
  begin
    alias me : lane[l] do
      check_read(me, me.fill);
      me.slots[me.used].index := me.fill;
      me.slots[me.used].first := me.jump;
      me.used := me.used + 1;
      me.jump := false;
      if me.fill = me.shot then
        me.expected := me.shot + 1;
        me.front := FRONT_IDLE;
        undefine me.fill;
        undefine me.shot;
      else
        me.fill := me.fill + 1;
      end;
    end;
  end;

  rule "front stage takes the last token"
    lane[l].front = FRONT_IDLE & lane[l].count > 0 & lane[l].queue[0].kind = TOKEN_END
  ==>
  begin
    pop_token(lane[l]);
    lane[l].front := FRONT_END;
  end;

  -- The first fill after a jump reports the last skipped position when the
  -- back stage takes its entry, before its own halo wait.
  rule "back stage reports the skipped positions"
    lane[l].back = BACK_IDLE & lane[l].used > 0 & lane[l].slots[0].first & SKIP_REPORT
  ==>
  begin
    report(lane[l], lane[l].slots[0].index - 1);
    lane[l].slots[0].first := false;
    lane[l].back := BACK_WAIT;
  end;

  -- Take the oldest slot after the halo wait, which frees it.
  rule "back stage takes a visit"
    (lane[l].back = BACK_WAIT | (lane[l].back = BACK_IDLE & lane[l].used > 0 & !(lane[l].slots[0].first & SKIP_REPORT)))
    & released(l, lane[l].slots[0].index)
  ==>
  begin
    alias me : lane[l] do
      me.visit := me.slots[0].index;
      check_halo(l, me.visit);
      pop_slot(me);
      me.back := BACK_HOLD;
    end;
  end;

  -- Complete the visit, write back, report progress and send the halo pixel.
  -- The write is accepted here. The port sends a pending write ahead of every
  -- read, so a later acceptance would let no read pass it.
  rule "back stage completes the visit"
    lane[l].back = BACK_HOLD
  ==>
  begin
    alias me : lane[l] do
      check_halo(l, me.visit);
      report(me, me.visit);
      if is_edge(l, me.visit) then
        lane[1 - l].halo[bin_number(me.visit) % 2].valid := true;
        lane[1 - l].halo[bin_number(me.visit) % 2].bin_number := bin_number(me.visit);
      end;
      undefine me.visit;
      me.back := BACK_IDLE;
    end;
  end;

  -- Step the epoch after the last visit.
  rule "back stage takes the last token"
    lane[l].front = FRONT_END & lane[l].used = 0 & lane[l].back = BACK_IDLE
  ==>
  begin
    lane[l].back := BACK_ENDED;
  end;

end;

rule "both lanes finished"
  end_sent & forall l : lane_t do lane[l].back = BACK_ENDED & lane[l].count = 0 endforall
==>
begin
  for l : lane_t do
    assert lane[l].used = 0 "slot left in use";
  end;
end;
