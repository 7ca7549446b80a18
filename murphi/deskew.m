-- Deskew and release pipeline

const
  -- size
  -- The mark sits three rows below the top of the bank, as the design's 224
  -- sits 32 below 256. A read that rule 4 lets through was tested against
  -- counts one cycle old, and two writes can land after them, so the bank
  -- takes at most HIGH_WATER + 2 rows. The search for the next candidate then
  -- also skips the candidate itself and the row waiting for its clear in
  -- cycle 10, which needs HIGH_WATER + 3 rows. Two is the lowest mark at
  -- which both banks at the mark hold more than the legal total.
  ROWS: 5;
  HIGH_WATER: ROWS - 3;
  DEPTH: 3;
  FRAME: 3;
  ROUND_MOD: 3;
  SKEW: 1;
  BURST: 3;
  SPACING: 4;
  RENUMBER: true;
  WAIT_LIMIT: 5;
  WAIT_ALWAYS: false;
  TRACK_WAIT: true;
  SEND_CFG: true;

  -- traffic
  -- The legal source never lets an instance hold more than LEGAL_STORED
  -- rounds, stored or on the way, nor all instances more than LEGAL_TOTAL,
  -- and sends a data round of one instance at most once in SPACING cycles,
  -- as each instance carries at most 100G. That is how the bounded skew
  -- shows at this size. ILLEGAL lets the members of group 0 go EXCESS rounds
  -- past their own bound, TOTAL_EXCESS past the total and LEAD_MAX rounds
  -- apart, once, until the first flush. The checks that hold only for legal
  -- traffic are then off.
  LEGAL_STORED: DEPTH - 1;
  LEGAL_TOTAL: 3;
  ILLEGAL: false;
  EXCESS: 2;
  TOTAL_EXCESS: 2;
  LEAD_MAX: SKEW + 1;
  START_PHASES: FRAME;
  START_SKEW: SKEW;

  -- Second-review bank case, in which the three instances form one group and
  -- send in fixed slots of a PERIOD-cycle period (slot order 0, 1, 2), the
  -- member first in PHY order (instance 2) one round behind the others.
  PATTERN: false;
  PERIOD: 4;

  -- Order of discards and reads in the grant slot
  -- AFTER_IDLE is the order of the specification: a discard, round robin
  -- over the instances, takes the slot only in a cycle after one in which no
  -- engine asked for a read. DISCARDS_FIRST is the order of the first freeze:
  -- any pending discard takes the slot, lowest instance first. READS_FIRST
  -- lets a granted read go ahead and takes discards round robin.
  -- RESERVED_SLOT keeps one cycle in READ_PERIOD for reads and otherwise
  -- follows DISCARDS_FIRST.
  DISCARDS_FIRST: 0;
  READS_FIRST: 1;
  AFTER_IDLE: 2;
  RESERVED_SLOT: 3;
  FLUSH_ORDER: AFTER_IDLE;
  READ_PERIOD: 2;

  -- design switches, changed only to show that a check fails
  USE_BYPASS: true;
  USE_RULE_FOUR: true;
  FREE_AT_GRANT: false;
  CANCEL_ON_FLUSH: true;

type
  inst_t: 0..2;
  group_t: 0..1;
  rank_t: 0..2;
  bank_t: 0..1;
  row_t: 0..ROWS-1;
  rows_t: 0..ROWS;
  occ_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  round_t: 0..ROUND_MOD-1;
  lead_t: -LEAD_MAX..LEAD_MAX;
  burst_t: 0..BURST;
  wait_t: 0..WAIT_LIMIT;
  flags_t: array[group_t] of boolean;
  relabel_t: array[bank_t] of array[row_t] of row_t;

  beat_kind_t: enum { IDLE, CFG, OH, DATA };
  overshoot_t: enum { BEFORE, DURING, AFTER };

  beat_t: record
    kind: beat_kind_t;
    inst: inst_t;
    round: round_t;
  end;

  context_t: record
    fs_pending: boolean;
    count: round_t;
  end;

  location_t: record
    bank: bank_t;
    row: row_t;
    fs: boolean;
  end;

  meta_t: record
    inst: inst_t;
    round: round_t;
  end;

  read_kind_t: enum { EMPTY, READ, DISCARD };

  read_t: record
    kind: read_kind_t;
    inst: inst_t;
    bank: bank_t;
    row: row_t;
    first: boolean;
    cancel: boolean;
    data: meta_t;
  end;

  engine_t: record
    aligned: boolean;
    was_aligned: boolean;
    pos: rank_t;
    first: boolean;
  end;

  state_t: record
    -- front pipeline, cycles 3 to 6
    b3: beat_t;
    ctx3: context_t;
    b4: beat_t;
    ctx4: context_t;
    fwd4: boolean;
    b5: beat_t;
    copy5: context_t;
    write5: boolean;
    store5: boolean;
    overflow5: boolean;
    loc5: location_t;
    cfg6: boolean;
    flush6: array[group_t] of boolean;
    release6: boolean;
    loc6: location_t;
    context: array[inst_t] of context_t;

    -- free-row maps, with the compares registered for rules 3 and 4
    map: array[bank_t] of array[row_t] of boolean;
    candidate: array[bank_t] of row_t;
    available: array[bank_t] of boolean;
    fuller: array[bank_t] of boolean;
    high: array[bank_t] of boolean;

    -- deskew storage
    mem: array[bank_t] of array[row_t] of meta_t;
    queue: array[inst_t] of array[slot_t] of location_t;
    occ: array[inst_t] of occ_t;
    held: array[inst_t] of 0..DEPTH+3;

    -- scheduler
    engine: array[group_t] of engine_t;
    discard: array[inst_t] of occ_t;
    last_group: group_t;
    last_discard: inst_t;
    asked_before: boolean;
    read_phase: 0..READ_PERIOD-1;

    -- read pipeline, cycles 7 to 12
    r7: read_t;
    r8: read_t;
    r9: read_t;
    r10: read_t;
    r11: read_t;
    r12: read_t;

    -- source and checker state (not design state)
    next_round: array[inst_t] of round_t;
    marker: array[inst_t] of boolean;
    lead: lead_t;
    burst: burst_t;
    slot: 0..PERIOD-1;
    overshoot: overshoot_t;
    aligned_once: array[group_t] of boolean;
    flushed: array[group_t] of boolean;
    out_rank: array[group_t] of rank_t;
    out_round: array[inst_t] of round_t;
    wait: array[group_t] of wait_t;
  end;

