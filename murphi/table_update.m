-- Table update protocol of the SRAM arbiter, message level

const
  -- control processor rule 2, switched off by the run that must fail
  NEXT_HOP_FIRST: true;

  REQUEST_DEPTH: 2;
  RESPONSE_DEPTH: 4;
  HOST_RESPONSE_DEPTH: 2;
  EPOCHS: 4;
  WORDS: 4;

type
  Pipe: scalarset(2);
  Epoch: 0..EPOCHS-1;
  WordIndex: 0..WORDS-1;

  -- next-hop word: 0 is type invalid, valid writes alternate between 1 and 2
  Version: 0..2;

  Kind: enum { LabelKind, NextHopKind };
  Op: enum { LabelRead, NextHopRead, LabelWrite, NextHopWrite };
  -- each pipeline runs its lookups through a label stage and a next-hop
  -- stage, so two can be in flight
  LabelStage: enum { LabelIdle, WaitLabel, HaveLabel };
  HopStage: enum { HopIdle, WaitNextHop };

  -- Epochs are kept relative to the lookup unit's own epoch, which is 0 in
  -- these terms. This drops the counter from the state and keeps every
  -- comparison, wrap-around included.
  Request: record
    epoch: Epoch;
    kind: Kind;
  end;

  Response: record
    epoch: Epoch;
    kind: Kind;
    index: WordIndex;
    data: Version;
    stale: boolean;
  end;

  Command: record
    op: Op;
    value: Version;
  end;

var
  -- SRAM
  label_valid: boolean;
  next_hop: array [WordIndex] of Version;

  -- lookup crossings
  up: array [Pipe] of boolean;
  request_count: array [Pipe] of 0..REQUEST_DEPTH;
  request_fifo: array [Pipe] of array [0..REQUEST_DEPTH-1] of Request;
  response_count: array [Pipe] of 0..RESPONSE_DEPTH;
  response_fifo: array [Pipe] of array [0..RESPONSE_DEPTH-1] of Response;

  -- host crossing
  host_up: boolean;
  host_request_full: boolean;
  host_request: Command;
  host_response_count: 0..HOST_RESPONSE_DEPTH;
  host_response_stale: array [0..HOST_RESPONSE_DEPTH-1] of boolean;

  -- arbiter and controller
  credit: array [Pipe] of 0..RESPONSE_DEPTH;
  host_credit: 0..HOST_RESPONSE_DEPTH;
  burst: record
    active: boolean;
    host: boolean;
    pipe: Pipe;
    op: Op;
    index: WordIndex;
    value: Version;
    epoch: Epoch;
    dead: boolean;
    stale: boolean;
  end;

  -- lookup units
  lookup: array [Pipe] of record
    label: LabelStage;
    label_epoch: Epoch;
    hop: HopStage;
    first: Version;
    mixed: boolean;
  end;

  -- registers and resets
  busy: boolean;
  done: boolean;
  aborted: boolean;
  fwd_enable: boolean;
  sram_reset_request: boolean;
  sram_in_reset: boolean;
  core_in_reset: boolean;
  reg_in_reset: boolean;

  -- control processor
  cp: record
    waiting: boolean;
    retry: boolean;
    command: Command;
    next_hop_valid: boolean;
    label_invalid: boolean;
    version: Version;
  end;

  -- checker state, not hardware: the stale flags above and the quiet spell
  quiet: boolean;

function burst_length(op: Op): 0..WORDS;
begin
  if op = NextHopRead | op = NextHopWrite then
    return WORDS;
  end;
  return 1;
end;

function credit_needed(k: Kind): 0..WORDS;
begin
  if k = NextHopKind then
    return WORDS;
  end;
  return 1;
end;

function burst_for(p: Pipe): boolean;
begin
  return burst.active & !burst.host & burst.pipe = p;
end;

procedure end_label(p: Pipe);
begin
  lookup[p].label := LabelIdle;
  undefine lookup[p].label_epoch;
end;

procedure end_hop(p: Pipe);
begin
  lookup[p].hop := HopIdle;
  undefine lookup[p].first;
  undefine lookup[p].mixed;
end;

procedure end_lookups(p: Pipe);
begin
  end_label(p);
  end_hop(p);
end;

procedure end_burst();
begin
  undefine burst;
  burst.active := false;
end;

-- crossing resets

-- Both sides of a crossing go down in one step. This stands for the partner
-- reset being asserted asynchronously on the far side.
procedure lookup_crossing_down(p: Pipe);
begin
  if up[p] then
    up[p] := false;
    credit[p] := RESPONSE_DEPTH;
    request_count[p] := 0;
    undefine request_fifo[p];
    response_count[p] := 0;
    undefine response_fifo[p];
    end_lookups(p);

    -- lookup epoch steps on, so older tags move one down
    if burst_for(p) then
      burst.epoch := (burst.epoch + EPOCHS - 1) % EPOCHS;
      burst.dead := true;
      burst.stale := true;
    end;
  end;
