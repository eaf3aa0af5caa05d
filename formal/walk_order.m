-- Searches and walks of one lane's contexts on their own lookups, through two banks and back.

const
  CONTEXTS: 2;
  SEEDS: 3;                 -- the third reuses a context
  OCCURRENCES: 2;           -- most of any seed
  BANK_RESETS: 1;
  QUEUE_WORDS: 6;           -- return queue of one bank

  SEARCH_WORDS: 2;          -- a row, or one bound of it
  FIRST_STEP_WORDS: 3;      -- one more than a search record, as at offset 63
  LATER_STEP_WORDS: 2;
  MARK_WORDS: 2;
  SAMPLE_WORDS: 1;

  -- suffix array indices and positions beside those of the seed's occurrences 0 and 1
  OUTSIDE: OCCURRENCES;     -- an index outside the seed's interval
  JUNK: OCCURRENCES + 1;    -- a value taken from an aborted record

  -- protocol switches, all true in the design
  ROOM_FOR_TWO_FIRST_STEPS: true;
  WALK_RECORD_LENGTH: true;
  FREE_RESERVED_LENGTH: true;
  HOLD_UNTIL_OWED: true;
  FINISH_AFTER_LAST_WALK: true;
  KEEP_LOW_BOUND: true;
  ABORT_ON_WALK_RECORD: true;
  ROUND_ROBIN_PICK: true;
  QUEUE_HEADS_ONLY: true;
  TWO_ENTRIES_A_CONTEXT: true;

type
  bank_t: 0..1;
  context_index_t: scalarset(CONTEXTS);
  use_t: 0..SEEDS;          -- seed number, 0 for none
  rank_t: 0..OCCURRENCES - 1;
  index_t: 0..OUTSIDE;      -- suffix array index walked, counted from lo
  position_t: 0..JUNK;      -- checker only: the occurrence whose position was written
  owed_t: 0..2;
  pass_t: 0..2;
  entries_t: 0..2 * CONTEXTS;

  kind_t: enum { row, low, high, first_step, later_step, mark, sample };

  lookup_t: record
    context: context_index_t;
    use: use_t;             -- checker only
    kind: kind_t;
    index: index_t;         -- of a walk lookup, checker only
  end;

  queued_t: record          -- lookup queue entry of a bank
    lookup: lookup_t;
    passed: pass_t;         -- checker only: later entries of its bank sent before it
  end;

  issued_t: record          -- lane's issue order at a bank
    lookup: lookup_t;
    aborted: boolean;       -- its record, once the bank has answered
    next_bank: bank_t;      -- of the lookup its judging forms, known once the record is back
  end;

  context_t: record
    busy: boolean;
    use: use_t;
    owed: owed_t;           -- records owed
    aborted: boolean;
    walking: boolean;
    rank: rank_t;           -- occurrence walked
    step: kind_t;           -- walk lookup outstanding
    index_error: boolean;
    index: index_t;         -- j at the walk's start, checker only
    low_kept: boolean;
    junk: boolean;          -- walk state formed from an aborted record
    positions: array [rank_t] of position_t;   -- position store entries, checker only
  end;

var
  -- LANE
  context: array [context_index_t] of context_t;
  uses: use_t;
  lookups: array [bank_t] of array [0..2 * CONTEXTS - 1] of queued_t;
  lookups_count: array [bank_t] of entries_t;
  turn: bank_t;
  bank_passed: array [bank_t] of pass_t;     -- checker only: picks of the other bank while ready
  room: array [bank_t] of boolean;
  picks_since_room: array [bank_t] of 0..2;
  reserved: array [bank_t] of 0..QUEUE_WORDS;

  -- BANKS
  -- Records of a bank come back in issue order, so the arrived ones are a prefix of it.
  issued: array [bank_t] of array [0..2 * CONTEXTS - 1] of issued_t;
  issued_count: array [bank_t] of entries_t;
  arrived_count: array [bank_t] of entries_t;
  bank_resets_left: 0..BANK_RESETS;

-- RECORDS
function is_walk(kind: kind_t): boolean;
begin
  return kind != row & kind != low & kind != high;
end;

