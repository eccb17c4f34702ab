-- Charge-and-pick pipeline of sweetgum_sched, one rule firing per clk_mc edge

const
  REQUESTORS: 2;
  BANKS: 2;
  ROWS: 2;
  IDS: 2;
  WINDOW_DEPTH: 2;
  SMALL_BANK_DEPTH: 1;

  COST_ACT: 2;
  COST_HIT: 1;
  REFILL: 4;
  PERIOD: 3;

  -- Edges from the admission register to the issue register for a row-hit
  -- read that nothing disturbs, cycles 0 to 4 of the pipeline table
  LATENCY_EDGES: 4;

  -- Cycles within which some waiting request is served once the inputs stop
  PROGRESS_CYCLES: 12;

  -- Seeded faults, each 0 in the design
  FAULT_NO_REFUSAL_AFTER_GRANT: 0;
  FAULT_PICK_BEFORE_ALL_BANK: 0;
  FAULT_NO_GUARD: 0;
  FAULT_NO_RESERVATION: 0;
  FAULT_HOLD_FROM_BANK_EMPTY: 0;
  FAULT_HOLD_ENDS_AT_PERIOD: 0;
  FAULT_HOLD_BANK_NOT_FIRST: 0;
  FAULT_ACT_GUARD_ACT_ONLY: 0;
  FAULT_NO_REFRESH_LOOKAHEAD: 0;

  -- 0 for a PREab at any edge that the search chooses. Otherwise a PREab
  -- every REFRESH_INTERVAL cycles and at no other time, from any start
  -- offset, which goes on once the other inputs stop.
  REFRESH_INTERVAL: 0;
  REFRESH_LAST: REFRESH_INTERVAL > 0 ? REFRESH_INTERVAL - 1 : 0;

  -- No ACT is granted in the last REFRESH_LOOKAHEAD cycles before a PREab of
  -- the grid. The column command can follow an ACT two edges later at the
  -- earliest, and a PREab at either of those edges closes the row first.
  REFRESH_LOOKAHEAD: 2;

type
  requestor_t: 0..REQUESTORS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  id_t: 0..IDS-1;
  slot_t: 0..WINDOW_DEPTH-1;
  pick_t: 0..WINDOW_DEPTH;
  count_t: 0..WINDOW_DEPTH + 2;
  budget_t: 0..REFILL;
  phase_t: 0..PERIOD-1;
  age_t: 0..LATENCY_EDGES-1;

  kind_t: enum { ACT, PRE, RD, WR, PREAB };
  status_t: enum { FREE, AT_HEAD, ADMITTED };

  -- What a requestor asked, kept by the model for the checks
  request_t: record
    status: status_t;
    bank: bank_t;
    row: row_t;
    write: boolean;
  end;

  header_t: record
    requestor: requestor_t;
    id: id_t;
    row: row_t;
    write: boolean;
  end;

  entry_t: record
    valid: boolean;
    header: header_t;
    row_hit: boolean;
    act_reserved: boolean;
  end;

  candidate_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    header: header_t;
    act_reserved: boolean;
  end;

  bank_state_t: record
    landing_valid: boolean;
    landing: header_t;
    window: array [slot_t] of entry_t;
    older: array [slot_t] of array [slot_t] of boolean;
    open: boolean;
    open_row: row_t;
    candidate: candidate_t;
    empty: boolean;          -- registered bank_empty, seeded fault only
    hold: boolean;
    watch_valid: boolean;    -- the read that set the hold, until its RD
    watch_id: id_t;
    watch_timed: boolean;
    watch_age: age_t;
  end;

  issue_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    slot: slot_t;
    header: header_t;
  end;

  admit_t: record
    valid: boolean;
    bank: bank_t;
    header: header_t;
  end;

  head_t: record
    valid: boolean;
    id: id_t;
  end;

  device_bank_t: record
    active: boolean;
    row: row_t;
  end;

  state_t: record
    heads: array [requestor_t] of head_t;
    admit: admit_t;
    banks: array [bank_t] of bank_state_t;
    issue: issue_t;
    budget: array [requestor_t] of budget_t;
    reserved: array [requestor_t] of budget_t;
    phase: phase_t;

    -- kept by the model for the checks
    requests: array [requestor_t] of array [id_t] of request_t;
    device: array [bank_t] of device_bank_t;
    uncovered_act: array [requestor_t] of boolean;
    exhausted_by_column: array [requestor_t] of boolean;
    refresh_count: 0..REFRESH_LAST;
  end;

  inputs_t: record
    arrive: 0..REQUESTORS;
    arrive_bank: bank_t;
    arrive_row: row_t;
    arrive_write: boolean;
    refused: array [bank_t] of boolean;
    refresh: boolean;
  end;

