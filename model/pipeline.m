-- Enqueue and grant pipelines

const
  QUEUES: 2;
  EPOCHS: 4;
  MAX_BACKLOG: 2;
  COMMAND_DEPTH: 2;
  WRITE_WAIT_LIMIT: 2;
  RETAIN_CYCLES: 2;
  DESCRIPTORS: 3;
  GRANTS: 2;
  SCANNER_OPS: 1;

  -- Rule selection. The values below are the specified rules, and the
  -- others select the first version of each rule, which the model shows to
  -- fail.
  ENTRY_WRITES: 1;       -- 0: map writes carry a whole word read earlier
  RETENTION: 2;          -- 0: none, 1: two clock cycles, 2: two cycles in which the stream advances
  RELEASE_TOKEN: 1;      -- 0: the queue is freed at the unbind's update
  ABORT_ON_RESOLVE: 1;   -- 0: the abort ignores an enqueue resolving in the unbind's update cycle
  FORWARD_DEPTH: 3;      -- 2: no forwarding from the write in the read cycle

type
  Pair: 0..1;
  Queue: 0..QUEUES-1;
  Epoch: 0..EPOCHS-1;
  Backlog: 0..MAX_BACKLOG;
  Balance: 0..1;
  Copy: enum { EnqueueCopy, GrantCopy };
  OpKind: enum { NoOp, Enqueue, Bind, Apply, Unbind, Release, Token };
  BufferState: enum { BufferEmpty, BufferPending, BufferRetained };

  Entry: record
    valid: boolean;
    queue: Queue;
    epoch: Epoch;
  end;

  Word: array [Pair] of Entry;

  WriteBuffer: record
    state: BufferState;
    known: array [Pair] of boolean;
    data: Word;
    age: 0..WRITE_WAIT_LIMIT;
  end;

  -- lookup in map read, select or resolve
  Lookup: record
    valid: boolean;
    pair: Pair;
    epoch: Epoch;
    word: Word;
  end;

  QueueState: record
    bound: boolean;
    epoch: Epoch;
    backlog: Backlog;
    balance: Balance;
  end;

  Operation: record
    kind: OpKind;
    queue: Queue;
    pair: Pair;
    epoch: Epoch;
    word: Word;
    state: QueueState;
    released: boolean;
  end;

  Binding: record
    valid: boolean;
    pair: Pair;
    epoch: Epoch;
  end;

  Machine: record
    -- maps and their write buffers
    map: array [Copy] of Word;
    buffer: array [Copy] of WriteBuffer;
    reverse: array [Queue] of Pair;
    free: array [Queue] of boolean;

    -- enqueue stream: intake, select, resolve
    enqueue_stage: array [0..2] of Lookup;
    -- grant stream: FIFO head, select, resolve
    grant_stage: array [0..2] of Lookup;

    -- resolved operations waiting for the bank
    enqueue_admission: Operation;
    grant_admission: Operation;

    -- bank: read, corrected, updated, then the two written before
    bank: array [0..2] of Operation;
    written: array [0..1] of Operation;
    state: array [Queue] of QueueState;
    token_pending: array [Queue] of boolean;
    round_robin: boolean;

    -- command outputs, counted from admission
    enqueue_held: 0..COMMAND_DEPTH;
    enqueue_at_port: 0..COMMAND_DEPTH;
    dequeue_held: 0..COMMAND_DEPTH;
    dequeue_at_port: 0..COMMAND_DEPTH;

    -- ghost: owner of each queue, reference state, fabric view, budgets
    owner: array [Queue] of Binding;
    reference: array [Queue] of QueueState;
    fabric_epoch: array [Pair] of Binding;
    outstanding: array [Pair] of array [Epoch] of 0..GRANTS;
    descriptors_left: 0..DESCRIPTORS;
    grants_left: 0..GRANTS;
    scanner_left: 0..SCANNER_OPS;
  end;

var
  s: Machine;

procedure clear_lookup(var l: Lookup);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_operation(var o: Operation);
begin
  undefine o;
  o.kind := NoOp;
end;

-- Map as a resolve sees it: buffered entries over the macro's data
function overlay(c: Copy; w: Word): Word;
var r: Word;
begin
  r := w;
  if s.buffer[c].state != BufferEmpty then
    for p: Pair do
      if s.buffer[c].known[p] then
        r[p] := s.buffer[c].data[p];
      endif;
    endfor;
  endif;
  return r;
