-- Line-valid protocol of one slot, with SRAM writes and reads as messages

const
  SUBS: 2;
  WORDS: 2;
  VERSIONS: 8;

type
  sub_t: 0..SUBS-1;
  word_t: 0..WORDS-1;
  version_t: scalarset(VERSIONS);
  done_t: 0..WORDS;

  tracker_t: record
    busy: boolean;
    version: version_t;
    right: boolean;
    bad: boolean;
    done: done_t;
  end;

  sram_write_t: record
    sub: sub_t;
    version: version_t;
  end;

  bank_t: record
    count: 0..SUBS;
    entry: array [0..SUBS-1] of sram_write_t;
  end;

  read_state_t: enum { R_IDLE, R_LOOKED, R_BEAT0 };

  read_t: record
    state: read_state_t;
    valid: boolean;
    cleared: boolean;
    expect: version_t;
    word0: version_t;
  end;

var
  store_en: boolean;
  valid: boolean;
  sram: array [word_t] of version_t;
  tracker: array [sub_t] of tracker_t;
  bank: array [word_t] of bank_t;
  rd: read_t;
  -- data of the youngest staged write; none once a clear leaves no write to stand for the line
  has_youngest: boolean;
  youngest: version_t;

function in_use(v: version_t): boolean;
begin
  if has_youngest & youngest = v then return true; endif;
  for w: word_t do
    if sram[w] = v then return true; endif;
  endfor;
  for s: sub_t do
    if tracker[s].busy & tracker[s].version = v then return true; endif;
  endfor;
  if rd.state != R_IDLE then
    if !isundefined(rd.expect) & rd.expect = v then return true; endif;
    if !isundefined(rd.word0) & rd.word0 = v then return true; endif;
  endif;
  return false;
end;

-- every clear: valid bit, rights of older writes, read watch
procedure clear_line();
begin
  valid := false;
  has_youngest := false;
  undefine youngest;
  for s: sub_t do
    if tracker[s].busy then tracker[s].right := false; endif;
  endfor;
  if rd.state != R_IDLE then rd.cleared := true; endif;
end;

procedure retire(s: sub_t);
begin
  tracker[s].busy := false;
  undefine tracker[s].version;
  undefine tracker[s].right;
  undefine tracker[s].bad;
  undefine tracker[s].done;
end;

procedure sram_done(s: sub_t; version: version_t; dropped: boolean);
begin
  if !tracker[s].busy then error "SRAM write of an idle tracker"; endif;
  if tracker[s].version != version then error "SRAM write carries another write's data"; endif;
  if tracker[s].done = WORDS then error "SRAM write after the last one"; endif;
  tracker[s].done := tracker[s].done + 1;
  if dropped then tracker[s].bad := true; endif;
end;

procedure pop(w: word_t);
begin
  for i: 0..SUBS-2 do
    if i + 1 < bank[w].count then bank[w].entry[i] := bank[w].entry[i + 1]; endif;
  endfor;
  undefine bank[w].entry[bank[w].count - 1];
  bank[w].count := bank[w].count - 1;
end;

-- the slot's contents after reset stand as one more version
ruleset v: version_t do
startstate "reset"
begin
  store_en := false;
  valid := false;
  has_youngest := false;
  undefine youngest;
  for w: word_t do
    sram[w] := v;
    bank[w].count := 0;
    undefine bank[w].entry;
  endfor;
  for s: sub_t do
    undefine tracker[s];
    tracker[s].busy := false;
  endfor;
  undefine rd;
  rd.state := R_IDLE;
end;
end;

-- Decode events

rule "store enable"
  !store_en
==>
begin
  store_en := true;
end;

rule "store disable"
  store_en
==>
begin
  store_en := false;
  clear_line();
end;

rule "WRP"
  store_en
==>
begin
  clear_line();
end;

rule "write without open row"
  store_en
==>
begin
  clear_line();
end;

ruleset s: sub_t; v: version_t do
  rule "staged write"
    store_en & !tracker[s].busy & !in_use(v)
  ==>
  begin
    clear_line();
    has_youngest := true;
    youngest := v;
    tracker[s].busy := true;
    tracker[s].version := v;
    tracker[s].right := true;
    tracker[s].bad := false;
    tracker[s].done := 0;
    for w: word_t do
      if bank[w].count = SUBS then error "bank queue overflow"; endif;
      bank[w].entry[bank[w].count].sub := s;
      bank[w].entry[bank[w].count].version := v;
      bank[w].count := bank[w].count + 1;
    endfor;
  end;
end;

-- the only tracker of the subchannel is in use
ruleset s: sub_t do
  rule "staged write overruns"
    store_en & tracker[s].busy
  ==>
  begin
    clear_line();
  end;
end;

-- SRAM writes, in decode order in each bank

ruleset w: word_t do
  rule "SRAM write"
    bank[w].count > 0
  ==>
  begin
    sram[w] := bank[w].entry[0].version;
    sram_done(bank[w].entry[0].sub, bank[w].entry[0].version, false);
    pop(w);
  end;

  rule "SRAM write dropped"
    bank[w].count > 0
  ==>
  begin
    sram_done(bank[w].entry[0].sub, bank[w].entry[0].version, true);
    pop(w);
  end;
end;

-- Retire, the cycle after the last SRAM write

ruleset s: sub_t do
  rule "retire"
    tracker[s].busy & tracker[s].done = WORDS
  ==>
  begin
    if tracker[s].right & !tracker[s].bad then valid := true; endif;
    retire(s);
  end;
end;

-- Reads

rule "lookup"
  rd.state = R_IDLE
==>
begin
  rd.state := R_LOOKED;
  rd.valid := valid;
  rd.cleared := false;
  if valid then rd.expect := youngest; endif;
end;

rule "read beat 0"
  rd.state = R_LOOKED
==>
begin
  rd.state := R_BEAT0;
  rd.word0 := sram[0];
end;

rule "read beat 1"
  rd.state = R_BEAT0
==>
begin
  if rd.valid & !rd.cleared then
    if rd.word0 != sram[WORDS - 1] then error "mixed line returned as valid"; endif;
    if rd.word0 != rd.expect then error "valid read returned data other than the line valid at lookup"; endif;
  endif;
  undefine rd;
  rd.state := R_IDLE;
end;

-- Properties

invariant "a valid line holds the youngest write's data"
  valid -> (has_youngest & forall w: word_t do sram[w] = youngest end);

invariant "a write with the right to set is the youngest"
  forall s: sub_t do
    (tracker[s].busy & tracker[s].right) -> (has_youngest & tracker[s].version = youngest)
  end;

-- otherwise the staged-write rule would be disabled for want of a version
invariant "a fresh data version is always available"
  exists v: version_t do !in_use(v) end;

liveness "the pipeline drains"
  forall s: sub_t do !tracker[s].busy end & forall w: word_t do bank[w].count = 0 end;

liveness "the line can become valid"
  valid;
