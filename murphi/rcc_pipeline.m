const
  SETS : 2;
  WAYS : 2;
  KEYS : 3;                      -- key 0 in set 0, keys 1 and 2 in set 1
  WINDOW_WRITES : 2;
  IDS : 4;
  POOL_SLOTS : 4;
  WINDOW_MIN : 3;
  WINDOW_MAX : 5;
  AGE_MAX : 5;
  CLOSE_WAIT_LIMIT : 1;          -- stands for the 16 cycles of the block
  SUM_MAX : 7;

  -- FIXES
  FIX_TAG_WRITE : true;          -- tag word written at the end of L2, not L3
  FIX_SLOT_CLAIM : true;         -- slots claimed at L1 against the claims in flight
  FIX_FORCED_CLOSE : true;       -- forced close sends the hit single, no in_ready drop
  FIX_EXPIRED_MATCH : true;      -- an expired match is marked CLOSING at L1

type
  Set : 0..SETS-1;
  Way : 0..WAYS-1;
  Key : 0..KEYS-1;
  Id : 0..IDS-1;
  IdPick : 0..IDS;               -- IDS means none
  Age : 0..AGE_MAX;
  Window : WINDOW_MIN..WINDOW_MAX;
  Count : 0..POOL_SLOTS;
  Members : 0..POOL_SLOTS + 2;   -- ghost, room for members past the pool
  Sum : 0..SUM_MAX;

  EntryState : enum { FREE, OPEN, CLOSING };
  ListState : enum { L_FREE, L_ALLOC, L_OPEN, L_CLOSING, L_WAIT, L_SINGLE };
  Action : enum { BUBBLE, CONFIG, REQUEST, JOIN, ALLOC, SINGLE };

  TagWord : record
    key : Key;
    id : Id;
    age : Age;
  end;

  ListRow : record
    state : ListState;
    set : Set;
    way : Way;
    age : Age;
    count : Count;
  end;

  Stage : record
    action : Action;
    key : Key;
    window : Window;
    way : Way;
    id : Id;
    last : boolean;              -- join that took the last free slot
    index : Members;             -- ghost join position
    read : Sum;                  -- accumulator word read at the end of L1
    sum : Sum;                   -- new sum, the sum register once in L3
    snapshot : array [Way] of TagWord;
  end;

  TagArray : array [Set] of array [Way] of TagWord;
  AccArray : array [Set] of array [Way] of Sum;

var
  -- PIPELINE
  l0 : Stage;
  l1 : Stage;
  l2 : Stage;
  l3 : Stage;
  window : Window;
  stall_for_close : boolean;
  writes_left : 0..WINDOW_WRITES;

  -- TABLES
  tag : TagArray;
  acc : AccArray;
  entry : array [Set] of array [Way] of EntryState;
  list : array [Id] of ListRow;
  pool_free : Count;

  -- CLOSE ENGINE
  close_busy : boolean;
  close_id : Id;
  close_wait : 0..CLOSE_WAIT_LIMIT;

  -- GHOST STATE
  members : array [Id] of Members;
  entry_key : array [Set] of array [Way] of Key;
  entry_list : array [Set] of array [Way] of Id;

-- FUNCTIONS

function SetOf(k : Key) : Set;
begin
  return (k * SETS + SETS - 1) / KEYS;
end;

function Writes(action : Action) : boolean;
begin
  return action = JOIN | action = ALLOC;
end;

function Claims(s : Stage) : Count;
begin
  if Writes(s.action) then return 1; else return 0; endif;
end;

function Holds(s : Stage; i : Id) : boolean;
begin
  return (s.action = JOIN | s.action = ALLOC | s.action = SINGLE) & s.id = i;
end;

function FreeIds() : 0..IDS;
var n : 0..IDS;
begin
  n := 0;
  for i : Id do
    if list[i].state = L_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function InReady() : boolean;
var pending : 0..2;
begin
  pending := 0;
  if l0.action = REQUEST then pending := pending + 1; endif;
  if l1.action = REQUEST then pending := pending + 1; endif;
  return !stall_for_close & FreeIds() > pending;
end;

function SlotsHeld() : 0..IDS * POOL_SLOTS;
var n : 0..IDS * POOL_SLOTS;
begin
  n := 0;
  for i : Id do
    if list[i].state = L_OPEN | list[i].state = L_CLOSING then
      n := n + list[i].count;
    elsif list[i].state = L_WAIT then
      n := n + list[i].count - 1;
    endif;
  endfor;
  return n;
end;

function CloseWaitingOnWay(w : Way) : boolean;
begin
  return exists i : Id do list[i].state = L_CLOSING & list[i].way = w endexists;
