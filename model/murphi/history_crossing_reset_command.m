-- History crossing with the SRAM reset command

const
  LANES           : 2;
  PIXELS_PER_LANE : 2;
  QUEUE_DEPTH     : 2;
  PIPE_DEPTH      : 2;
  VALUES          : 3;
  RESETS          : 2;

  -- protocol switches, set false only to plant a bug
  SAME_ADDRESS_HOLD : true;
  CLEAR_CORE_SIDE   : true;
  CLOSE_AT_COMMAND  : true;
  HOLD_DRAINS       : true;

type
  lane_t     : 0..LANES-1;
  pixel_t    : 0..LANES*PIXELS_PER_LANE-1;
  value_t    : 0..VALUES-1;
  slot_t     : 0..QUEUE_DEPTH-1;
  count_t    : 0..QUEUE_DEPTH;
  stage_t    : 0..PIPE_DEPTH-1;
  resets_t   : 0..RESETS;

  request_t : record
    write : boolean;
    pixel : pixel_t;
    value : value_t;
  end;

  data_t : record
    value : value_t;
    pixel : pixel_t;
  end;


  request_queue_t : record
    entry : array [slot_t] of request_t;
    count : count_t;
  end;

  data_queue_t : record
    entry : array [slot_t] of data_t;
    count : count_t;
  end;

  stage_entry_t : record
    busy   : boolean;
    lane   : lane_t;
    write  : boolean;
    pixel  : pixel_t;
    value  : value_t;
  end;

  lane_phase_t : enum { LANE_IDLE, LANE_READ_WAIT, LANE_OPEN };

  lane_state_t : record
    phase      : lane_phase_t;
    pixel      : pixel_t;
    value      : value_t;
    last_write : array [pixel_t] of value_t;
  end;

  sram_phase_t : enum { SRAM_RUN, SRAM_WAIT_CLEARED, SRAM_CLEAR };
  core_phase_t : enum { CORE_RUN, CORE_WAIT_READY };
  control_t    : enum { MSG_NONE, MSG_RESET, MSG_CLEARED, MSG_READY };

  control_queue_t : record
    entry : array [0..2] of control_t;
    count : 0..3;
  end;

var
  lane           : array [lane_t] of lane_state_t;
  request_queue  : array [lane_t] of request_queue_t;
  data_queue     : array [lane_t] of data_queue_t;
  pipe           : array [stage_t] of stage_entry_t;
  memory         : array [pixel_t] of value_t;
  round_robin    : lane_t;
  sram_phase     : sram_phase_t;
  core_phase     : core_phase_t;
  to_core        : control_queue_t;
  to_sram        : control_queue_t;
  resets_left    : resets_t;

  -- reset command and sequencer hold, both in the core domain
  command        : boolean;
  hold           : boolean;
  hold_drain     : 0..3;
  closed         : boolean;

-- owner of a pixel
function owner(pixel : pixel_t) : lane_t;
begin
  return pixel / PIXELS_PER_LANE;
end;

-- queue helpers
procedure push_request(l : lane_t; write : boolean; pixel : pixel_t; value : value_t);
begin
  assert request_queue[l].count < QUEUE_DEPTH "request pushed into a full queue";
  assert sram_phase = SRAM_RUN & !hold "core side accepts a request while the SRAM side is in reset";
  request_queue[l].entry[request_queue[l].count].write := write;
  request_queue[l].entry[request_queue[l].count].pixel := pixel;
  if write then
    request_queue[l].entry[request_queue[l].count].value := value;
  end;
  request_queue[l].count := request_queue[l].count + 1;
end;

procedure pop_request(l : lane_t);
begin
  for i : slot_t do
    if i + 1 < request_queue[l].count then
      request_queue[l].entry[i] := request_queue[l].entry[i + 1];
    else
      undefine request_queue[l].entry[i];
    end;
  end;
  request_queue[l].count := request_queue[l].count - 1;
end;

procedure push_data(l : lane_t; value : value_t; pixel : pixel_t);
begin
  assert data_queue[l].count < QUEUE_DEPTH "read data overflows the read-data queue";
  data_queue[l].entry[data_queue[l].count].value := value;
  data_queue[l].entry[data_queue[l].count].pixel := pixel;
  data_queue[l].count := data_queue[l].count + 1;
end;

procedure pop_data(l : lane_t);
begin
  for i : slot_t do
    if i + 1 < data_queue[l].count then
      data_queue[l].entry[i] := data_queue[l].entry[i + 1];
    else
      undefine data_queue[l].entry[i];
    end;
  end;
  data_queue[l].count := data_queue[l].count - 1;
