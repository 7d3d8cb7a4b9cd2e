-- ============================================================================
-- barrier.m : operation markers and barrier over two partitions
-- ============================================================================

-- ---------------------------------------------------------------------------
-- sizes
-- ---------------------------------------------------------------------------

-- Operation numbers run modulo 16 here instead of 256. A stale marker of a
-- link out of step can be six behind the last started number, which modulo
-- 8 reads as two ahead and would leap.
const
  PARTS   : 2;
  MODULUS : 16;
  REACH   : 4;
  QUEUE   : 3;
  LAG     : 2;
  LOSSES  : 2;

type
  part_t   : 0..PARTS-1;
  number_t : 0..MODULUS-1;
  lead_t   : -LAG..LAG;

  -- an update carries the number of the last marker that its link sent
  message_t : record
    marker : boolean;
    number : number_t;
  end;

  link_t : record
    count : 0..QUEUE;
    entry : array [0..QUEUE-1] of message_t;
  end;

  bank_t : record
    valid : boolean;
    tag   : number_t;
  end;

-- ---------------------------------------------------------------------------
-- state
-- ---------------------------------------------------------------------------

var
  last     : array [part_t] of number_t;
  muted    : array [part_t] of boolean;
  link     : array [part_t] of link_t;
  lead     : lead_t;
  losses   : 0..LOSSES;
  current  : number_t;
  last_run : number_t;
  running  : boolean;
  in_step  : array [part_t] of boolean;
  waiting  : array [part_t] of boolean;
  held     : array [part_t] of boolean;
  bank     : bank_t;

-- ---------------------------------------------------------------------------
-- functions
-- ---------------------------------------------------------------------------

function next(number : number_t) : number_t;
begin
  return (number + 1) % MODULUS;
end;

-- distance of a number ahead of the last started operation
function ahead(number : number_t) : number_t;
begin
  return (number + MODULUS - current) % MODULUS;
end;

function lead_after(p : part_t) : lead_t;
begin
  if p = 0 then
    return lead + 1;
  end;
  return lead - 1;
end;

-- A sender stops REACH operations ahead of the top. Without the stop, a
-- link that the top ignores runs on until its numbers wrap round and it
-- rejoins by accident, which the real 8-bit number never does in service.
function may_lead(p : part_t) : boolean;
begin
  return ((p = 0 & lead < LAG) | (p = 1 & lead > -LAG))
         & ahead(last[p]) != REACH;
end;

procedure push(p : part_t; marker : boolean; number : number_t);
begin
  link[p].entry[link[p].count].marker := marker;
  link[p].entry[link[p].count].number := number;
  link[p].count := link[p].count + 1;
end;

procedure pop(p : part_t);
begin
  for i : 0..QUEUE-2 do
    link[p].entry[i] := link[p].entry[i + 1];
  endfor;
  undefine link[p].entry[QUEUE - 1];
  link[p].count := link[p].count - 1;
end;

function free(p : part_t) : boolean;
begin
  return !waiting[p] & !held[p];
end;

-- The leap window of 2 to MODULUS/2 ahead of last stands for 2 to 128
-- ahead modulo 256. A number further ahead is one behind last.
function leaps(number : number_t) : boolean;
begin
  return !running
         & (forall q : part_t do !waiting[q] endforall)
         & (forall q : part_t do !in_step[q] endforall)
         & ahead(number) >= 2
         & ahead(number) <= MODULUS / 2;
end;

-- ---------------------------------------------------------------------------
-- reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for p : part_t do
    last[p]       := MODULUS - 1;
    muted[p]      := false;
    undefine link[p];
    link[p].count := 0;
    in_step[p]    := true;
    waiting[p]    := false;
    held[p]       := false;
  endfor;
  lead     := 0;
  losses   := 0;
  current  := MODULUS - 1;
  last_run := MODULUS - 1;
  running  := false;
  undefine bank;
  bank.valid := false;
end;

-- ---------------------------------------------------------------------------
-- senders
-- ---------------------------------------------------------------------------

ruleset p : part_t do

  rule "send update"
    link[p].count < QUEUE & !muted[p]
  ==>
  begin
    push(p, false, last[p]);
  end;

  rule "send marker"
    link[p].count < QUEUE & may_lead(p)
  ==>
  begin
    last[p]  := next(last[p]);
    muted[p] := false;
    lead     := lead_after(p);
    push(p, true, last[p]);
  end;

  -- A lost marker packet stands for an RX reset or overflow inside the
  -- packet. The parser then discards data words until the next marker.
  rule "lose marker"
    losses < LOSSES & may_lead(p)
  ==>
  begin
    last[p]  := next(last[p]);
    muted[p] := true;
    lead     := lead_after(p);
    losses   := losses + 1;
  end;

