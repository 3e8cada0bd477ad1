-- One bank's write queue and port, one rule firing per core cycle

const
  WQ_DEPTH: 2;
  -- a check bank is claimed by both beats of a read, a data bank by one
  CHECK_BANK: true;
  -- one subchannel reaches a bank at most once in this many cycles
  ARRIVAL_GAP: 4;
  -- no claim while the oldest queued write has waited this many cycles
  AGE_LIMIT: 8;
  -- longest wait of a check entry that still meets the read bound of 20 cycles
  BOUND_WAIT: 14;

  -- expected results, set by run.sh for each depth and bank
  MAX_WAIT: 8;
  MAX_COUNT: 2;
  DROPS: true;

type
  count_t: 0..WQ_DEPTH;
  wait_t: 0..BOUND_WAIT;
  gap_t: 0..ARRIVAL_GAP-1;
  sub_t: 0..1;

var
  count: count_t;
  -- cycles each queued write has waited at the start of a cycle, oldest first
  wait: array [0..WQ_DEPTH-1] of wait_t;
  gap: array [sub_t] of gap_t;
  read_gap: 0..1;
  -- a read has been claimed since the queue was last empty
  read_seen: boolean;
  -- the last cycle dropped a write
  dropped: boolean;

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

function claim_allowed(): boolean;
begin
  if count > WQ_DEPTH - 1 then return false; endif;
  if count > 0 then
    if wait[0] >= AGE_LIMIT then return false; endif;
  endif;
  return true;
end;

startstate "reset"
begin
  count := 0;
  undefine wait;
  for s: sub_t do gap[s] := 0; endfor;
  read_gap := 0;
  read_seen := false;
  dropped := false;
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
    claimed := want_read & claim_allowed();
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
    dropped := arrivals > 0;
    if dropped & !claimed then error "write dropped in a cycle without a read claim"; endif;
    if dropped & !(arrive_a & arrive_b) then error "write dropped without a second arrival"; endif;

    -- age the writes still queued
    for i: 0..WQ_DEPTH-1 do
      if i < count then
        if wait[i] = BOUND_WAIT then error "queued write starved past the read bound"; endif;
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

-- Worst case of this depth and bank, reached and not exceeded

invariant "no queued write waits longer than the worst case"
  forall i: 0..WQ_DEPTH-1 do i < count -> wait[i] <= MAX_WAIT end;

cover "a queued write waits the worst case"
  exists i: 0..WQ_DEPTH-1 do i < count & wait[i] = MAX_WAIT end;

invariant "the queue never holds more than the worst case"
  count <= MAX_COUNT;

cover "the queue holds the worst case"
  count = MAX_COUNT;

-- DROPS picks which of these two has force; the other holds trivially.
invariant "no write is dropped"
  DROPS | !dropped;

cover "a write is dropped"
  !DROPS | dropped;

liveness "the queue drains"
  count = 0;
