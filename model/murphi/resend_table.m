-- Resend table messages

const
  SOURCES        : 3;
  ENTRIES        : 2;
  SEQUENCES      : 2;
  RING_SLOTS     : 2;
  TX_SLOTS       : 2;
  COMMANDS       : 4;
  RESENDS        : 2;
  RESET_COMMANDS : 1;
  CORE_RESETS    : 1;
  RX_RESETS      : 1;
  TX_RESETS      : 1;
  BOARD_RESETS   : 1;
  PORT_RESETS    : 1;

  -- protocol switches, set false only to plant a bug
  KEEP_AT_LAST_WORD         : true;
  RESEND_KEEPS_AGE          : true;
  TABLE_OUTLIVES_CORE_RESET : true;
  KEEP_BEFORE_RESET_WRITE   : true;
  BOARD_RESET_CLEARS        : true;
  VALID_FOR_RESEND          : true;

type
  source_t   : scalarset(SOURCES);
  entry_t    : 0..ENTRIES-1;
  sequence_t : 0..SEQUENCES-1;
  value_t    : 0..1;
  words_t    : 0..2;

  -- PLAIN stands for every command without a reset, RESET_TX for a mask with tx
  kind_t : enum { PLAIN, RESET_CORE, RESET_RX, RESET_TX };

  command_t : record
    source   : source_t;
    sequence : sequence_t;
    kind     : kind_t;
  end;

  response_t : record
    source   : source_t;
    sequence : sequence_t;
    kind     : kind_t;
    value    : value_t;
  end;

  -- header word (number and opcode) and last word of a response
  copy_t : record
    sequence : sequence_t;
    kind     : kind_t;
    value    : value_t;
  end;

  entry_state_t : record
    named    : boolean;
    valid    : boolean;
    source   : source_t;
    sequence : sequence_t;
    age      : entry_t;
    copy     : copy_t;
  end;

  host_phase_t : enum { HOST_NEW, HOST_WAITING, HOST_ANSWERED };

  host_t : record
    phase    : host_phase_t;
    sequence : sequence_t;
    kind     : kind_t;
    earlier  : boolean;
  end;

  decoder_phase_t : enum { DECODER_IDLE, DECODER_CHECK, DECODER_RUN, DECODER_ANSWER, DECODER_DRAIN,
                           DECODER_RESET_WRITE, DECODER_RESET_RX, DECODER_RESET_TX };

  decoder_t : record
    phase      : decoder_phase_t;
    command    : command_t;
    response   : response_t;
    pushed     : words_t;
    queued     : words_t;
    keeping    : boolean;
    replaying  : boolean;
    kept_entry : entry_t;
  end;

  packer_t : record
    taken    : words_t;
    dropping : boolean;
    response : response_t;
  end;

  ring_t : record
    slot   : array [0..RING_SLOTS-1] of command_t;
    count  : 0..RING_SLOTS;
    held   : boolean;
    frozen : boolean;
  end;

  handoff_t : record
    slot  : array [0..TX_SLOTS-1] of response_t;
    count : 0..TX_SLOTS;
  end;

  -- the page's table: a source's last answered command while its entry stands
  kept_t : record
    standing : boolean;
    sequence : sequence_t;
    copy     : copy_t;
  end;

var
  host           : array [source_t] of host_t;
  ring           : ring_t;
  decoder        : decoder_t;
  entry          : array [entry_t] of entry_state_t;
  register       : value_t;
  packer         : packer_t;
  handoff        : handoff_t;
  rx_reset       : boolean;
  rx_request     : boolean;
  tx_reset       : boolean;
  tx_request     : boolean;
  reference      : array [source_t] of kept_t;
  order          : array [entry_t] of source_t;
  order_count    : 0..ENTRIES;
  commands_left  : 0..COMMANDS;
  resends_left   : 0..RESENDS;
  reset_commands_left : 0..RESET_COMMANDS;
  core_resets_left    : 0..CORE_RESETS;
  rx_resets_left      : 0..RX_RESETS;
  tx_resets_left      : 0..TX_RESETS;
  board_resets_left   : 0..BOARD_RESETS;
  port_resets_left    : 0..PORT_RESETS;

-- ring
procedure clear_ring_slot(i : 0..RING_SLOTS-1);
begin
  undefine ring.slot[i];
