const
  ENDPOINTS : 3;
  BUDGET : 2;                    -- requests per endpoint
  IDS : 2;
  VALUES : 4;                    -- memory and sums modulo 4
  RESPONSE_DEPTH : 2;
  REQUEST_CREDITS : 1;
  RESULT_CREDITS : 1;
  STARVE_LIMIT : 1;              -- stands for 32 cycles of a waiting further member
  RESETS : 1;
  FAULTS : 1;                    -- duplicate or unknown results from the fabric
  FABRIC_SLOTS : 3;
  INITIAL_VALUE : 1;

  -- FIXES
  FIX_ACCEPT_WAITING : true;     -- a result is accepted only by a list that waits for it
  FIX_QUARANTINE : true;         -- in_ready low until no result from before the reset is left
  FIX_CREDIT_DELAY : true;       -- initial credits only once the other side is out of reset

type
  Endpoint : 0..ENDPOINTS-1;
  Id : 0..IDS-1;
  IdPick : 0..IDS;               -- IDS means none
  Value : 0..VALUES-1;
  Position : 0..ENDPOINTS-1;
  Count : 0..ENDPOINTS;
  Epoch : 0..RESETS;

  Opcode : enum { ADD, OTHER, READ, WRITE };
  Phase : enum { IN_RESET, QUARANTINE, RUNNING };
  ListState : enum { FREE, OPEN, QUEUED, SENT, RETURNED, SPLITTING, DRAINING };
  ResponseKind : enum { MEMBER, CONFIG };

  Member : record
    endpoint : Endpoint;
    prefix : Value;
  end;

  List : record
    state : ListState;
    count : Count;
    members : array [Position] of Member;
    sum : Value;
    fetched : Value;
    next : Count;
    generation : 0..1;           -- ghost, counts reuse of the ID
  end;

  Response : record
    kind : ResponseKind;
    endpoint : Endpoint;
    value : Value;
    id : Id;
    last : boolean;              -- last member, its transfer frees the ID
  end;

  Result : record
    id : Id;
    value : Value;
    genuine : boolean;           -- ghost
    epoch : Epoch;               -- ghost
    generation : 0..1;           -- ghost
  end;

  Request : record
    id : Id;
    sum : Value;
    epoch : Epoch;
    generation : 0..1;
  end;

  EndpointRecord : record
    waiting : boolean;
    opcode : Opcode;
    id : Id;                     -- ghost list ID of the request
    position : Position;         -- ghost join position
    expected : boolean;          -- ghost value of a configuration read
    budget : 0..BUDGET;
  end;

var
  -- ENDPOINTS
  endpoint : array [Endpoint] of EndpointRecord;

  -- BLOCK
  phase : Phase;
  enable : boolean;
  open_list : IdPick;
  list : array [Id] of List;
  egress : array [0..IDS-1] of Id;
  egress_count : 0..IDS;
  request_credits : 0..REQUEST_CREDITS;
  priority_valid : boolean;
  priority : Response;
  queue : array [0..RESPONSE_DEPTH-1] of Response;
  queue_count : 0..RESPONSE_DEPTH;
  overtakes : 0..STARVE_LIMIT + RESULT_CREDITS + IDS + 1;
  withheld : 0..RESULT_CREDITS;
  block_credits_due : boolean;

  -- CROSSBAR PORT AND MEMORY
  port_phase : Phase;
  return_credits : 0..RESULT_CREDITS;
  port_credits_due : boolean;
  link_valid : boolean;
  link : Request;
  fabric : array [0..FABRIC_SLOTS-1] of Result;
  fabric_valid : array [0..FABRIC_SLOTS-1] of boolean;
  memory : Value;

  -- GHOST STATE
  epoch : Epoch;
  resets_left : 0..RESETS;
  faults_left : 0..FAULTS;
  running : array [Id] of Value;
  next_position : array [Id] of Count;
  applied : Value;
  accepted : Value;
  reset_seen : boolean;

-- FUNCTIONS

function Operand(e : Endpoint) : Value;
begin
  return e + 1;
end;

function FreeId() : IdPick;
begin
  for i : Id do
    if list[i].state = FREE then return i; endif;
  endfor;
  return IDS;
end;

procedure ClearList(i : Id);
var g : 0..1;
begin
  g := list[i].generation;
  undefine list[i];
  list[i].state := FREE;
  list[i].generation := g;
end;

procedure PushResponse(r : Response);
begin
  assert queue_count < RESPONSE_DEPTH "the response queue never overflows";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure PopResponse();
