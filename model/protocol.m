-- Credit protocol with the fabric

const
  PAIRS: 2;
  EPOCHS: 4;
  MAX_BACKLOG: 2;
  MAX_CREDITS: 2;
  LINK_DEPTH: 2;
  GRANT_DEPTH: 2;
  RETURN_DEPTH: 2;

  -- Rule selection. The values below are the specified rules, and 0 selects
  -- the first version of each rule.
  UNBIND_RETURNS_BALANCE: 1;
  UNBIND_DROPS_STATUS: 1;
  FABRIC_ANSWER_BOUND: 1;

type
  Pair: scalarset(PAIRS);
  Epoch: 0..EPOCHS-1;
  Backlog: 0..MAX_BACKLOG;
  Credits: 0..MAX_CREDITS;
  RequestKind: enum { StatusRequest, CreditReturn };

  Request: record
    kind: RequestKind;
    pair: Pair;
    epoch: Epoch;
    value: Credits;
    -- ghost: sent after the unbind of its binding
    late: boolean;
  end;

  Grant: record
    pair: Pair;
    epoch: Epoch;
  end;

var
  -- queue state (one queue)
  bound: boolean;
  owner: Pair;
  binding_epoch: Epoch;
  backlog: Backlog;
  balance: Credits;
  reported: Credits;
  unsent: boolean;

  -- map epochs, kept while a pair is unbound
  map_epoch: array [Pair] of Epoch;

  -- status queue, one entry
  status_valid: boolean;
  status_entry: Request;

  -- credit-return queue
  returns: array [0..RETURN_DEPTH-1] of Request;
  return_count: 0..RETURN_DEPTH;

  -- request link, in order
  link: array [0..LINK_DEPTH-1] of Request;
  link_count: 0..LINK_DEPTH;

  -- grant link, in order
  grants: array [0..GRANT_DEPTH-1] of Grant;
  grant_count: 0..GRANT_DEPTH;

  -- fabric
  fabric_known: array [Pair] of boolean;
  fabric_epoch: array [Pair] of Epoch;
  fabric_demand: array [Pair] of Credits;

  -- ghost: credits granted and not yet released or returned
  outstanding: array [Pair] of array [Epoch] of Credits;
  traffic: boolean;

function demand(): Credits;
begin
  if !bound | backlog <= balance then
    return 0;
  endif;
  return backlog - balance;
end;

function grants_in_flight(p: Pair; e: Epoch): Credits;
var n: Credits;
begin
  n := 0;
  for i: 0..GRANT_DEPTH-1 do
    if i < grant_count & grants[i].pair = p & grants[i].epoch = e then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function returns_in_flight(p: Pair; e: Epoch): Credits;
var n: Credits;
begin
  n := 0;
  for i: 0..RETURN_DEPTH-1 do
    if i < return_count & returns[i].pair = p & returns[i].epoch = e then
      n := n + returns[i].value;
    endif;
  endfor;
  for i: 0..LINK_DEPTH-1 do
    if i < link_count & link[i].kind = CreditReturn & link[i].pair = p & link[i].epoch = e then
      n := n + link[i].value;
    endif;
  endfor;
  return n;
end;

function messages_for(p: Pair; e: Epoch): boolean;
begin
  if status_valid & status_entry.pair = p & status_entry.epoch = e then
    return true;
  endif;
  for i: 0..LINK_DEPTH-1 do
    if i < link_count & link[i].pair = p & link[i].epoch = e then
      return true;
    endif;
  endfor;
  return grants_in_flight(p, e) > 0 | returns_in_flight(p, e) > 0;
end;

procedure push_return(p: Pair; e: Epoch; c: Credits);
begin
  assert return_count < RETURN_DEPTH "credit return without room";
  returns[return_count].kind := CreditReturn;
  returns[return_count].pair := p;
  returns[return_count].epoch := e;
  returns[return_count].value := c;
  returns[return_count].late := false;
  return_count := return_count + 1;
end;

-- Report a changed demand. A status that finds the status queue holding
-- another binding's status is marked unsent and sent later by the scanner.
procedure report();
var d: Credits;
begin
  d := demand();
  if d = reported then
    return;
  endif;
  if !status_valid | (status_entry.pair = owner & status_entry.epoch = binding_epoch) then
    status_valid := true;
    status_entry.kind := StatusRequest;
    status_entry.pair := owner;
    status_entry.epoch := binding_epoch;
    status_entry.value := d;
    status_entry.late := false;
    reported := d;
    unsent := false;
  else
    unsent := true;
  endif;
end;

procedure release();
var r: Credits;
begin
  r := balance;
  if backlog < r then
    r := backlog;
  endif;
  balance := balance - r;
  backlog := backlog - r;
  assert outstanding[owner][binding_epoch] >= r "release of credits never granted";
  outstanding[owner][binding_epoch] := outstanding[owner][binding_epoch] - r;
end;

procedure clear_queue();
begin
  bound := false;
  undefine owner;
  undefine binding_epoch;
  backlog := 0;
  balance := 0;
  reported := 0;
  unsent := false;
end;

startstate "reset"
begin
  clear_queue();
  for p: Pair do
    map_epoch[p] := 0;
    fabric_known[p] := false;
    undefine fabric_epoch[p];
    fabric_demand[p] := 0;
    for e: Epoch do
      outstanding[p][e] := 0;
    endfor;
  endfor;
  status_valid := false;
  undefine status_entry;
  undefine returns;
  return_count := 0;
  undefine link;
  link_count := 0;
  undefine grants;
  grant_count := 0;
  traffic := true;
