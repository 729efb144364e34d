-- Window to pick pipeline

const
  BANKS: 2;
  ROWS: 2;
  SOURCES: 2;
  WINDOW_DEPTH: 2;
  URGENT: 1;

  -- Timings in clk_mc cycles, at the smallest values the configuration allows
  T_RCD: 1;
  T_RP: 1;
  T_CCD_S: 2;
  T_RFCSB: 1;

  -- Design rules that make faults turns off
  BANK_INDEX_LAST: true;
  STALE_MASK: true;
  MASK_BANK_SET: true;
  LIVE_OPEN_CHECK: true;
  LINE_HAZARD: true;
  FLAGS_SAME_CYCLE: true;
  STALE_FIRST_LOOKUP: true;
  COLUMN_FIRST: true;

type
  bank_t: 0 .. BANKS - 1;
  row_t: 0 .. ROWS - 1;
  source_t: 0 .. SOURCES - 1;
  rank_t: 0 .. SOURCES - 1;
  entry_index_t: 0 .. WINDOW_DEPTH - 1;
  rank_age_t: 0 .. WINDOW_DEPTH;
  debt_t: 0 .. URGENT;
  timer_t: 0 .. 3;

  command_kind_t: enum { NONE, ACT, RD, WR, PRE, PRESB, REFSB };

  entry_t: record
    valid: boolean;
    row: row_t;
    write: boolean;
    source: source_t;
    rank: rank_t;
    rank_current: boolean;
  end;

  window_t: record
    entry: array [entry_index_t] of entry_t;
    older: array [entry_index_t] of array [entry_index_t] of boolean;
    pointer: entry_index_t;
  end;

  candidate_t: record
    valid: boolean;
    index: entry_index_t;
    kind: command_kind_t;
    row: row_t;
    rank: rank_t;
    hit: boolean;
  end;

var
  window: array [bank_t] of window_t;
  candidate: array [bank_t] of candidate_t;
  beats: array [bank_t] of array [bank_t] of boolean;
  masked: array [bank_t] of boolean;

  -- A slot freed by a column command is refilled two cycles later at the earliest
  column_last: array [bank_t] of boolean;

  -- Live bank state and timer flags
  bank_open: array [bank_t] of boolean;
  open_row: array [bank_t] of row_t;
  column_wait: timer_t;
  column_late: boolean;
  activate_wait: array [bank_t] of timer_t;
  precharge_wait: array [bank_t] of timer_t;
  refresh_wait: timer_t;
  debt: debt_t;
  issued_last: boolean;

  -- Rank vector: source s has rank s, or 1 - s when swapped
  swapped: boolean;
  rank_age: rank_age_t;

  -- DRAM, kept apart from the scheduler state
  dram_open: array [bank_t] of boolean;
  dram_row: array [bank_t] of row_t;
  dram_column_gap: timer_t;

function rank_of(s: source_t): rank_t;
begin
  if swapped then
    return SOURCES - 1 - s;
  else
    return s;
  endif;
end;

function urgent(): boolean;
begin
  return debt >= URGENT;
end;

function command_for(b: bank_t; r: row_t; w: boolean): command_kind_t;
begin
  if !bank_open[b] then
    return ACT;
  elsif open_row[b] = r then
    if w then
      return WR;
    else
      return RD;
    endif;
  else
    return PRE;
  endif;
end;

-- Entry i of bank b is held back by an older entry to the same line
function held_back(b: bank_t; i: entry_index_t): boolean;
begin
  if !LINE_HAZARD then
    return false;
  endif;
  for j: entry_index_t do
    if j != i & window[b].entry[j].valid & window[b].older[j][i]
       & window[b].entry[j].row = window[b].entry[i].row
       & (window[b].entry[j].write | window[b].entry[i].write) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Entry i beats entry j of the same bank
function entry_beats(b: bank_t; i: entry_index_t; j: entry_index_t): boolean;
var
  hit_i: boolean;
  hit_j: boolean;
begin
  if window[b].entry[i].rank != window[b].entry[j].rank then
    return window[b].entry[i].rank > window[b].entry[j].rank;
  endif;
  hit_i := bank_open[b] & open_row[b] = window[b].entry[i].row;
  hit_j := bank_open[b] & open_row[b] = window[b].entry[j].row;
  if hit_i != hit_j then
    return hit_i;
  endif;
  return window[b].older[i][j];
end;

-- Candidate of bank a beats the candidate of bank b
function bank_beats(a: bank_t; b: bank_t): boolean;
begin
  if candidate[a].rank != candidate[b].rank then
    return candidate[a].rank > candidate[b].rank;
  endif;
  if candidate[a].hit != candidate[b].hit then
    return candidate[a].hit;
  endif;
  if BANK_INDEX_LAST then
    return a < b;
  else
    return false;
  endif;