function record_words(kind: kind_t): 1..FIRST_STEP_WORDS;
begin
  switch kind
    case first_step: return FIRST_STEP_WORDS;
    case later_step: return LATER_STEP_WORDS;
    case mark: return MARK_WORDS;
    case sample: return SAMPLE_WORDS;
  else
    return SEARCH_WORDS;
  end;
end;

-- Without WALK_RECORD_LENGTH a walk lookup reserves the length of a search record.
function reserved_words(kind: kind_t): 1..FIRST_STEP_WORDS;
begin
  return (WALK_RECORD_LENGTH | !is_walk(kind)) ? record_words(kind) : SEARCH_WORDS;
end;

function arrived_words(e: issued_t): 1..FIRST_STEP_WORDS;
begin
  return e.aborted ? 1 : record_words(e.lookup.kind);
end;

function queued_words(b: bank_t): 0..4 * FIRST_STEP_WORDS;
var n: 0..4 * FIRST_STEP_WORDS;
begin
  n := 0;
  for i := 0 to 2 * CONTEXTS - 1 do
    if i < arrived_count[b] then
      n := n + arrived_words(issued[b][i]);
    end;
  end;
  return n;
end;

function reserved_of_issued(b: bank_t): 0..4 * FIRST_STEP_WORDS;
var n: 0..4 * FIRST_STEP_WORDS;
begin
  n := 0;
  for i := 0 to 2 * CONTEXTS - 1 do
    if i < issued_count[b] then
      n := n + reserved_words(issued[b][i].lookup.kind);
    end;
  end;
  return n;
end;

-- SEEDS
-- Seed 1 has two occurrences and seed 2 is searched in one row lookup.
function occurrences_of(use: use_t): 1..OCCURRENCES;
begin
  return (use = 1) ? 2 : 1;
end;

function two_lookups(use: use_t): boolean;
begin
  return use != 2;
end;

-- LOOKUP QUEUES AND PICK
function queue_entries(): entries_t;
begin
  return TWO_ENTRIES_A_CONTEXT ? 2 * CONTEXTS : CONTEXTS;
end;

function room_words(): 0..QUEUE_WORDS;
begin
  return ROOM_FOR_TWO_FIRST_STEPS ? 2 * FIRST_STEP_WORDS : 2 * SEARCH_WORDS;
end;

function ready(b: bank_t): boolean;
begin
  return lookups_count[b] > 0 & room[b] & picks_since_room[b] < 2;
end;

function chosen(b: bank_t): boolean;
begin
  return ready(b)
         & (ROUND_ROBIN_PICK ? (turn = b | !ready(1 - b)) : (b = 0 | !ready(0)));
end;

-- Without QUEUE_HEADS_ONLY the pick takes a bank's first walk lookup ahead of searches.
function picked_entry(b: bank_t): 0..2 * CONTEXTS - 1;
var picked: 0..2 * CONTEXTS - 1;
var found: boolean;
begin
  picked := 0;
  found := false;
  if !QUEUE_HEADS_ONLY then
    for i := 0 to 2 * CONTEXTS - 1 do
      if !found & i < lookups_count[b] & is_walk(lookups[b][i].lookup.kind) then
        picked := i;
        found := true;
      end;
    end;
  end;
  return picked;
end;

procedure queue_lookup(b: bank_t; c: context_index_t; kind: kind_t; index: index_t);
begin
  assert lookups_count[b] < queue_entries() "lookup queue overflow";
  alias q: lookups[b][lookups_count[b]] do
    q.lookup.context := c;
    q.lookup.use := context[c].use;
    q.lookup.kind := kind;
    if is_walk(kind) then
      q.lookup.index := index;
    else
      undefine q.lookup.index;
    end;
    q.passed := 0;
  end;
  lookups_count[b] := lookups_count[b] + 1;
end;

-- CONTEXT
-- Every occurrence has its position written at its own rank before the header.
procedure check_positions(c: context_index_t);
begin
  for r: rank_t do
    if r < occurrences_of(context[c].use) then
      alias p: context[c].positions[r] do
        assert !isundefined(p) "located header without every position";
        assert p != JUNK "located position from an aborted record";
        assert p = r "position of another occurrence";
      end;
    end;
  end;
end;

procedure end_seed(c: context_index_t);
begin
  if !context[c].aborted & !context[c].index_error then
    check_positions(c);
  end;
  undefine context[c];
  context[c].busy := false;
end;