var
  s: state_t;

-- Costs and eligibility

function cost(kind: kind_t): budget_t;
begin
  switch kind
  case ACT:
    return COST_ACT;
  case RD, WR:
    return COST_HIT;
  else
    return 0;
  end;
end;

-- The overdraft guard passes an ACT only when the budget also covers the
-- column command after it. Two ACTs that each fit could otherwise spend the
-- budget that both column commands need.
function guard_cost(kind: kind_t): budget_t;
begin
  if kind = ACT & FAULT_ACT_GUARD_ACT_ONLY = 0 then
    return COST_ACT + COST_HIT;
  else
    return cost(kind);
  end;
end;

-- Refresh lookahead
function refresh_soon(st: state_t): boolean;
begin
  return REFRESH_INTERVAL > 0
       & FAULT_NO_REFRESH_LOOKAHEAD = 0
       & st.refresh_count <= REFRESH_LOOKAHEAD;
end;

function eligible(st: state_t; e: entry_t): boolean;
begin
  if e.row_hit then
    return st.budget[e.header.requestor] >= COST_HIT;
  else
    return st.budget[e.header.requestor] >= COST_ACT + COST_HIT;
  end;
end;

function rank(r: requestor_t): requestor_t;
begin
  return r;
end;

-- Requestor 1 uses one ID and only writes to row 0, which is enough for it
-- to compete for banks and to be held back (see the arrivals below).
function id_in_use(r: requestor_t; i: id_t): boolean;
begin
  return r = 0 | i = 0;
end;

-- Bank 1 has a one-entry window, which keeps the state space small.
function depth(b: bank_t): pick_t;
begin
  if b = 0 then
    return WINDOW_DEPTH;
  else
    return SMALL_BANK_DEPTH;
  end;
end;

-- Window

procedure remove_entry(var bank: bank_state_t; k: slot_t);
begin
  bank.window[k].valid := false;
  undefine bank.window[k].header;
  undefine bank.window[k].row_hit;
  undefine bank.window[k].act_reserved;
  for j: slot_t do
    undefine bank.older[k][j];
    undefine bank.older[j][k];
  end;
end;

procedure close_bank(var bank: bank_state_t);
begin
  bank.open := false;
  undefine bank.open_row;
  for k: slot_t do
    if bank.window[k].valid then
      bank.window[k].row_hit := false;
    end;
  end;
end;

procedure insert_entry(var bank: bank_state_t; h: header_t);
var
  free: pick_t;
begin
  free := WINDOW_DEPTH;
  for k: slot_t do
    if free = WINDOW_DEPTH & !bank.window[k].valid then
      free := k;
    end;
  end;
  if free = WINDOW_DEPTH then
    error "window overflow";
  end;

  for j: slot_t do
    if j != free & bank.window[j].valid then
      bank.older[j][free] := true;
      bank.older[free][j] := false;
    end;
  end;
  bank.window[free].valid := true;
  bank.window[free].header := h;
  bank.window[free].row_hit := bank.open & bank.open_row = h.row;
  bank.window[free].act_reserved := true;
end;