end;

procedure pop_ring();
begin
  for i : 0..RING_SLOTS-1 do
    if i + 1 < ring.count then
      ring.slot[i] := ring.slot[i + 1];
    else
      clear_ring_slot(i);
    end;
  end;
  ring.count := ring.count - 1;
end;

procedure clear_ring();
begin
  for i : 0..RING_SLOTS-1 do
    clear_ring_slot(i);
  end;
  ring.count := 0;
  ring.held := false;
  ring.frozen := false;
end;

-- Commit a command, or drop it when no slot is free
procedure send(h : source_t);
begin
  if !rx_reset & !ring.frozen & ring.count < RING_SLOTS then
    ring.slot[ring.count].source := h;
    ring.slot[ring.count].sequence := host[h].sequence;
    ring.slot[ring.count].kind := host[h].kind;
    ring.count := ring.count + 1;
  end;
end;

-- Free the held slot when the packer takes its last word
procedure done();
begin
  assert ring.held "done without a held slot";
  pop_ring();
  ring.held := false;
  ring.frozen := false;
end;

-- decoder
procedure decoder_idle();
begin
  undefine decoder;
  decoder.phase := DECODER_IDLE;
  decoder.pushed := 0;
  decoder.queued := 0;
  decoder.keeping := false;
  decoder.replaying := false;
end;

-- Fill an entry and make it the youngest
procedure renew(e : entry_t);
var age : entry_t;
begin
  age := entry[e].age;
  for i : entry_t do
    if i = e then
      entry[i].age := 0;
    elsif entry[i].age < age then
      entry[i].age := entry[i].age + 1;
    end;
  end;
end;

procedure fill(e : entry_t);
begin
  entry[e].valid := true;
  renew(e);
end;

function source_hit(e : entry_t; h : source_t) : boolean;
begin
  if !entry[e].named then
    return false;
  end;
  return entry[e].source = h & (entry[e].valid | !VALID_FOR_RESEND);
end;

-- page's table
procedure forget(h : source_t);
var k : 0..ENTRIES;
begin
  if reference[h].standing then
    k := 0;
    for i : entry_t do
      if i < order_count then
        if order[i] != h then
          order[k] := order[i];
          k := k + 1;
        end;
      end;
    end;
    for i : entry_t do
      if i >= k then
        undefine order[i];
      end;
    end;
    order_count := k;
    undefine reference[h];
    reference[h].standing := false;
  end;
end;

procedure record_answer(h : source_t);
begin
  assert !reference[h].standing "a source is kept twice";
  assert order_count < ENTRIES "more sources kept than entries";
  reference[h].standing := true;
  reference[h].sequence := decoder.response.sequence;
  reference[h].copy.sequence := decoder.response.sequence;
  reference[h].copy.kind := decoder.response.kind;
  reference[h].copy.value := decoder.response.value;
  order[order_count] := h;
  order_count := order_count + 1;
end;

function keep_now() : boolean;
begin
  return decoder.keeping & (KEEP_BEFORE_RESET_WRITE | decoder.command.kind = PLAIN | decoder.command.kind = RESET_TX);
end;

-- packer
procedure packer_idle();
begin
  undefine packer;
  packer.taken := 0;
  packer.dropping := false;
end;

procedure clear_handoff();
begin
  undefine handoff;
  handoff.count := 0;
end;

-- resets
procedure core_reset(commit_closing : boolean);
var cut : boolean;
var cut_source : source_t;
begin
  cut := decoder.keeping;
  if cut then
    cut_source := decoder.command.source;
  end;

  -- A datagram already closing may still be committed, because the fill logic takes the reset two cycles late.
  if commit_closing then
    assert handoff.count < TX_SLOTS "a response committed into a full handoff";
    handoff.slot[handoff.count] := packer.response;
    handoff.count := handoff.count + 1;
  end;
  packer_idle();

  decoder_idle();
  clear_ring();
  register := 0;
  if !TABLE_OUTLIVES_CORE_RESET then
    for e : entry_t do
      entry[e].valid := false;
    end;
  end;

  if cut then
    for e : entry_t do
      if entry[e].named then
        assert !(entry[e].valid & entry[e].source = cut_source) "a response cut by a core reset leaves an entry";
      end;
    end;
  end;