end;

procedure ClearStage(var s : Stage);
begin
  undefine s;
  s.action := BUBBLE;
end;

procedure CopySum(var target : Sum; source : Sum);
begin
  if isundefined(source) then undefine target; else target := source; endif;
end;

procedure AgeWord(var word : TagWord);
begin
  if !isundefined(word.age) & word.age < AGE_MAX then word.age := word.age + 1; endif;
end;

-- RULE GUARDS

-- A way pick other than 0 matters only when L1 may choose between free ways.
function WayValid(pick : Way) : boolean;
begin
  return pick = 0 | (l1.action = REQUEST & forall w : Way do entry[SetOf(l1.key)][w] = FREE endforall);
end;

function ScanValid(pick : IdPick) : boolean;
var found : boolean;
begin
  found := exists i : Id do list[i].state = L_OPEN & list[i].age >= window endexists;
  if pick = IDS then return !found; endif;
  if list[pick].state != L_OPEN then return false; endif;
  if list[pick].age < window then return false; endif;
  return forall i : Id do
    list[i].state != L_OPEN | list[i].age <= list[pick].age
  endforall;
end;

function CloseValid(pick : IdPick) : boolean;
var found : boolean;
begin
  found := exists i : Id do list[i].state = L_CLOSING endexists;
  if close_busy | !found then return pick = IDS; endif;
  return pick != IDS & list[pick].state = L_CLOSING;
end;


-- ONE CLOCK EDGE

procedure Cycle(input : Stage; scan_pick : IdPick; close_pick : IdPick; way_pick : Way);
var
  tag_before : TagArray;
  acc_before : AccArray;
  view : array [Way] of TagWord;
  decided : Stage;
  s : Set;
  hit_count : 0..WAYS;
  hit_way : Way;
  available : -2..POOL_SLOTS;
  target : IdPick;
  target_set : Set;
  target_way : Way;
  writer_pending : boolean;
  forced : boolean;
  port_busy : boolean;
  close_now : boolean;
  found : boolean;
  choice : Way;
  new_id : Id;
  old_sum : Sum;
