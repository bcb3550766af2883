-- State pipeline cycle by cycle against the same requests applied one at a time in arbitration order
--
-- Sizes are shrunk from the design: 3 paths in 2 register-file words (64),
-- so path 2 shares word 0 with path 0 in the upper half as a path above 64
-- does, 2 streams (4), header queues of depth 2 (16), a clear of 2 words
-- in 8 cycles (64 in 64) and a budget of 4 offered requests, headers and
-- configuration requests together. Every stored word half holds the number
-- of the request that wrote it (0 for the clear), which stands for the
-- data. The credit and sequence rules themselves are checked in messages.m.
--
-- Left out: sequences of more than 4 requests (the state count grows about
-- 17 times per request, from 0.19 million at 3 to 3.3 million at 4, so 5
-- would run far past five minutes), the extractor and bonder (headers
-- simply appear at the tail of a queue, and not during the clear), the
-- trigger and reassembly behind the decision port, register accesses other
-- than three tag writes, and a second core reset. Tags start out written.
-- Deadlock is checked by draining every reachable state with no further
-- stimulus, so starvation under endless traffic is not covered.

const
  PATHS: 3;
  WORDS: 2;
  STREAMS: 2;
  DEPTH: 2;
  CLEAR_CYCLES: 8;
  REQUESTS: 4;
  CHOICES: 40;
  DRAIN_CYCLES: 16;

type
  path_t: 0..PATHS-1;
  word_t: 0..WORDS-1;
  clear_count_t: 0..CLEAR_CYCLES-1;
  half_t: 0..1;
  stream_t: 0..STREAMS-1;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  id_t: 0..REQUESTS;
  count_t: 0..REQUESTS;
  choice_t: 0..CHOICES-1;
  key_t: enum {KEY_0, KEY_1, KEY_2, KEY_3};
  file_t: enum {CREDIT, SEQUENCE};
  operation_t: enum {WRITE_CREDIT, WRITE_SEQUENCE, READ_CREDIT, READ_SEQUENCE, WRITE_TAG};
  configuration_state_t: enum {IDLE, DECODE, SLOT, RESPOND};

  tag_t: record
    key: key_t;
    valid: boolean;
  end;

  header_t: record
    key: key_t;
    sop: boolean;
    order: count_t;
  end;

  queue_t: record
    entry: array[slot_t] of header_t;
    count: fill_t;
  end;

  configuration_request_t: record
    operation: operation_t;
    path: path_t;
    tag: tag_t;
  end;

  request_t: record
    valid: boolean;
    configuration: boolean;
    operation: operation_t;
    key: key_t;
    sop: boolean;
    stream: stream_t;
    order: count_t;
    id: id_t;
    matched: boolean;
    path: path_t;
    reads: array[file_t] of boolean;
    writes: array[file_t] of boolean;
    expect: array[file_t] of id_t;
    from_write_data: array[file_t] of boolean;
    from_written: array[file_t] of boolean;
  end;

  stimulus_t: record
    push: array[stream_t] of boolean;
    header: array[stream_t] of header_t;
    request: boolean;
    configuration: configuration_request_t;
    response_ready: boolean;
  end;

  system_t: record
    -- register files, read data registered, old data on a same-address write
    memory: array[file_t] of array[word_t] of array[half_t] of id_t;
    read_data: array[file_t] of array[half_t] of id_t;

    clearing: boolean;
    clear_count: clear_count_t;

    queue: array[stream_t] of queue_t;
    last_stream: stream_t;
    tag: array[path_t] of tag_t;

    -- pipeline registers, named by the stage that uses them
    arbitrated: request_t;
    matched: request_t;
    updating: request_t;
    write_data: request_t;
    written: request_t;

    configuration_state: configuration_state_t;
    configuration: configuration_request_t;
    response_data: id_t;

    -- reference and bookkeeping
    reference: array[file_t] of array[path_t] of id_t;
    reference_tag: array[path_t] of tag_t;
    tag_write_open: boolean;
    next_id: 1..REQUESTS+1;
    offered: count_t;
    pushed: array[stream_t] of count_t;
    decided: array[stream_t] of count_t;
  end;

