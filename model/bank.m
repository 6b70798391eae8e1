-- State bank with ECC write-back

const
  DESCRIPTORS: 2;
  GRANTS: 2;
  INJECTIONS: 1;
  MAX_BACKLOG: 2;

  -- Least number of cycles from a visit to the next admission. Above 5 no
  -- operation takes its word from a visit.
  VISIT_GAP: 1;

  -- bank stages
  A: 0;
  B: 1;
  C: 2;
  U: 3;
  S: 4;
  W1: 5;
  W2: 6;

  -- Rule selection. The values below are the rules of release 2.1, and 0
  -- selects the rule of release 2.0.
  VISIT_WRITES_BACK: 1;      -- 0: a visit that reads a corrected word does nothing
  UNCHANGED_WRITES_BACK: 1;  -- 0: a corrected word that an operation does not change stays unwritten

type
  Backlog: 0..MAX_BACKLOG;
  Balance: 0..GRANTS;
  Age: 0..2;             -- idle visits counted, 2 for two or more
  Stage: A..W2;
  OpKind: enum { NoOp, Bind, Enqueue, Grant, Visit };
  ErrorState: enum { ErrorNone, ErrorStored, ErrorRead, ErrorReported };

  QueueState: record
    bound: boolean;
    backlog: Backlog;
    balance: Balance;
    age: Age;
  end;

  Operation: record
    kind: OpKind;
    state: QueueState;
    write: boolean;
  end;

  Machine: record
    -- stages A to W2, and whether an operation left W2 in the last cycle
    stage: array [Stage] of Operation;
    retired: boolean;
    waiting: Operation;
    mapped: boolean;
    since_visit: 0..VISIT_GAP-1;

    -- stored word and its injected single error
    stored: QueueState;
    damaged: boolean;

    -- ghost: latest update, the injected error, budgets
    reference: QueueState;
    ecc_error: ErrorState;
    descriptors_left: 0..DESCRIPTORS;
    grants_left: 0..GRANTS;
    injections_left: 0..INJECTIONS;
    traffic: boolean;
  end;

var
  s: Machine;

procedure clear_operation(var o: Operation);
begin
  undefine o;
  o.kind := NoOp;
end;

procedure clear_state(var q: QueueState);
begin
  q.bound := false;
  q.backlog := 0;
  q.balance := 0;
  q.age := 0;
end;

function enqueues(o: Operation): boolean;
begin
  return o.kind = Bind | o.kind = Enqueue;
end;

function lesser(x: Balance; y: Backlog): Balance;
begin
  if x < y then
    return x;
  endif;
  return y;
end;

startstate "reset"
begin
  undefine s;
  for i: Stage do
    clear_operation(s.stage[i]);
  endfor;
  clear_operation(s.waiting);
  s.retired := false;
  s.mapped := false;
  s.since_visit := VISIT_GAP - 1;
  clear_state(s.stored);
  s.damaged := false;
  s.reference := s.stored;
  s.ecc_error := ErrorNone;
  s.descriptors_left := DESCRIPTORS;
  s.grants_left := GRANTS;
  s.injections_left := INJECTIONS;
  s.traffic := true;
end;

-- One tm_clk cycle. The inputs are a descriptor that resolves to the queue,
-- the operation that the bank admits (0 none, 1 the waiting enqueue, 2 a
-- grant, 3 a visit), the flags of a visit that updates in this cycle, and an
-- injection on this cycle's state write.
ruleset descriptor: boolean; admit: 0..3; mark: boolean; may_release: boolean; may_unbind: boolean; inject: boolean do
rule "cycle"
  (!descriptor | (s.traffic & s.descriptors_left > 0))
  & (admit != 1 | s.waiting.kind != NoOp)
  & (admit != 2 | (s.traffic & s.grants_left > 0))
  & (admit = 0 | s.since_visit = VISIT_GAP - 1)
  & (s.stage[C].kind = Visit | (!mark & !may_release))
  & (!may_unbind | mark)
  & (!descriptor | s.waiting.kind = NoOp | admit = 1)
  & (!inject | (s.injections_left > 0 & s.stage[W1].kind != NoOp & s.stage[W1].write))