end;

procedure rx_assert();
begin
  rx_reset := true;
  rx_request := false;

  -- Keep only the slot that the decoder holds, and take no frame until its done.
  if ring.held then
    for i : 0..RING_SLOTS-1 do
      if i > 0 then
        clear_ring_slot(i);
      end;
    end;
    ring.count := 1;
    ring.frozen := true;
  else
    clear_ring();
  end;
end;

procedure tx_assert();
begin
  tx_reset := true;
  tx_request := false;
  clear_handoff();

  -- Drop a response in mid-transfer with the rest of its words, and lose one that is not committed.
  if packer.taken = 2 then
    packer_idle();
  elsif packer.taken > 0 then
    packer.dropping := true;
  end;
end;

procedure board_reset();
begin
  decoder_idle();
  packer_idle();
  clear_handoff();
  clear_ring();
  register := 0;
  rx_reset := false;
  rx_request := false;
  tx_reset := false;
  tx_request := false;
  if BOARD_RESET_CLEARS then
    for e : entry_t do
      entry[e].named := false;
      entry[e].valid := false;
      undefine entry[e].source;
      undefine entry[e].sequence;
      entry[e].age := e;
    end;
  end;
  for h : source_t do
    undefine reference[h];
    reference[h].standing := false;
  end;
  undefine order;
  order_count := 0;
end;

startstate "board reset released"
begin
  for h : source_t do
    undefine host[h];
    host[h].phase := HOST_NEW;
    host[h].earlier := false;
  end;
  undefine ring;
  for e : entry_t do
    undefine entry[e];
    entry[e].named := false;
    entry[e].valid := false;
    entry[e].age := e;
  end;
  undefine decoder;
  undefine packer;
  undefine handoff;
  undefine reference;
  board_reset();
  commands_left := COMMANDS;
  resends_left := RESENDS;
  reset_commands_left := RESET_COMMANDS;
  core_resets_left := CORE_RESETS;
  rx_resets_left := RX_RESETS;
  tx_resets_left := TX_RESETS;
  board_resets_left := BOARD_RESETS;
  port_resets_left := PORT_RESETS;
end;

-- hosts, each with one command outstanding
ruleset h : source_t; k : kind_t do
  rule "source sends a new command"
    host[h].phase != HOST_WAITING & commands_left > 0 & (k = PLAIN | reset_commands_left > 0)
  ==>
  begin
    commands_left := commands_left - 1;
    if k != PLAIN then
      reset_commands_left := reset_commands_left - 1;
    end;
    if host[h].phase = HOST_NEW then
      host[h].sequence := 0;
    else
      host[h].earlier := true;
      host[h].sequence := (host[h].sequence + 1) % SEQUENCES;
    end;
    host[h].kind := k;
    host[h].phase := HOST_WAITING;
    send(h);
  end;
end;

ruleset h : source_t do
  rule "source resends its command"
    host[h].phase = HOST_WAITING & resends_left > 0
  ==>
  begin
    resends_left := resends_left - 1;
    send(h);
  end;
end;

rule "source takes the oldest response from the wire"
  handoff.count > 0 & !tx_reset
==>
var response : response_t;
var h : source_t;
begin
  response := handoff.slot[0];
  for i : 0..TX_SLOTS-1 do
    if i + 1 < handoff.count then
      handoff.slot[i] := handoff.slot[i + 1];
    else
      undefine handoff.slot[i];
    end;
  end;
  handoff.count := handoff.count - 1;

  h := response.source;
  switch host[h].phase
  case HOST_WAITING:
    if response.sequence = host[h].sequence then
      assert response.kind = host[h].kind "a response answers another command of its source";
      host[h].phase := HOST_ANSWERED;
    else
      assert host[h].earlier "a response to a number that its source never sent";
    end;
  case HOST_ANSWERED:
    assert response.sequence = host[h].sequence "a response to an earlier command arrives after a later one";
  else
    error "a response to a source that has sent nothing";
  end;
end;

-- decoder
rule "decoder takes the oldest committed slot"
  decoder.phase = DECODER_IDLE & ring.count > 0 & !ring.held & !rx_reset
==>
begin
  ring.held := true;
  decoder.command := ring.slot[0];
  decoder.phase := DECODER_CHECK;
end;

