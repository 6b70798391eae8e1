-- Drain scanner and POISON_CLEAR

const
  ROWS: 2;
  SLOTS: 2;
  CLEARS: 2;
  ABORTS: 1;
  POISONS: 1;
  BINDS: 1;

  -- Rule selection. The value below is the rule of release 2.1, and 0
  -- selects the rule of release 2.0.
  CLEAR_RESTARTS: 1;   -- 0: a later clear overwrites the queue register mid-work and is dropped at the earlier one's end

type
  Row: 0..ROWS-1;
  Slot: 0..SLOTS-1;
  Queue: 0..ROWS*SLOTS-1;
  ClearIndex: 0..CLEARS-1;
  Phase: enum { PhaseIdle, PhaseRead, PhaseCapture, PhaseIssue, PhaseResult };
  ClearState: enum { ClearAbsent, ClearWaiting, ClearSent, ClearReplaced, ClearDone };

  Unbind: record
    valid: boolean;
    queue: Queue;
    source: ClearIndex;
    leave: boolean;
  end;

  PoisonClear: record
    state: ClearState;
    queue: Queue;
  end;

  Machine: record
    -- scanner registers
    phase: Phase;
    row: Row;
    word_row: Row;
    slot: Slot;
    poison_mode: boolean;
    poison_pending: boolean;
    poison_queue: Queue;
    poison_armed: boolean;
    poison_reached: boolean;

    -- poison unbinds from issue to update
    pipe: array [0..3] of Unbind;

    -- reverse map and queue state
    bound: array [Queue] of boolean;
    poisoned: array [Queue] of boolean;
    aborts_left: 0..ABORTS;
    poisons_left: 0..POISONS;
    binds_left: 0..BINDS;

    -- ghost: clears in arrival order and the one that the scanner works on
    clears: array [ClearIndex] of PoisonClear;
    arrived: 0..CLEARS;
    served: ClearIndex;

    -- ghost: an aborted poison operation found the queue's poisoned word
    checked: array [Queue] of boolean;
  end;

var
  s: Machine;

function queue_of(r: Row; t: Slot): Queue;
begin
  return r * SLOTS + t;
end;

function row_of(q: Queue): Row;
begin
  return q / SLOTS;
end;

function slot_of(q: Queue): Slot;
begin
  return q % SLOTS;
end;

-- Slots of the held row that the scanner still has to work on
function remaining(t: Slot): boolean;
begin
  if !s.bound[queue_of(s.word_row, t)] then
    return false;
  endif;
  if s.poison_mode then
    return t = slot_of(s.poison_queue);
  endif;
  return t >= s.slot;
end;

function bit(x: 0..15; q: Queue): boolean;
var v: 0..15;
begin
  v := x;
  for i: Queue do
    if i < q then
      v := v / 2;
    endif;
  endfor;
  return v % 2 = 1;
end;

function latest(): 0..CLEARS;
begin
  if s.arrived = 0 then
    return CLEARS;
  endif;
  return s.arrived - 1;
end;

ruleset bound_set: 0..15; poisoned_set: 0..15 do
startstate "reset"
begin
  undefine s;
  s.phase := PhaseIdle;
  s.row := 0;
  s.slot := 0;
  s.poison_mode := false;
  s.poison_pending := false;
  s.poison_armed := false;
  s.poison_reached := false;
  for i: 0..3 do
    s.pipe[i].valid := false;
  endfor;
  for q: Queue do
    s.bound[q] := bit(bound_set, q);
    s.poisoned[q] := bit(bound_set, q) & bit(poisoned_set, q);
    s.checked[q] := false;
  endfor;
  s.aborts_left := ABORTS;
  s.poisons_left := POISONS;
  s.binds_left := BINDS;
  for k: ClearIndex do
    s.clears[k].state := ClearAbsent;
  endfor;
  s.arrived := 0;
end;
end;

-- Stream operations that poison a queue or bind a free one
ruleset q: Queue do
rule "poison"
  s.poisons_left > 0 & s.bound[q] & !s.poisoned[q]
==>
begin
  s.poisoned[q] := true;
  s.poisons_left := s.poisons_left - 1;
end;

rule "bind"
  s.binds_left > 0 & !s.bound[q]
