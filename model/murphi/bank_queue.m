-- One bank's write queue and port, one rule firing per core cycle

const
  WQ_DEPTH: 2;
  -- a check bank is claimed by both beats of a read, a data bank by one
  CHECK_BANK: true;
  -- one subchannel reaches a bank at most once in this many cycles
  ARRIVAL_GAP: 4;
  -- cycles a queued write may wait before the read bound of a line is missed
  WAIT_LIMIT: 4;

type
  count_t: 0..WQ_DEPTH;
  wait_t: 0..WAIT_LIMIT;
  gap_t: 0..ARRIVAL_GAP-1;
  sub_t: 0..1;

var
  count: count_t;
  -- cycles each queued write has waited, oldest first
  wait: array [0..WQ_DEPTH-1] of wait_t;
  gap: array [sub_t] of gap_t;
  read_gap: 0..1;
  -- a read has been claimed since the queue was last empty
  read_seen: boolean;

procedure push();
begin
  wait[count] := 0;
  count := count + 1;
end;

procedure pop();
begin
  for i: 0..WQ_DEPTH-1 do
    if i + 1 < count then wait[i] := wait[i + 1]; endif;
  endfor;
  undefine wait[count - 1];
  count := count - 1;
end;

startstate "reset"
begin
  count := 0;
  undefine wait;
  for s: sub_t do gap[s] := 0; endfor;
  read_gap := 0;
  read_seen := false;
end;

ruleset arrive_a: boolean; arrive_b: boolean; want_read: boolean do
  rule "core cycle"
    (!arrive_a | gap[0] = 0) & (!arrive_b | gap[1] = 0) & (!want_read | read_gap = 0)
  ==>
  var
    arrivals: 0..2;
    claimed: boolean;
  begin
    arrivals := 0;
    if arrive_a then arrivals := arrivals + 1; endif;
    if arrive_b then arrivals := arrivals + 1; endif;

    -- claim at the start of the cycle
    claimed := want_read & count <= WQ_DEPTH - 1;
    if claimed then
      read_seen := true;
      if !CHECK_BANK then read_gap := 1; endif;
    else
      read_gap := 0;
    endif;

    -- port: claimed read, else the oldest queued write, else the older arrival
    if !claimed then
      if count > 0 then
        pop();
      elsif arrivals > 0 then
        arrivals := arrivals - 1;
      endif;
    endif;

    -- queue the rest; the younger arrival is dropped first
    while arrivals > 0 & count < WQ_DEPTH do
      push();
      arrivals := arrivals - 1;
    endwhile;
    if arrivals > 0 & !claimed then error "write dropped in a cycle without a read claim"; endif;

    -- age the writes still queued
    for i: 0..WQ_DEPTH-1 do
      if i < count then
        if wait[i] = WAIT_LIMIT then error "queued write starved past the read bound"; endif;
        wait[i] := wait[i] + 1;
      endif;
    endfor;

    if count = 0 then read_seen := false; endif;
    if count > 1 & !read_seen then error "writes alone hold more than one entry"; endif;

    for s: sub_t do
      if gap[s] > 0 then gap[s] := gap[s] - 1; endif;
    endfor;
    if arrive_a then gap[0] := ARRIVAL_GAP - 1; endif;
    if arrive_b then gap[1] := ARRIVAL_GAP - 1; endif;
  end;
end;

liveness "the queue drains"
  count = 0;