rule "decoder checks the command against the table"
  decoder.phase = DECODER_CHECK
==>
var h : source_t;
var q : sequence_t;
var any_hit : boolean;
var resend : boolean;
var hit : entry_t;
var any_free : boolean;
var free : entry_t;
var oldest : entry_t;
var next : entry_t;
begin
  h := decoder.command.source;
  q := decoder.command.sequence;

  -- Look up the source, a free entry and the oldest, each at its lowest index.
  any_hit := false;
  resend := false;
  any_free := false;
  for e := ENTRIES - 1 to 0 by -1 do
    if source_hit(e, h) then
      any_hit := true;
      hit := e;
      if entry[e].sequence = q then
        resend := true;
      end;
    end;
    if !entry[e].valid then
      any_free := true;
      free := e;
    end;
    if entry[e].age = ENTRIES - 1 then
      oldest := e;
    end;
  end;

  decoder.response.source := h;
  decoder.pushed := 0;
  decoder.queued := 0;

  -- Answer a resend from the kept copy.
  if resend then
    assert reference[h].standing "a resend is answered from an entry that holds no kept response";
    assert reference[h].sequence = q "a resend is answered from the entry of another number";
    assert entry[hit].copy = reference[h].copy "a resend's answer differs from the kept response";
    decoder.response.sequence := entry[hit].copy.sequence;
    decoder.response.kind := entry[hit].copy.kind;
    decoder.response.value := entry[hit].copy.value;
    decoder.replaying := true;
    decoder.keeping := false;
    if !RESEND_KEEPS_AGE then
      renew(hit);
    end;
    decoder.phase := DECODER_ANSWER;
  else
    if reference[h].standing then
      assert reference[h].sequence != q "a command whose answer is kept runs again";
    end;

    -- Empty the entry that the response will take.
    if any_hit then
      next := hit;
    elsif any_free then
      next := free;
    else
      next := oldest;
      assert order_count > 0 "a kept entry is replaced while the table has room";
      assert entry[next].source = order[0] "a new source replaces an entry that is not the least recently written";
      forget(order[0]);
    end;
    forget(h);
    entry[next].named := true;
    entry[next].source := h;
    entry[next].sequence := q;
    if KEEP_AT_LAST_WORD then
      entry[next].valid := false;
    else
      fill(next);
    end;
    decoder.kept_entry := next;
    decoder.keeping := true;
    decoder.replaying := false;
    decoder.response.sequence := q;
    decoder.response.kind := decoder.command.kind;
    decoder.response.value := 0;

    switch decoder.command.kind
    case PLAIN:
      decoder.phase := DECODER_RUN;
    case RESET_TX:
      decoder.phase := DECODER_RESET_WRITE;
    else
      decoder.phase := DECODER_ANSWER;
    end;
  end;
end;

rule "decoder runs a command on the register bus"
  decoder.phase = DECODER_RUN
==>
begin
  register := 1 - register;
  decoder.response.value := register;
  decoder.phase := DECODER_ANSWER;
end;

rule "decoder queues a response word"
  decoder.phase = DECODER_ANSWER & decoder.queued < 2
==>
var e : entry_t;
begin
  if decoder.keeping then
    e := decoder.kept_entry;
  end;
  if decoder.pushed = 0 then
    if keep_now() then
      entry[e].copy.sequence := decoder.response.sequence;
      entry[e].copy.kind := decoder.response.kind;
    end;
    decoder.pushed := 1;
  else
    -- Write the entry with the last word.
    if keep_now() then
      entry[e].copy.value := decoder.response.value;
      if KEEP_AT_LAST_WORD then
        fill(e);
      end;
      decoder.keeping := false;
    end;
    if !decoder.replaying then
      record_answer(decoder.command.source);
    end;
    decoder.pushed := 2;
    decoder.phase := DECODER_DRAIN;
  end;
  decoder.queued := decoder.queued + 1;
end;

rule "decoder sees the last word taken"
  decoder.phase = DECODER_DRAIN & decoder.queued = 0
==>
begin
  if !decoder.replaying & (decoder.command.kind = RESET_CORE | decoder.command.kind = RESET_RX) then
    decoder.phase := DECODER_RESET_WRITE;
  else
    decoder_idle();
  end;
end;