-- The bank takes the decision in the issue register.
procedure take_issue(var bank: bank_state_t; b: bank_t; issue: issue_t);
begin
  if issue.valid then
    if issue.kind = PREAB then
      close_bank(bank);
    elsif issue.bank = b then
      switch issue.kind
      case RD, WR:
        if bank.window[issue.slot].valid then
          remove_entry(bank, issue.slot);
        end;
      case ACT:
        -- The bits cover the request written from the landing buffer in
        -- the offer cycle as well, since it is an entry by now.
        bank.open := true;
        bank.open_row := issue.header.row;
        for k: slot_t do
          if bank.window[k].valid then
            bank.window[k].row_hit := bank.window[k].header.row = issue.header.row;
          end;
        end;
        if bank.window[issue.slot].valid then
          bank.window[issue.slot].act_reserved := false;
        end;
      case PRE:
        close_bank(bank);
      end;
    end;
  end;
end;

-- Row hit first, then oldest first, over eligible entries. While the bank's
-- hold is set it is oldest first only.
function pick(st: state_t; bank: bank_state_t): pick_t;
var
  best: pick_t;
begin
  best := WINDOW_DEPTH;
  for k: slot_t do
    if bank.window[k].valid & eligible(st, bank.window[k]) then
      if best = WINDOW_DEPTH then
        best := k;
      elsif bank.hold then
        if bank.older[k][best] then
          best := k;
        end;
      elsif bank.window[k].row_hit != bank.window[best].row_hit then
        if bank.window[k].row_hit then
          best := k;
        end;
      elsif bank.older[k][best] then
        best := k;
      end;
    end;
  end;
  return best;
end;

function kind_for(bank: bank_state_t; k: slot_t): kind_t;
begin
  if bank.window[k].row_hit then
    if bank.window[k].header.write then
      return WR;
    else
      return RD;
    end;
  elsif bank.open then
    return PRE;
  else
    return ACT;
  end;
end;

-- Requests of the bank admitted and still without a column command, as the
-- arbiter counts its credits. A column command gives its credit back as soon
-- as it is in the issue register.
function outstanding(st: state_t; b: bank_t): count_t;
var
  n: count_t;
begin
  n := 0;
  if st.admit.valid & st.admit.bank = b then
    n := n + 1;
  end;
  if st.banks[b].landing_valid then
    n := n + 1;
  end;
  for k: slot_t do
    if st.banks[b].window[k].valid then
      n := n + 1;
    end;
  end;
  if st.issue.valid & (st.issue.kind = RD | st.issue.kind = WR) & st.issue.bank = b then
    n := n - 1;
  end;
  return n;
end;

procedure clear_candidate(var bank: bank_state_t);
begin
  bank.candidate.valid := false;
  undefine bank.candidate.kind;
  undefine bank.candidate.slot;
  undefine bank.candidate.header;
  undefine bank.candidate.act_reserved;
end;

procedure clear_watch(var bank: bank_state_t);
begin
  bank.watch_valid := false;
  undefine bank.watch_id;
  undefine bank.watch_timed;
  undefine bank.watch_age;
end;

-- Device and checks at the select edge

procedure device_command(var st: state_t; b: bank_t; c: candidate_t);
begin
  switch c.kind
  case ACT:
    if st.device[b].active then
      error "ACT to an active bank";
    end;
    st.device[b].active := true;
    st.device[b].row := c.header.row;
  case PRE:
    if !st.device[b].active then
      error "PRE to a precharged bank";
    end;
    st.device[b].active := false;
    undefine st.device[b].row;
  case RD, WR:
    if st.requests[c.header.requestor][c.header.id].status != ADMITTED then
      error "request issued twice";
    end;
    if !st.device[b].active then
      error "column command to a precharged bank";
    end;
    if st.device[b].row != st.requests[c.header.requestor][c.header.id].row then
      error "column command to a row that is not the request's";
    end;
    for k: slot_t do
      if k != c.slot & st.banks[b].window[k].valid & st.banks[b].window[c.slot].valid then
        if st.banks[b].older[k][c.slot]
         & st.banks[b].window[k].header.requestor = c.header.requestor
         & st.banks[b].window[k].header.row = c.header.row then
          error "column commands of one requestor to one row out of order";
        end;
      end;
    end;
    st.requests[c.header.requestor][c.header.id].status := FREE;
    undefine st.requests[c.header.requestor][c.header.id].bank;
    undefine st.requests[c.header.requestor][c.header.id].row;
    undefine st.requests[c.header.requestor][c.header.id].write;
  end;