end;

function visible(c: Copy; p: Pair): Entry;
var w: Word;
begin
  w := overlay(c, s.map[c]);
  return w[p];
end;

function points_to(c: Copy; p: Pair; q: Queue): boolean;
var e: Entry;
begin
  e := visible(c, p);
  return e.valid & e.queue = q;
end;

function owned(c: Copy; p: Pair): boolean;
var e: Entry;
begin
  e := visible(c, p);
  return !e.valid | (s.owner[e.queue].valid & s.owner[e.queue].pair = p);
end;

procedure buffer_entry(var b: WriteBuffer; p: Pair; e: Entry; whole: Word);
begin
  if b.state = BufferEmpty then
    undefine b.data;
    for x: Pair do
      b.known[x] := false;
    endfor;
  endif;
  if b.state != BufferPending then
    b.age := 0;
  endif;
  b.state := BufferPending;
  if ENTRY_WRITES = 1 then
    b.data[p] := e;
    b.known[p] := true;
  else
    b.data := whole;
    b.data[p] := e;
    for x: Pair do
      b.known[x] := true;
    endfor;
  endif;
end;

function full(b: WriteBuffer): boolean;
begin
  return b.known[0] & b.known[1];
end;

-- One macro slot of a map copy that no lookup reads
procedure buffer_slot(var b: WriteBuffer; var w: Word);
begin
  if b.state = BufferPending then
    if !full(b) then
      for p: Pair do
        if !b.known[p] then
          b.data[p] := w[p];
          b.known[p] := true;
        endif;
      endfor;
    else
      w := b.data;
      if RETENTION = 0 then
        undefine b;
        b.state := BufferEmpty;
      else
        b.state := BufferRetained;
        b.age := RETAIN_CYCLES;
      endif;
    endif;
  endif;
end;

procedure retain_step(var b: WriteBuffer; advanced: boolean);
begin
  if b.state = BufferRetained & (RETENTION = 1 | advanced) then
    if b.age <= 1 then
      undefine b;
      b.state := BufferEmpty;
    else
      b.age := b.age - 1;
    endif;
  elsif b.state = BufferPending & b.age < WRITE_WAIT_LIMIT then
    b.age := b.age + 1;
  endif;
end;

function forced(b: WriteBuffer): boolean;
begin
  return b.state = BufferPending & b.age >= WRITE_WAIT_LIMIT;
end;

function lowest_free(): 0..QUEUES;
begin
  for q: Queue do
    if s.free[q] then
      return q;
    endif;
  endfor;
  return QUEUES;
end;

-- Outcome of the enqueue resolve
function enqueue_resolve(): Operation;
var o: Operation;
var w: Word;
var l: Lookup;
var q: 0..QUEUES;
begin
  clear_operation(o);
  l := s.enqueue_stage[2];
  if !l.valid then
    return o;
  endif;
  w := overlay(EnqueueCopy, l.word);
  o.pair := l.pair;
  o.word := w;
  if w[l.pair].valid then
    o.kind := Enqueue;
    o.queue := w[l.pair].queue;
    o.epoch := w[l.pair].epoch;
  else
    q := lowest_free();
    if q < QUEUES then
      o.kind := Bind;
      o.queue := q;
      o.epoch := (w[l.pair].epoch + 1) % EPOCHS;
    endif;
  endif;
  return o;
end;

-- Outcome of the grant resolve: Apply goes to the bank, NoOp is returned
function grant_resolve(): Operation;
var o: Operation;
var w: Word;
var l: Lookup;
begin
  clear_operation(o);
  l := s.grant_stage[2];
  if !l.valid then
    return o;
  endif;
  w := overlay(GrantCopy, l.word);
  if w[l.pair].valid & w[l.pair].epoch = l.epoch then
    o.kind := Apply;
    o.queue := w[l.pair].queue;
    o.pair := l.pair;
    o.epoch := l.epoch;
  endif;
  return o;
end;