-- A core reset asserts a few cycles after its write, before the decoder can check another command.
rule "decoder writes DOMAIN_RESET"
  decoder.phase = DECODER_RESET_WRITE & packer.taken = 0
==>
var e : entry_t;
begin
  switch decoder.command.kind
  case RESET_CORE:
    core_reset(false);
  case RESET_RX:
    if decoder.keeping then
      e := decoder.kept_entry;
      entry[e].copy.sequence := decoder.response.sequence;
      entry[e].copy.kind := decoder.response.kind;
      entry[e].copy.value := decoder.response.value;
      fill(e);
      decoder.keeping := false;
    end;
    if !rx_reset then
      rx_request := true;
    end;
    decoder.phase := DECODER_RESET_RX;
  case RESET_TX:
    if !tx_reset then
      tx_request := true;
    end;
    decoder.phase := DECODER_RESET_TX;
  else
    error "DOMAIN_RESET written for a command without a reset";
  end;
end;

rule "decoder sees its rx reset"
  decoder.phase = DECODER_RESET_RX & !rx_request
==>
begin
  decoder_idle();
end;

rule "decoder sees its tx reset end"
  decoder.phase = DECODER_RESET_TX & !tx_request & !tx_reset
==>
begin
  decoder.phase := DECODER_ANSWER;
end;

-- packer and transmit
rule "packer takes a response word"
  decoder.queued > 0 & !tx_reset & packer.taken < 2 & (packer.taken > 0 | handoff.count < TX_SLOTS)
==>
begin
  if packer.taken = 0 then
    packer.response := decoder.response;
  end;
  packer.taken := packer.taken + 1;
  decoder.queued := decoder.queued - 1;
  if packer.taken = 2 then
    assert decoder.pushed = 2 "the packer takes a word beyond the last";
    done();
  end;
end;

rule "packer commits the response"
  packer.taken = 2 & !tx_reset
==>
begin
  if !packer.dropping then
    assert handoff.count < TX_SLOTS "a response committed into a full handoff";
    handoff.slot[handoff.count] := packer.response;
    handoff.count := handoff.count + 1;
  end;
  packer_idle();
end;

-- resets
ruleset commit_closing : boolean do
  rule "core reset from the port"
    core_resets_left > 0 & port_resets_left > 0 & (!commit_closing | (packer.taken = 2 & !packer.dropping))
  ==>
  begin
    core_resets_left := core_resets_left - 1;
    port_resets_left := port_resets_left - 1;
    core_reset(commit_closing);
  end;
end;

rule "rx reset from the port"
  rx_resets_left > 0 & port_resets_left > 0 & !rx_reset
==>
begin
  rx_resets_left := rx_resets_left - 1;
  port_resets_left := port_resets_left - 1;
  rx_assert();
end;

rule "rx reset of DOMAIN_RESET asserts"
  rx_request & !rx_reset
==>
begin
  rx_assert();
end;

rule "rx reset ends"
  rx_reset
==>
begin
  rx_reset := false;
end;

rule "tx reset from the port"
  tx_resets_left > 0 & port_resets_left > 0 & !tx_reset
==>
begin
  tx_resets_left := tx_resets_left - 1;
  port_resets_left := port_resets_left - 1;
  tx_assert();
end;

rule "tx reset of DOMAIN_RESET asserts after the drain"
  tx_request & !tx_reset
==>
begin
  tx_assert();
end;

rule "tx reset ends"
  tx_reset
==>
begin
  tx_reset := false;
end;

rule "board reset"
  board_resets_left > 0 & port_resets_left > 0
==>
begin
  board_resets_left := board_resets_left - 1;
  port_resets_left := port_resets_left - 1;
  board_reset();
end;

rule "ring and response path drained"
  ring.count = 0 & decoder.phase = DECODER_IDLE & packer.taken = 0 & handoff.count = 0
  & !rx_reset & !rx_request & !tx_reset & !tx_request
==>
begin
end;

-- properties
invariant "a source has at most one valid entry"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entry[e].valid & entry[f].valid) -> entry[e].source != entry[f].source
    endforall
  endforall;

invariant "the ring holds only commands that their sources sent"
  forall i : 0..RING_SLOTS-1 do
    i < ring.count -> host[ring.slot[i].source].phase != HOST_NEW
  endforall;