var
  st: state_t;

-- Membership, instances 0 and 1 in group 0 (ranks 0 and 1) and instance 2 alone
-- in group 1, or all three in group 0 in PHY order 2, 0, 1 for the pattern
function group_of(i: inst_t): group_t;
begin
  if PATTERN | i != 2 then return 0; else return 1; endif;
end;

function rank_of(i: inst_t): rank_t;
begin
  if PATTERN then return (i + 1) % 3; endif;
  if i = 1 then return 1; else return 0; endif;
end;

function members(g: group_t): 0..3;
begin
  if PATTERN then
    if g = 0 then return 3; else return 0; endif;
  endif;
  if g = 0 then return 2; else return 1; endif;
end;

function member(g: group_t; k: rank_t): inst_t;
begin
  if PATTERN then return (k + 2) % 3; endif;
  if g = 1 then return 2; else return k; endif;
end;

function updates(b: beat_t): boolean;
begin
  return b.kind = OH | b.kind = DATA;
end;

-- Rows counted in a bank: queue entries, the write in cycle 5 and the reads
-- and discards in cycles 7 to 9
function rows_in(var s: state_t; b: bank_t): rows_t;
var
  count: 0..3*DEPTH+4;
begin
  count := 0;
  for i: inst_t do
    for k: slot_t do
      if k < s.occ[i] then
        if s.queue[i][k].bank = b then count := count + 1; endif;
      endif;
    end;
  end;
  if s.write5 then
    if s.loc5.bank = b then count := count + 1; endif;
  endif;
  if !FREE_AT_GRANT then
    if s.r7.kind != EMPTY then
      if s.r7.bank = b then count := count + 1; endif;
    endif;
    if s.r8.kind != EMPTY then
      if s.r8.bank = b then count := count + 1; endif;
    endif;
    if s.r9.kind != EMPTY then
      if s.r9.bank = b then count := count + 1; endif;
    endif;
  endif;
  if count > ROWS then error "row count above the bank size"; endif;
  return count;
end;