end;

-- Packet arrival
ruleset p: Pair do
  rule "packet enqueued"
    traffic & bound & owner = p & backlog < MAX_BACKLOG
  ==>
  begin
    backlog := backlog + 1;
    report();
  end;

  -- The fabric answers within the lifetime of an epoch, so a new binding
  -- never meets credit of the binding that last used its epoch.
  rule "packet binds the queue"
    traffic & !bound
    & (FABRIC_ANSWER_BOUND = 0 | !messages_for(p, (map_epoch[p] + 1) % EPOCHS))
  ==>
  begin
    map_epoch[p] := (map_epoch[p] + 1) % EPOCHS;
    bound := true;
    owner := p;
    binding_epoch := map_epoch[p];
    backlog := 1;
    report();
  end;
end;

rule "traffic stops"
  traffic
==>
begin
  traffic := false;
end;

-- Drain scanner
rule "scanner sends unsent status"
  bound & unsent & !status_valid
==>
begin
  status_valid := true;
  status_entry.kind := StatusRequest;
  status_entry.pair := owner;
  status_entry.epoch := binding_epoch;
  status_entry.value := demand();
  status_entry.late := false;
  reported := demand();
  unsent := false;
end;

rule "scanner releases balance"
  bound & balance > 0 & backlog > 0
==>
begin
  release();
  report();
end;

rule "scanner unbinds"
  bound & backlog = 0 & (balance = 0 | UNBIND_RETURNS_BALANCE = 1) & return_count < RETURN_DEPTH
==>
begin
  push_return(owner, binding_epoch, balance);
  if UNBIND_DROPS_STATUS = 1 & status_valid & status_entry.pair = owner & status_entry.epoch = binding_epoch then
    status_valid := false;
    undefine status_entry;
  endif;
  clear_queue();
end;

-- Request arbiter: returns first
rule "send credit return"
  return_count > 0 & link_count < LINK_DEPTH
==>
begin
  link[link_count] := returns[0];
  link_count := link_count + 1;
  for i: 0..RETURN_DEPTH-2 do
    returns[i] := returns[i + 1];
  endfor;
  undefine returns[RETURN_DEPTH - 1];
  return_count := return_count - 1;
end;

rule "send status"
  return_count = 0 & status_valid & link_count < LINK_DEPTH
==>
begin
  link[link_count] := status_entry;
  link[link_count].late := !bound | owner != status_entry.pair | binding_epoch != status_entry.epoch;
  link_count := link_count + 1;
  status_valid := false;
  undefine status_entry;
end;

-- VOQM receives a grant
rule "grant arrives"
  grant_count > 0 & return_count < RETURN_DEPTH
==>
var g: Grant;
begin
  g := grants[0];
  for i: 0..GRANT_DEPTH-2 do
    grants[i] := grants[i + 1];
  endfor;
  undefine grants[GRANT_DEPTH - 1];
  grant_count := grant_count - 1;

  if bound & owner = g.pair & binding_epoch = g.epoch then
    assert balance < MAX_CREDITS "balance range";
    balance := balance + 1;
    release();
    report();
  else
    push_return(g.pair, g.epoch, 1);
  endif;
end;

-- Fabric receives a request
rule "fabric receives request"
  link_count > 0
==>
var m: Request;
begin
  m := link[0];
  for i: 0..LINK_DEPTH-2 do
    link[i] := link[i + 1];
  endfor;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;

  switch m.kind
  case StatusRequest:
    if m.late then
      error "status for a binding that has ended";
    endif;
    fabric_known[m.pair] := true;
    fabric_epoch[m.pair] := m.epoch;
    fabric_demand[m.pair] := m.value;
  case CreditReturn:
    if outstanding[m.pair][m.epoch] < m.value then
      error "credit return for credits never granted";
    endif;
    outstanding[m.pair][m.epoch] := outstanding[m.pair][m.epoch] - m.value;
  endswitch;
end;

-- Fabric grants one credit against the demand it was told
ruleset p: Pair do
  rule "fabric grants"
    fabric_known[p] & fabric_demand[p] > 0 & grant_count < GRANT_DEPTH
    & outstanding[p][fabric_epoch[p]] < MAX_CREDITS
  ==>
  begin
    grants[grant_count].pair := p;
    grants[grant_count].epoch := fabric_epoch[p];
    grant_count := grant_count + 1;
    fabric_demand[p] := fabric_demand[p] - 1;
    outstanding[p][fabric_epoch[p]] := outstanding[p][fabric_epoch[p]] + 1;
  end;
end;

function idle(): boolean;
begin
  if bound | status_valid | return_count > 0 | link_count > 0 | grant_count > 0 then
    return false;
  endif;
  for p: Pair do
    for e: Epoch do
      if outstanding[p][e] > 0 then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- Nothing left to do once traffic has stopped and everything has drained
rule "idle"
  !traffic & idle()
==>
begin
end;

invariant "one queue per pair, one pair per queue"
  bound -> map_epoch[owner] = binding_epoch;

invariant "credits conserved per pair and epoch"
  forall p: Pair do
    forall e: Epoch do
      outstanding[p][e] =
        grants_in_flight(p, e) + returns_in_flight(p, e)
        + (bound & owner = p & binding_epoch = e ? balance : 0)
    end
  end;

liveness "traffic can drain to idle"
  traffic | idle();