end;

-- One start state for each offset of the refresh grid
ruleset p: 0..REFRESH_LAST do
startstate
  if REFRESH_INTERVAL > 0 then
    s.refresh_count := p;
  else
    undefine s.refresh_count;
  end;

  for r: requestor_t do
    s.heads[r].valid := false;
    undefine s.heads[r].id;
    s.budget[r] := REFILL;
    s.reserved[r] := 0;
    s.uncovered_act[r] := false;
    undefine s.exhausted_by_column[r];
    for i: id_t do
      s.requests[r][i].status := FREE;
      undefine s.requests[r][i].bank;
      undefine s.requests[r][i].row;
      undefine s.requests[r][i].write;
    end;
  end;

  s.admit.valid := false;
  undefine s.admit.bank;
  undefine s.admit.header;

  for b: bank_t do
    s.banks[b].landing_valid := false;
    undefine s.banks[b].landing;
    for k: slot_t do
      s.banks[b].window[k].valid := false;
      undefine s.banks[b].window[k].header;
      undefine s.banks[b].window[k].row_hit;
      undefine s.banks[b].window[k].act_reserved;
    end;
    undefine s.banks[b].older;
    s.banks[b].open := false;
    undefine s.banks[b].open_row;
    clear_candidate(s.banks[b]);
    if FAULT_HOLD_FROM_BANK_EMPTY = 1 then
      s.banks[b].empty := true;
    else
      undefine s.banks[b].empty;
    end;
    s.banks[b].hold := false;
    clear_watch(s.banks[b]);
    s.device[b].active := false;
    undefine s.device[b].row;
  end;

  s.issue.valid := false;
  undefine s.issue.kind;
  undefine s.issue.bank;
  undefine s.issue.slot;
  undefine s.issue.header;
  s.phase := 0;
end;
end;

-- One clk_mc edge. The inputs are a new request at one FIFO head (arrive of
-- REQUESTORS for none), a refusal of each bank's candidate by rank timers
-- or write credits, and a PREab chosen by the refresh engine.
procedure step(var st: state_t; inputs: inputs_t);
var
  old: state_t;
  bank: bank_state_t;
  all_bank_now: boolean;
  any_hold: boolean;
  soon: boolean;
  chosen: pick_t;
  winner: bank_t;
  c: candidate_t;
  k: pick_t;
  r: requestor_t;
  i: id_t;
  boundary: boolean;
  admitted: boolean;
  admit_requestor: requestor_t;
  empty_bank: boolean;
  column_done: boolean;
  stale: array [bank_t] of boolean;