end;

procedure host_crossing_down();
begin
  if host_up then
    host_up := false;
    host_credit := HOST_RESPONSE_DEPTH;
    host_request_full := false;
    undefine host_request;
    host_response_count := 0;
    undefine host_response_stale;
    if busy then
      busy := false;
      aborted := true;
    end;
    if burst.active & burst.host then
      burst.dead := true;
      burst.stale := true;
    end;
  end;
end;

-- FIFOs

procedure push_request(p: Pipe; k: Kind);
begin
  assert request_count[p] < REQUEST_DEPTH "request FIFO overflow";
  request_fifo[p][request_count[p]].epoch := 0;
  request_fifo[p][request_count[p]].kind := k;
  request_count[p] := request_count[p] + 1;
end;

procedure pop_request(p: Pipe);
begin
  for i: 0..REQUEST_DEPTH-2 do
    if i + 1 < request_count[p] then
      request_fifo[p][i] := request_fifo[p][i+1];
    else
      undefine request_fifo[p][i];
    end;
  end;
  undefine request_fifo[p][REQUEST_DEPTH-1];
  request_count[p] := request_count[p] - 1;
end;

procedure push_response(p: Pipe; r: Response);
begin
  if up[p] & !burst.dead then
    assert response_count[p] < RESPONSE_DEPTH "response FIFO overflow";
    response_fifo[p][response_count[p]] := r;
    response_count[p] := response_count[p] + 1;
  end;
end;

procedure pop_response(p: Pipe);
begin
  for i: 0..RESPONSE_DEPTH-2 do
    if i + 1 < response_count[p] then
      response_fifo[p][i] := response_fifo[p][i+1];
    else
      undefine response_fifo[p][i];
    end;
  end;
  undefine response_fifo[p][RESPONSE_DEPTH-1];
  response_count[p] := response_count[p] - 1;
  assert credit[p] < RESPONSE_DEPTH "lookup credit above the FIFO depth";
  credit[p] := credit[p] + 1;
end;

procedure push_done();
begin
  if host_up & !burst.dead then
    assert host_response_count < HOST_RESPONSE_DEPTH "host response FIFO overflow";
    host_response_stale[host_response_count] := burst.stale;
    host_response_count := host_response_count + 1;
  end;
end;

procedure pop_done();
begin
  for i: 0..HOST_RESPONSE_DEPTH-2 do
    if i + 1 < host_response_count then
      host_response_stale[i] := host_response_stale[i+1];
    else
      undefine host_response_stale[i];
    end;
  end;
  undefine host_response_stale[HOST_RESPONSE_DEPTH-1];
  host_response_count := host_response_count - 1;
  assert host_credit < HOST_RESPONSE_DEPTH "host credit above the FIFO depth";
  host_credit := host_credit + 1;
end;

function drained(): boolean;
begin
  return !busy & !burst.active & !host_request_full & host_response_count = 0
       & !sram_reset_request & !sram_in_reset & !core_in_reset & !reg_in_reset
       & host_up
       & (forall p: Pipe do
            up[p] & lookup[p].label = LabelIdle & lookup[p].hop = HopIdle
            & request_count[p] = 0 & response_count[p] = 0
          end);
end;

-- The label table has been cleared at power-up (rule 1), so forwarding may
-- start at once.
startstate
begin
  label_valid := false;
  for i: WordIndex do
    next_hop[i] := 0;
  end;

  for p: Pipe do
    up[p] := true;
    credit[p] := RESPONSE_DEPTH;
    request_count[p] := 0;
    undefine request_fifo[p];
    response_count[p] := 0;
    undefine response_fifo[p];
    end_lookups(p);
  end;
  host_up := true;
  host_credit := HOST_RESPONSE_DEPTH;
  host_request_full := false;
  undefine host_request;
  host_response_count := 0;
  undefine host_response_stale;
  end_burst();

  busy := false;
  done := false;
  aborted := false;
  fwd_enable := false;
  sram_reset_request := false;
  sram_in_reset := false;
  core_in_reset := false;
  reg_in_reset := false;

  cp.waiting := false;
  cp.retry := false;
  undefine cp.command;
  cp.next_hop_valid := false;
  cp.label_invalid := true;
  cp.version := 1;
  quiet := false;
end;

-- control processor