end;

function timers_allow(k: command_kind_t; b: bank_t): boolean;
begin
  switch k
  case ACT:
    return precharge_wait[b] = 0 & refresh_wait = 0;
  case RD, WR:
    return activate_wait[b] = 0 & column_wait = 0;
  else
    return true;
  endswitch;
end;

function live_state_allows(k: command_kind_t; b: bank_t): boolean;
begin
  if !LIVE_OPEN_CHECK then
    return true;
  endif;
  if k = ACT then
    return !bank_open[b];
  else
    return bank_open[b];
  endif;
end;

function ready(b: bank_t): boolean;
begin
  return candidate[b].valid & !masked[b]
         & !(urgent() & candidate[b].kind != PRE)
         & timers_allow(candidate[b].kind, b)
         & live_state_allows(candidate[b].kind, b);
end;

function is_column(b: bank_t): boolean;
begin
  return candidate[b].kind = RD | candidate[b].kind = WR;
end;

-- A ready bank of the class that the pick serves this cycle
function eligible(b: bank_t; column: boolean): boolean;
begin
  return ready(b) & (!COLUMN_FIRST | is_column(b) = column);
end;

function refresh_command(): command_kind_t;
begin
  if debt >= 1 & refresh_wait = 0
     & forall b: bank_t do !bank_open[b] & precharge_wait[b] = 0 endforall then
    return REFSB;
  endif;
  if urgent() & exists b: bank_t do bank_open[b] endexists then
    return PRESB;
  endif;
  return NONE;
end;

procedure clear_entry(b: bank_t; i: entry_index_t);
begin
  window[b].entry[i].valid := false;
  undefine window[b].entry[i].row;
  undefine window[b].entry[i].write;
  undefine window[b].entry[i].source;
  undefine window[b].entry[i].rank;
  undefine window[b].entry[i].rank_current;
  for j: entry_index_t do
    window[b].older[i][j] := false;
    window[b].older[j][i] := false;
  endfor;
end;

procedure clear_candidate(b: bank_t);
begin
  candidate[b].valid := false;
  undefine candidate[b].index;
  undefine candidate[b].kind;
  undefine candidate[b].row;
  undefine candidate[b].rank;
  undefine candidate[b].hit;
end;

procedure count_down(var t: timer_t);
begin
  if t > 0 then
    t := t - 1;
  endif;
end;

startstate "after recovery"
  for b: bank_t do
    for i: entry_index_t do
      clear_entry(b, i);
    endfor;
    window[b].pointer := 0;
    clear_candidate(b);
    for c: bank_t do
      beats[b][c] := false;
    endfor;
    masked[b] := false;
    column_last[b] := false;
    bank_open[b] := false;
    undefine open_row[b];
    activate_wait[b] := 0;
    precharge_wait[b] := 0;
    dram_open[b] := false;
    undefine dram_row[b];
  endfor;
  column_wait := 0;
  column_late := false;
  refresh_wait := 0;
  debt := 0;
  issued_last := false;
  swapped := false;
  rank_age := WINDOW_DEPTH;
  dram_column_gap := 0;
endstartstate;