begin
  for k : 0..RESPONSE_DEPTH-2 do
    queue[k] := queue[k + 1];
  endfor;
  undefine queue[RESPONSE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure ReturnCredit();
begin
  if port_phase = RUNNING then return_credits := return_credits + 1; endif;
end;

function StaleInFabric() : boolean;
begin
  return exists k : 0..FABRIC_SLOTS-1 do fabric_valid[k] & fabric[k].epoch != epoch endexists;
end;

procedure Deliver(r : Response);
var e : Endpoint;
begin
  e := r.endpoint;
  assert endpoint[e].waiting "a response reaches only a waiting endpoint";
  if r.kind = CONFIG then
    assert endpoint[e].opcode = READ & r.value = (endpoint[e].expected ? 1 : 0) "a configuration read returns the register";
  else
    assert endpoint[e].opcode = ADD | endpoint[e].opcode = OTHER "a member response answers an add";
    assert endpoint[e].position = next_position[endpoint[e].id] "split order equals join order";
    assert r.value = running[endpoint[e].id] "a member gets the fetched value plus its prefix";
    running[endpoint[e].id] := (running[endpoint[e].id] + Operand(e)) % VALUES;
    next_position[endpoint[e].id] := next_position[endpoint[e].id] + 1;
  endif;
  endpoint[e].waiting := false;
  undefine endpoint[e].opcode;
  undefine endpoint[e].id;
  undefine endpoint[e].position;
  undefine endpoint[e].expected;
end;

procedure ResetBlockAndPort();
begin
  phase := IN_RESET;
  enable := true;
  open_list := IDS;
  for i : Id do
    ClearList(i);
  endfor;
  undefine egress;
  egress_count := 0;
  request_credits := 0;
  priority_valid := false;
  undefine priority;
  undefine queue;
  queue_count := 0;
  overtakes := 0;
  withheld := 0;
  block_credits_due := false;
  port_phase := IN_RESET;
  return_credits := 0;
  port_credits_due := false;
  link_valid := false;
  undefine link;
  undefine running;
  undefine next_position;
end;

-- START

startstate "power on"
begin
  for e : Endpoint do
    undefine endpoint[e];
    endpoint[e].waiting := false;
    endpoint[e].budget := BUDGET;
  endfor;
  for i : Id do
    list[i].generation := 0;
  endfor;
  ResetBlockAndPort();
  undefine fabric;
  for k : 0..FABRIC_SLOTS-1 do
    fabric_valid[k] := false;
  endfor;
  memory := INITIAL_VALUE;
  epoch := 0;
  resets_left := RESETS;
  faults_left := FAULTS;
  applied := 0;
  accepted := 0;
  reset_seen := false;
end;

-- ENDPOINT REQUESTS

ruleset e : Endpoint; op : Opcode do
  rule "request"
    !endpoint[e].waiting & endpoint[e].budget > 0 & phase = RUNNING & FreeId() != IDS
    & (op != READ | queue_count < RESPONSE_DEPTH)
  ==>
  var i : IdPick;
  var r : Response;
  begin
    endpoint[e].budget := endpoint[e].budget - 1;
    if op = WRITE then
      enable := !enable;
    elsif op = READ then
      endpoint[e].waiting := true;
      endpoint[e].opcode := READ;
      endpoint[e].expected := enable;
      undefine r;
      r.kind := CONFIG;
      r.endpoint := e;
      r.value := enable ? 1 : 0;
      PushResponse(r);
    else
      endpoint[e].waiting := true;
      endpoint[e].opcode := op;
      accepted := (accepted + Operand(e)) % VALUES;
      if op = ADD & enable & open_list != IDS then
        i := open_list;
        endpoint[e].id := i;
        endpoint[e].position := list[i].count;
        list[i].members[list[i].count].endpoint := e;
        list[i].members[list[i].count].prefix := list[i].sum;
        list[i].count := list[i].count + 1;
        list[i].sum := (list[i].sum + Operand(e)) % VALUES;
      else
        i := FreeId();
        endpoint[e].id := i;
        endpoint[e].position := 0;
        list[i].generation := 1 - list[i].generation;
        list[i].count := 1;
        list[i].members[0].endpoint := e;
        list[i].members[0].prefix := 0;
        list[i].sum := Operand(e);
        if op = ADD & enable then
          list[i].state := OPEN;
          open_list := i;
        else
          list[i].state := QUEUED;
          egress[egress_count] := i;
          egress_count := egress_count + 1;
        endif;
      endif;
    endif;
  end;
end;

-- BLOCK

rule "window closes"
  open_list != IDS
==>
begin
  list[open_list].state := QUEUED;
  egress[egress_count] := open_list;
  egress_count := egress_count + 1;
  open_list := IDS;
end;

rule "merged add sent"
  egress_count > 0 & request_credits > 0 & !link_valid
==>
var i : Id;
begin
  i := egress[0];
  for k : 0..IDS-2 do
    if isundefined(egress[k + 1]) then undefine egress[k]; else egress[k] := egress[k + 1]; endif;
  endfor;
  undefine egress[IDS - 1];
  egress_count := egress_count - 1;
  request_credits := request_credits - 1;
  list[i].state := SENT;
  link_valid := true;
  link.id := i;
  link.sum := list[i].sum;
  link.epoch := epoch;
  link.generation := list[i].generation;
end;

ruleset i : Id do
  rule "first response"
    list[i].state = RETURNED & !priority_valid
  ==>
  begin
    priority_valid := true;
    priority.kind := MEMBER;
    priority.endpoint := list[i].members[0].endpoint;
    priority.value := list[i].fetched;
    priority.id := i;
    priority.last := list[i].count = 1;
    list[i].next := 1;
    if list[i].count = 1 then
      list[i].state := DRAINING;
    else
      list[i].state := SPLITTING;
    endif;
  end;

  rule "further response"
    list[i].state = SPLITTING & queue_count < RESPONSE_DEPTH
  ==>
  var m : Member;
  var r : Response;
  begin
    m := list[i].members[list[i].next];
    r.kind := MEMBER;
    r.endpoint := m.endpoint;
    r.value := (list[i].fetched + m.prefix) % VALUES;
    r.id := i;
    r.last := list[i].next + 1 = list[i].count;
    PushResponse(r);
    list[i].next := list[i].next + 1;
    if list[i].next = list[i].count then
      list[i].state := DRAINING;
    endif;
  end;
end;

-- The first response has priority, so a further member at the head of the
-- queue is counted as overtaken.
rule "response sent"
  priority_valid | queue_count > 0
==>
var r : Response;
begin
  if priority_valid then
    r := priority;
    priority_valid := false;
    undefine priority;
    if queue_count > 0 & queue[0].kind = MEMBER & overtakes < STARVE_LIMIT + RESULT_CREDITS + IDS + 1 then
      overtakes := overtakes + 1;
    endif;
  else
    r := queue[0];
    PopResponse();
    if r.kind = MEMBER then
      overtakes := 0;
      while withheld > 0 do
        withheld := withheld - 1;
        ReturnCredit();
      end;
    endif;
  endif;
  Deliver(r);
  if r.kind = MEMBER & r.last then
    ClearList(r.id);
  endif;
end;

rule "block leaves reset"
  phase = IN_RESET
==>
begin
  phase := QUARANTINE;
  block_credits_due := true;
end;

-- The 4096 cycles of quarantine stand for the fabric's longest result life.
rule "quarantine ends"
  phase = QUARANTINE & (!FIX_QUARANTINE | !StaleInFabric())
==>
begin
  phase := RUNNING;
end;

-- The 16-cycle delay stands for the other side being out of reset.
rule "block grants result credits"
  block_credits_due & (!FIX_CREDIT_DELAY | port_phase != IN_RESET)
==>
begin
  block_credits_due := false;
  for k : 1..RESULT_CREDITS do
    ReturnCredit();
  endfor;
end;

-- CROSSBAR PORT AND MEMORY

rule "port leaves reset"
  port_phase = IN_RESET
==>
begin
  port_phase := RUNNING;
  port_credits_due := true;
end;

rule "port grants request credits"
  port_credits_due & (!FIX_CREDIT_DELAY | phase != IN_RESET)
==>
begin
  port_credits_due := false;
  if phase != IN_RESET then request_credits := REQUEST_CREDITS; endif;
end;

rule "memory adds"
  port_phase = RUNNING & link_valid
  & exists k : 0..FABRIC_SLOTS-1 do !fabric_valid[k] endexists
==>
var placed : boolean;
var sum : Value;
begin
  sum := 0;
  for p : Position do
    if p < list[link.id].count then
      sum := (sum + Operand(list[link.id].members[p].endpoint)) % VALUES;
    endif;
  endfor;
  assert link.sum = sum "a merged add carries every member's operand";
  placed := false;
  for k : 0..FABRIC_SLOTS-1 do
    if !placed & !fabric_valid[k] then
      placed := true;
      fabric_valid[k] := true;
      fabric[k].id := link.id;
      fabric[k].value := memory;
      fabric[k].genuine := true;
      fabric[k].epoch := link.epoch;
      fabric[k].generation := link.generation;
    endif;
  endfor;
  memory := (memory + link.sum) % VALUES;
  applied := (applied + link.sum) % VALUES;
  link_valid := false;
  undefine link;
  if phase != IN_RESET & request_credits < REQUEST_CREDITS then
    request_credits := request_credits + 1;
  endif;
end;

procedure Receive(r : Result);
var i : Id;
begin
  i := r.id;
  if list[i].state = SENT | (!FIX_ACCEPT_WAITING & list[i].state != FREE) then
    assert r.genuine & r.epoch = epoch & r.generation = list[i].generation
      "an accepted result belongs to the list that waits for it";
    list[i].state := RETURNED;
    list[i].fetched := r.value;
    running[i] := r.value;
    next_position[i] := 0;
  endif;
  if overtakes >= STARVE_LIMIT then
    withheld := withheld + 1;
  else
    ReturnCredit();
  endif;
end;

ruleset k : 0..FABRIC_SLOTS-1 do
  rule "result delivered"
    port_phase = RUNNING & phase != IN_RESET & return_credits > 0 & fabric_valid[k]
  ==>
  var r : Result;
  begin
    r := fabric[k];
    fabric_valid[k] := false;
    undefine fabric[k];
    return_credits := return_credits - 1;
    Receive(r);
  end;
end;

-- The fabric delivers one duplicate or unknown result while its ID does not
-- wait for a result, the only case the block can tell apart.
ruleset i : Id; v : Value do
  rule "fault result delivered"
    faults_left > 0 & port_phase = RUNNING & phase != IN_RESET & return_credits > 0
    & list[i].state != SENT
  ==>
  var r : Result;
  begin
    faults_left := faults_left - 1;
    return_credits := return_credits - 1;
    r.id := i;
    r.value := v;
    r.genuine := false;
    r.epoch := epoch;
    r.generation := list[i].generation;
    Receive(r);
  end;
end;

-- RESET

rule "reset in mid-traffic"
  resets_left > 0 & phase = RUNNING & port_phase = RUNNING
==>
begin
  resets_left := resets_left - 1;
  epoch := epoch + 1;
  reset_seen := true;
  ResetBlockAndPort();
  for e : Endpoint do
    if endpoint[e].waiting then
      endpoint[e].waiting := false;
      undefine endpoint[e].opcode;
      undefine endpoint[e].id;
      undefine endpoint[e].position;
      undefine endpoint[e].expected;
    endif;
  endfor;
end;

-- END OF TRAFFIC

rule "traffic done"
  (forall e : Endpoint do !endpoint[e].waiting & endpoint[e].budget = 0 endforall)
  & (forall i : Id do list[i].state = FREE endforall)
  & !link_valid & !priority_valid & queue_count = 0
  & (forall k : 0..FABRIC_SLOTS-1 do !fabric_valid[k] endforall)
==>
begin
  assert memory = (INITIAL_VALUE + applied) % VALUES "memory holds the initial value plus every applied add";
  assert reset_seen | applied = accepted "without a reset every operand reaches memory";
end;

-- INVARIANTS

invariant "an ID is held by at most one outstanding request at the crossbar"
  forall k : 0..FABRIC_SLOTS-1 do forall j : 0..FABRIC_SLOTS-1 do
    k = j | !fabric_valid[k] | !fabric_valid[j] | fabric[k].epoch != epoch | fabric[j].epoch != epoch
    | !fabric[k].genuine | !fabric[j].genuine | fabric[k].id != fabric[j].id
  endforall endforall;

invariant "a list slot is owned by a waiting endpoint"
  forall i : Id do forall p : Position do
    list[i].state = FREE | p >= list[i].count | ((list[i].state = SPLITTING | list[i].state = DRAINING) & p < list[i].next)
    | (endpoint[list[i].members[p].endpoint].waiting & endpoint[list[i].members[p].endpoint].id = i
       & endpoint[list[i].members[p].endpoint].position = p)
  endforall endforall;

invariant "a further member is overtaken a bounded number of times"
  overtakes <= STARVE_LIMIT + RESULT_CREDITS + IDS;

liveness "traffic can always drain"
  forall e : Endpoint do !endpoint[e].waiting endforall;