begin
  old := st;
  all_bank_now := old.issue.valid & old.issue.kind = PREAB;
  any_hold := exists b: bank_t do old.banks[b].hold end;
  soon := refresh_soon(old);
  boundary := old.phase = PERIOD - 1;

  -- The candidate that follows a grant to its bank was picked before the
  -- bank saw the grant, so the selector refuses it.
  for b: bank_t do
    stale[b] := FAULT_NO_REFUSAL_AFTER_GRANT = 0 & old.issue.valid & !all_bank_now & old.issue.bank = b;
  end;

  -- Select: one command among the candidates offered in this cycle
  chosen := BANKS;
  if !inputs.refresh & !all_bank_now then
    if FAULT_HOLD_BANK_NOT_FIRST = 0 then
      for b: bank_t do
        if chosen = BANKS & old.banks[b].hold & old.banks[b].candidate.valid & !inputs.refused[b] & !stale[b] then
          c := old.banks[b].candidate;
          if (FAULT_NO_GUARD = 1 | old.budget[c.header.requestor] >= guard_cost(c.kind))
           & !(c.kind = WR & any_hold)
           & !(c.kind = ACT & soon) then
            chosen := b;
          end;
        end;
      end;
    end;
    for p: requestor_t do
      for b: bank_t do
        if chosen = BANKS & old.banks[b].candidate.valid & !inputs.refused[b] & !stale[b] then
          c := old.banks[b].candidate;
          if rank(c.header.requestor) = p
           & (FAULT_NO_GUARD = 1 | old.budget[c.header.requestor] >= guard_cost(c.kind))
           & !(c.kind = WR & any_hold)
           & !(c.kind = ACT & soon) then
            chosen := b;
          end;
        end;
      end;
    end;
  end;

  if inputs.refresh then
    for b: bank_t do
      st.device[b].active := false;
      undefine st.device[b].row;
    end;
    st.issue.valid := true;
    st.issue.kind := PREAB;
    undefine st.issue.bank;
    undefine st.issue.slot;
    undefine st.issue.header;
  elsif chosen < BANKS then
    winner := chosen;
    c := old.banks[winner].candidate;
    r := c.header.requestor;
    if old.issue.valid & !all_bank_now & old.issue.bank = winner
     & old.issue.kind = c.kind & old.issue.slot = c.slot & old.issue.header = c.header then
      error "one candidate issued twice";
    end;
    device_command(st, winner, c);
    if old.budget[r] < cost(c.kind) then
      error "overdraft";
    end;
    st.budget[r] := old.budget[r] - cost(c.kind);
    if c.kind = ACT & !c.act_reserved then
      st.uncovered_act[r] := true;
    end;
    if cost(c.kind) > 0 then
      if st.budget[r] < COST_HIT then
        st.exhausted_by_column[r] := c.kind = RD | c.kind = WR;
      else
        undefine st.exhausted_by_column[r];
      end;
    end;
    if FAULT_NO_RESERVATION = 1 then
    elsif c.kind = ACT then
      if c.act_reserved then
        st.reserved[r] := old.reserved[r] - COST_ACT;
      end;
    elsif c.kind = RD | c.kind = WR then
      if c.act_reserved then
        st.reserved[r] := old.reserved[r] - COST_ACT - COST_HIT;
      else
        st.reserved[r] := old.reserved[r] - COST_HIT;
      end;
    end;
    st.issue.valid := true;
    st.issue.kind := c.kind;
    st.issue.bank := winner;
    st.issue.slot := c.slot;
    st.issue.header := c.header;
  else
    st.issue.valid := false;
    undefine st.issue.kind;
    undefine st.issue.bank;
    undefine st.issue.slot;
    undefine st.issue.header;
  end;

  -- Admission: one FIFO head, lower RANK first
  admitted := false;
  for p: requestor_t do
    for q: requestor_t do
      if !admitted & rank(q) = p & old.heads[q].valid then
        i := old.heads[q].id;
        if outstanding(old, old.requests[q][i].bank) < depth(old.requests[q][i].bank) then
          if (FAULT_NO_RESERVATION = 1 & old.budget[q] >= COST_ACT + COST_HIT)
           | (FAULT_NO_RESERVATION = 0 & old.budget[q] >= old.reserved[q] + COST_ACT + COST_HIT) then
            admitted := true;
            admit_requestor := q;
          end;
        end;
      end;
    end;
  end;

  if admitted then
    r := admit_requestor;
    i := old.heads[r].id;
    st.admit.valid := true;
    st.admit.bank := st.requests[r][i].bank;
    st.admit.header.requestor := r;
    st.admit.header.id := i;
    st.admit.header.row := st.requests[r][i].row;
    st.admit.header.write := st.requests[r][i].write;
    st.heads[r].valid := false;
    undefine st.heads[r].id;
    st.requests[r][i].status := ADMITTED;
    if FAULT_NO_RESERVATION = 0 then
      st.reserved[r] := st.reserved[r] + COST_ACT + COST_HIT;
    end;
  else
    st.admit.valid := false;
    undefine st.admit.bank;
    undefine st.admit.header;
  end;

  -- Banks
  for b: bank_t do
    bank := old.banks[b];
    take_issue(bank, b, old.issue);

    k := pick(old, bank);

    -- the registered empty flag sees the landing buffer and window only
    if FAULT_HOLD_FROM_BANK_EMPTY = 1 then
      bank.empty := !old.banks[b].landing_valid
                  & forall j: slot_t do !old.banks[b].window[j].valid end;
    end;

    if k < WINDOW_DEPTH then
      bank.candidate.valid := true;
      bank.candidate.kind := kind_for(bank, k);
      bank.candidate.slot := k;
      bank.candidate.header := bank.window[k].header;
      bank.candidate.act_reserved := bank.window[k].act_reserved;
    else
      clear_candidate(bank);
    end;

    -- seeded fault: the pick in the cycle of a PREab uses the state before it
    if FAULT_PICK_BEFORE_ALL_BANK = 1 & all_bank_now then
      k := pick(old, old.banks[b]);
      if k < WINDOW_DEPTH then
        bank.candidate.valid := true;
        bank.candidate.kind := kind_for(old.banks[b], k);
        bank.candidate.slot := k;
        bank.candidate.header := old.banks[b].window[k].header;
        bank.candidate.act_reserved := old.banks[b].window[k].act_reserved;
      end;
    end;

    if old.banks[b].landing_valid then
      insert_entry(bank, old.banks[b].landing);
    end;
    if old.admit.valid & old.admit.bank = b then
      bank.landing_valid := true;
      bank.landing := old.admit.header;
    else
      bank.landing_valid := false;
      undefine bank.landing;
    end;

    -- the read that set the hold, timed to its column command
    if bank.watch_valid then
      column_done := chosen = b & old.banks[b].candidate.kind = RD
                   & old.banks[b].candidate.header.requestor = 0
                   & old.banks[b].candidate.header.id = bank.watch_id;
      if column_done then
        clear_watch(bank);
        bank.hold := false;
      else
        -- a PREab, a refusal, or another read under a hold that takes the
        -- slot, takes the read out of the bound
        if inputs.refresh | all_bank_now | (inputs.refused[b] & old.banks[b].candidate.valid)
         | (chosen < BANKS & chosen != b & old.banks[b].candidate.valid & old.banks[chosen].hold) then
          bank.watch_timed := false;
          undefine bank.watch_age;
        end;
        if bank.watch_timed then
          if bank.watch_age + 1 >= LATENCY_EDGES then
            error "row-hit read admitted to an empty bank misses the latency bound";
          end;
          bank.watch_age := bank.watch_age + 1;
        end;
      end;
    end;
    if boundary & FAULT_HOLD_ENDS_AT_PERIOD = 1 then
      bank.hold := false;
    end;

    st.banks[b] := bank;
  end;

  -- The hold starts with the admission of a RANK 0 read to an empty bank
  if admitted then
    r := admit_requestor;
    i := old.heads[r].id;
    if FAULT_HOLD_FROM_BANK_EMPTY = 1 then
      empty_bank := old.banks[st.requests[r][i].bank].empty;
    else
      empty_bank := outstanding(old, st.requests[r][i].bank) = 0;
    end;
    if rank(r) = 0 & !st.requests[r][i].write & empty_bank then
      alias hb: st.banks[st.requests[r][i].bank] do
        hb.hold := true;
        hb.watch_valid := true;
        hb.watch_id := i;
        hb.watch_timed := hb.open & hb.open_row = st.requests[r][i].row;
        if hb.watch_timed then
          hb.watch_age := 0;
        else
          undefine hb.watch_age;
        end;
      end;
    end;
  end;

  -- Regulation period. A charge in the last cycle belongs to the period
  -- that ends, and the new one starts at REFILL.
  if boundary then
    st.phase := 0;
    for q: requestor_t do
      st.budget[q] := REFILL;
      st.uncovered_act[q] := false;
      undefine st.exhausted_by_column[q];
    end;
  else
    st.phase := old.phase + 1;
  end;

  if REFRESH_INTERVAL > 0 then
    st.refresh_count := (old.refresh_count + REFRESH_INTERVAL - 1) % REFRESH_INTERVAL;
  end;

  -- New FIFO head
  if inputs.arrive < REQUESTORS then
    r := inputs.arrive;
    i := 0;
    for j: id_t do
      if id_in_use(r, IDS - 1 - j) & st.requests[r][IDS - 1 - j].status = FREE then
        i := IDS - 1 - j;
      end;
    end;
    st.requests[r][i].status := AT_HEAD;
    st.requests[r][i].bank := inputs.arrive_bank;
    st.requests[r][i].row := inputs.arrive_row;
    st.requests[r][i].write := inputs.arrive_write;
    st.heads[r].valid := true;
    st.heads[r].id := i;
  end;
