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
  MARK_FROM_STAGE   : true;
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
    busy   : boolean;
    lane   : lane_t;
    write  : boolean;
    pixel  : pixel_t;
    value  : value_t;
    hazard : boolean;
  end;

  data_t : record
    lane  : lane_t;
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

  -- last request that entered the shared stream
  last_t : record
    write : boolean;
    pixel : pixel_t;
  end;

var
  lane           : array [lane_t] of lane_state_t;
  port           : array [lane_t] of request_t;
  stage          : request_t;
  last_taken     : last_t;
  last_queued    : last_t;
  request_queue  : request_queue_t;
  data_queue     : data_queue_t;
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
procedure clear_request(var request : request_t);
begin
  undefine request;
  request.busy := false;
end;

procedure push_request(request : request_t);
begin
  assert request_queue.count < QUEUE_DEPTH "request pushed into a full queue";
  request_queue.entry[request_queue.count] := request;
  request_queue.count := request_queue.count + 1;
end;

procedure pop_request();
begin
  for i : slot_t do
    if i + 1 < request_queue.count then
      request_queue.entry[i] := request_queue.entry[i + 1];
    else
      clear_request(request_queue.entry[i]);
    end;
  end;
  request_queue.count := request_queue.count - 1;
end;

procedure push_data(l : lane_t; value : value_t; pixel : pixel_t);
begin
  assert data_queue.count < QUEUE_DEPTH "read data overflows the read-data queue";
  data_queue.entry[data_queue.count].lane := l;
  data_queue.entry[data_queue.count].value := value;
  data_queue.entry[data_queue.count].pixel := pixel;
  data_queue.count := data_queue.count + 1;
end;

procedure pop_data();
begin
  for i : slot_t do
    if i + 1 < data_queue.count then
      data_queue.entry[i] := data_queue.entry[i + 1];
    else
      undefine data_queue.entry[i];
    end;
  end;
  data_queue.count := data_queue.count - 1;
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

procedure forget_last(var last : last_t);
begin
  last.write := false;
  undefine last.pixel;
end;

-- Reads of a lane anywhere between its port and its open pixel
function reads_outstanding(l : lane_t) : 0..2 * QUEUE_DEPTH + PIPE_DEPTH + 2;
var n : 0..2 * QUEUE_DEPTH + PIPE_DEPTH + 2;
begin
  n := 0;
  if port[l].busy then
    if !port[l].write then
      n := n + 1;
    end;
  end;
  if stage.busy then
    if stage.lane = l & !stage.write then
      n := n + 1;
    end;
  end;
  for i : slot_t do
    if i < request_queue.count then
      if request_queue.entry[i].lane = l & !request_queue.entry[i].write then
        n := n + 1;
      end;
    end;
  end;
  for s : stage_t do
    if pipe[s].busy & pipe[s].lane = l & !pipe[s].write then
      n := n + 1;
    end;
  end;
  for i : slot_t do
    if i < data_queue.count then
      if data_queue.entry[i].lane = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- The write shadow on the one stream: any write still in the pipeline
function write_in_pipe() : boolean;
begin
  return exists s : stage_t do pipe[s].busy & pipe[s].write endexists;
end;

-- Clear the SRAM side of every crossing
procedure reset_sram_side();
begin
  for s : stage_t do
    clear_stage(s);
  end;
end;

-- Clear the core side and drop the open shots
procedure clear_core_side();
begin
  for l : lane_t do
    clear_request(port[l]);
    lane[l].phase := LANE_IDLE;
    undefine lane[l].pixel;
    undefine lane[l].value;
  end;
  clear_request(stage);
  for i : slot_t do
    clear_request(request_queue.entry[i]);
  end;
  request_queue.count := 0;
  undefine data_queue.entry;
  data_queue.count := 0;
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
    clear_request(port[l]);
  end;
  clear_request(stage);
  forget_last(last_taken);
  forget_last(last_queued);
  for i : slot_t do
    clear_request(request_queue.entry[i]);
  end;
  request_queue.count := 0;
  undefine data_queue.entry;
  data_queue.count := 0;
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