-- Effect of one operation on a queue's state
function apply_operation(o: Operation; q: QueueState): QueueState;
var r: QueueState;
var release: Balance;
begin
  r := q;
  switch o.kind
  case Bind:
    r.bound := true;
    r.epoch := o.epoch;
    r.backlog := 1;
    r.balance := 0;
  case Enqueue:
    if r.backlog < MAX_BACKLOG then
      r.backlog := r.backlog + 1;
    endif;
  case Apply, Release:
    if r.bound & (o.kind = Release | r.epoch = o.epoch) then
      if o.kind = Apply then
        r.balance := r.balance + 1;
      endif;
      release := r.balance;
      if r.backlog < release then
        release := r.backlog;
      endif;
      r.balance := r.balance - release;
      r.backlog := r.backlog - release;
    endif;
  case Unbind:
    r.bound := false;
    r.backlog := 0;
    r.balance := 0;
  else
  endswitch;
  return r;
end;

function credits_held(p: Pair; e: Epoch): 0..GRANTS;
var n: 0..GRANTS;
begin
  n := 0;
  for i: 0..2 do
    if s.grant_stage[i].valid & s.grant_stage[i].pair = p & s.grant_stage[i].epoch = e then
      n := n + 1;
    endif;
  endfor;
  for i: 0..1 do
    if s.bank[i].kind = Apply & s.bank[i].pair = p & s.bank[i].epoch = e then
      n := n + 1;
    endif;
  endfor;
  if s.grant_admission.kind = Apply & s.grant_admission.pair = p & s.grant_admission.epoch = e then
    n := n + 1;
  endif;
  for q: Queue do
    if s.owner[q].valid & s.owner[q].pair = p & s.owner[q].epoch = e then
      n := n + s.reference[q].balance;
    endif;
  endfor;
  return n;
end;

function idle(): boolean;
begin
  for i: 0..2 do
    if s.enqueue_stage[i].valid | s.grant_stage[i].valid then
      return false;
    endif;
  endfor;
  for i: 0..2 do
    if s.bank[i].kind != NoOp then
      return false;
    endif;
  endfor;
  if s.enqueue_admission.kind != NoOp | s.grant_admission.kind != NoOp then
    return false;
  endif;
  for q: Queue do
    if s.token_pending[q] then
      return false;
    endif;
  endfor;
  return s.buffer[EnqueueCopy].state = BufferEmpty & s.buffer[GrantCopy].state = BufferEmpty
    & s.enqueue_held = 0 & s.dequeue_held = 0;
end;

startstate "reset"
begin
  undefine s;
  for c: Copy do
    for p: Pair do
      s.map[c][p].valid := false;
      s.map[c][p].epoch := 0;
    endfor;
    s.buffer[c].state := BufferEmpty;
  endfor;
  for q: Queue do
    s.free[q] := true;
    s.state[q].bound := false;
    s.state[q].backlog := 0;
    s.state[q].balance := 0;
    s.state[q].epoch := 0;
    s.reference[q] := s.state[q];
    s.owner[q].valid := false;
    s.token_pending[q] := false;
  endfor;
  for i: 0..2 do
    clear_lookup(s.enqueue_stage[i]);
    clear_lookup(s.grant_stage[i]);
  endfor;
  for i: 0..2 do
    clear_operation(s.bank[i]);
  endfor;
  clear_operation(s.enqueue_admission);
  clear_operation(s.grant_admission);
  for i: 0..1 do
    clear_operation(s.written[i]);
  endfor;
  for p: Pair do
    s.fabric_epoch[p].valid := false;
    for e: Epoch do
      s.outstanding[p][e] := 0;
    endfor;
  endfor;
  s.round_robin := false;
  s.enqueue_held := 0;
  s.enqueue_at_port := 0;
  s.dequeue_held := 0;
  s.dequeue_at_port := 0;
  s.descriptors_left := DESCRIPTORS;
  s.grants_left := GRANTS;
  s.scanner_left := SCANNER_OPS;
end;

-- One tm_clk cycle. The inputs are a descriptor (0 none, else pair + 1), a
-- grant (same coding), ready on each command output, and the drain scanner's
-- choice (0 none, 1 and 2 unbind queue 0 and 1, 3 and 4 release them).
ruleset descriptor: 0..2; grant: 0..2; enqueue_ready: boolean; dequeue_ready: boolean; scanner: 0..4 do
rule "cycle"
  (descriptor = 0 | s.descriptors_left > 0)
  & (grant = 0 | (s.grants_left > 0 & s.fabric_epoch[grant - 1].valid))
  & (!enqueue_ready | s.enqueue_at_port > 0)
  & (!dequeue_ready | s.dequeue_at_port > 0)
  & (scanner = 0 | s.scanner_left > 0)
  & (scanner = 0 | scanner > 2 | s.owner[scanner - 1].valid)
  & (scanner < 3 | (s.reference[scanner - 3].balance > 0 & s.reference[scanner - 3].backlog > 0))