procedure send_walk(c: context_index_t; kind: kind_t; b: bank_t);
begin
  context[c].step := kind;
  context[c].owed := 1;
  queue_lookup(b, c, kind, context[c].index);
end;

procedure start_walk(c: context_index_t; index: index_t; b: bank_t);
begin
  alias x: context[c] do
    x.walking := true;
    x.index := index;
    x.junk := false;
    send_walk(c, first_step, b);

    -- Without FINISH_AFTER_LAST_WALK the finish starts once the last walk is under way.
    if !FINISH_AFTER_LAST_WALK & x.rank = occurrences_of(x.use) - 1 then
      check_positions(c);
    end;
  end;
end;

procedure next_walk(c: context_index_t; b: bank_t);
begin
  alias x: context[c] do
    if x.rank + 1 < occurrences_of(x.use) then
      x.rank := x.rank + 1;
      start_walk(c, x.low_kept ? x.rank : OUTSIDE, b);
    else
      end_seed(c);
    end;
  end;
end;

-- Without ABORT_ON_WALK_RECORD an aborted walk record is judged as ranks.
function judged_aborted(e: issued_t): boolean;
begin
  return e.aborted & (ABORT_ON_WALK_RECORD | !is_walk(e.lookup.kind));
end;

-- Does the record at the head of bank b's issue order lead to a lookup? A marked first step
-- goes to the sample and an unmarked one to a later step. After the one later step that a walk
-- may take here, the position must be marked, or the walk ends with an index error.
function next_lookup(b: bank_t; marked: boolean): boolean;
var c: context_index_t;
begin
  alias e: issued[b][0] do
    c := e.lookup.context;
    if !context[c].busy | context[c].use != e.lookup.use | context[c].aborted
       | judged_aborted(e) then
      return false;
    end;
    switch e.lookup.kind
      case row, low, high:
        return context[c].owed = 1;
      case first_step, mark:
        return true;
      case later_step:
        return marked | context[c].rank + 1 < occurrences_of(context[c].use);
      case sample:
        return context[c].rank + 1 < occurrences_of(context[c].use);
    end;
  end;
end;

-- LANE INTAKE
-- The reservation is freed by the length kept in issue order, whatever arrived.
procedure take_record(b: bank_t; marked: boolean);
var e: issued_t;
var c: context_index_t;
begin
  e := issued[b][0];
  c := e.lookup.context;

  alias x: context[c] do
    assert x.busy & x.owed > 0 "record for a context that owes none";
    assert x.use = e.lookup.use "record taken by another seed";
    if x.walking then
      assert e.lookup.kind = x.step & e.lookup.index = x.index "stale walk record taken";
    else
      assert !is_walk(e.lookup.kind) "walk record for a searching context";
    end;
  end;

  for i := 0 to 2 * CONTEXTS - 1 do
    if i + 1 < issued_count[b] then
      issued[b][i] := issued[b][i + 1];
    else
      undefine issued[b][i];
    end;
  end;
  issued_count[b] := issued_count[b] - 1;
  arrived_count[b] := arrived_count[b] - 1;
  if FREE_RESERVED_LENGTH then
    reserved[b] := reserved[b] - reserved_words(e.lookup.kind);
  else
    reserved[b] := reserved[b] - arrived_words(e);
  end;

  -- Judging
  alias x: context[c] do
    x.owed := x.owed - 1;
    if judged_aborted(e) then
      x.aborted := true;
    end;

    if x.aborted then
      if x.owed = 0 | !HOLD_UNTIL_OWED then
        end_seed(c);
      end;

    elsif !x.walking then
      if x.owed = 0 then
        x.rank := 0;
        x.low_kept := true;
        x.index_error := false;
        start_walk(c, 0, e.next_bank);
      end;

    else
      if e.aborted then
        x.junk := true;
      end;
      switch e.lookup.kind
        case first_step:
          -- Without KEEP_LOW_BOUND the first step's j is written over lo.
          if !KEEP_LOW_BOUND & !marked then
            x.low_kept := false;
          end;
          send_walk(c, marked ? sample : later_step, e.next_bank);
        case later_step:
          if marked then
            send_walk(c, mark, e.next_bank);
          else
            x.index_error := true;
            next_walk(c, e.next_bank);
          end;
        case mark:
          send_walk(c, sample, e.next_bank);
        case sample:
          x.positions[x.rank] := x.junk ? JUNK : x.index;
          next_walk(c, e.next_bank);
      end;
    end;
  end;