function in_front(var s: state_t; i: inst_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if s.b3.kind = DATA & s.b3.inst = i then count := count + 1; endif;
  if s.b4.kind = DATA & s.b4.inst = i then count := count + 1; endif;
  if s.b5.kind = DATA & s.b5.inst = i & s.store5 then count := count + 1; endif;
  return count;
end;

-- Check that every marked row has exactly one role and no other row has one
-- The roles are a queue entry, the write in cycle 5, a read or discard in
-- cycles 7 to 9, the candidate, and a row waiting for its clear in cycle 6
-- (an overflowing round) or cycle 10 (a read or discard).
function roles_match_map(var s: state_t): boolean;
var
  roles: array[bank_t] of array[row_t] of 0..2;
begin
  for b: bank_t do
    for r: row_t do roles[b][r] := 0; end;
  end;
  for i: inst_t do
    for k: slot_t do
      if k < s.occ[i] then
        if roles[s.queue[i][k].bank][s.queue[i][k].row] = 2 then return false; endif;
        roles[s.queue[i][k].bank][s.queue[i][k].row] := roles[s.queue[i][k].bank][s.queue[i][k].row] + 1;
      endif;
    end;
  end;
  if s.write5 then
    if roles[s.loc5.bank][s.loc5.row] = 2 then return false; endif;
    roles[s.loc5.bank][s.loc5.row] := roles[s.loc5.bank][s.loc5.row] + 1;
  endif;
  if s.release6 then
    if roles[s.loc6.bank][s.loc6.row] = 2 then return false; endif;
    roles[s.loc6.bank][s.loc6.row] := roles[s.loc6.bank][s.loc6.row] + 1;
  endif;
  for b: bank_t do
    if s.available[b] then
      if roles[b][s.candidate[b]] = 2 then return false; endif;
      roles[b][s.candidate[b]] := roles[b][s.candidate[b]] + 1;
    endif;
  end;
  if !FREE_AT_GRANT then
    if s.r7.kind != EMPTY then
      if roles[s.r7.bank][s.r7.row] = 2 then return false; endif;
      roles[s.r7.bank][s.r7.row] := roles[s.r7.bank][s.r7.row] + 1;
    endif;
    if s.r8.kind != EMPTY then
      if roles[s.r8.bank][s.r8.row] = 2 then return false; endif;
      roles[s.r8.bank][s.r8.row] := roles[s.r8.bank][s.r8.row] + 1;
    endif;
    if s.r9.kind != EMPTY then
      if roles[s.r9.bank][s.r9.row] = 2 then return false; endif;
      roles[s.r9.bank][s.r9.row] := roles[s.r9.bank][s.r9.row] + 1;
    endif;
    if s.r10.kind != EMPTY then
      if roles[s.r10.bank][s.r10.row] = 2 then return false; endif;
      roles[s.r10.bank][s.r10.row] := roles[s.r10.bank][s.r10.row] + 1;
    endif;
  endif;
  for b: bank_t do
    for r: row_t do
      if roles[b][r] > 1 then return false; endif;
      if s.map[b][r] != (roles[b][r] = 1) then return false; endif;
    end;
  end;
  return true;
end;

function stored_total(var s: state_t): 0..3*(DEPTH+3);
begin
  return s.held[0] + s.held[1] + s.held[2];
end;

function cfg_in_flight(var s: state_t): boolean;
begin
  return s.b3.kind = CFG | s.b4.kind = CFG | s.b5.kind = CFG | s.cfg6;
end;

-- Head summaries of a group, as the engine registers them
function all_present(var s: state_t; g: group_t): boolean;
begin
  return forall k: rank_t do k >= members(g) | s.occ[member(g, k)] > 0 end;
end;

function all_flagged(var s: state_t; g: group_t; flag: boolean): boolean;
begin
  return forall k: rank_t do
           k >= members(g) | (s.occ[member(g, k)] > 0 & s.queue[member(g, k)][0].fs = flag)
         end;
end;

-- Read request of an engine
-- An aligned engine asks at its first member when every member holds a
-- round with agreeing flags, and at a later member at once. No request is
-- made in the cycle in which a flush acts.
function request(var s: state_t; g: group_t): boolean;
begin
  if members(g) = 0 | !s.engine[g].aligned | s.flush6[g] then return false; endif;
  if s.engine[g].pos != 0 then return true; endif;
  return all_flagged(s, g, true) | all_flagged(s, g, false);
end;

function head_bank(var s: state_t; g: group_t): bank_t;
begin
  return s.queue[member(g, s.engine[g].pos)][0].bank;
end;

function misaligned(var s: state_t; g: group_t): boolean;
begin
  if members(g) = 0 | !s.engine[g].aligned | s.flush6[g] then return false; endif;
  if s.engine[g].pos != 0 | !all_present(s, g) then return false; endif;
  return !all_flagged(s, g, true) & !all_flagged(s, g, false);
end;

-- Discard request of an instance
-- The engine's alignment reaches the discard logic one cycle late, so a
-- group that has just restarted discards its unflagged heads a cycle later.
function discard_request(var s: state_t; i: inst_t): boolean;
begin
  if s.occ[i] = 0 then return false; endif;
  if s.discard[i] > 0 then return true; endif;
  return !s.engine[group_of(i)].was_aligned & !s.queue[i][0].fs;
end;

function group_has_work(var s: state_t; g: group_t): boolean;
begin
  if request(s, g) then return true; endif;
  return exists k: rank_t do k < members(g) & discard_request(s, member(g, k)) end;
end;

-- Rule 4 on the counts of the cycle before
function blocked(var s: state_t; b: bank_t): boolean;
begin
  return USE_RULE_FOUR & s.b3.kind = DATA & s.high[1 - b];
end;

-- Give the slot to pending discards ahead of any read
function discards_lead(var s: state_t; any_discard: boolean): boolean;
begin
  if !any_discard then return false; endif;
  if FLUSH_ORDER = DISCARDS_FIRST then return true; endif;
  if FLUSH_ORDER = AFTER_IDLE then return !s.asked_before; endif;
  if FLUSH_ORDER = RESERVED_SLOT then return s.read_phase != 0; endif;
  return false;
end;

function skew_ok(lead: -LEAD_MAX-1..LEAD_MAX+1; limit: 0..LEAD_MAX): boolean;
begin
  return lead <= limit & lead >= -limit;
end;

-- Data round within the legal bounds
function within_bounds(var s: state_t; i: inst_t): boolean;
var
  lead: -LEAD_MAX-1..LEAD_MAX+1;
begin
  if group_of(i) = 0 & !PATTERN then
    if i = 0 then lead := s.lead + 1; else lead := s.lead - 1; endif;
    if !skew_ok(lead, SKEW) then return false; endif;
  endif;
  return s.held[i] < LEGAL_STORED & stored_total(s) < LEGAL_TOTAL;
end;

function pattern_allows(var s: state_t; kind: beat_kind_t; i: inst_t): boolean;
begin
  if s.slot >= 3 then return kind = IDLE & i = 0; endif;
  if i != s.slot then return false; endif;
  if s.next_round[i] % FRAME = 0 & !s.marker[i] then return kind = OH; endif;
  return kind = DATA;
end;

-- No data round of the instance in the last SPACING - 1 cycles
function spaced(var s: state_t; i: inst_t): boolean;
begin
  if SPACING > 1 & s.b3.kind = DATA & s.b3.inst = i then return false; endif;
  if SPACING > 2 & s.b4.kind = DATA & s.b4.inst = i then return false; endif;
  if SPACING > 3 & s.b5.kind = DATA & s.b5.inst = i then return false; endif;
  return true;
end;

function source_allows(var s: state_t; kind: beat_kind_t; i: inst_t): boolean;
var
  lead: -LEAD_MAX-1..LEAD_MAX+1;
begin
  if PATTERN then return pattern_allows(s, kind, i); endif;
  if kind = IDLE then return i = 0; endif;
  if kind = CFG then return SEND_CFG & i = 0 & s.burst < BURST & !cfg_in_flight(s); endif;
  if kind = OH then return s.next_round[i] % FRAME = 0 & !s.marker[i]; endif;

  -- data round
  if s.burst = BURST | !spaced(s, i) then return false; endif;
  if s.next_round[i] % FRAME = 0 & !s.marker[i] then return false; endif;
  if within_bounds(s, i) then return true; endif;

  -- overshoot by the members of group 0, until the first flush
  if !ILLEGAL | group_of(i) != 0 | s.overshoot = AFTER then return false; endif;
  if i = 0 then lead := s.lead + 1; else lead := s.lead - 1; endif;
  if !skew_ok(lead, LEAD_MAX) then return false; endif;
  if s.held[i] >= LEGAL_STORED + EXCESS then return false; endif;
  if stored_total(s) >= LEGAL_TOTAL + TOTAL_EXCESS then return false; endif;
  return true;
end;

-- Flush event of the cycle, an overflowing round in cycle 5
function flush_event(var s: state_t; g: group_t): boolean;
begin
  return s.overflow5 & group_of(s.b5.inst) = g;
end;

-- Carry a read one stage on, cancelled when its group flushes
procedure advance(var s: state_t; var dest: read_t; from: read_t; last: boolean);
var
  g: group_t;
begin
  dest := from;
  if from.kind = READ & CANCEL_ON_FLUSH then
    g := group_of(from.inst);
    if s.flush6[g] | (last & flush_event(s, g)) then
      dest.cancel := true;
    endif;
  endif;
end;

-- Move the read pipeline, free rows and check what leaves it
procedure read_pipe(var s: state_t; var n: state_t);
var
  g: group_t;
  k: rank_t;
  d: meta_t;
begin
  -- check a read and a write never meet in one bank
  if s.r8.kind = READ & s.write5 then
    if s.r8.bank = s.loc5.bank then
      error "read and write sampled in one bank at one edge";
    endif;
  endif;

  advance(s, n.r8, s.r7, false);
  advance(s, n.r9, s.r8, false);
  advance(s, n.r10, s.r9, false);
  if ILLEGAL then
    advance(s, n.r11, s.r10, false);
    advance(s, n.r12, s.r11, true);
  endif;

  -- sample the macro at the end of cycle 8
  if s.r8.kind = READ & !s.r8.cancel then
    if isundefined(s.mem[s.r8.bank][s.r8.row].inst) then
      error "read of a free row";
    endif;
    n.r9.data := s.mem[s.r8.bank][s.r8.row];
  endif;

  -- drop the count at the end of cycle 9, clear the map at the end of cycle 10
  if s.r9.kind != EMPTY & !FREE_AT_GRANT then
    undefine n.mem[s.r9.bank][s.r9.row];
  endif;
  if s.r10.kind != EMPTY & !FREE_AT_GRANT then
    if !s.map[s.r10.bank][s.r10.row] then
      error "row cleared twice";
    endif;
    n.map[s.r10.bank][s.r10.row] := false;
  endif;

  undefine n.r7;
  n.r7.kind := EMPTY;

  -- check the round read in cycle 9
  if s.r9.kind = READ & !s.r9.cancel then
    d := s.r9.data;
    if d.inst != s.r9.inst then
      error "a row holds another instance's round";
    endif;
    g := group_of(d.inst);
    k := rank_of(d.inst);
    if s.r9.first then
      if k != 0 then error "aligned release does not start at the first member"; endif;
      for j: inst_t do
        if group_of(j) = g then undefine n.out_round[j]; endif;
      end;
    else
      if isundefined(s.out_rank[g]) then
        error "release of a group that has not started";
      endif;
      if k != (s.out_rank[g] + 1) % members(g) then
        error "member order broken";
      endif;
      if !isundefined(s.out_round[d.inst]) then
        if d.round != (s.out_round[d.inst] + 1) % ROUND_MOD then
          error "round lost, duplicated or reordered at a member";
        endif;
      endif;
      if k > 0 & !ILLEGAL then
        if d.round != s.out_round[member(g, k - 1)] then
          error "members of one released round differ";
        endif;
      endif;
    endif;
    n.out_rank[g] := k;
    n.out_round[d.inst] := d.round;
  endif;

  -- check the read that leaves cycle 12 for the output register
  if s.r12.kind = READ & !s.r12.cancel then
    g := group_of(s.r12.inst);
    if s.r12.first then
      n.flushed[g] := false;
    elsif s.flushed[g] | s.flush6[g] then
      error "read of a flushed group left the pipeline";
    endif;
  endif;
end;

procedure pop(var n: state_t; m: inst_t);
begin
  for k: slot_t do
    if k + 1 < n.occ[m] then
      n.queue[m][k] := n.queue[m][k + 1];
    endif;
  end;
  undefine n.queue[m][n.occ[m] - 1];
  n.occ[m] := n.occ[m] - 1;
end;

procedure take(var s: state_t; var n: state_t; m: inst_t; kind: read_kind_t; first: boolean);
var
  head: location_t;
begin
  head := s.queue[m][0];
  pop(n, m);
  n.r7.kind := kind;
  n.r7.inst := m;
  n.r7.bank := head.bank;
  n.r7.row := head.row;
  n.r7.cancel := false;
  if kind = READ then n.r7.first := first; endif;
  if FREE_AT_GRANT then
    n.map[head.bank][head.row] := false;
    undefine n.mem[head.bank][head.row];
  endif;
end;

-- Pick a requesting engine round robin, after the last engine granted a read
function pick(var s: state_t; want: flags_t): group_t;
var
  other: group_t;
begin
  other := (s.last_group + 1) % 2;
  if want[other] then return other; endif;
  return s.last_group;
end;

-- Grant in cycle 6
procedure grant(var s: state_t; var n: state_t);
var
  m: inst_t;
  asks: flags_t;
  asks_bank: array[bank_t] of flags_t;
  any_bank: array[bank_t] of boolean;
  any_request: boolean;
  asks_discard: array[inst_t] of boolean;
  any_discard: boolean;
  lead: boolean;
  slot: boolean;
  take_bank: array[bank_t] of boolean;
  take_any: boolean;
  read_granted: boolean;
  chosen: group_t;
  pos: rank_t;
  discarded: boolean;
  discarded_inst: inst_t;
  granted: array[group_t] of boolean;
  wrong: boolean;
  restart: boolean;
  align_now: boolean;
begin
  for g: group_t do granted[g] := false; end;

  -- collect the requests of the engines and the discards
  any_request := false;
  for b: bank_t do
    any_bank[b] := false;
    for g: group_t do asks_bank[b][g] := false; end;
  end;
  for g: group_t do
    asks[g] := request(s, g);
    if asks[g] then
      if s.occ[member(g, s.engine[g].pos)] = 0 then
        error "read request without a stored round";
      endif;
      any_request := true;
      asks_bank[head_bank(s, g)][g] := true;
      any_bank[head_bank(s, g)] := true;
    endif;
  end;
  any_discard := false;
  for i: inst_t do
    asks_discard[i] := discard_request(s, i);
    if asks_discard[i] then any_discard := true; endif;
  end;

  -- choose the bank by rules 3 and 4, then the engine round robin
  lead := discards_lead(s, any_discard);
  slot := !s.cfg6 & !lead;
  take_bank[1] := slot & !blocked(s, 1)
                  & (blocked(s, 0) | (s.fuller[1] & any_bank[1]) | (s.fuller[0] & !any_bank[0]));
  take_bank[0] := slot & !blocked(s, 0)
                  & (blocked(s, 1) | (s.fuller[0] & any_bank[0]) | (s.fuller[1] & !any_bank[1]));
  take_any := slot & !blocked(s, 0) & !blocked(s, 1) & !s.fuller[0] & !s.fuller[1];
  read_granted := false;
  for b: bank_t do
    if take_bank[b] & any_bank[b] then
      chosen := pick(s, asks_bank[b]);
      read_granted := true;
    endif;
  end;
  if take_any & any_request then
    chosen := pick(s, asks);
    read_granted := true;
  endif;

  if read_granted then
    pos := s.engine[chosen].pos;
    take(s, n, member(chosen, pos), READ, s.engine[chosen].first);
    n.engine[chosen].pos := (pos + 1) % members(chosen);
    n.engine[chosen].first := false;
    n.last_group := chosen;
    granted[chosen] := true;
  endif;

  -- give a discard the slot, lowest instance first or round robin
  discarded := false;
  if FLUSH_ORDER = AFTER_IDLE & s.asked_before then any_discard := false; endif;
  if any_discard & !s.cfg6 & (lead | !read_granted) then
    if FLUSH_ORDER = DISCARDS_FIRST | FLUSH_ORDER = RESERVED_SLOT then
      for i: inst_t do
        if !discarded & asks_discard[i] then
          discarded := true;
          discarded_inst := i;
        endif;
      end;
    else
      for k: 1..3 do
        if !discarded & asks_discard[(s.last_discard + k) % 3] then
          discarded := true;
          discarded_inst := (s.last_discard + k) % 3;
        endif;
      end;
      n.last_discard := discarded_inst;
    endif;
    m := discarded_inst;
    take(s, n, m, DISCARD, false);
    if s.discard[m] > 0 then n.discard[m] := s.discard[m] - 1; endif;
    granted[group_of(m)] := true;
  endif;

  -- keep the state of the slot order
  if FLUSH_ORDER = AFTER_IDLE then n.asked_before := any_request; endif;
  if FLUSH_ORDER = RESERVED_SLOT then n.read_phase := (s.read_phase + 1) % READ_PERIOD; endif;

  -- count how long a group with work waits for the slot
  for g: group_t do
    if TRACK_WAIT & group_has_work(s, g) & !granted[g] & !s.cfg6 then
      if s.wait[g] < WAIT_LIMIT then n.wait[g] := s.wait[g] + 1; endif;
      if s.wait[g] + 1 >= WAIT_LIMIT & (!ILLEGAL | WAIT_ALWAYS) then
        error "group with work waits too long for the grant slot";
      endif;
    else
      n.wait[g] := 0;
    endif;
  end;

  -- act on a flush, restart misaligned engines and align
  for g: group_t do
    n.engine[g].was_aligned := s.engine[g].aligned;
    if members(g) > 0 then
      wrong := misaligned(s, g);
      restart := s.flush6[g] | wrong;
      align_now := !s.engine[g].aligned & all_flagged(s, g, true) & !restart
                   & !(exists k: rank_t do k < members(g) & s.discard[member(g, k)] > 0 end)
                   & !(s.r7.kind = DISCARD & group_of(s.r7.inst) = g);
      if wrong & !ILLEGAL & s.aligned_once[g] then
        error "group realigned under legal traffic";
      endif;
      if restart then
        n.engine[g].aligned := false;
        undefine n.engine[g].pos;
        undefine n.engine[g].first;
      elsif align_now then
        n.engine[g].aligned := true;
        n.engine[g].pos := 0;
        n.engine[g].first := true;
        if !ILLEGAL then n.aligned_once[g] := true; endif;
      endif;
      if s.flush6[g] then
        for k: rank_t do
          if k < members(g) then
            m := member(g, k);
            n.discard[m] := s.occ[m];
            if discarded then
              if discarded_inst = m then n.discard[m] := s.occ[m] - 1; endif;
            endif;
          endif;
        end;
        n.flushed[g] := true;
        if n.overshoot = DURING then n.overshoot := AFTER; endif;
      endif;
    endif;
  end;
end;

-- Search a new candidate row after an allocation or while none is held
procedure search(var s: state_t; var n: state_t; b: bank_t);
var
  found: boolean;
begin
  found := false;
  for r: row_t do
    if !found & !s.map[b][r] then
      found := true;
      n.candidate[b] := r;
      n.map[b][r] := true;
    endif;
  end;
  n.available[b] := found;
  if !found then undefine n.candidate[b]; endif;
end;

-- Front pipeline, allocation and push
procedure front(var s: state_t; var n: state_t);
var
  i: inst_t;
  current: context_t;
  fs: boolean;
  held: 0..DEPTH+1;
  bank: bank_t;
  allocate: array[bank_t] of boolean;
begin
  -- compare with the two updates in flight (cycle 3)
  n.b4 := s.b3;
  undefine n.ctx4;
  undefine n.fwd4;
  if updates(s.b3) then
    n.fwd4 := false;
    if USE_BYPASS & updates(s.b4) & s.b4.inst = s.b3.inst then
      n.fwd4 := true;
    elsif USE_BYPASS & updates(s.b5) & s.b5.inst = s.b3.inst then
      n.ctx4 := s.copy5;
    else
      n.ctx4 := s.ctx3;
    endif;
  endif;

  -- update the context, write it back and fill the copy register (cycle 4)
  n.b5 := s.b4;
  undefine n.copy5;
  undefine n.loc5;
  n.write5 := false;
  n.store5 := false;
  n.overflow5 := false;
  fs := false;
  if updates(s.b4) then
    i := s.b4.inst;
    if s.fwd4 then current := s.copy5; else current := s.ctx4; endif;
    if s.b4.kind = DATA then
      if current.count != s.b4.round then
        error "round count lost in the context bypass";
      endif;
      fs := current.fs_pending;
      if fs != (s.b4.round % FRAME = 0) then
        error "frame-start flag lost in the context bypass";
      endif;
      current.count := (current.count + 1) % ROUND_MOD;
      current.fs_pending := false;
    else
      current.fs_pending := true;
    endif;
    n.context[i] := current;
    n.copy5 := current;
  endif;

  -- check overflow and take the candidate of the bank by rules 1 and 2 (cycle 4)
  -- The row is taken whether or not the queue overflows.
  for b: bank_t do allocate[b] := false; end;
  if s.b4.kind = DATA then
    i := s.b4.inst;
    held := s.occ[i];
    if s.store5 & s.b5.inst = i then held := held + 1; endif;
    if held >= DEPTH then
      n.overflow5 := true;
      if !ILLEGAL then error "overflow under legal traffic"; endif;
    endif;
    if s.r7.kind = READ then
      bank := 1 - s.r7.bank;
    elsif rows_in(s, 1) < rows_in(s, 0) then
      bank := 1;
    else
      bank := 0;
    endif;
    if s.available[bank] then
      allocate[bank] := true;
      n.write5 := true;
      n.store5 := !n.overflow5;
      n.loc5.bank := bank;
      n.loc5.row := s.candidate[bank];
      n.loc5.fs := fs;
    elsif !ILLEGAL then
      error "write into a full bank under legal traffic";
    endif;
  endif;
  for b: bank_t do
    if allocate[b] | !s.available[b] then search(s, n, b); endif;
  end;

  -- push the location and write the bank, or give the row back (cycle 5)
  if s.store5 then
    i := s.b5.inst;
    if n.occ[i] >= DEPTH then
      error "location queue full at push";
    endif;
    n.queue[i][n.occ[i]] := s.loc5;
    n.occ[i] := n.occ[i] + 1;
    n.mem[s.loc5.bank][s.loc5.row].inst := i;
    n.mem[s.loc5.bank][s.loc5.row].round := s.b5.round;
  endif;
  undefine n.loc6;
  n.release6 := s.write5 & s.overflow5;
  if n.release6 then n.loc6 := s.loc5; endif;
  for g: group_t do n.flush6[g] := flush_event(s, g); end;

  -- clear the given-back row in the map (cycle 6)
  if s.release6 then n.map[s.loc6.bank][s.loc6.row] := false; endif;
  n.cfg6 := s.b5.kind = CFG;
end;

-- Beat from the source into cycle 3
-- Cycles 0 to 2 only delay a beat, so it enters here with the context read
-- that was sampled at the end of its cycle 2, before the write of the beat
-- then in cycle 4.
procedure source(var s: state_t; var n: state_t; kind: beat_kind_t; i: inst_t);
var
  lead: lead_t;
begin
  undefine n.b3;
  undefine n.ctx3;
  n.b3.kind := kind;
  if kind = OH | kind = DATA then
    n.b3.inst := i;
    n.ctx3 := s.context[i];
  endif;
  if kind = OH then n.marker[i] := true; endif;
  if kind = DATA then
    if s.overshoot = BEFORE & !within_bounds(s, i) then n.overshoot := DURING; endif;
    n.b3.round := s.next_round[i];
    if s.next_round[i] % FRAME = 0 then n.marker[i] := false; endif;
    n.next_round[i] := (s.next_round[i] + 1) % ROUND_MOD;
    if group_of(i) = 0 & !PATTERN then
      if i = 0 then lead := s.lead + 1; else lead := s.lead - 1; endif;
      n.lead := lead;
    endif;
  endif;
  if PATTERN then n.slot := (s.slot + 1) % PERIOD; endif;
  if kind = DATA | kind = CFG then
    n.burst := s.burst + 1;
  else
    n.burst := 0;
  endif;
end;

-- Clear the fields of empty entries
procedure tidy_read(var r: read_t; late: boolean);
begin
  if r.kind = EMPTY then
    undefine r;
    r.kind := EMPTY;
    return;
  endif;
  if r.kind != READ | r.cancel then undefine r.first; undefine r.data; endif;
  if r.kind = DISCARD then undefine r.cancel; endif;
  if late then undefine r.data; endif;
  if late & !ILLEGAL then
    undefine r.inst;
    undefine r.first;
    undefine r.cancel;
  endif;
end;

procedure tidy(var n: state_t);
begin
  if n.b3.kind = IDLE | n.b3.kind = CFG then undefine n.b3.inst; endif;
  if n.b3.kind != DATA then undefine n.b3.round; endif;
  if n.b4.kind = IDLE | n.b4.kind = CFG then undefine n.b4.inst; endif;
  if n.b4.kind != DATA then undefine n.b4.round; endif;
  if n.b5.kind = IDLE | n.b5.kind = CFG then undefine n.b5.inst; endif;
  if !n.store5 then undefine n.b5.round; endif;
  for g: group_t do
    if !n.engine[g].aligned then
      undefine n.engine[g].pos;
      undefine n.engine[g].first;
    endif;
  end;
  tidy_read(n.r7, false);
  if n.r7.kind != EMPTY then undefine n.r7.data; endif;
  tidy_read(n.r8, false);
  if n.r8.kind != EMPTY then undefine n.r8.data; endif;
  tidy_read(n.r9, false);
  tidy_read(n.r10, true);
  tidy_read(n.r11, true);
  tidy_read(n.r12, true);
  if n.r10.kind = DISCARD then undefine n.r10.inst; endif;
  if n.r11.kind = DISCARD then undefine n.r11; n.r11.kind := EMPTY; endif;
  if n.r12.kind = DISCARD then undefine n.r12; n.r12.kind := EMPTY; endif;
  if n.r11.kind != EMPTY then undefine n.r11.bank; undefine n.r11.row; endif;
  if n.r12.kind != EMPTY then undefine n.r12.bank; undefine n.r12.row; endif;
  if !ILLEGAL then
    undefine n.r11;
    n.r11.kind := EMPTY;
    undefine n.r12;
    n.r12.kind := EMPTY;
  endif;

  -- keep the rounds held per instance for the source
  for i: inst_t do n.held[i] := n.occ[i] + in_front(n, i); end;
end;

-- Number a row in the order in which the state refers to it
procedure visit(var label: relabel_t; var given: array[bank_t] of array[row_t] of boolean;
                 var next: array[bank_t] of rows_t; b: bank_t; r: row_t);
begin
  if !given[b][r] then
    label[b][r] := next[b];
    given[b][r] := true;
    next[b] := next[b] + 1;
  endif;
end;

procedure rename_read(var label: relabel_t; var x: read_t);
begin
  if x.kind != EMPTY then x.row := label[x.bank][x.row]; endif;
end;

-- Renumber the rows of each bank
-- Rows are renumbered in the order of the queues, the write, the reads in
-- flight and the candidates, and the free rows follow in their old order.
-- This keeps one state for all states that differ only in row numbers. No
-- decision depends on the number of a free row, so the lowest-first search
-- stands for every order of search, the order of the design included.
procedure renumber(var n: state_t);
var
  label: relabel_t;
  given: array[bank_t] of array[row_t] of boolean;
  next: array[bank_t] of rows_t;
  old: state_t;
begin
  for b: bank_t do
    next[b] := 0;
    for r: row_t do given[b][r] := false; end;
  end;
  for i: inst_t do
    for k: slot_t do
      if k < n.occ[i] then visit(label, given, next, n.queue[i][k].bank, n.queue[i][k].row); endif;
    end;
  end;
  if n.write5 then visit(label, given, next, n.loc5.bank, n.loc5.row); endif;
  if n.release6 then visit(label, given, next, n.loc6.bank, n.loc6.row); endif;
  if n.r7.kind != EMPTY then visit(label, given, next, n.r7.bank, n.r7.row); endif;
  if n.r8.kind != EMPTY then visit(label, given, next, n.r8.bank, n.r8.row); endif;
  if n.r9.kind != EMPTY then visit(label, given, next, n.r9.bank, n.r9.row); endif;
  if n.r10.kind != EMPTY then visit(label, given, next, n.r10.bank, n.r10.row); endif;
  for b: bank_t do
    if n.available[b] then visit(label, given, next, b, n.candidate[b]); endif;
  end;
  for b: bank_t do
    for r: row_t do visit(label, given, next, b, r); end;
  end;

  -- move the map and the macro contents, then every reference
  old := n;
  for b: bank_t do
    for r: row_t do
      n.map[b][label[b][r]] := old.map[b][r];
      n.mem[b][label[b][r]] := old.mem[b][r];
    end;
    if n.available[b] then n.candidate[b] := label[b][old.candidate[b]]; endif;
  end;
  for i: inst_t do
    for k: slot_t do
      if k < n.occ[i] then n.queue[i][k].row := label[n.queue[i][k].bank][old.queue[i][k].row]; endif;
    end;
  end;
  if n.write5 then n.loc5.row := label[n.loc5.bank][old.loc5.row]; endif;
  if n.release6 then n.loc6.row := label[n.loc6.bank][old.loc6.row]; endif;
  rename_read(label, n.r7);
  rename_read(label, n.r8);
  rename_read(label, n.r9);
  rename_read(label, n.r10);
end;

ruleset base: 0..START_PHASES-1; lead: -START_SKEW..START_SKEW; alone: 0..START_PHASES-1 do
startstate "enable"
  undefine st;
  st.b3.kind := IDLE;
  st.b4.kind := IDLE;
  st.b5.kind := IDLE;
  st.write5 := false;
  st.store5 := false;
  st.overflow5 := false;
  st.release6 := false;
  st.cfg6 := false;
  st.r7.kind := EMPTY;
  st.r8.kind := EMPTY;
  st.r9.kind := EMPTY;
  st.r10.kind := EMPTY;
  st.r11.kind := EMPTY;
  st.r12.kind := EMPTY;
  for b: bank_t do
    for r: row_t do st.map[b][r] := false; end;
    st.map[b][0] := true;
    st.candidate[b] := 0;
    st.available[b] := true;
    st.fuller[b] := false;
    st.high[b] := false;
  end;
  for i: inst_t do
    st.occ[i] := 0;
    st.held[i] := 0;
    st.discard[i] := 0;
    st.marker[i] := false;
  end;
  st.next_round[1] := base;
  st.next_round[0] := (base + lead + ROUND_MOD) % ROUND_MOD;
  st.next_round[2] := alone;
  if PATTERN then
    st.next_round[0] := (base + 1) % ROUND_MOD;
    st.next_round[1] := (base + 1) % ROUND_MOD;
    st.next_round[2] := base;
  endif;
  for i: inst_t do
    st.context[i].count := st.next_round[i];
    st.context[i].fs_pending := false;
  end;
  for g: group_t do
    st.engine[g].aligned := false;
    st.engine[g].was_aligned := false;
    st.flush6[g] := false;
    st.aligned_once[g] := false;
    st.flushed[g] := false;
    st.wait[g] := 0;
  end;
  st.last_group := 1;
  st.last_discard := 2;
  st.asked_before := false;
  st.read_phase := 0;
  st.lead := lead;
  st.burst := 0;
  st.slot := 0;
  st.overshoot := BEFORE;
end;
end;

ruleset kind: beat_kind_t; i: inst_t do
rule "cycle"
  source_allows(st, kind, i)
==>
var
  n: state_t;
begin
  n := st;
  for b: bank_t do
    n.fuller[b] := rows_in(st, b) > rows_in(st, 1 - b);
    n.high[b] := rows_in(st, b) >= HIGH_WATER;
  end;
  read_pipe(st, n);
  grant(st, n);
  front(st, n);
  source(st, n, kind, i);
  tidy(n);
  if RENUMBER then renumber(n); endif;
  st := n;
end;
end;

invariant "every marked row has exactly one role"
  roles_match_map(st);

invariant "discard counts within occupancy"
  forall i: inst_t do st.discard[i] <= st.occ[i] end;

cover "read deferred by rule 4"
  !USE_RULE_FOUR | (!st.cfg6 & exists g: group_t do request(st, g) & blocked(st, head_bank(st, g)) end);

cover "write sent to the other bank by a read in flight"
  st.write5 & st.r8.kind = READ;

cover "configuration beat takes the slot from a ready group"
  !SEND_CFG | (st.cfg6 & (request(st, 0) | request(st, 1)));

cover "group flushed"
  !ILLEGAL | st.discard[0] > 0 | st.discard[1] > 0 | st.discard[2] > 0;

cover "read cancelled by a flush"
  !ILLEGAL | !CANCEL_ON_FLUSH | (st.r12.kind = READ & st.r12.cancel);

cover "aligned release of both members of group 0"
  st.r9.kind = READ & st.r9.inst = 1 & !st.r9.cancel;
