-- Path-state update rules of one tracked path against a signed-distance specification
--
-- Sizes are shrunk from the design (design value in parentheses): credit
-- fields 3 bits (12), PCIe and DisplayPort sequence numbers 3 bits (12),
-- USB sequence numbers 2 bits (3), saturating counters 2 bits (8). The
-- keys KEY_A and KEY_B each stand for a HopID or route key with its stream.
-- Every message is applied whole, in arbitration order, and the timing of
-- the state pipeline is left to pipeline.m.
--
-- Left out: the reassembly decision (keep, open packet, aborts), trigger
-- record fields other than the flags, the unmatched-header counter, a
-- second tracked path, and configuration writes of every value (see the
-- write rules). The link stays inside the windows in which the modular
-- rules agree with the signed ones (see DataAllowed and GrantAllowed).

const
  CREDIT_MOD: 8;
  CREDIT_HALF: 4;
  FIELD_MOD: 8;
  WIDE_MOD: 8;
  WIDE_HALF: 4;
  NARROW_MOD: 4;
  NARROW_HALF: 2;
  COUNT_MAX: 3;

type
  credit_t: 0..CREDIT_MOD-1;
  field_t: 0..FIELD_MOD-1;
  count_t: 0..COUNT_MAX;
  balance_t: -CREDIT_MOD..CREDIT_MOD;
  step_t: -WIDE_HALF..WIDE_HALF-1;
  wide_t: -64..64;
  class_t: enum {PCIE, DISPLAYPORT, USB, NONE};
  key_t: enum {KEY_A, KEY_B};
  kind_t: enum {DATA, GRANT};

  message_t: record
    kind: kind_t;
    key: key_t;
    sop: boolean;
    has_value: boolean;
    value: field_t;
  end;

  flags_t: record
    gap: boolean;
    replay: boolean;
    seq_error: boolean;
    overrun: boolean;
    backward: boolean;
    trace: boolean;
  end;

  tag_t: record
    key: key_t;
    class: class_t;
    valid: boolean;
    trace: boolean;
    check: boolean;
  end;

  credit_word_t: record
    consumed: credit_t;
    limit: credit_t;
    violations: count_t;
  end;

  sequence_word_t: record
    expected: field_t;
    started: boolean;
    replays: count_t;
    gaps: count_t;
    reserved: boolean;
  end;

var
  tag: tag_t;
  credit: credit_word_t;
  sequence: sequence_word_t;

  -- specification: credits as a signed balance, sequence steps as signed distances
  spec_limit: credit_t;
  spec_available: balance_t;
  spec_violations: count_t;
  spec_started: boolean;
  spec_expected: field_t;
  spec_replays: count_t;
  spec_gaps: count_t;

-- functions

function Saturate(count: count_t): count_t;
begin
  if count = COUNT_MAX then
    return COUNT_MAX;
  endif;
  return count + 1;
end;

function Modulus(class: class_t): wide_t;
begin
  if class = USB then
    return NARROW_MOD;
  endif;
  return WIDE_MOD;
end;

function Wrap(value: wide_t; modulus: wide_t): wide_t;
begin
  return ((value % modulus) + modulus) % modulus;
end;

function Half(class: class_t): field_t;
begin
  if class = USB then
    return NARROW_HALF;
  endif;
  return WIDE_HALF;
end;

function Signed(value: credit_t): balance_t;
begin
  if value >= CREDIT_HALF then
    return value - CREDIT_MOD;
  endif;
  return value;
end;

function Matches(key: key_t): boolean;
begin
  return tag.valid & tag.key = key;
end;

function SequenceApplies(sop: boolean; has_value: boolean): boolean;
begin
  return sop & has_value & tag.class != NONE;
end;

procedure ClearFlags(var flags: flags_t);
begin
  flags.gap := false;
  flags.replay := false;
  flags.seq_error := false;
  flags.overrun := false;
  flags.backward := false;
  flags.trace := false;
end;

-- design: update rules as written for the state pipeline

procedure DesignCredit(var flags: flags_t);
var available: credit_t;
begin
  if tag.check then
    available := Wrap(credit.limit - credit.consumed, CREDIT_MOD);
    if available = 0 | available >= CREDIT_HALF then
      credit.violations := Saturate(credit.violations);
      flags.overrun := true;
    endif;
  endif;
  credit.consumed := Wrap(credit.consumed + 1, CREDIT_MOD);
end;

procedure DesignSequence(value: field_t; var flags: flags_t);
var modulus: wide_t; received: field_t; distance: field_t;
begin
  modulus := Modulus(tag.class);
  received := Wrap(value, modulus);

  if !sequence.started then
    sequence.expected := Wrap(received + 1, modulus);
    sequence.started := true;
    return;
  endif;

  distance := Wrap(received - sequence.expected, modulus);
  if distance = 0 then
    sequence.expected := Wrap(received + 1, modulus);
  elsif distance >= Half(tag.class) then
    if tag.class = PCIE then
      sequence.replays := Saturate(sequence.replays);
      flags.replay := true;
    else
      sequence.gaps := Saturate(sequence.gaps);
      flags.seq_error := true;
      sequence.expected := Wrap(received + 1, modulus);
    endif;
  else
    sequence.gaps := Saturate(sequence.gaps);
    flags.gap := true;
    sequence.expected := Wrap(received + 1, modulus);
  endif;