begin
  tag_before := tag;
  acc_before := acc;

  -- close engine target
  if close_busy then target := close_id; else target := close_pick; endif;
  writer_pending := false;
  forced := false;
  if target != IDS then
    target_set := list[target].set;
    target_way := list[target].way;
    writer_pending := (Writes(l2.action) & l2.id = target) | (Writes(l3.action) & l3.id = target);
    forced := close_busy & close_wait >= CLOSE_WAIT_LIMIT;
  endif;

  -- L1 compare
  decided := l1;
  if l1.action = REQUEST then
    s := SetOf(l1.key);
    for w : Way do
      if FIX_TAG_WRITE then view[w] := tag_before[s][w]; else view[w] := l1.snapshot[w]; endif;
      if l3.action = ALLOC & SetOf(l3.key) = s & l3.way = w then
        view[w].key := l3.key;
        view[w].id := l3.id;
        view[w].age := 2;
      endif;
      if l2.action = ALLOC & SetOf(l2.key) = s & l2.way = w then
        view[w].key := l2.key;
        view[w].id := l2.id;
        view[w].age := 1;
      endif;
    endfor;

    hit_count := 0;
    for w : Way do
      if entry[s][w] = OPEN & !isundefined(view[w].key) & view[w].key = l1.key then
        if view[w].age < window then
          hit_count := hit_count + 1;
          hit_way := w;
        elsif FIX_EXPIRED_MATCH then
          entry[s][w] := CLOSING;
        endif;
      endif;
    endfor;
    assert hit_count <= 1 "one request hits one way";

    available := pool_free;
    if FIX_SLOT_CLAIM then available := pool_free - Claims(l2) - Claims(l3); endif;

    if hit_count = 1 then
      decided.way := hit_way;
      decided.id := view[hit_way].id;
      assert entry_list[s][hit_way] = decided.id & (list[decided.id].state = L_ALLOC | list[decided.id].state = L_OPEN)
        "a join finds its list open";
      if FIX_FORCED_CLOSE & forced & !writer_pending & hit_way = target_way then
        decided.action := SINGLE;
      elsif available <= 0 then
        decided.action := SINGLE;
      else
        decided.action := JOIN;
        decided.index := members[decided.id];
        decided.last := FIX_SLOT_CLAIM & available = 1;
        CopySum(decided.read, acc_before[s][hit_way]);
      endif;
    else
      -- Any free way may be taken, which covers every rotation order.
      found := false;
      for pass : 0..1 do
        for w : Way do
          if !found & entry[s][w] = FREE & (pass = 1 | !FIX_FORCED_CLOSE | !CloseWaitingOnWay(w)) then
            found := true;
            choice := w;
            if entry[s][way_pick] = FREE & (pass = 1 | !FIX_FORCED_CLOSE | !CloseWaitingOnWay(way_pick)) then
              choice := way_pick;
            endif;
          endif;
        endfor;
      endfor;
      if found & available > 0 then
        decided.action := ALLOC;
        decided.way := choice;
        decided.index := 0;
        decided.last := false;
      else
        decided.action := SINGLE;
      endif;
    endif;

    if decided.action = SINGLE then
      undefine decided.way;
      undefine decided.index;
      undefine decided.read;
      undefine decided.last;
    endif;
    if decided.action = ALLOC | decided.action = SINGLE then
      assert FreeIds() > 0 "a request past L1 always finds a list ID";
      found := false;
      for i : Id do
        if !found & list[i].state = L_FREE then
          found := true;
          new_id := i;
        endif;
      endfor;
      decided.id := new_id;
    endif;
  elsif l1.action = CONFIG then
    ClearStage(decided);
  endif;

  -- close engine port
  port_busy := target != IDS & decided.action = JOIN & decided.way = target_way;
  close_now := target != IDS & !writer_pending & !port_busy;

  -- L3 wait-list append and list table
  if l3.action = ALLOC then
    list[l3.id].state := L_OPEN;
    list[l3.id].set := SetOf(l3.key);
    list[l3.id].way := l3.way;
    list[l3.id].age := 2;
    list[l3.id].count := 0;
    if !FIX_TAG_WRITE then
      tag[SetOf(l3.key)][l3.way].key := l3.key;
      tag[SetOf(l3.key)][l3.way].id := l3.id;
      tag[SetOf(l3.key)][l3.way].age := 2;
    endif;
  endif;
  if Writes(l3.action) then
    assert pool_free > 0 "every member finds a wait-list slot";
    pool_free := pool_free - 1;
    list[l3.id].count := list[l3.id].count + 1;
    if l3.last & list[l3.id].state = L_OPEN then
      list[l3.id].state := L_CLOSING;
      undefine list[l3.id].age;
    endif;
    if !FIX_SLOT_CLAIM & l3.action = JOIN & pool_free = 0 & list[l3.id].state = L_OPEN then
      list[l3.id].state := L_CLOSING;
      undefine list[l3.id].age;
      entry[SetOf(l3.key)][l3.way] := CLOSING;
    endif;
  endif;

  -- L2 accumulate with the one-cycle sum bypass
  if l2.action = JOIN then
    if Writes(l3.action) & SetOf(l3.key) = SetOf(l2.key) & l3.way = l2.way then
      old_sum := l3.sum;
    else
      old_sum := l2.read;
    endif;
    assert old_sum = l2.index "a member's prefix is the sum of the earlier members";
    l2.sum := old_sum + 1;
  elsif l2.action = ALLOC then
    l2.sum := 1;
    if FIX_TAG_WRITE then
      tag[SetOf(l2.key)][l2.way].key := l2.key;
      tag[SetOf(l2.key)][l2.way].id := l2.id;
      tag[SetOf(l2.key)][l2.way].age := 1;
    endif;
  endif;
  if Writes(l2.action) then
    acc[SetOf(l2.key)][l2.way] := l2.sum;
  endif;

  -- L1 state updates
  if decided.action = JOIN then
    members[decided.id] := members[decided.id] + 1;
    if decided.last then entry[SetOf(decided.key)][decided.way] := CLOSING; endif;
  elsif decided.action = ALLOC then
    entry[SetOf(decided.key)][decided.way] := OPEN;
    entry_key[SetOf(decided.key)][decided.way] := decided.key;
    entry_list[SetOf(decided.key)][decided.way] := decided.id;
    list[decided.id].state := L_ALLOC;
    members[decided.id] := 1;
  elsif decided.action = SINGLE then
    list[decided.id].state := L_SINGLE;
  endif;

  -- close of the target list
  stall_for_close := false;
  if close_now then
    assert acc_before[target_set][target_way] = members[target] "a close reads every member's operand";
    list[target].state := L_WAIT;
    pool_free := pool_free + 1;
    undefine list[target].set;
    undefine list[target].way;
    entry[target_set][target_way] := FREE;
    undefine tag[target_set][target_way];
    undefine acc[target_set][target_way];
    undefine entry_key[target_set][target_way];
    undefine entry_list[target_set][target_way];
    close_busy := false;
    undefine close_id;
    close_wait := 0;
  elsif target != IDS then
    close_busy := true;
    close_id := target;
    if close_wait < CLOSE_WAIT_LIMIT then close_wait := close_wait + 1; endif;
    stall_for_close := forced & port_busy & !writer_pending;
  endif;

  -- scanner
  if scan_pick != IDS then
    if list[scan_pick].state = L_OPEN then
      list[scan_pick].state := L_CLOSING;
      undefine list[scan_pick].age;
    endif;
    entry[list[scan_pick].set][list[scan_pick].way] := CLOSING;
  endif;

  -- pipeline advance
  l3 := l2;
  if l3.action = BUBBLE | l3.action = SINGLE then
    undefine l3.read;
    undefine l3.sum;
  endif;
  l2 := decided;
  undefine l2.snapshot;
  l1 := l0;
  if l0.action = CONFIG then
    window := l0.window;
  elsif l0.action = REQUEST & !FIX_TAG_WRITE then
    for w : Way do
      l1.snapshot[w] := tag_before[SetOf(l0.key)][w];
    endfor;
  endif;
  l0 := input;

  -- ages
  for i : Id do
    if list[i].state = L_OPEN & list[i].age < AGE_MAX then list[i].age := list[i].age + 1; endif;
  endfor;
  for t : Set do
    for w : Way do
      AgeWord(tag[t][w]);
    endfor;
  endfor;
  if l1.action = REQUEST & !FIX_TAG_WRITE then
    for w : Way do
      AgeWord(l1.snapshot[w]);
    endfor;
  endif;