end;

-- Arrivals are numbered: 0 for none, then requestor 0's eight requests,
-- then requestor 1's writes to row 0 of each bank.
const
  ARRIVALS: 1 + 2 * BANKS * ROWS + BANKS;

function arrival(n: 0..ARRIVALS-1): inputs_t;
var
  a: inputs_t;
begin
  a.arrive := REQUESTORS;
  a.arrive_bank := 0;
  a.arrive_row := 0;
  a.arrive_write := false;
  if n >= 1 & n <= 2 * BANKS * ROWS then
    a.arrive := 0;
    a.arrive_bank := (n - 1) % BANKS;
    a.arrive_row := ((n - 1) / BANKS) % ROWS;
    a.arrive_write := (n - 1) >= BANKS * ROWS;
  elsif n > 2 * BANKS * ROWS then
    a.arrive := 1;
    a.arrive_bank := n - 1 - 2 * BANKS * ROWS;
    a.arrive_write := true;
  end;
  for b: bank_t do
    a.refused[b] := false;
  end;
  a.refresh := false;
  return a;
end;

function arrival_requestor(n: 0..ARRIVALS-1): 0..REQUESTORS;
begin
  if n = 0 then
    return REQUESTORS;
  elsif n <= 2 * BANKS * ROWS then
    return 0;
  else
    return 1;
  end;