==>
begin
  s.bound[q] := true;
  s.binds_left := s.binds_left - 1;
end;
end;

-- Clear hold-off count reaches HOLDOFF
rule "hold-off elapsed"
  s.poison_armed & !s.poison_reached
==>
begin
  s.poison_reached := true;
end;

-- One tm_clk cycle. The inputs are a clear arriving (0 none, else queue + 1), a pass
-- start from idle, a row read blocked by a reverse-map write, the bank
-- taking the scanner's operation, the unbind credits and buffer room, a
-- visit passed over, and an enqueue that aborts an unbind with leave at its
-- update.
ruleset arrival: 0..ROWS*SLOTS; start: boolean; blocked: boolean; admit: boolean; credit: boolean; skip: boolean; abort: boolean do
rule "cycle"
  (arrival = 0 | s.arrived < CLEARS)
  & (!start | s.phase = PhaseIdle)
  & (!blocked | s.phase = PhaseRead | s.phase = PhaseIssue)
  & (!admit | s.phase = PhaseIssue)
  & (!credit | (s.phase = PhaseIssue & s.poison_mode))
  & (!skip | (s.phase = PhaseIssue & !s.poison_mode))
  & (!abort | (s.aborts_left > 0 & s.pipe[3].valid & s.pipe[3].leave
               & s.bound[s.pipe[3].queue] & s.poisoned[s.pipe[3].queue]))