var
  system: system_t;

-- functions

function Word(path: path_t): word_t;
begin
  return path % WORDS;
end;

function Half(path: path_t): half_t;
begin
  return path / WORDS;
end;

-- Keys stand for a HopID together with its stream. Paths 0 and 2 start on
-- stream 0 (KEY_0, KEY_2), path 1 on stream 1 (KEY_1). KEY_3 on stream 1
-- is not tracked until a tag write moves path 2 onto it.
function KeyOf(path: path_t): key_t;
begin
  switch path
  case 0: return KEY_0;
  case 1: return KEY_1;
  else return KEY_2;
  endswitch;
end;

function StreamKey(stream: stream_t; index: 0..1): key_t;
begin
  if stream = 0 then
    return index = 0 ? KEY_0 : KEY_2;
  endif;
  return index = 0 ? KEY_1 : KEY_3;
end;

function RequestReady(var s: system_t): boolean;
begin
  return !s.clearing & s.configuration_state = IDLE;
end;

function Drained(var s: system_t): boolean;
begin
  return !s.clearing
       & s.configuration_state = IDLE
       & s.queue[0].count = 0
       & s.queue[1].count = 0
       & !s.arbitrated.valid
       & !s.matched.valid
       & !s.updating.valid
       & !s.write_data.valid;
end;