end;

ruleset n: 0..ARRIVALS-1; refuse0: boolean; refuse1: boolean; refresh: boolean do
rule "clk_mc edge"
  (arrival_requestor(n) < REQUESTORS
   -> (!s.heads[arrival_requestor(n)].valid
       & exists i: id_t do
           id_in_use(arrival_requestor(n), i) & s.requests[arrival_requestor(n)][i].status = FREE
         end))
  & (refuse0 -> (s.banks[0].candidate.valid & !refresh))
  & (refuse1 -> (s.banks[1].candidate.valid & !refresh))
  & (REFRESH_INTERVAL > 0 -> refresh = (s.refresh_count = 0))
==>
var
  inputs: inputs_t;
begin
  inputs := arrival(n);
  inputs.refused[0] := refuse0;
  inputs.refused[1] := refuse1;
  inputs.refresh := refresh;
  step(s, inputs);
end;
end;

-- Properties

-- An entry is masked when its requestor's budget does not cover its next
-- command, as the picker sees it after the decision in the issue register.
-- It is cut when an all-bank command closed its row after its own ACT, so
-- it needs an ACT that its reservation no longer covers. An entry whose next
-- command is a column command can be masked only after a column command of
-- its requestor took the budget below COST_HIT, since the ACT guard keeps
-- COST_HIT after every ACT.
function masked_without_cause(b: bank_t; k: slot_t): boolean;
var
  row_hit: boolean;
  act_reserved: boolean;