endruleset;

-- ---------------------------------------------------------------------------
-- top input port
-- ---------------------------------------------------------------------------

ruleset p : part_t do

  rule "take update"
    link[p].count > 0 & free(p) & !link[p].entry[0].marker
    & (!in_step[p] | !bank.valid)
  ==>
  begin
    if in_step[p] then
      bank.valid := true;
      bank.tag   := link[p].entry[0].number;
    end;
    pop(p);
  end;

  rule "take marker"
    link[p].count > 0 & free(p) & link[p].entry[0].marker
  ==>
  var
    number : number_t;
  begin
    number := link[p].entry[0].number;

    -- With no partition in step, the operations in between are skipped.
    -- Without the leap, no barrier opens again once every link has lost
    -- the same marker, and every partition stays out of step.
    if leaps(number) then
      current    := (number + MODULUS - 1) % MODULUS;
      in_step[p] := true;
      waiting[p] := true;
      pop(p);
      return;
    end;

    -- A link that lost a marker packet skips a number. Joining anyway would
    -- shift its data by one operation for good, so it falls out of step.
    if in_step[p] & number != next(current) then
      in_step[p] := false;
    end;

    if in_step[p] then
      assert !running "marker from a partition in step during an operation";
      waiting[p] := true;
    elsif number = current then
      -- back in step, and held while its own operation still runs
      in_step[p] := true;
      held[p]    := running;
    elsif number = next(current) then
      in_step[p] := true;
      waiting[p] := true;
    end;
    pop(p);
  end;

endruleset;

-- ---------------------------------------------------------------------------
-- bank and batch control
-- ---------------------------------------------------------------------------

rule "apply update"
  bank.valid
==>
begin
  assert !running "update applied during an operation";
  -- A leap skips operations that never ran, so updates of their periods
  -- count with the operation that the leap opens.
  assert (bank.tag + MODULUS - last_run) % MODULUS
         <= (current + MODULUS - last_run) % MODULUS
    "update counted in the wrong period";
  undefine bank;
  bank.valid := false;
end;

rule "barrier timeout"
  !running
  & (exists p : part_t do waiting[p] endexists)
  & (exists p : part_t do in_step[p] & !waiting[p] endexists)
==>
begin
  for p : part_t do
    if in_step[p] & !waiting[p] then
      in_step[p] := false;
    end;
  endfor;
end;

rule "start operation"
  !running
  & !bank.valid
  & (exists p : part_t do waiting[p] endexists)
  & (forall p : part_t do in_step[p] -> waiting[p] endforall)
==>
begin
  for p : part_t do
    if waiting[p] then
      for i : 0..QUEUE-1 do
        if i < link[p].count then
          assert link[p].entry[i].marker | link[p].entry[i].number != current
            "update from before the marker left behind";
        end;
      endfor;
    end;
  endfor;
  current  := next(current);
  last_run := current;
  running  := true;
  for p : part_t do
    held[p]    := waiting[p];
    waiting[p] := false;
  endfor;
end;

rule "end operation"
  running
==>
begin
  running := false;
  for p : part_t do
    held[p] := false;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- properties
-- ---------------------------------------------------------------------------

invariant "partitions in step are held during an operation"
  running -> forall p : part_t do in_step[p] -> held[p] | waiting[p] endforall;

invariant "held only by a running operation"
  forall p : part_t do held[p] -> running endforall;

-- Senders stop REACH ahead, so a number five to eight ahead can only be one
-- that fell eight or more behind and wrapped round.
invariant "numbers at the top within reach"
  forall p : part_t do
    !(ahead(last[p]) > REACH & ahead(last[p]) <= MODULUS / 2)
    & forall i : 0..QUEUE-1 do
        i < link[p].count & link[p].entry[i].marker
        -> !(ahead(link[p].entry[i].number) > REACH
             & ahead(link[p].entry[i].number) <= MODULUS / 2)
      endforall
  endforall;

liveness "operation ends"
  !running;

liveness "partition 0 released"
  free(0);

liveness "partition 1 released"
  free(1);

liveness "partition 0 back in step"
  in_step[0];

liveness "partition 1 back in step"
  in_step[1];