end;

-- START

startstate "reset"
  begin
    ClearStage(l0);
    ClearStage(l1);
    ClearStage(l2);
    ClearStage(l3);
    window := WINDOW_MAX;
    stall_for_close := false;
    writes_left := WINDOW_WRITES;
    undefine tag;
    undefine acc;
    for t : Set do
      for w : Way do
        entry[t][w] := FREE;
      endfor;
    endfor;
    for i : Id do
      undefine list[i];
      list[i].state := L_FREE;
    endfor;
    pool_free := POOL_SLOTS;
    close_busy := false;
    undefine close_id;
    close_wait := 0;
    undefine members;
    undefine entry_key;
    undefine entry_list;
end;

-- CLOCK EDGES

ruleset scan_pick : IdPick; close_pick : IdPick; way_pick : Way do

  rule "idle input"
    ScanValid(scan_pick) & CloseValid(close_pick) & WayValid(way_pick)
  ==>
  var input : Stage;
  begin
    ClearStage(input);
    Cycle(input, scan_pick, close_pick, way_pick);
  end;

  ruleset k : Key do
    rule "add request"
      InReady() & ScanValid(scan_pick) & CloseValid(close_pick) & WayValid(way_pick)
    ==>
    var input : Stage;
    begin
      ClearStage(input);
      input.action := REQUEST;
      input.key := k;
      Cycle(input, scan_pick, close_pick, way_pick);
    end;
  end;

  ruleset v : Window do
    rule "window write"
      writes_left > 0 & v != window & (v = WINDOW_MIN | v = WINDOW_MAX) & InReady() & ScanValid(scan_pick) & CloseValid(close_pick) & WayValid(way_pick)
    ==>
    var input : Stage;
    begin
      ClearStage(input);
      input.action := CONFIG;
      input.window := v;
      writes_left := writes_left - 1;
      Cycle(input, scan_pick, close_pick, way_pick);
    end;
  end;

end;

-- SPLIT DONE

-- The split engine frees a list and its slots between two clock edges, which
-- also covers every release at the edge itself.
ruleset i : Id do
  rule "list released"
    (list[i].state = L_WAIT | list[i].state = L_SINGLE) & !Holds(l2, i) & !Holds(l3, i)
  ==>
  begin
    if list[i].state = L_WAIT then
      assert list[i].count = members[i] "the list table counts every member";
      pool_free := pool_free + list[i].count - 1;
    endif;
    undefine list[i];
    list[i].state := L_FREE;
    undefine members[i];
  end;
end;

-- INVARIANTS

invariant "one key never has two open lists"
  forall t : Set do forall w : Way do forall u : Set do forall x : Way do
    (t = u & w = x) | entry[t][w] != OPEN | entry[u][x] != OPEN | entry_key[t][w] != entry_key[u][x]
  endforall endforall endforall endforall;

invariant "slots held and free add up to the pool"
  pool_free + SlotsHeld() = POOL_SLOTS;

invariant "slot claims in flight never exceed the free slots"
  pool_free >= Claims(l2) + Claims(l3);

invariant "in_ready never drops for a close"
  !stall_for_close;