==>
var n: Machine;
var has_current: boolean;
var more_after: boolean;
var current: Slot;
var target: Queue;
var issue: boolean;
var skipped: boolean;
var prefetch: boolean;
var row_done: boolean;
var read_row: Row;
var ready: boolean;
var result: Unbind;
var unbinds: boolean;
var aborted: boolean;
var done: boolean;
var k: ClearIndex;
begin
  n := s;

  -- Work left in the held row
  has_current := false;
  more_after := false;
  undefine current;
  if s.phase = PhaseIssue then
    for t: Slot do
      if remaining(t) then
        if has_current then
          more_after := true;
        else
          has_current := true;
          current := t;
        endif;
      endif;
    endfor;
  endif;

  -- Issue, with the poison unbind waiting for the previous one and for credits
  issue := s.phase = PhaseIssue & has_current & admit;
  if s.poison_mode then
    issue := issue & credit;
    for i: 0..3 do
      issue := issue & !s.pipe[i].valid;
    endfor;
  endif;
  skipped := s.phase = PhaseIssue & !s.poison_mode & has_current & !issue & skip;

  -- Hold a clear back while its hold-off counts
  ready := s.poison_pending & (!s.poison_armed | s.poison_reached);

  prefetch := s.phase = PhaseIssue & !s.poison_mode & !ready & !more_after & s.row != ROWS - 1;
  row_done := s.phase = PhaseIssue & !s.poison_mode & (!has_current | ((issue | skipped) & !more_after));
  if ready then
    read_row := row_of(s.poison_queue);
  else
    read_row := s.row;
  endif;

  -- Poison unbinds move towards the update
  for i: 0..2 do
    n.pipe[i + 1] := s.pipe[i];
  endfor;
  undefine n.pipe[0];
  n.pipe[0].valid := false;
  if issue & s.poison_mode then
    target := queue_of(s.word_row, current);
    k := s.served;
    if s.clears[latest()].state = ClearWaiting & s.clears[latest()].queue = target then
      k := latest();
    endif;
    n.pipe[0].valid := true;
    n.pipe[0].queue := target;
    n.pipe[0].source := k;
    n.pipe[0].leave := s.poison_armed & s.poison_reached;
    if s.clears[k].state = ClearWaiting then
      n.clears[k].state := ClearSent;
    endif;
  endif;

  -- Poison unbind at its update in the bank
  result := s.pipe[3];
  unbinds := false;
  aborted := false;
  if result.valid then
    if result.queue != s.clears[result.source].queue then
      error "poison unbind acts on a queue that its clear does not name";
    endif;
    if s.bound[result.queue] & s.poisoned[result.queue] then
      if abort | !result.leave then
        aborted := true;
        n.checked[result.queue] := true;
        if abort then
          n.aborts_left := n.aborts_left - 1;
        endif;
      else
        unbinds := true;
        if s.clears[result.source].state = ClearReplaced then
          error "earlier queue unbound after a later clear replaced it";
        endif;
        if !s.checked[result.queue] then
          error "forced unbind before an aborted check found the queue poisoned";
        endif;
        n.bound[result.queue] := false;
        n.poisoned[result.queue] := false;
        n.checked[result.queue] := false;
      endif;
    endif;
    if aborted then
      if result.source = latest() then
        n.clears[result.source].state := ClearWaiting;
      else
        n.clears[result.source].state := ClearReplaced;
      endif;
    elsif s.clears[result.source].state = ClearSent then
      n.clears[result.source].state := ClearDone;
    endif;
  endif;

  -- A clear is done when its slot is empty or its unbind has updated
  done := s.poison_mode & ((s.phase = PhaseIssue & !has_current)
                           | (s.phase = PhaseResult & result.valid & !aborted));
  if done & s.phase = PhaseIssue then
    target := queue_of(s.word_row, slot_of(s.poison_queue));
    for i: ClearIndex do
      if s.clears[i].state = ClearWaiting & s.clears[i].queue = target then
        n.clears[i].state := ClearDone;
      endif;
    endfor;
  endif;

  -- Scanner sequence
  switch s.phase
  case PhaseIdle:
    if start then
      n.phase := PhaseRead;
    endif;
  case PhaseRead:
    if !blocked then
      n.phase := PhaseCapture;
      n.word_row := read_row;
      n.poison_mode := ready;
      if ready then
        n.served := latest();
      endif;
    endif;
  case PhaseCapture:
    n.phase := PhaseIssue;
    n.slot := 0;
  case PhaseIssue:
    if s.poison_mode then
      if !has_current then
        n.phase := PhaseRead;
        n.poison_mode := false;
      elsif issue then
        n.phase := PhaseResult;
      endif;
    elsif row_done then
      if s.row = ROWS - 1 then
        n.row := 0;
        n.phase := PhaseIdle;
      else
        n.row := s.row + 1;
        if prefetch & !blocked then
          n.phase := PhaseCapture;
          n.word_row := s.row + 1;
        else
          n.phase := PhaseRead;
        endif;
      endif;
    elsif issue | skipped then
      n.slot := current + 1;
    endif;
  case PhaseResult:
    if result.valid then
      n.phase := PhaseRead;
      n.poison_mode := false;
    endif;
  endswitch;

  -- A new clear replaces a clear whose unbind has not been sent
  if arrival > 0 then
    for i: ClearIndex do
      if n.clears[i].state = ClearWaiting then
        n.clears[i].state := ClearReplaced;
      endif;
    endfor;
    k := s.arrived;
    n.clears[k].state := ClearWaiting;
    n.clears[k].queue := arrival - 1;
    n.arrived := s.arrived + 1;
    n.poison_queue := arrival - 1;
    if CLEAR_RESTARTS = 1
       & ((s.phase = PhaseRead & s.poison_pending)
          | (s.poison_mode & (s.phase = PhaseCapture | s.phase = PhaseIssue | s.phase = PhaseResult))) then
      n.phase := PhaseRead;
    endif;
  endif;
  if arrival > 0 then
    n.poison_pending := true;
  elsif done then
    n.poison_pending := false;
  endif;

  -- Arm on an aborted result for the held queue, stale ones included
  if arrival > 0 then
    n.poison_armed := false;
  elsif aborted & result.queue = s.poison_queue then
    n.poison_armed := true;
  endif;
  n.poison_reached := s.poison_armed & s.poison_reached;

  -- Check every newly done clear
  for i: ClearIndex do
    if s.clears[i].state != ClearDone & n.clears[i].state = ClearDone
       & n.bound[n.clears[i].queue] & n.poisoned[n.clears[i].queue] then
      error "a done clear leaves its queue poisoned";
    endif;
  endfor;

  s := n;
end;
end;

invariant "a waiting clear is held by the scanner"
  forall k: ClearIndex do
    s.clears[k].state = ClearWaiting -> s.poison_pending
  end;

liveness "every clear that is not replaced is done"
  forall k: ClearIndex do
    s.clears[k].state != ClearWaiting & s.clears[k].state != ClearSent
  end;