-- One clk_mc cycle. Inputs: an entry loaded into one bank, a rank vector
-- change and the end of a refresh interval. The rank vector is a clk_q
-- register, so it changes at most once in WINDOW_DEPTH + 1 cycles. Bank 1
-- takes reads of row 0 only, to keep the run within five minutes.
ruleset load_bank: bank_t; load: boolean; row: row_t; write: boolean; source: source_t;
        swap: boolean; tick: boolean do
  rule "clock"
    (load | (load_bank = 0 & row = 0 & !write & source = 0))
    & (load_bank = 0 | (row = 0 & !write))
    & (!tick | debt < URGENT)
    & (!swap | rank_age = WINDOW_DEPTH)
  ==>
  var
    refresh: command_kind_t;
    winner: bank_t;
    winners: 0 .. BANKS;
    column: boolean;
    issued: command_kind_t;
    issued_bank: bank_t;
    next_candidate: array [bank_t] of candidate_t;
    next_beats: array [bank_t] of array [bank_t] of boolean;
    next_masked: array [bank_t] of boolean;
    best: entry_index_t;
    found: boolean;
    free_slot: entry_index_t;
    has_free: boolean;
    e: entry_index_t;
  begin
    -- Check the rank bound before this cycle's lookups
    if rank_age = WINDOW_DEPTH then
      for b: bank_t do
        for i: entry_index_t do
          if window[b].entry[i].valid then
            if window[b].entry[i].rank != rank_of(window[b].entry[i].source) then
              error "rank change has not reached an entry within WINDOW_DEPTH cycles";
            endif;
          endif;
        endfor;
      endfor;
    endif;

    -- Build next candidates from the window and the live state of this cycle
    for b: bank_t do
      found := false;
      undefine best;
      for i: entry_index_t do
        if window[b].entry[i].valid & !held_back(b, i) then
          if !found then
            best := i;
            found := true;
          elsif entry_beats(b, i, best) then
            best := i;
          endif;
        endif;
      endfor;
      if found then
        next_candidate[b].valid := true;
        next_candidate[b].index := best;
        next_candidate[b].row := window[b].entry[best].row;
        next_candidate[b].rank := window[b].entry[best].rank;
        next_candidate[b].kind := command_for(b, window[b].entry[best].row, window[b].entry[best].write);
        next_candidate[b].hit := next_candidate[b].kind = RD | next_candidate[b].kind = WR;
      else
        next_candidate[b].valid := false;
        undefine next_candidate[b].index;
        undefine next_candidate[b].kind;
        undefine next_candidate[b].row;
        undefine next_candidate[b].rank;
        undefine next_candidate[b].hit;
      endif;
    endfor;

    -- Register the pairwise matrix from this cycle's candidates. An empty
    -- candidate, or one of a masked bank, loses to every valid one, so the
    -- matrix stays a total order.
    for a: bank_t do
      for b: bank_t do
        if a = b then
          next_beats[a][b] := false;
        elsif (candidate[a].valid & !masked[a]) & (candidate[b].valid & !masked[b]) then
          next_beats[a][b] := bank_beats(a, b);
        elsif (candidate[a].valid & !masked[a]) != (candidate[b].valid & !masked[b]) then
          next_beats[a][b] := candidate[a].valid & !masked[a];
        else
          next_beats[a][b] := a < b;
        endif;
      endfor;
    endfor;

    -- Pick
    -- A ready RD or WR goes first, then a refresh command, then a ready ACT
    -- or PRE.
    issued := NONE;
    undefine issued_bank;
    refresh := refresh_command();
    column := COLUMN_FIRST & exists b: bank_t do ready(b) & is_column(b) endexists;
    if refresh != NONE & !column then
      issued := refresh;
      issued_bank := 0;
    else
      winners := 0;
      undefine winner;
      for b: bank_t do
        if eligible(b, column) & forall c: bank_t do c = b | !eligible(c, column) | beats[b][c] endforall then
          winners := winners + 1;
          winner := b;
        endif;
      endfor;
      if winners > 1 then
        error "two ready banks win one cycle";
      endif;
      if winners = 0 & exists b: bank_t do ready(b) endexists then
        error "ready banks but no winner";
      endif;
      if winners = 1 then
        issued := candidate[winner].kind;
        issued_bank := winner;
      endif;
    endif;

    -- Check the picked command against the current window and live state
    if issued = ACT | issued = RD | issued = WR | issued = PRE then
      e := candidate[issued_bank].index;
      if !window[issued_bank].entry[e].valid then
        error "command issued from a candidate whose entry has left";
      endif;
      if window[issued_bank].entry[e].row != candidate[issued_bank].row then
        error "command issued from a candidate whose entry has changed";
      endif;
      if command_for(issued_bank, window[issued_bank].entry[e].row, window[issued_bank].entry[e].write) != issued then
        error "command issued from a stale candidate";
      endif;
    endif;

    -- Check against the DRAM
    count_down(dram_column_gap);
    switch issued
    case ACT:
      if dram_open[issued_bank] then
        error "ACT to an open bank";
      endif;
      dram_open[issued_bank] := true;
      dram_row[issued_bank] := candidate[issued_bank].row;
    case RD, WR:
      if !dram_open[issued_bank] then
        error "column command to a closed bank";
      endif;
      if dram_row[issued_bank] != candidate[issued_bank].row then
        error "column command to the wrong row";
      endif;
      if dram_column_gap > 0 then
        error "column commands closer than t_ccd_s";
      endif;
      dram_column_gap := T_CCD_S;

      -- Same-line order within the bank
      e := candidate[issued_bank].index;
      for j: entry_index_t do
        if j != e & window[issued_bank].entry[j].valid
           & window[issued_bank].older[j][e]
           & window[issued_bank].entry[j].row = window[issued_bank].entry[e].row
           & (window[issued_bank].entry[j].write | window[issued_bank].entry[e].write) then
          error "same-line order broken";
        endif;
      endfor;
    case PRE:
      if !dram_open[issued_bank] then
        error "PRE to a closed bank";
      endif;
      dram_open[issued_bank] := false;
      undefine dram_row[issued_bank];
    case PRESB:
      for b: bank_t do
        dram_open[b] := false;
        undefine dram_row[b];
      endfor;
    case REFSB:
      for b: bank_t do
        if dram_open[b] then
          error "REFsb to a bank set with an open bank";
        endif;
      endfor;
    else
    endswitch;

    -- Mask every bank whose state the pick changes
    for b: bank_t do
      next_masked[b] := false;
    endfor;
    if !STALE_MASK then
    elsif issued = PRESB | issued = REFSB then
      if MASK_BANK_SET then
        for b: bank_t do
          next_masked[b] := true;
        endfor;
      else
        next_masked[0] := true;
      endif;
    elsif issued != NONE then
      next_masked[issued_bank] := true;
    endif;

    -- Count timers down, then load the flags that the pick sets
    count_down(column_wait);
    count_down(refresh_wait);
    for b: bank_t do
      count_down(activate_wait[b]);
      count_down(precharge_wait[b]);
    endfor;

    -- Update the live bank state, timer flags and refresh debt
    switch issued
    case ACT:
      bank_open[issued_bank] := true;
      open_row[issued_bank] := candidate[issued_bank].row;
      activate_wait[issued_bank] := T_RCD - 1;
    case RD, WR:
      if FLAGS_SAME_CYCLE then
        column_wait := T_CCD_S - 1;
      endif;
      clear_entry(issued_bank, candidate[issued_bank].index);
    case PRE:
      bank_open[issued_bank] := false;
      undefine open_row[issued_bank];
      precharge_wait[issued_bank] := T_RP - 1;
    case PRESB:
      for b: bank_t do
        if bank_open[b] then
          precharge_wait[b] := T_RP - 1;
        endif;
        bank_open[b] := false;
        undefine open_row[b];
      endfor;
    case REFSB:
      refresh_wait := T_RFCSB - 1;
      debt := debt - 1;
    else
    endswitch;
    if column_late then
      column_wait := T_CCD_S - 2;
    endif;
    column_late := !FLAGS_SAME_CYCLE & (issued = RD | issued = WR);
    if tick then
      debt := debt + 1;
    endif;

    -- Give the rank lookup to a loaded entry, else to the first stale entry
    has_free := false;
    undefine free_slot;
    for i: entry_index_t do
      if !window[load_bank].entry[i].valid & !has_free
         & !((issued = RD | issued = WR) & issued_bank = load_bank & candidate[load_bank].index = i) then
        free_slot := i;
        has_free := true;
      endif;
    endfor;
    for b: bank_t do
      if load & b = load_bank & has_free & !column_last[b] then
        window[b].entry[free_slot].valid := true;
        window[b].entry[free_slot].row := row;
        window[b].entry[free_slot].write := write;
        window[b].entry[free_slot].source := source;
        window[b].entry[free_slot].rank := rank_of(source);
        for j: entry_index_t do
          window[b].older[j][free_slot] := window[b].entry[j].valid & j != free_slot;
          window[b].older[free_slot][j] := false;
        endfor;
        window[b].entry[free_slot].rank_current := true;
      elsif STALE_FIRST_LOOKUP then
        found := false;
        for i: entry_index_t do
          if !found & window[b].entry[i].valid & !window[b].entry[i].rank_current then
            found := true;
            window[b].entry[i].rank := rank_of(window[b].entry[i].source);
            window[b].entry[i].rank_current := true;
          endif;
        endfor;
      else
        e := window[b].pointer;
        if window[b].entry[e].valid then
          window[b].entry[e].rank := rank_of(window[b].entry[e].source);
        endif;
        window[b].pointer := (e + 1) % WINDOW_DEPTH;
      endif;
    endfor;

    -- Rank vector change
    if swap then
      swapped := !swapped;
      rank_age := 0;
      for b: bank_t do
        for i: entry_index_t do
          if window[b].entry[i].valid then
            window[b].entry[i].rank_current := false;
          endif;
        endfor;
      endfor;
    elsif rank_age < WINDOW_DEPTH then
      rank_age := rank_age + 1;
    endif;

    -- Register the pipeline
    issued_last := issued != NONE;
    for b: bank_t do
      column_last[b] := (issued = RD | issued = WR) & issued_bank = b;
      candidate[b] := next_candidate[b];
      masked[b] := next_masked[b];
      for c: bank_t do
        beats[b][c] := next_beats[b][c];
      endfor;
    endfor;
  endrule;
endruleset;

-- Progress

liveness "a command can always issue while work is pending"
  issued_last
  | (debt = 0 & forall b: bank_t do forall i: entry_index_t do !window[b].entry[i].valid endforall endforall);