procedure issue(c: Command);
begin
  cp.command := c;
  cp.waiting := true;
  cp.retry := false;
  done := false;
  aborted := false;
  if c.op = NextHopWrite then
    cp.next_hop_valid := false;
  else
    cp.label_invalid := false;
  end;

  -- TBL_CMD while the host crossing is down ends aborted at once
  if host_up then
    assert !host_request_full "second host command queued";
    busy := true;
    host_request := c;
    host_request_full := true;
  else
    aborted := true;
  end;
end;

rule "cp writes next hop"
  !quiet & !reg_in_reset & !cp.waiting & !cp.retry
==>
var c: Command;
begin
  c.op := NextHopWrite;
  c.value := cp.version;
  cp.version := (cp.version = 1 ? 2 : 1);
  issue(c);
end;

ruleset valid: boolean do
  rule "cp writes label"
    !quiet & !reg_in_reset & !cp.waiting & !cp.retry
    & (!valid | !NEXT_HOP_FIRST | cp.next_hop_valid)
  ==>
  var c: Command;
  begin
    c.op := LabelWrite;
    c.value := (valid ? 1 : 0);
    issue(c);
  end;
end;

rule "cp rewrites aborted entry"
  !quiet & !reg_in_reset & !cp.waiting & cp.retry
==>
begin
  issue(cp.command);
end;

rule "cp sees command end"
  cp.waiting & !reg_in_reset & !busy & (done | aborted)
==>
begin
  cp.waiting := false;
  if aborted then
    cp.retry := true;
  else
    if cp.command.op = NextHopWrite then
      cp.next_hop_valid := true;
    else
      cp.label_invalid := (cp.command.value = 0);
    end;
    undefine cp.command;
  end;
end;

rule "cp enables forwarding"
  !quiet & !fwd_enable & (cp.next_hop_valid | cp.label_invalid)
==>
begin
  fwd_enable := true;
end;

-- resets

rule "sram soft reset requested"
  !quiet & !sram_reset_request & !sram_in_reset
==>
begin
  sram_reset_request := true;
end;

rule "sram soft reset taken"
  sram_reset_request & !burst.active
==>
begin
  sram_reset_request := false;
  sram_in_reset := true;
  for p: Pipe do
    lookup_crossing_down(p);
  end;
  host_crossing_down();
end;

rule "sram soft reset released"
  sram_in_reset
==>
begin
  sram_in_reset := false;
end;

rule "core soft reset"
  !quiet & !core_in_reset
==>
begin
  core_in_reset := true;
  for p: Pipe do
    lookup_crossing_down(p);
  end;
end;

rule "core soft reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

rule "register soft reset"
  !quiet & !reg_in_reset
==>
begin
  reg_in_reset := true;
  host_crossing_down();
  busy := false;
  done := false;
  aborted := false;
  if cp.waiting then
    cp.waiting := false;
    cp.retry := true;
  end;
end;

rule "register soft reset released"
  reg_in_reset
==>
begin
  reg_in_reset := false;
end;

ruleset p: Pipe do
  rule "lookup crossing up"
    !up[p] & !sram_in_reset & !core_in_reset
  ==>
  begin
    up[p] := true;
  end;
end;

rule "host crossing up"
  !host_up & !sram_in_reset & !reg_in_reset
==>
begin
  host_up := true;
end;

-- A burst cut here keeps the words already written, as the spec allows.
rule "board reset"
  !quiet
==>
begin
  for p: Pipe do
    lookup_crossing_down(p);
    up[p] := true;
  end;
  host_crossing_down();
  host_up := true;
  end_burst();
  sram_reset_request := false;
  sram_in_reset := false;
  core_in_reset := false;
  reg_in_reset := false;
  busy := false;
  done := false;
  aborted := false;
  fwd_enable := false;

  cp.waiting := false;
  cp.retry := false;
  undefine cp.command;
  cp.next_hop_valid := false;
  cp.label_invalid := false;
end;

-- lookup units