begin
  if !s.banks[b].window[k].valid then
    return false;
  end;
  row_hit := s.banks[b].window[k].row_hit;
  act_reserved := s.banks[b].window[k].act_reserved;
  if s.issue.valid then
    if s.issue.kind = PREAB then
      row_hit := false;
    elsif s.issue.bank = b then
      switch s.issue.kind
      case RD, WR:
        if s.issue.slot = k then
          return false;
        end;
      case ACT:
        row_hit := s.banks[b].window[k].header.row = s.issue.header.row;
        if s.issue.slot = k then
          act_reserved := false;
        end;
      case PRE:
        row_hit := false;
      end;
    end;
  end;
  if row_hit then
    if s.budget[s.banks[b].window[k].header.requestor] < COST_HIT then
      return !s.uncovered_act[s.banks[b].window[k].header.requestor]
           | !s.exhausted_by_column[s.banks[b].window[k].header.requestor];
    end;
    return false;
  end;
  return s.budget[s.banks[b].window[k].header.requestor] < COST_ACT + COST_HIT
       & !s.uncovered_act[s.banks[b].window[k].header.requestor]
       & act_reserved;
end;

-- An exhausted requestor has nothing waiting in a bank, except an entry
-- that needs an ACT and is cut or is in a period in which its requestor was
-- charged an uncovered ACT, and a row hit after a column command of its
-- requestor in such a period. All end at the next period boundary, where the
-- budget is set to REFILL.
invariant "masked entries only after an all-bank command"
  forall b: bank_t do
    forall k: slot_t do
      !masked_without_cause(b, k)
    end
  end;

-- Once requests and refusals stop, the pipeline runs on its own and must
-- serve a request while any is waiting, so every request is served and
-- every hold ends. Without a refresh grid, refreshes stop as well and a
-- request must be served within PROGRESS_CYCLES. A run from any state passes
-- the start of a period within PERIOD cycles, so checking those states is
-- enough.
function waiting(st: state_t): 0..REQUESTORS * IDS;
var
  n: 0..REQUESTORS * IDS;
begin
  n := 0;
  for r: requestor_t do
    for i: id_t do
      if st.requests[r][i].status != FREE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- No request and no refusal, and a PREab only on the refresh grid
function idle_inputs(st: state_t): inputs_t;
var
  a: inputs_t;
begin
  a := arrival(0);
  if REFRESH_INTERVAL > 0 then
    a.refresh := st.refresh_count = 0;
  end;
  return a;
end;

function progresses_within_bound(st: state_t; before: 0..REQUESTORS * IDS): boolean;
var
  t: state_t;
begin
  t := st;
  for n: 1..PROGRESS_CYCLES do
    step(t, idle_inputs(t));
    if waiting(t) < before then
      return true;
    end;
  end;
  return false;
end;

-- With refreshes going on, the run is followed cycle by cycle with Floyd's
-- cycle search. It fails only when it comes back to a state that it has
-- passed without serving a request, so it always ends with a verdict and
-- needs no bound.
function progresses_under_refresh(st: state_t; before: 0..REQUESTORS * IDS): boolean;
var
  slow: state_t;
  fast: state_t;
begin
  slow := st;
  fast := st;
  while true do
    for n: 1..2 do
      step(fast, idle_inputs(fast));
      if waiting(fast) < before then
        return true;
      end;
    end;
    step(slow, idle_inputs(slow));
    if slow = fast then
      return false;
    end;
  end;
end;

function progresses(st: state_t): boolean;
var
  before: 0..REQUESTORS * IDS;
begin
  before := waiting(st);
  if before = 0 then
    return forall b: bank_t do !st.banks[b].hold end;
  end;
  if REFRESH_INTERVAL > 0 then
    return progresses_under_refresh(st, before);
  else
    return progresses_within_bound(st, before);
  end;
end;

invariant "a waiting request is served once the inputs stop"
  s.phase = 0 -> progresses(s);