==>
var n: Machine;
var o: Operation;
var base: QueueState;
var forwarded: boolean;
var corrected: boolean;
var report: boolean;
var idle: boolean;
var release: Balance;
var behind: boolean;
var changes: boolean;
var unbind: boolean;
begin
  n := s;

  -- Write the word in W1, with the injected error if any
  o := s.stage[W1];
  if o.kind != NoOp & o.write then
    if s.ecc_error = ErrorRead then
      error "a corrected error was overwritten before it was reported";
    endif;
    n.stored := o.state;
    n.damaged := inject;
    if inject then
      n.ecc_error := ErrorStored;
      n.injections_left := n.injections_left - 1;
    else
      n.ecc_error := ErrorNone;
    endif;
  endif;

  -- Take the newest of the five operations ahead, else the word read in A.
  -- The read took the macro's word two cycles ago, and only the two oldest
  -- of the five have written since, so the stored word stands in for it.
  o := s.stage[C];
  if o.kind != NoOp then
    forwarded := true;
    if s.stage[U].kind != NoOp then
      base := s.stage[U].state;
    elsif s.stage[S].kind != NoOp then
      base := s.stage[S].state;
    elsif s.stage[W1].kind != NoOp then
      base := s.stage[W1].state;
    elsif s.stage[W2].kind != NoOp then
      base := s.stage[W2].state;
    else
      base := s.stored;
      forwarded := s.retired;
    endif;
    corrected := !forwarded & s.damaged;
    if base != s.reference then
      error "update missed an earlier update of its queue";
    endif;
    if corrected & s.ecc_error = ErrorStored then
      n.ecc_error := ErrorRead;
    endif;

    -- Release 2.0 leaves a word that a visit corrected to the next stream operation
    report := corrected & (o.kind != Visit | VISIT_WRITES_BACK = 1);
    if report then
      if s.ecc_error = ErrorReported then
        error "a corrected error was reported twice";
      endif;
      n.ecc_error := ErrorReported;
    endif;

    o.state := base;
    o.write := true;
    switch o.kind
    case Bind:
      if base.bound then
        error "bind of a queue that is still bound";
      endif;
      o.state.bound := true;
      o.state.backlog := 1;
      o.state.balance := 0;
      o.state.age := 0;
    case Enqueue:
      if !base.bound then
        error "enqueue finds its queue unbound";
      endif;
      if base.backlog < MAX_BACKLOG then
        o.state.backlog := base.backlog + 1;
      endif;
      o.state.age := 0;
    case Grant:
      if base.bound then
        o.state.balance := base.balance + 1;
        release := lesser(o.state.balance, base.backlog);
        o.state.balance := o.state.balance - release;
        o.state.backlog := base.backlog - release;
        o.state.age := 0;
      else
        o.write := false;
      endif;
    case Visit:
      if !base.bound | (corrected & !report) then
        o.write := false;
      else
        idle := base.backlog = 0;
        release := 0;
        if may_release then
          release := lesser(base.balance, base.backlog);
        endif;
        o.state.balance := base.balance - release;
        o.state.backlog := base.backlog - release;
        if !idle then
          o.state.age := 0;
        elsif mark & base.age != 2 then
          o.state.age := base.age + 1;
        endif;
        changes := release > 0 | (idle ? (mark & base.age != 2) : base.age != 0);

        -- An enqueue in A or B, waiting for the bank or resolving now aborts the unbind
        unbind := false;
        if may_unbind & idle & base.age != 0 then
          behind := enqueues(s.stage[A]) | enqueues(s.stage[B]) | enqueues(s.waiting) | descriptor;
          if !behind then
            unbind := true;
            clear_state(o.state);
            n.mapped := false;
          endif;
        endif;
        o.write := changes | unbind;
      endif;
    else
    endswitch;

    if report & (o.kind = Visit | UNCHANGED_WRITES_BACK = 1) then
      o.write := true;
    endif;
    n.reference := o.state;
  endif;

  -- Shift the stages
  n.retired := s.stage[W2].kind != NoOp;
  n.stage[W2] := s.stage[W1];
  undefine n.stage[W2].write;
  n.stage[W1] := s.stage[S];
  n.stage[S] := s.stage[U];
  n.stage[U] := o;
  n.stage[C] := s.stage[B];
  n.stage[B] := s.stage[A];

  -- Admission
  clear_operation(o);
  switch admit
  case 1:
    o := s.waiting;
    clear_operation(n.waiting);
  case 2:
    o.kind := Grant;
    n.grants_left := n.grants_left - 1;
  case 3:
    o.kind := Visit;
  else
  endswitch;
  n.stage[A] := o;
  if admit = 3 then
    n.since_visit := 0;
  elsif s.since_visit < VISIT_GAP - 1 then
    n.since_visit := s.since_visit + 1;
  endif;

  -- Resolve a descriptor against the map as it stands in this cycle
  if descriptor then
    clear_operation(n.waiting);
    if s.mapped then
      n.waiting.kind := Enqueue;
    else
      n.waiting.kind := Bind;
      n.mapped := true;
    endif;
    n.descriptors_left := n.descriptors_left - 1;
  endif;

  s := n;
end;
end;

rule "traffic stops"
  s.traffic
==>
begin
  s.traffic := false;
end;

invariant "the map and the queue agree"
  s.stage[A].kind = NoOp & s.stage[B].kind = NoOp & s.stage[C].kind = NoOp & s.waiting.kind = NoOp
  -> s.mapped = s.reference.bound;

liveness "a corrected error is reported"
  s.ecc_error != ErrorRead;

liveness "a drained queue is unbound once traffic stops"
  s.traffic | !s.reference.bound | s.reference.backlog > 0;