==>
var n: Machine;
var enqueue_op: Operation;
var grant_op: Operation;
var updating: Operation;
var current: QueueState;
var enqueue_admit: boolean;
var grant_admit: boolean;
var enqueue_resolves: boolean;
var grant_resolves: boolean;
var enqueue_stall: boolean;
var grant_stall: boolean;
var admitted: Operation;
var aborted: boolean;
var entry: Entry;
var token_queue: 0..QUEUES;
var added: Balance;
var released: 0..2;
begin
  n := s;

  -- Command ports
  if enqueue_ready then
    n.enqueue_at_port := n.enqueue_at_port - 1;
    n.enqueue_held := n.enqueue_held - 1;
  endif;
  if dequeue_ready then
    n.dequeue_at_port := n.dequeue_at_port - 1;
    n.dequeue_held := n.dequeue_held - 1;
  endif;

  -- Bank admission from the two resolve registers. Enqueue goes first on
  -- the same queue, round-robin otherwise, and the scanner takes idle slots.
  enqueue_admit := s.enqueue_admission.kind != NoOp & s.enqueue_held < COMMAND_DEPTH;
  grant_admit := s.grant_admission.kind != NoOp
    & (s.grant_admission.kind = Token | s.dequeue_held < COMMAND_DEPTH);
  if enqueue_admit & grant_admit then
    if s.grant_admission.queue != s.enqueue_admission.queue & s.round_robin then
      enqueue_admit := false;
    else
      grant_admit := false;
    endif;
    n.round_robin := !s.round_robin;
  endif;
  clear_operation(admitted);
  if enqueue_admit then
    admitted := s.enqueue_admission;
    n.enqueue_held := n.enqueue_held + 1;
    clear_operation(n.enqueue_admission);
  elsif grant_admit then
    admitted := s.grant_admission;
    if admitted.kind = Apply then
      n.dequeue_held := n.dequeue_held + 1;
    endif;
    clear_operation(n.grant_admission);
  elsif scanner > 0 & scanner <= 2 then
    admitted.kind := Unbind;
    admitted.queue := scanner - 1;
    admitted.pair := s.reverse[admitted.queue];
    if ENTRY_WRITES = 0 then
      admitted.word := overlay(EnqueueCopy, s.map[EnqueueCopy]);
    endif;
    n.scanner_left := n.scanner_left - 1;
  elsif scanner > 2 & s.dequeue_held < COMMAND_DEPTH then
    admitted.kind := Release;
    admitted.queue := scanner - 3;
    n.dequeue_held := n.dequeue_held + 1;
    n.scanner_left := n.scanner_left - 1;
  endif;

  -- Forced map writes take the macro from a waiting lookup
  enqueue_stall := forced(s.buffer[EnqueueCopy]) & s.enqueue_stage[0].valid;
  grant_stall := forced(s.buffer[GrantCopy]) & s.grant_stage[0].valid;

  -- Resolve into a free admission register, against the maps as they stand
  -- in this cycle
  enqueue_op := enqueue_resolve();
  enqueue_resolves := !enqueue_stall & n.enqueue_admission.kind = NoOp;
  if enqueue_resolves & s.enqueue_stage[2].valid then
    if enqueue_op.kind = Bind then
      assert !s.owner[enqueue_op.queue].valid "bind of a queue that has an owner";
      n.free[enqueue_op.queue] := false;
      n.reverse[enqueue_op.queue] := enqueue_op.pair;
      n.owner[enqueue_op.queue].valid := true;
      n.owner[enqueue_op.queue].pair := enqueue_op.pair;
      n.owner[enqueue_op.queue].epoch := enqueue_op.epoch;
      entry.valid := true;
      entry.queue := enqueue_op.queue;
      entry.epoch := enqueue_op.epoch;
      for c: Copy do
        buffer_entry(n.buffer[c], enqueue_op.pair, entry, enqueue_op.word);
      endfor;
    endif;
    n.enqueue_admission := enqueue_op;
  endif;

  -- The release token takes the grant resolve slot in the cycle after the
  -- clear, so it queues behind every grant that resolved before it
  token_queue := QUEUES;
  for q: Queue do
    if s.token_pending[q] & token_queue = QUEUES then
      token_queue := q;
    endif;
  endfor;
  grant_op := grant_resolve();
  grant_resolves := !grant_stall & n.grant_admission.kind = NoOp & token_queue = QUEUES;
  if !grant_stall & n.grant_admission.kind = NoOp & token_queue < QUEUES then
    n.grant_admission.kind := Token;
    n.grant_admission.queue := token_queue;
    n.token_pending[token_queue] := false;
  endif;
  if grant_resolves & s.grant_stage[2].valid then
    if grant_op.kind = Apply then
      n.grant_admission := grant_op;
    else
      n.outstanding[s.grant_stage[2].pair][s.grant_stage[2].epoch] :=
        n.outstanding[s.grant_stage[2].pair][s.grant_stage[2].epoch] - 1;
    endif;
  endif;

  -- Update stage, with forwarding from the operations that updated in the
  -- last FORWARD_DEPTH cycles
  updating := s.bank[1];
  aborted := false;
  if updating.kind != NoOp then
    current := updating.state;
    if FORWARD_DEPTH >= 3 & s.written[1].kind != NoOp & s.written[1].queue = updating.queue then
      current := s.written[1].state;
    endif;
    if s.written[0].kind != NoOp & s.written[0].queue = updating.queue then
      current := s.written[0].state;
    endif;
    if s.bank[2].kind != NoOp & s.bank[2].queue = updating.queue then
      current := s.bank[2].state;
    endif;
    if current != s.reference[updating.queue] then
      error "update missed an earlier update of its queue";
    endif;

    switch updating.kind
    case Enqueue:
      if !current.bound | current.epoch != updating.epoch then
        error "enqueue to a queue that is not bound to its pair";
      endif;
    case Bind:
      if current.bound then
        error "bind of a queue that is still bound";
      endif;
    case Apply:
      if current.bound & current.epoch = updating.epoch then
        if !s.owner[updating.queue].valid | s.owner[updating.queue].pair != updating.pair then
          error "grant applied to another pair's binding";
        endif;
      else
        n.outstanding[updating.pair][updating.epoch] := n.outstanding[updating.pair][updating.epoch] - 1;
      endif;
    case Unbind:
      aborted := !current.bound | current.backlog > 0 | current.balance > 0;
      if s.bank[0].kind = Enqueue & s.bank[0].queue = updating.queue then
        aborted := true;
      endif;
      if s.enqueue_admission.kind = Enqueue & s.enqueue_admission.queue = updating.queue then
        aborted := true;
      endif;
      if ABORT_ON_RESOLVE = 1 & enqueue_resolves & s.enqueue_stage[2].valid
         & enqueue_op.kind = Enqueue & enqueue_op.queue = updating.queue then
        aborted := true;
      endif;
      if !aborted then
        entry.valid := false;
        undefine entry.queue;
        entry.epoch := current.epoch;
        for c: Copy do
          buffer_entry(n.buffer[c], updating.pair, entry, updating.word);
        endfor;
        n.owner[updating.queue].valid := false;
        undefine n.owner[updating.queue].pair;
        undefine n.owner[updating.queue].epoch;
        if RELEASE_TOKEN = 1 then
          n.token_pending[updating.queue] := true;
        else
          n.free[updating.queue] := true;
        endif;
      endif;
    case Token:
      n.free[updating.queue] := true;
    else
    endswitch;

    if !aborted then
      updating.state := apply_operation(updating, current);
    else
      updating.state := current;
    endif;

    -- Released credits leave the owner's account. A grant or release with
    -- nothing to release gives back its dequeue entry.
    if updating.kind = Apply | updating.kind = Release then
      added := (updating.kind = Apply & current.bound & current.epoch = updating.epoch ? 1 : 0);
      released := current.balance + added - updating.state.balance;
      updating.released := released > 0;
      if released > 0 then
        n.outstanding[s.owner[updating.queue].pair][s.owner[updating.queue].epoch] :=
          n.outstanding[s.owner[updating.queue].pair][s.owner[updating.queue].epoch] - released;
      else
        n.dequeue_held := n.dequeue_held - 1;
      endif;
    endif;

    -- The fabric learns the epoch from the bind's status
    if updating.kind = Bind then
      n.fabric_epoch[updating.pair].valid := true;
      n.fabric_epoch[updating.pair].pair := updating.pair;
      n.fabric_epoch[updating.pair].epoch := updating.epoch;
    endif;
    n.reference[updating.queue] := updating.state;
  endif;

  -- Command and state write
  n.written[1] := s.written[0];
  n.written[0] := s.bank[2];
  if s.bank[2].kind != NoOp then
    n.state[s.bank[2].queue] := s.bank[2].state;
    if s.bank[2].kind = Enqueue | s.bank[2].kind = Bind then
      n.enqueue_at_port := n.enqueue_at_port + 1;
    elsif (s.bank[2].kind = Apply | s.bank[2].kind = Release) & s.bank[2].released then
      n.dequeue_at_port := n.dequeue_at_port + 1;
    endif;
  endif;
  n.bank[2] := updating;
  n.bank[1] := s.bank[0];
  n.bank[0] := admitted;
  if admitted.kind != NoOp then
    -- state read: the macro returns the word as it stood before this edge
    n.bank[0].state := s.state[admitted.queue];
  endif;

  -- Map macros: a stream that advances reads, otherwise the write buffer
  -- gets the slot
  if enqueue_resolves then
    n.enqueue_stage[2] := s.enqueue_stage[1];
    n.enqueue_stage[1] := s.enqueue_stage[0];
    if s.enqueue_stage[0].valid then
      n.enqueue_stage[1].word := s.map[EnqueueCopy];
    else
      buffer_slot(n.buffer[EnqueueCopy], n.map[EnqueueCopy]);
    endif;
    clear_lookup(n.enqueue_stage[0]);
  else
    buffer_slot(n.buffer[EnqueueCopy], n.map[EnqueueCopy]);
  endif;
  if grant_resolves then
    n.grant_stage[2] := s.grant_stage[1];
    n.grant_stage[1] := s.grant_stage[0];
    if s.grant_stage[0].valid then
      n.grant_stage[1].word := s.map[GrantCopy];
    else
      buffer_slot(n.buffer[GrantCopy], n.map[GrantCopy]);
    endif;
    clear_lookup(n.grant_stage[0]);
  else
    buffer_slot(n.buffer[GrantCopy], n.map[GrantCopy]);
  endif;
  retain_step(n.buffer[EnqueueCopy], enqueue_resolves);
  retain_step(n.buffer[GrantCopy], grant_resolves);

  -- Inputs
  if descriptor > 0 & !n.enqueue_stage[0].valid then
    n.enqueue_stage[0].valid := true;
    n.enqueue_stage[0].pair := descriptor - 1;
    n.descriptors_left := n.descriptors_left - 1;
  endif;
  if grant > 0 & !n.grant_stage[0].valid then
    n.grant_stage[0].valid := true;
    n.grant_stage[0].pair := grant - 1;
    n.grant_stage[0].epoch := s.fabric_epoch[grant - 1].epoch;
    n.grants_left := n.grants_left - 1;
    n.outstanding[grant - 1][n.grant_stage[0].epoch] := n.outstanding[grant - 1][n.grant_stage[0].epoch] + 1;
  endif;

  -- With every output ready and no new input, a busy machine must move
  if descriptor = 0 & grant = 0 & scanner = 0
     & (enqueue_ready | s.enqueue_at_port = 0) & (dequeue_ready | s.dequeue_at_port = 0)
     & !idle() & n = s then
    error "no progress while work is pending";
  endif;

  s := n;
end;
end;

invariant "one queue per pair, one pair per queue"
  forall q: Queue do
    (s.owner[q].valid ->
      (!s.free[q]
       & points_to(EnqueueCopy, s.owner[q].pair, q)
       & points_to(GrantCopy, s.owner[q].pair, q)))
    & (s.free[q] -> !s.owner[q].valid & !s.reference[q].bound)
  end
  & forall p: Pair do
    forall c: Copy do
      owned(c, p)
    end
  end;

invariant "credits conserved per pair and epoch"
  forall p: Pair do
    forall e: Epoch do
      s.outstanding[p][e] = credits_held(p, e)
    end
  end;