end;

startstate "power up"
  for c: context_index_t do
    undefine context[c];
    context[c].busy := false;
  end;
  uses := 0;
  turn := 0;
  for b: bank_t do
    undefine lookups[b];
    lookups_count[b] := 0;
    bank_passed[b] := 0;
    room[b] := true;
    picks_since_room[b] := 0;
    reserved[b] := 0;
    undefine issued[b];
    issued_count[b] := 0;
    arrived_count[b] := 0;
  end;
  bank_resets_left := BANK_RESETS;
end;

-- STEP ENGINE
-- A search is one step, of a row lookup or of a lookup for each bound at any pair of banks.
ruleset c: context_index_t; low_bank: bank_t; high_bank: bank_t do
  rule "lane starts a seed"
    !context[c].busy & uses < SEEDS
    & (two_lookups(uses + 1) | high_bank = low_bank)
    & (two_lookups(uses + 1) & low_bank = high_bank
       ? lookups_count[low_bank] + 1 < queue_entries()
       : lookups_count[low_bank] < queue_entries() & lookups_count[high_bank] < queue_entries())
  ==>
    uses := uses + 1;
    alias x: context[c] do
      undefine x;
      x.busy := true;
      x.use := uses;
      x.aborted := false;
      x.walking := false;
      if two_lookups(x.use) then
        x.owed := 2;
        queue_lookup(low_bank, c, low, 0);
        queue_lookup(high_bank, c, high, 0);
      else
        x.owed := 1;
        queue_lookup(low_bank, c, row, 0);
      end;
    end;
  end;
end;

-- PICK
-- One lookup a firing, from the head of a bank's queue, with the bank's room flag.
ruleset b: bank_t do
  rule "pick sends a lookup"
    chosen(b)
  ==>
    var i: 0..2 * CONTEXTS - 1;
    var l: lookup_t;
  begin
    i := picked_entry(b);
    l := lookups[b][i].lookup;
    cover "two first steps picked on one room flag"
      l.kind = first_step & picks_since_room[b] = 1 & issued_count[b] > 0
      & issued[b][issued_count[b] - 1].lookup.kind = first_step;
    cover "walk lookup picked with a search lookup waiting at the other bank"
      is_walk(l.kind) & lookups_count[1 - b] > 0 & !is_walk(lookups[1 - b][0].lookup.kind);
    cover "walk lookups waiting at both banks"
      exists k: 0..2 * CONTEXTS - 1 do exists m: 0..2 * CONTEXTS - 1 do
        k < lookups_count[0] & m < lookups_count[1]
        & is_walk(lookups[0][k].lookup.kind) & is_walk(lookups[1][m].lookup.kind) endexists endexists;
    cover "walk lookup picked behind a search lookup of the same bank"
      is_walk(l.kind) & exists k: 0..2 * CONTEXTS - 1 do
        k < issued_count[b] & !is_walk(issued[b][k].lookup.kind) endexists;

    if ready(1 - b) then
      bank_passed[1 - b] := bank_passed[1 - b] + 1;
    end;
    bank_passed[b] := 0;
    for k := 0 to 2 * CONTEXTS - 1 do
      if k < i then
        lookups[b][k].passed := lookups[b][k].passed + 1;
      end;
    end;

    assert reserved[b] + reserved_words(l.kind) <= QUEUE_WORDS "return queue over-reserved";
    reserved[b] := reserved[b] + reserved_words(l.kind);
    picks_since_room[b] := picks_since_room[b] + 1;
    issued[b][issued_count[b]].lookup := l;
    issued[b][issued_count[b]].aborted := false;
    undefine issued[b][issued_count[b]].next_bank;
    issued_count[b] := issued_count[b] + 1;

    for k := 0 to 2 * CONTEXTS - 1 do
      if k >= i & k + 1 < lookups_count[b] then
        lookups[b][k] := lookups[b][k + 1];
      elsif k >= i then
        undefine lookups[b][k];
      end;
    end;
    lookups_count[b] := lookups_count[b] - 1;

    if ROUND_ROBIN_PICK then
      turn := 1 - b;
    end;
  end;

  -- The flag is a register, so it can lag the reservations by the two picks that follow it.
  rule "room flag registered"
    room[b] != (QUEUE_WORDS - reserved[b] >= room_words()) | picks_since_room[b] > 0
  ==>
    room[b] := QUEUE_WORDS - reserved[b] >= room_words();
    picks_since_room[b] := 0;
  end;