end;

procedure DesignGrant(value: field_t; var flags: flags_t);
begin
  if Wrap(value - credit.limit, CREDIT_MOD) >= CREDIT_HALF then
    credit.violations := Saturate(credit.violations);
    flags.backward := true;
  else
    credit.limit := value;
  endif;
end;

procedure Design(message: message_t; var flags: flags_t);
begin
  ClearFlags(flags);

  -- unmatched header: counted elsewhere, path untouched
  if !Matches(message.key) then
    return;
  endif;
  flags.trace := tag.trace;

  switch message.kind
  case DATA:
    DesignCredit(flags);
    if SequenceApplies(message.sop, message.has_value) then
      DesignSequence(message.value, flags);
    endif;
  case GRANT:
    -- A grant shorter than 4 bytes carries no limit and leaves the path as it is.
    if message.has_value then
      DesignGrant(message.value, flags);
    endif;
  else
    error "unexpected message";
  endswitch;
end;

-- specification

procedure SpecData(message: message_t; step: step_t; var flags: flags_t);
var modulus: wide_t; expected: field_t;
begin
  ClearFlags(flags);
  if !Matches(message.key) then
    return;
  endif;
  flags.trace := tag.trace;

  if tag.check & spec_available <= 0 then
    spec_violations := Saturate(spec_violations);
    flags.overrun := true;
  endif;
  spec_available := spec_available - 1;

  if !SequenceApplies(message.sop, message.has_value) then
    return;
  endif;
  modulus := Modulus(tag.class);
  if !spec_started then
    spec_started := true;
    spec_expected := Wrap(message.value + 1, modulus);
    return;
  endif;

  expected := Wrap(spec_expected, modulus);
  if step > 0 then
    spec_gaps := Saturate(spec_gaps);
    flags.gap := true;
  elsif step < 0 & tag.class = PCIE then
    spec_replays := Saturate(spec_replays);
    flags.replay := true;
    return;
  elsif step < 0 then
    spec_gaps := Saturate(spec_gaps);
    flags.seq_error := true;
  endif;
  spec_expected := Wrap(expected + step + 1, modulus);
end;

procedure SpecGrant(message: message_t; step: step_t; var flags: flags_t);
begin
  ClearFlags(flags);
  if !Matches(message.key) then
    return;
  endif;
  flags.trace := tag.trace;

  if !message.has_value then
    return;
  endif;
  if step < 0 then
    spec_violations := Saturate(spec_violations);
    flags.backward := true;
  else
    spec_limit := Wrap(spec_limit + step, CREDIT_MOD);
    spec_available := spec_available + step;
  endif;
end;

-- link

-- Builds the received sequence number from the signed step. The upper
-- bit of a USB number lies outside the class width and must be ignored.
function WireSequence(sop: boolean; has_value: boolean; step: step_t; upper: 0..1): field_t;
begin
  if !SequenceApplies(sop, has_value) then
    return 0;
  endif;
  if !spec_started then
    return Wrap(step, FIELD_MOD);
  endif;
  if tag.class = USB then
    return Wrap(spec_expected + step, NARROW_MOD) + upper * NARROW_MOD;
  endif;
  return Wrap(spec_expected + step, WIDE_MOD);
end;

-- One rule instance per distinct received value, so steps and the upper
-- bit are pinned where the value is ignored. The link steps at most half
-- the class range either way, because a longer step reads as one in the
-- other direction (a USB number 4 ahead reads as 4 behind). It also stops
-- sending once half the credit range has been overrun, because from there
-- on the overrun test sees credit again.
function DataAllowed(key: key_t; sop: boolean; has_value: boolean; step: step_t; upper: 0..1): boolean;
begin
  if !Matches(key) then
    return step = 0 & upper = 0 & !sop & !has_value;
  endif;
  if spec_available <= -CREDIT_HALF then
    return false;
  endif;
  if !SequenceApplies(sop, has_value) then
    return step = 0 & upper = 0;
  endif;
  if !spec_started then
    return upper = 0;
  endif;
  if step < -Half(tag.class) | step >= Half(tag.class) then
    return false;
  endif;
  return upper = 0 | tag.class = USB;
end;

ruleset key: key_t; sop: boolean; has_value: boolean; step: step_t; upper: 0..1 do
  rule "data fragment"
    DataAllowed(key, sop, has_value, step, upper)
  ==>
  var message: message_t; design_flags: flags_t; spec_flags: flags_t;
  begin
    message.kind := DATA;
    message.key := key;
    message.sop := sop;
    message.has_value := has_value;
    message.value := WireSequence(sop, has_value, step, upper);

    Design(message, design_flags);
    SpecData(message, step, spec_flags);
    assert design_flags = spec_flags "data fragment events";
  end;