end;

procedure send(var queue : control_queue_t; message : control_t);
begin
  assert queue.count < 3 "control message overflows its crossing";
  queue.entry[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure receive(var queue : control_queue_t);
begin
  for i : 0..1 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    else
      undefine queue.entry[i];
    end;
  end;
  undefine queue.entry[2];
  queue.count := queue.count - 1;
end;

procedure clear_stage(s : stage_t);
begin
  undefine pipe[s];
  pipe[s].busy := false;
end;

-- Reads held behind the pipeline, or kept waiting for room in the read-data queue
function reads_in_pipe(l : lane_t) : 0..PIPE_DEPTH;
var n : 0..PIPE_DEPTH;
begin
  n := 0;
  for s : stage_t do
    if pipe[s].busy & pipe[s].lane = l & !pipe[s].write then
      n := n + 1;
    end;
  end;
  return n;
end;

function write_in_pipe(pixel : pixel_t) : boolean;
begin
  return exists s : stage_t do pipe[s].busy & pipe[s].write & pipe[s].pixel = pixel endexists;
end;

function grantable(l : lane_t) : boolean;
begin
  if request_queue[l].count = 0 then
    return false;
  end;
  if request_queue[l].entry[0].write then
    return true;
  end;
  if SAME_ADDRESS_HOLD & write_in_pipe(request_queue[l].entry[0].pixel) then
    return false;
  end;
  return data_queue[l].count + reads_in_pipe(l) < QUEUE_DEPTH;
end;

-- Clear the SRAM side of every crossing
procedure reset_sram_side();
begin
  for s : stage_t do
    clear_stage(s);
  end;
  round_robin := 0;
end;

-- Clear the core side and drop the open shots
procedure clear_core_side();
begin
  for l : lane_t do
    undefine request_queue[l].entry;
    request_queue[l].count := 0;
    undefine data_queue[l].entry;
    data_queue[l].count := 0;
    lane[l].phase := LANE_IDLE;
    undefine lane[l].pixel;
    undefine lane[l].value;
  end;
end;

startstate "power-up clear done"
begin
  for l : lane_t do
    lane[l].phase := LANE_IDLE;
    undefine lane[l].pixel;
    undefine lane[l].value;
    for p : pixel_t do
      lane[l].last_write[p] := 0;
    end;
    undefine request_queue[l].entry;
    request_queue[l].count := 0;
    undefine data_queue[l].entry;
    data_queue[l].count := 0;
  end;
  for s : stage_t do
    clear_stage(s);
  end;
  for p : pixel_t do
    memory[p] := 0;
  end;
  round_robin := 0;
  sram_phase := SRAM_RUN;
  core_phase := CORE_RUN;
  undefine to_core.entry;
  to_core.count := 0;
  undefine to_sram.entry;
  to_sram.count := 0;
  resets_left := RESETS;
  command := false;
  hold := false;
  hold_drain := 0;
  closed := false;
end;

-- lanes
ruleset l : lane_t; k : 0..PIXELS_PER_LANE-1 do
  rule "lane takes a shot and reads its pixel"
    core_phase = CORE_RUN & !closed & lane[l].phase = LANE_IDLE & request_queue[l].count < QUEUE_DEPTH
  ==>
  begin
    lane[l].pixel := l * PIXELS_PER_LANE + k;
    push_request(l, false, lane[l].pixel, 0);
    lane[l].phase := LANE_READ_WAIT;
  end;
end;

ruleset l : lane_t do
  rule "lane takes read data"
    data_queue[l].count > 0
  ==>
  var data : data_t;
  begin
    data := data_queue[l].entry[0];
    pop_data(l);
    assert lane[l].phase = LANE_READ_WAIT "read data arrives at a lane that has no read outstanding";
    assert data.pixel = lane[l].pixel "read data returns out of order";
    assert data.value = lane[l].last_write[data.pixel] "read does not return the last write";
    lane[l].value := data.value;
    lane[l].phase := LANE_OPEN;
  end;

  rule "lane writes its open pixel back"
    core_phase = CORE_RUN & !closed & lane[l].phase = LANE_OPEN & request_queue[l].count < QUEUE_DEPTH
  ==>
  var next : value_t;
  begin
    next := (lane[l].value + 1) % VALUES;
    push_request(l, true, lane[l].pixel, next);
    lane[l].last_write[lane[l].pixel] := next;
    lane[l].phase := LANE_IDLE;
    undefine lane[l].pixel;
    undefine lane[l].value;
  end;
end;

-- arbiter
ruleset l : lane_t do
  rule "arbiter grants a whole request"
    sram_phase = SRAM_RUN & !pipe[0].busy & grantable(l)
    & (l = round_robin | !grantable(round_robin))
  ==>
  begin
    assert owner(request_queue[l].entry[0].pixel) = l "lane requests a pixel that it does not own";
    pipe[0].busy := true;
    pipe[0].lane := l;
    pipe[0].write := request_queue[l].entry[0].write;
    pipe[0].pixel := request_queue[l].entry[0].pixel;

    -- A read samples the array when granted and a write reaches it when it leaves the pipeline.
    if pipe[0].write then
      pipe[0].value := request_queue[l].entry[0].value;
    else
      pipe[0].value := memory[pipe[0].pixel];
    end;
    pop_request(l);
    round_robin := (l + 1) % LANES;
  end;
end;

-- SRAM pipeline
rule "pipeline advances"
  sram_phase = SRAM_RUN & exists s : stage_t do pipe[s].busy endexists
==>
begin
  if pipe[PIPE_DEPTH - 1].busy then
    if pipe[PIPE_DEPTH - 1].write then
      memory[pipe[PIPE_DEPTH - 1].pixel] := pipe[PIPE_DEPTH - 1].value;
    else
      push_data(pipe[PIPE_DEPTH - 1].lane, pipe[PIPE_DEPTH - 1].value, pipe[PIPE_DEPTH - 1].pixel);
    end;
  end;
  for s := PIPE_DEPTH - 1 to 1 by -1 do
    if pipe[s - 1].busy then
      pipe[s] := pipe[s - 1];
    else
      clear_stage(s);
    end;
  end;
  clear_stage(0);
end;

-- SRAM reset command, its hold and its handshake
rule "core side commands an SRAM reset"
  resets_left > 0 & !command
==>
begin
  resets_left := resets_left - 1;
  command := true;

  -- Close the core side in the command's own cycle, ahead of the reset.
  if CLOSE_AT_COMMAND then
    closed := true;
  end;
end;

rule "SRAM domain reset asserts"
  command
==>
begin
  command := false;
  hold := true;
  reset_sram_side();

  -- Send one reset message per handshake, because a second one would be answered twice.
  if sram_phase = SRAM_RUN then
    send(to_core, MSG_RESET);
    sram_phase := SRAM_WAIT_CLEARED;
  end;

  -- The hold outlasts every status message already on its way to the core side.
  hold_drain := to_core.count;
end;

rule "sequencer releases the SRAM reset"
  hold & !command & (hold_drain = 0 | !HOLD_DRAINS)
==>
begin
  hold := false;
  hold_drain := 0;
  closed := false;
end;

rule "core side takes a control message"
  to_core.count > 0
==>
var message : control_t;
begin
  message := to_core.entry[0];
  receive(to_core);
  if hold_drain > 0 then
    hold_drain := hold_drain - 1;
  end;
  switch message
  case MSG_RESET:
    if CLEAR_CORE_SIDE then
      clear_core_side();
    end;
    core_phase := CORE_WAIT_READY;
    send(to_sram, MSG_CLEARED);
  case MSG_READY:
    assert core_phase = CORE_WAIT_READY "ready arrives at a core side that is running";
    core_phase := CORE_RUN;
  else
    error "unexpected message at the core side";
  end;
end;

rule "SRAM side takes a control message"
  to_sram.count > 0
==>
var message : control_t;
begin
  message := to_sram.entry[0];
  receive(to_sram);
  assert message = MSG_CLEARED "unexpected message at the SRAM side";
  assert sram_phase = SRAM_WAIT_CLEARED "cleared arrives at an SRAM side that is not waiting";
  sram_phase := SRAM_CLEAR;
end;

rule "SRAM side clears every word and reports ready"
  sram_phase = SRAM_CLEAR
==>
begin
  for p : pixel_t do
    memory[p] := 0;
  end;
  for l : lane_t do
    for p : pixel_t do
      lane[l].last_write[p] := 0;
    end;
  end;
  send(to_core, MSG_READY);
  sram_phase := SRAM_RUN;
end;

-- properties
invariant "a lane has at most one read outstanding"
  forall l : lane_t do
    reads_in_pipe(l) + data_queue[l].count <= 1
  endforall;

invariant "requests stay with their owner"
  forall l : lane_t do
    forall i : slot_t do
      i < request_queue[l].count -> owner(request_queue[l].entry[i].pixel) = l
    endforall
  endforall;

liveness "lane 0 finishes its shot"
  lane[0].phase = LANE_IDLE;

liveness "lane 1 finishes its shot"
  lane[1].phase = LANE_IDLE;