procedure Idle(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure Quiet(var stimulus: stimulus_t; response_ready: boolean);
begin
  undefine stimulus;
  stimulus.push[0] := false;
  stimulus.push[1] := false;
  stimulus.request := false;
  stimulus.response_ready := response_ready;
end;

-- Decodes a stimulus choice: 0 nothing, 1..4 a header on stream 0,
-- 5..8 a header on stream 1, 9..24 a header on each stream, 25..36 a
-- path-state access and 37..39 a tag write that moves path 0 onto KEY_1,
-- moves path 2 onto KEY_3 or clears path 1.
procedure Decode(choice: choice_t; response_ready: boolean; var stimulus: stimulus_t);
var index: 0..CHOICES;
begin
  Quiet(stimulus, response_ready);

  if choice >= 1 & choice <= 8 then
    index := choice - 1;
    stimulus.push[index / 4] := true;
    stimulus.header[index / 4].key := StreamKey(index / 4, (index % 4) / 2);
    stimulus.header[index / 4].sop := (index % 2) = 1;
  elsif choice >= 9 & choice <= 24 then
    index := choice - 9;
    stimulus.push[0] := true;
    stimulus.header[0].key := StreamKey(0, (index / 4) / 2);
    stimulus.header[0].sop := ((index / 4) % 2) = 1;
    stimulus.push[1] := true;
    stimulus.header[1].key := StreamKey(1, (index % 4) / 2);
    stimulus.header[1].sop := (index % 2) = 1;
  elsif choice >= 25 & choice <= 36 then
    index := choice - 25;
    stimulus.request := true;
    stimulus.configuration.path := index % PATHS;
    switch index / PATHS
    case 0: stimulus.configuration.operation := WRITE_CREDIT;
    case 1: stimulus.configuration.operation := WRITE_SEQUENCE;
    case 2: stimulus.configuration.operation := READ_CREDIT;
    else stimulus.configuration.operation := READ_SEQUENCE;
    endswitch;
  elsif choice >= 37 then
    stimulus.request := true;
    stimulus.configuration.operation := WRITE_TAG;
    switch choice
    case 37:
      stimulus.configuration.path := 0;
      stimulus.configuration.tag.key := KEY_1;
      stimulus.configuration.tag.valid := true;
    case 38:
      stimulus.configuration.path := 2;
      stimulus.configuration.tag.key := KEY_3;
      stimulus.configuration.tag.valid := true;
    else
      stimulus.configuration.path := 1;
      stimulus.configuration.tag.key := KEY_1;
      stimulus.configuration.tag.valid := false;
    endswitch;
  endif;
end;

function Offers(choice: choice_t): count_t;
begin
  if choice = 0 then
    return 0;
  elsif choice >= 9 & choice <= 24 then
    return 2;
  endif;
  return 1;
end;

-- Headers appear only after the clear, because the bonders do not pop
-- during it. A configuration request is offered only while ready is high.
function Allowed(var s: system_t; choice: choice_t; response_ready: boolean): boolean;
begin
  if response_ready & s.configuration_state != RESPOND then
    return false;
  endif;
  if choice = 0 then
    return true;
  endif;
  if s.offered + Offers(choice) > REQUESTS then
    return false;
  endif;
  if choice <= 24 then
    return !s.clearing;
  endif;
  return RequestReady(s);
end;

-- One clock cycle: every stage reads the registers of s and writes those
-- of next. The drain check runs it unchecked, because every cycle it runs
-- is also reached by the search, which reports a failure with its trace.
procedure Cycle(var s: system_t; stimulus: stimulus_t; checked: boolean);
var
  next: system_t;
  value: id_t;
  found: boolean;
  stream: stream_t;
begin
  next := s;

  -- write-back
  Idle(next.written);
  if s.write_data.valid then
    for file: file_t do
      if s.write_data.writes[file] then
        assert !checked | !s.clearing "write-back during the clear";
        assert !checked | s.write_data.id > s.memory[file][Word(s.write_data.path)][Half(s.write_data.path)] "writes out of arbitration order";
        next.memory[file][Word(s.write_data.path)][Half(s.write_data.path)] := s.write_data.id;
      endif;
    endfor;
    next.written.valid := true;
    next.written.id := s.write_data.id;
    next.written.writes := s.write_data.writes;
    next.written.matched := s.write_data.matched;
    if s.write_data.matched then
      next.written.path := s.write_data.path;
    endif;
  endif;

  -- Clear. The words are spread over CLEAR_CYCLES so that the clear still
  -- outlasts the pipeline, as the 64-word clear does.
  if s.clearing then
    if s.clear_count % (CLEAR_CYCLES / WORDS) = 0 then
      for file: file_t do
        for half: half_t do
          next.memory[file][s.clear_count / (CLEAR_CYCLES / WORDS)][half] := 0;
        endfor;
      endfor;
    endif;
    if s.clear_count = CLEAR_CYCLES - 1 then
      next.clearing := false;
      undefine next.clear_count;
    else
      next.clear_count := s.clear_count + 1;
    endif;
  endif;

  -- read data and update
  Idle(next.write_data);
  if s.updating.valid then
    for file: file_t do
      if s.updating.reads[file] then
        if s.updating.from_write_data[file] then
          value := s.write_data.id;
        elsif s.updating.from_written[file] then
          value := s.written.id;
        else
          value := s.read_data[file][Half(s.updating.path)];
        endif;
        assert !checked | value = s.updating.expect[file] "update reads a stale value";
        if s.updating.configuration then
          next.response_data := value;
        endif;
      endif;
    endfor;

    if s.updating.configuration then
      assert !checked | s.configuration_state = SLOT "response without a request";
      next.configuration_state := RESPOND;
    else
      assert !checked | s.updating.order = s.decided[s.updating.stream] "decision out of queue order";
      next.decided[s.updating.stream] := s.decided[s.updating.stream] + 1;
    endif;

    next.write_data.valid := true;
    next.write_data.id := s.updating.id;
    next.write_data.writes := s.updating.writes;
    next.write_data.matched := s.updating.matched;
    if s.updating.matched then
      next.write_data.path := s.updating.path;
    endif;
  endif;

  -- read address and forward selects
  undefine next.read_data;
  Idle(next.updating);
  if s.matched.valid then
    next.updating := s.matched;
    for file: file_t do
      if s.matched.reads[file] then
        for half: half_t do
          next.read_data[file][half] := s.memory[file][Word(s.matched.path)][half];
        endfor;
      endif;
      next.updating.from_write_data[file] := s.matched.reads[file] & s.updating.valid & s.updating.writes[file] & s.updating.path = s.matched.path;
      next.updating.from_written[file] := s.matched.reads[file] & s.write_data.valid & s.write_data.writes[file] & s.write_data.path = s.matched.path;
    endfor;
  endif;

  -- match
  Idle(next.matched);
  if s.arbitrated.valid then
    next.matched := s.arbitrated;
    undefine next.matched.key;
    undefine next.matched.sop;
    if s.arbitrated.configuration then
      next.matched.matched := true;
    else
      found := false;
      for path: path_t do
        if !found & s.tag[path].valid & s.tag[path].key = s.arbitrated.key then
          found := true;
          next.matched.path := path;
        endif;
      endfor;
      next.matched.matched := found;

      -- Tags must be those of the reference unless a tag write is between
      -- its request and its response cycle.
      if !s.tag_write_open then
        for path: path_t do
          assert !checked | (s.tag[path].valid = s.reference_tag[path].valid
               & (!s.tag[path].valid | s.tag[path].key = s.reference_tag[path].key)) "header matched with a stale tag";
        endfor;
      endif;
    endif;

    for file: file_t do
      next.matched.reads[file] := false;
      next.matched.writes[file] := false;
    endfor;
    if next.matched.matched then
      if s.arbitrated.configuration then
        switch s.arbitrated.operation
        case WRITE_CREDIT: next.matched.writes[CREDIT] := true;
        case WRITE_SEQUENCE: next.matched.writes[SEQUENCE] := true;
        case READ_CREDIT: next.matched.reads[CREDIT] := true;
        case READ_SEQUENCE: next.matched.reads[SEQUENCE] := true;
        else error "tag write in a pipeline slot";
        endswitch;
      else
        next.matched.reads[CREDIT] := true;
        next.matched.reads[SEQUENCE] := true;
        next.matched.writes[CREDIT] := true;
        next.matched.writes[SEQUENCE] := s.arbitrated.sop;
      endif;

      -- reference: the request is applied here, in arbitration order
      for file: file_t do
        if next.matched.reads[file] then
          next.matched.expect[file] := s.reference[file][next.matched.path];
        endif;
        if next.matched.writes[file] then
          next.reference[file][next.matched.path] := s.arbitrated.id;
        endif;
      endfor;
    else
      undefine next.matched.path;
    endif;
  endif;

  -- arbitrate: a configuration slot first, else round robin
  Idle(next.arbitrated);
  if !s.clearing then
    if s.configuration_state = DECODE & s.configuration.operation != WRITE_TAG then
      next.arbitrated.valid := true;
      next.arbitrated.configuration := true;
      next.arbitrated.operation := s.configuration.operation;
      next.arbitrated.path := s.configuration.path;
      next.arbitrated.id := s.next_id;
      next.next_id := s.next_id + 1;
      next.configuration_state := SLOT;
    else
      found := false;
      for step: 1..STREAMS do
        stream := (s.last_stream + step) % STREAMS;
        if !found & s.queue[stream].count > 0 then
          found := true;
          next.last_stream := stream;
          next.arbitrated.valid := true;
          next.arbitrated.configuration := false;
          next.arbitrated.key := s.queue[stream].entry[0].key;
          next.arbitrated.sop := s.queue[stream].entry[0].sop;
          next.arbitrated.order := s.queue[stream].entry[0].order;
          next.arbitrated.stream := stream;
          next.arbitrated.id := s.next_id;
          next.next_id := s.next_id + 1;

          for slot: 0..DEPTH-2 do
            next.queue[stream].entry[slot] := s.queue[stream].entry[slot + 1];
          endfor;
          undefine next.queue[stream].entry[DEPTH - 1];
          next.queue[stream].count := s.queue[stream].count - 1;
        endif;
      endfor;
    endif;
  endif;

  -- Header queues. A header that finds its queue full is dropped, even
  -- when the head leaves in the same cycle.
  for stream: stream_t do
    if stimulus.push[stream] then
      next.offered := next.offered + 1;
      if s.queue[stream].count < DEPTH then
        next.queue[stream].entry[next.queue[stream].count].key := stimulus.header[stream].key;
        next.queue[stream].entry[next.queue[stream].count].sop := stimulus.header[stream].sop;
        next.queue[stream].entry[next.queue[stream].count].order := s.pushed[stream];
        next.queue[stream].count := next.queue[stream].count + 1;
        next.pushed[stream] := s.pushed[stream] + 1;
      endif;
    endif;
  endfor;

  -- configuration: one request outstanding until its response is taken
  switch s.configuration_state
  case IDLE:
    if stimulus.request then
      next.offered := next.offered + 1;
      next.configuration := stimulus.configuration;
      next.configuration_state := DECODE;
      next.tag_write_open := stimulus.configuration.operation = WRITE_TAG;
    endif;
  case DECODE:
    if s.configuration.operation = WRITE_TAG then
      next.tag[s.configuration.path] := s.configuration.tag;
      undefine next.response_data;
      next.configuration_state := RESPOND;
    endif;
  case RESPOND:
    if s.tag_write_open then
      next.reference_tag[s.configuration.path] := s.configuration.tag;
      next.tag_write_open := false;
    endif;
    if stimulus.response_ready then
      next.configuration_state := IDLE;
      undefine next.configuration;
      undefine next.response_data;
    endif;
  endswitch;

  s := next;
end;

-- Runs s with no further stimulus and every response taken.
function Drains(var s: system_t): boolean;
var copy: system_t; stimulus: stimulus_t;
begin
  copy := s;
  Quiet(stimulus, false);
  for cycle: 1..DRAIN_CYCLES do
    if Drained(copy) then
      return true;
    endif;
    stimulus.response_ready := copy.configuration_state = RESPOND;
    Cycle(copy, stimulus, false);
  endfor;
  return Drained(copy);
end;

ruleset choice: choice_t; response_ready: boolean do
  rule "cycle"
    Allowed(system, choice, response_ready)
  ==>
  var stimulus: stimulus_t;
  begin
    Decode(choice, response_ready, stimulus);
    Cycle(system, stimulus, true);
  end;
end;

-- core reset released: the clear starts, register files hold no known value

startstate
begin
  undefine system;
  system.clearing := true;
  system.clear_count := 0;

  for stream: stream_t do
    system.queue[stream].count := 0;
    system.pushed[stream] := 0;
    system.decided[stream] := 0;
  endfor;
  system.last_stream := STREAMS - 1;

  for path: path_t do
    system.tag[path].key := KeyOf(path);
    system.tag[path].valid := true;
    system.reference_tag[path] := system.tag[path];
    for file: file_t do
      system.reference[file][path] := 0;
    endfor;
  endfor;
  system.tag_write_open := false;

  Idle(system.arbitrated);
  Idle(system.matched);
  Idle(system.updating);
  Idle(system.write_data);
  Idle(system.written);

  system.configuration_state := IDLE;
  system.next_id := 1;
  system.offered := 0;
end;

invariant "register files match the reference when drained"
  Drained(system) ->
    forall file: file_t do
      forall path: path_t do
        system.memory[file][Word(path)][Half(path)] = system.reference[file][path]
      endforall
    endforall;

invariant "cfg_req_ready low during the clear"
  system.clearing -> system.configuration_state = IDLE;

invariant "every request finishes, the clear ends and cfg_req_ready rises"
  Drains(system);