end;

-- The link never grants more than half the credit range ahead of what
-- was consumed, because the overrun test would read it as a deficit.
function GrantAllowed(key: key_t; has_value: boolean; step: step_t): boolean;
begin
  if !Matches(key) then
    return step = 0 & !has_value;
  endif;
  if !has_value then
    return step = 0;
  endif;
  return spec_available + step < CREDIT_HALF;
end;

ruleset key: key_t; has_value: boolean; step: step_t do
  rule "credit grant"
    GrantAllowed(key, has_value, step)
  ==>
  var message: message_t; design_flags: flags_t; spec_flags: flags_t;
  begin
    message.kind := GRANT;
    message.key := key;
    message.sop := false;
    message.has_value := has_value;
    message.value := Wrap(spec_limit + step, CREDIT_MOD);

    Design(message, design_flags);
    SpecGrant(message, step, spec_flags);
    assert design_flags = spec_flags "credit grant events";
  end;
end;

-- configuration path-state accesses

-- Written values are cut to those that reach states the rules cannot
-- reach by themselves: any balance, consumed near the wrap, saturated
-- counters and bits 31:29 set.
ruleset limit: credit_t; wrapping: boolean; saturated: boolean do
  rule "write credit state"
  var consumed: credit_t;
  begin
    consumed := wrapping ? CREDIT_MOD - 1 : 0;
    credit.consumed := consumed;
    credit.limit := limit;
    credit.violations := saturated ? COUNT_MAX : 0;

    spec_limit := limit;
    spec_available := Signed(Wrap(limit - consumed, CREDIT_MOD));
    spec_violations := credit.violations;
  end;
end;

ruleset expected: field_t; started: boolean; saturated: boolean; reserved: boolean do
  rule "write sequence state"
    started | expected = 0
  ==>
  begin
    sequence.expected := expected;
    sequence.started := started;
    sequence.replays := saturated ? COUNT_MAX : 0;
    sequence.gaps := saturated ? COUNT_MAX : 0;
    -- Bits 31:29 are dropped on the write, so a read always returns them as 0.
    sequence.reserved := false;

    spec_started := started;
    if started then
      spec_expected := expected;
    else
      undefine spec_expected;
    endif;
    spec_replays := sequence.replays;
    spec_gaps := sequence.gaps;
  end;
end;

rule "read credit state"
begin
  assert credit.limit = spec_limit "credit read: limit";
  assert (Wrap(credit.limit - credit.consumed, CREDIT_MOD)) = Wrap(spec_available, CREDIT_MOD) "credit read: consumed";
  assert credit.violations = spec_violations "credit read: violations";
end;

rule "read sequence state"
begin
  assert sequence.started = spec_started "sequence read: started";
  assert !spec_started | sequence.expected = spec_expected "sequence read: expected";
  assert sequence.replays = spec_replays "sequence read: replays";
  assert sequence.gaps = spec_gaps "sequence read: gaps";
  assert !sequence.reserved "sequence read: bits 31:29";
end;

-- tag writes move the path to another key or class and keep its state

ruleset key: key_t; class: class_t; trace: boolean; check: boolean do
  rule "write tag"
  begin
    tag.key := key;
    tag.class := class;
    tag.valid := true;
    tag.trace := trace;
    tag.check := check;
  end;
end;

rule "clear tag"
begin
  tag.key := KEY_A;
  tag.class := PCIE;
  tag.valid := false;
  tag.trace := false;
  tag.check := false;
end;

-- state after the clear, with a PCIe tag on KEY_A

startstate
begin
  tag.key := KEY_A;
  tag.class := PCIE;
  tag.valid := true;
  tag.trace := false;
  tag.check := true;

  credit.consumed := 0;
  credit.limit := 0;
  credit.violations := 0;
  sequence.expected := 0;
  sequence.started := false;
  sequence.replays := 0;
  sequence.gaps := 0;
  sequence.reserved := false;

  spec_limit := 0;
  spec_available := 0;
  spec_violations := 0;
  spec_started := false;
  undefine spec_expected;
  spec_replays := 0;
  spec_gaps := 0;
end;

invariant "credit limit" credit.limit = spec_limit;
invariant "credit balance" (Wrap(credit.limit - credit.consumed, CREDIT_MOD)) = Wrap(spec_available, CREDIT_MOD);
invariant "violations" credit.violations = spec_violations;
invariant "started" sequence.started = spec_started;
invariant "expected sequence" !spec_started | sequence.expected = spec_expected;
invariant "replays" sequence.replays = spec_replays;
invariant "gaps" sequence.gaps = spec_gaps;
invariant "sequence bits 31:29" !sequence.reserved;