end;

-- BANKS
-- The bank of the next lookup is chosen as the record comes back, because its row is in the
-- record's data, and the lane cannot change it by waiting.
ruleset b: bank_t; next_bank: bank_t do
  rule "bank returns a record"
    arrived_count[b] < issued_count[b]
    & (!judged_aborted(issued[b][arrived_count[b]]) | next_bank = 0)
  ==>
    assert queued_words(b) + arrived_words(issued[b][arrived_count[b]]) <= reserved[b]
      "return word without reserved space";
    issued[b][arrived_count[b]].next_bank := next_bank;
    arrived_count[b] := arrived_count[b] + 1;
  end;
end;

ruleset b: bank_t do

  -- Every lookup the bank holds is answered by a one-word aborted record.
  rule "bank reset"
    bank_resets_left > 0 & arrived_count[b] < issued_count[b]
  ==>
    cover "bank reset with a walk record owed"
      exists k: 0..2 * CONTEXTS - 1 do
        k >= arrived_count[b] & k < issued_count[b] & is_walk(issued[b][k].lookup.kind) endexists;
    cover "bank reset with a search and a walk record owed"
      exists k: 0..2 * CONTEXTS - 1 do exists m: 0..2 * CONTEXTS - 1 do
        k >= arrived_count[b] & k < issued_count[b] & m >= arrived_count[b] & m < issued_count[b]
        & is_walk(issued[b][k].lookup.kind) & !is_walk(issued[b][m].lookup.kind) endexists endexists;
    cover "bank reset with one bound of a search owed at the other bank"
      exists k: 0..2 * CONTEXTS - 1 do exists m: 0..2 * CONTEXTS - 1 do
        k >= arrived_count[b] & k < issued_count[b] & m < issued_count[1 - b]
        & issued[b][k].lookup.context = issued[1 - b][m].lookup.context
        & issued[b][k].lookup.use = issued[1 - b][m].lookup.use endexists endexists;
    bank_resets_left := bank_resets_left - 1;
    for k := 0 to 2 * CONTEXTS - 1 do
      if k >= arrived_count[b] & k < issued_count[b] then
        issued[b][k].aborted := true;
      end;
    end;
  end;
end;

-- LANE INTAKE
-- Records of the two banks are taken in any order. Whether a step's position is marked is read
-- from its record, and the intake waits while the lookup it forms finds its queue full.
ruleset b: bank_t; marked: boolean do
  rule "lane takes a record"
    arrived_count[b] > 0
    & (!marked | issued[b][0].lookup.kind = first_step | issued[b][0].lookup.kind = later_step)
    & (!next_lookup(b, marked) | lookups_count[issued[b][0].next_bank] < queue_entries())
  ==>
    cover "walk record taken while a search record of the other bank waits"
      is_walk(issued[b][0].lookup.kind)
      & arrived_count[1 - b] > 0 & !is_walk(issued[1 - b][0].lookup.kind);
    cover "index error in a walk before the seed's last"
      issued[b][0].lookup.kind = later_step & !marked & !issued[b][0].aborted
      & context[issued[b][0].lookup.context].rank = 0
      & occurrences_of(issued[b][0].lookup.use) = 2;
    take_record(b, marked);
  end;
end;

function done(): boolean;
begin
  return uses = SEEDS & forall c: context_index_t do !context[c].busy endforall;
end;

-- A finished job stays put, so that deadlock detection set to stuck does not report it.
rule "job finished"
  done()
==>
begin
end;

-- PROPERTIES
invariant "reservations differ from the records owed"
  forall b: bank_t do reserved[b] = reserved_of_issued(b) endforall;

invariant "bank passed over twice"
  forall b: bank_t do bank_passed[b] <= 1 endforall;

invariant "lookup passed over twice in its queue"
  forall b: bank_t do forall k: 0..2 * CONTEXTS - 1 do
    k >= lookups_count[b] | lookups[b][k].passed <= 1
  endforall endforall;

liveness "every seed can end"
  done();