-- lanes, each offering one request at a time on its port
ruleset l : lane_t; k : 0..PIXELS_PER_LANE-1 do
  rule "lane takes a shot and reads its pixel"
    core_phase = CORE_RUN & lane[l].phase = LANE_IDLE & !port[l].busy
  ==>
  begin
    lane[l].pixel := l * PIXELS_PER_LANE + k;
    port[l].busy := true;
    port[l].lane := l;
    port[l].write := false;
    port[l].pixel := lane[l].pixel;
    lane[l].phase := LANE_READ_WAIT;
  end;
end;

ruleset l : lane_t do
  rule "lane writes its open pixel back"
    core_phase = CORE_RUN & lane[l].phase = LANE_OPEN & !port[l].busy
  ==>
  var next : value_t;
  begin
    next := (lane[l].value + 1) % VALUES;
    port[l].busy := true;
    port[l].lane := l;
    port[l].write := true;
    port[l].pixel := lane[l].pixel;
    port[l].value := next;
    lane[l].last_write[lane[l].pixel] := next;
    lane[l].phase := LANE_IDLE;
    undefine lane[l].pixel;
    undefine lane[l].value;
  end;
end;

-- core-side arbiter: one request a step into the stage, the stage into the shared queue
ruleset l : lane_t do
  rule "arbiter takes a lane request into the stage"
    core_phase = CORE_RUN & !closed & port[l].busy & (l = round_robin | !port[round_robin].busy)
    & (!stage.busy | request_queue.count < QUEUE_DEPTH)
  ==>
  var previous : last_t;
  begin
    assert owner(port[l].pixel) = l "lane requests a pixel that it does not own";
    assert sram_phase = SRAM_RUN & !hold "core side accepts a request while the SRAM side is in reset";

    -- Mark a read that follows a write of its pixel in the stream, which may still be in the stage.
    if MARK_FROM_STAGE then
      previous := last_taken;
    else
      previous := last_queued;
    end;

    if stage.busy then
      push_request(stage);
      last_queued.write := stage.write;
      last_queued.pixel := stage.pixel;
    end;
    stage := port[l];
    stage.hazard := false;
    if !port[l].write & previous.write then
      stage.hazard := previous.pixel = port[l].pixel;
    end;
    last_taken.write := port[l].write;
    last_taken.pixel := port[l].pixel;
    clear_request(port[l]);
    round_robin := (l + 1) % LANES;
  end;
end;

rule "stage enters the shared queue"
  core_phase = CORE_RUN & !closed & stage.busy & request_queue.count < QUEUE_DEPTH
==>
begin
  push_request(stage);
  last_queued.write := stage.write;
  last_queued.pixel := stage.pixel;
  clear_request(stage);
end;

-- SRAM side: one request a step from the shared queue into the pipeline
rule "SRAM side loads the request at the queue head"
  sram_phase = SRAM_RUN & !pipe[0].busy & request_queue.count > 0
  & !(SAME_ADDRESS_HOLD & request_queue.entry[0].hazard & write_in_pipe())
==>
begin
  pipe[0].busy := true;
  pipe[0].lane := request_queue.entry[0].lane;
  pipe[0].write := request_queue.entry[0].write;
  pipe[0].pixel := request_queue.entry[0].pixel;

  -- A read samples the array when loaded and a write reaches it when it leaves the pipeline.
  if pipe[0].write then
    pipe[0].value := request_queue.entry[0].value;
  else
    pipe[0].value := memory[pipe[0].pixel];
  end;
  pop_request();
end;

-- SRAM pipeline, with the read gathered into one entry of the shared read-data queue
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

-- core side hands each read-data entry to its lane, which never refuses it
rule "lane takes read data"
  data_queue.count > 0
==>
var data : data_t;
begin
  data := data_queue.entry[0];
  pop_data();
  assert lane[data.lane].phase = LANE_READ_WAIT "read data arrives at a lane that has no read outstanding";
  assert data.pixel = lane[data.lane].pixel "read data returns out of order";
  assert data.value = lane[data.lane].last_write[data.pixel] "read does not return the last write";
  lane[data.lane].value := data.value;
  lane[data.lane].phase := LANE_OPEN;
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
    reads_outstanding(l) <= 1
  endforall;

invariant "queued requests stay with their owner"
  forall i : slot_t do
    i < request_queue.count -> owner(request_queue.entry[i].pixel) = request_queue.entry[i].lane
  endforall;

liveness "lane 0 finishes its shot"
  lane[0].phase = LANE_IDLE;

liveness "lane 1 finishes its shot"
  lane[1].phase = LANE_IDLE;