ruleset p: Pipe do
  rule "lookup starts"
    !quiet & fwd_enable & lookup[p].label = LabelIdle & up[p]
  ==>
  begin
    push_request(p, LabelKind);
    lookup[p].label := WaitLabel;
  end;

  -- the lookup moves on to the next-hop stage once that stage is free
  rule "lookup issues next hop"
    lookup[p].label = HaveLabel & lookup[p].hop = HopIdle
  ==>
  begin
    assert lookup[p].label_epoch = 0 "next-hop read from a label of another epoch";
    push_request(p, NextHopKind);
    lookup[p].hop := WaitNextHop;
    end_label(p);
  end;

  rule "lookup takes response"
    response_count[p] > 0
  ==>
  begin
    alias r: response_fifo[p][0] do
    alias l: lookup[p] do
      if r.epoch = 0 then
        assert !r.stale "stale response taken for a new request";
        switch r.kind
        case LabelKind:
          assert l.label = WaitLabel "label word while no label read is in flight";
          if r.data = 1 then
            l.label := HaveLabel;
            l.label_epoch := r.epoch;
          else
            end_label(p);
          end;
        case NextHopKind:
          assert l.hop = WaitNextHop "next-hop word while no next-hop read is in flight";
          if r.index = 0 then
            assert isundefined(l.first) "next-hop word 0 twice";
            l.first := r.data;
            l.mixed := false;
          else
            assert !isundefined(l.first) "next-hop word before word 0";
            if r.data != l.first then
              l.mixed := true;
            end;
          end;
          if r.index = WORDS-1 then
            assert !l.mixed "lookup returned a torn next-hop entry";
            assert l.first != 0 "valid label led to an invalid next hop";
            end_hop(p);
          end;
        endswitch;
      end;
    end;
    end;
    pop_response(p);
  end;
end;

-- arbiter

ruleset p: Pipe do
  rule "grant lookup"
    !burst.active & !sram_in_reset & !sram_reset_request & up[p]
    & request_count[p] > 0
    & credit[p] >= credit_needed(request_fifo[p][0].kind)
  ==>
  begin
    burst.active := true;
    burst.host := false;
    burst.pipe := p;
    burst.op := (request_fifo[p][0].kind = LabelKind ? LabelRead : NextHopRead);
    burst.index := 0;
    burst.epoch := request_fifo[p][0].epoch;
    burst.dead := false;
    burst.stale := false;
    credit[p] := credit[p] - burst_length(burst.op);
    pop_request(p);
  end;
end;

rule "grant host"
  !burst.active & !sram_in_reset & !sram_reset_request & host_up
  & host_request_full & host_credit >= 1
==>
begin
  burst.active := true;
  burst.host := true;
  burst.op := host_request.op;
  burst.value := host_request.value;
  burst.index := 0;
  burst.dead := false;
  burst.stale := false;
  host_credit := host_credit - 1;
  host_request_full := false;
  undefine host_request;
end;

-- controller, one SRAM word per step

rule "sram word"
  burst.active
==>
var r: Response;
begin
  switch burst.op
  case LabelRead:
    r.epoch := burst.epoch;
    r.kind := LabelKind;
    r.index := 0;
    r.data := (label_valid ? 1 : 0);
    r.stale := burst.stale;
    push_response(burst.pipe, r);
  case NextHopRead:
    r.epoch := burst.epoch;
    r.kind := NextHopKind;
    r.index := burst.index;
    r.data := next_hop[burst.index];
    r.stale := burst.stale;
    push_response(burst.pipe, r);
  case LabelWrite:
    label_valid := (burst.value = 1);
  case NextHopWrite:
    next_hop[burst.index] := burst.value;
  endswitch;

  if burst.index = burst_length(burst.op) - 1 then
    if burst.host then
      push_done();
    end;
    end_burst();
  else
    burst.index := burst.index + 1;
  end;
end;

-- host status

rule "host takes done"
  host_response_count > 0 & !reg_in_reset
==>
begin
  assert busy "done while no command in flight";
  assert !host_response_stale[0] "stale done taken for a new command";
  busy := false;
  done := true;
  pop_done();
end;

-- Progress is checked by deadlock detection. A quiet spell stops new work
-- and new resets, every rule still enabled uses up work, and only a drained
-- system may leave it, so a quiet state with nothing enabled is a deadlock.

rule "quiet starts"
  !quiet
==>
begin
  quiet := true;
end;

rule "quiet ends"
  quiet & drained()
==>
begin
  quiet := false;
end;

-- properties

invariant "a command the cp waits on ends done or aborted"
  !cp.waiting | busy | done | aborted;

invariant "done only for a written entry"
  !(done & cp.waiting)
  | (cp.command.op = NextHopWrite
     ? forall i: WordIndex do next_hop[i] = cp.command.value end
     : label_valid = (cp.command.value = 1));

function reserved(p: Pipe): 0..WORDS;
begin
  if !burst_for(p) | burst.dead then
    return 0;
  end;
  return burst_length(burst.op) - burst.index;
end;

invariant "credits match the response FIFOs"
  (forall p: Pipe do
     !up[p] | credit[p] + response_count[p] + reserved(p) = RESPONSE_DEPTH
   end)
  & (!host_up
     | host_credit + host_response_count
       + (burst.active & burst.host & !burst.dead ? 1 : 0) = HOST_RESPONSE_DEPTH);
