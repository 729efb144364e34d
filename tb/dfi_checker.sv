// DFI decoder, DRAM protocol checker and scoreboard

module dfi_checker (
  input logic        clk_mc,
  input logic        rst_mc_n,
  input logic        rst_fe_n,
  input logic        dfi_init_complete,
  input logic [13:0] dfi_address_p0,
  input logic [13:0] dfi_address_p1,
  input logic [13:0] dfi_address_p2,
  input logic [13:0] dfi_address_p3,
  input logic        dfi_cs_n_p0,
  input logic        dfi_cs_n_p1,
  input logic        dfi_cs_n_p2,
  input logic        dfi_cs_n_p3,
  input logic        iss_valid,
  input logic        iss_write,
  input logic [9:0]  iss_tag,
  input logic [5:0]  iss_source
);

  import ref_model::*;
  import bench_pkg::*;

  typedef enum int {
    MC_RESET,
    MC_WAIT_PREAB,
    MC_REFRESH,
    MC_RUN
  } recovery_t;

  recovery_t recovery;
  longint    reset_asserted = 0;
  longint    reset_released = 0;
  longint    init_rose = 0;
  longint    preab_cycle = 0;
  int        recovery_set = 0;
  int        recoveries = 0;
  bit        trace = 0;

  bit        init_at_edge = 0;
  bit        rst_at_edge = 0;
  int        init_low_run = 0;
  bit        init_was_high = 0;

  // Refresh debt per bank set
  int        debt [NUM_SETS];
  longint    next_due [NUM_SETS];
  bit        over_reported [NUM_SETS];
  longint    urgent_since [NUM_SETS];
  longint    refresh_ready_since [NUM_SETS];
  int        max_debt [NUM_SETS];

  // Catch-up of a debt built while dfi_init_complete was low or before a change of the refresh fields
  longint    catch_up_until = 0;
  bit        catch_up_pending = 0;
  longint    dues_total [NUM_SETS];
  longint    refreshes_total [NUM_SETS];
  longint    set_refreshed_at [NUM_SETS];
  longint    refreshes_on_due = 0;
  longint    urgent_legal_since = 0;
  longint    fe_reset_at = 0;

  // Offers inferred from the bank windows
  longint    win_sig [NUM_BANKS];
  longint    win_changed_at [NUM_BANKS];
  int        offer_class [NUM_BANKS];
  kind_t     offer_kind [NUM_BANKS];
  int        offer_rank [NUM_BANKS];
  int        offer_tag [NUM_BANKS];
  int        offer_run [NUM_BANKS];
  longint    offers_judged = 0;
  longint    ap_low = 0;

  // Bank bookkeeping
  longint    changed_at [NUM_BANKS];
  bit        act_fresh [NUM_BANKS];
  longint    arbitration_checked = 0;
  longint    idle_with_legal = 0;

  initial begin
    recovery       = MC_RESET;
    reset_asserted = 0;
    reset_released = NEVER;
    init_rose      = NEVER;
    recoveries     = 0;
    init_low_run   = 0;
    trace          = $test$plusargs("trace");
    for (int s = 0; s < NUM_SETS; s++) begin
      debt[s]                = 0;
      next_due[s]            = NEVER;
      over_reported[s]       = 1'b0;
      urgent_since[s]        = NEVER;
      refresh_ready_since[s] = NEVER;
      max_debt[s]            = 0;
      dues_total[s]          = 0;
      refreshes_total[s]     = 0;
      set_refreshed_at[s]    = NEVER;
    end
    catch_up_until     = NEVER;
    catch_up_pending   = 1'b0;
    urgent_legal_since = NEVER;
    fe_reset_at        = NEVER;
    for (int b = 0; b < NUM_BANKS; b++) begin
      changed_at[b]     = NEVER;
      act_fresh[b]      = 1'b0;
      win_sig[b]        = 0;
      win_changed_at[b] = NEVER;
      offer_class[b]    = 0;
      offer_kind[b]     = CMD_NONE;
      offer_rank[b]     = -1;
      offer_tag[b]      = -1;
      offer_run[b]      = 0;
    end
  end

  always @(posedge clk_mc) begin
    init_at_edge = dfi_init_complete;
    rst_at_edge  = rst_mc_n;
    if (!rst_fe_n)
      fe_reset_at = cycle;
  end

  function automatic string describe(command_t c);
    case (c.kind)
      CMD_ACT:           return $sformatf("ACT bank %0d row %0d", c.bank, c.row);
      CMD_RD, CMD_WR:    return $sformatf("%s bank %0d column %0d tag %0d", kind_name(c.kind), c.bank, c.column, iss_tag);
      CMD_PRE:           return $sformatf("PRE bank %0d", c.bank);
      CMD_PRESB, CMD_REFSB: return $sformatf("%s set %0d", kind_name(c.kind), c.ba);
      default:           return kind_name(c.kind);
    endcase
  endfunction

  // Requests of a bank that the block may work on, held back only by the same-line rule
  function automatic bit eligible(int bank, int index);
    request_t y;
    y = requests[bank_order[bank][index]];
    for (int i = 0; i < index; i++) begin
      request_t x;
      x = requests[bank_order[bank][i]];
      if (x.row == y.row && x.column == y.column && (x.write || y.write))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_hit(int tag);
    return dram.open_bank[requests[tag].bank] && dram.open_row[requests[tag].bank] == requests[tag].row;
  endfunction

  // Age in 16-cycle steps, as a range because the load into the window takes a few cycles
  function automatic int age_low(int tag);
    longint a;
    a = (cycle - requests[tag].accepted - 40) / 16 - 1;
    return (a < 0) ? 0 : (a > 15) ? 15 : int'(a);
  endfunction

  function automatic int age_high(int tag);
    longint a;
    a = (cycle - requests[tag].accepted) / 16 + 1;
    return (a < 0) ? 0 : (a > 15) ? 15 : int'(a);
  endfunction

  // Key order within one bank: 1 when a goes first, -1 when b goes first
  function automatic int within_bank(int a, int b, ref int rank [NUM_SOURCES]);
    int ra;
    int rb;
    ra = rank[requests[a].source];
    rb = rank[requests[b].source];
    if (ra != rb)
      return (ra > rb) ? 1 : -1;
    if (is_hit(a) != is_hit(b))
      return is_hit(a) ? 1 : -1;
    if (requests[a].order == requests[b].order)
      return 0;
    return (requests[a].order < requests[b].order) ? 1 : -1;
  endfunction

  // Key order between banks, 0 where the age steps cannot be known
  function automatic int between_banks(int a, int b, ref int rank [NUM_SOURCES]);
    int ra;
    int rb;
    ra = rank[requests[a].source];
    rb = rank[requests[b].source];
    if (ra != rb)
      return (ra > rb) ? 1 : -1;
    if (is_hit(a) != is_hit(b))
      return is_hit(a) ? 1 : -1;
    if (age_low(a) > age_high(b))
      return 1;
    if (age_low(b) > age_high(a))
      return -1;
    if (age_low(a) == 15 && age_low(b) == 15)
      return (requests[a].bank < requests[b].bank) ? 1 : -1;
    return 0;
  endfunction

  // Best request of a bank whose window content is known, or -1
  function automatic int best_of(int bank, ref int rank [NUM_SOURCES]);
    int best;
    if (bank_order[bank].size() == 0 || bank_order[bank].size() > WINDOW_DEPTH)
      return -1;
    best = -1;
    foreach (bank_order[bank][i]) begin
      int t;
      t = bank_order[bank][i];
      if (cycle - requests[t].accepted < 40)
        return -1;
      if (!eligible(bank, i))
        continue;
      if (best < 0 || within_bank(t, best, rank) > 0)
        best = t;
    end
    return best;
  endfunction

  function automatic kind_t command_for(int tag);
    int b;
    b = requests[tag].bank;
    if (!dram.open_bank[b])
      return CMD_ACT;
    if (dram.open_row[b] == requests[tag].row)
      return requests[tag].write ? CMD_WR : CMD_RD;
    return CMD_PRE;
  endfunction

  // The request that a command was issued for, taking the best one that matches
  function automatic int served_by(command_t c, int tag, ref int rank [NUM_SOURCES]);
    int best;
    if (c.kind == CMD_RD || c.kind == CMD_WR)
      return tag;
    best = -1;
    foreach (bank_order[c.bank][i]) begin
      int t;
      bit match;
      t = bank_order[c.bank][i];
      if (!eligible(c.bank, i))
        continue;
      match = (c.kind == CMD_ACT) ? (requests[t].row == c.row) : (requests[t].row != dram.open_row[c.bank]);
      if (match && (best < 0 || within_bank(t, best, rank) > 0))
        best = t;
    end
    return best;
  endfunction

  function automatic bit set_busy_with_refresh(int ba);
    return debt[ba] > 0;
  endfunction

  // Count broken picks of one command under one rank table
  function automatic int picks_broken(command_t c, int tag, ref int rank [NUM_SOURCES], input bit loud);
    int winner;
    int own_best;
    int broken;
    broken = 0;
    winner = served_by(c, tag, rank);
    if (winner < 0)
      return 0;

    // Check the choice within the bank
    own_best = best_of(c.bank, rank);
    if (own_best >= 0 && own_best != winner && within_bank(own_best, winner, rank) > 0) begin
      request_t x;
      request_t y;
      x = requests[own_best];
      y = requests[winner];
      if (!(x.row == y.row && x.column == y.column && !x.write && !y.write)) begin
        broken++;
        if (loud)
          fail($sformatf("%s served source %0d (rank %0d) before source %0d (rank %0d) in the same bank", describe(c),
                         y.source, rank[y.source], x.source, rank[x.source]));
      end
    end

    // Check the choice between banks
    for (int b = 0; b < NUM_BANKS; b++) begin
      int    t;
      kind_t k;
      if (b == c.bank || changed_at[b] == cycle - 1 || set_busy_with_refresh(b % 4))
        continue;
      t = best_of(b, rank);
      if (t < 0)
        continue;
      k = command_for(t);
      if (!dram.legal(k, b, cycle))
        continue;
      // A legal column command goes before any row command, whatever the ranks
      if ((c.kind inside {CMD_RD, CMD_WR}) && (k inside {CMD_ACT, CMD_PRE}))
        continue;
      if ((c.kind inside {CMD_ACT, CMD_PRE}) && (k inside {CMD_RD, CMD_WR})) begin
        broken++;
        if (loud)
          fail($sformatf("%s issued while %s to bank %0d was legal", describe(c), kind_name(k), b));
        continue;
      end
      if (between_banks(t, winner, rank) > 0) begin
        broken++;
        if (loud)
          fail($sformatf("%s for source %0d (rank %0d) issued while %s to bank %0d for source %0d (rank %0d) was legal",
                         describe(c), requests[winner].source, rank[requests[winner].source], kind_name(k), b,
                         requests[t].source, rank[requests[t].source]));
      end
    end
    return broken;
  endfunction

  // FR-FCFS reference
  function automatic string hit_text(int tag, string hit, string miss);
    if (is_hit(tag))
      return hit;
    return miss;
  endfunction

  function automatic candidate_t candidate(int tag);
    candidate_t k;
    k.bank     = requests[tag].bank;
    k.hit      = is_hit(tag);
    k.arrival  = requests[tag].order;
    k.age_low  = age_low(tag);
    k.age_high = age_high(tag);
    return k;
  endfunction

  function automatic int fr_fcfs_best_of(int bank);
    int best;
    if (bank_order[bank].size() == 0 || bank_order[bank].size() > WINDOW_DEPTH)
      return -1;
    best = -1;
    foreach (bank_order[bank][i]) begin
      int t;
      t = bank_order[bank][i];
      if (cycle - requests[t].accepted < 40)
        return -1;
      if (!eligible(bank, i))
        continue;
      if (best < 0 || fr_fcfs_order(candidate(t), candidate(best)) > 0)
        best = t;
    end
    return best;
  endfunction

  // Count picks that FR-FCFS forbids
  function automatic int fr_fcfs_broken(command_t c, int tag, bit loud);
    int winner;
    int own_best;
    int broken;
    broken = 0;
    winner = served_by(c, tag, rank_zero);
    if (winner < 0)
      return 0;

    // Check the choice within the bank
    own_best = fr_fcfs_best_of(c.bank);
    if (own_best >= 0 && own_best != winner && fr_fcfs_order(candidate(own_best), candidate(winner)) > 0) begin
      request_t x;
      request_t y;
      x = requests[own_best];
      y = requests[winner];
      if (!(x.row == y.row && x.column == y.column && !x.write && !y.write)) begin
        broken++;
        if (loud)
          fail($sformatf("FR-FCFS: %s served source %0d before the %s request of source %0d in the same bank",
                         describe(c), y.source, hit_text(own_best, "row-hit", "older"), x.source));
      end
    end

    // Check the choice between banks
    for (int b = 0; b < NUM_BANKS; b++) begin
      int    t;
      kind_t k;
      if (b == c.bank || changed_at[b] == cycle - 1 || set_busy_with_refresh(b % 4))
        continue;
      t = fr_fcfs_best_of(b);
      if (t < 0)
        continue;
      k = command_for(t);
      if (!dram.legal(k, b, cycle))
        continue;
      if ((c.kind inside {CMD_RD, CMD_WR}) && (k inside {CMD_ACT, CMD_PRE}))
        continue;
      if ((c.kind inside {CMD_ACT, CMD_PRE}) && (k inside {CMD_RD, CMD_WR})) begin
        broken++;
        if (loud)
          fail($sformatf("FR-FCFS: %s issued while %s to bank %0d was legal", describe(c), kind_name(k), b));
        continue;
      end
      if (fr_fcfs_order(candidate(t), candidate(winner)) > 0) begin
        broken++;
        if (loud)
          fail($sformatf("FR-FCFS: %s for source %0d (%s, age %0d to %0d) issued while %s to bank %0d for source %0d (%s, age %0d to %0d) was legal",
                         describe(c), requests[winner].source, hit_text(winner, "hit", "miss"), age_low(winner),
                         age_high(winner), kind_name(k), b, requests[t].source, hit_text(t, "hit", "miss"),
                         age_low(t), age_high(t)));
      end
    end
    return broken;
  endfunction

  function automatic void check_pick(command_t c, int tag);
    int now_broken;
    int alt_broken;
    if (cycle >= rank_hold_from && cycle <= rank_hold_to)
      return;
    arbitration_checked++;
    decisions++;

    // Judge by FR-FCFS, with the ranks underneath as the alternative
    if (ranks_forced) begin
      now_broken = fr_fcfs_broken(c, tag, 1'b1);
      alt_broken = picks_broken(c, tag, rank_now, 1'b0);
      if (now_broken == 0 && alt_broken > 0)
        decided_now_only++;
      return;
    end
    now_broken = picks_broken(c, tag, rank_now, 1'b1);
    if (alt_zero) begin
      alt_broken = picks_broken(c, tag, rank_zero, 1'b0);
      if (now_broken == 0 && alt_broken > 0)
        decided_now_only++;
    end else if (alt_valid) begin
      alt_broken = picks_broken(c, tag, rank_alt, 1'b0);
      if (now_broken == 0 && alt_broken > 0)
        decided_now_only++;
    end
  endfunction

  // While a copy is in flight either refresh_urgent may be in force
  function automatic int urgent_low();
    if (timing_changing && timing_next.refresh_urgent < timing_now.refresh_urgent)
      return timing_next.refresh_urgent;
    return timing_now.refresh_urgent;
  endfunction

  function automatic int urgent_high();
    if (timing_changing && timing_next.refresh_urgent > timing_now.refresh_urgent)
      return timing_next.refresh_urgent;
    return timing_now.refresh_urgent;
  endfunction

  // Refresh bookkeeping
  function automatic void restart_refresh(int ba);
    if (ba == 0) begin
      catch_up_until   = NEVER;
      catch_up_pending = 1'b0;
    end
    debt[ba]                = 0;
    next_due[ba]            = cycle + timing_now.t_refi;
    over_reported[ba]       = 1'b0;
    urgent_since[ba]        = NEVER;
    refresh_ready_since[ba] = NEVER;
  endfunction

  // Start the catch-up of a debt above the bound
  // The bound refresh_urgent + 1 holds again only once that debt has been
  // paid back. REFsb commands are at least t_rfcsb apart, each set may need a
  // PREsb first, and the sets keep owing one refresh every t_refi meanwhile,
  // so the catch-up is given the time of paying the debt down to below
  // refresh_urgent in every set at one REFsb per
  // t_rfcsb + 4 cycles against the new dues, one closing per set, and one more
  // interval. It ends early once no set is urgent.
  function automatic void start_catch_up();
    longint excess;
    longint per_refresh;
    longint closing;
    longint span;
    int     bound;
    bound       = urgent_high() + 1;
    per_refresh = timing_now.t_rfcsb + 4;
    closing     = timing_now.t_rp + timing_now.t_wr_pre + timing_now.t_ras + timing_now.t_rtp + 16;
    excess      = 0;
    for (int s = 0; s < NUM_SETS; s++)
      if (debt[s] >= urgent_high())
        excess += debt[s] - urgent_high() + 1;
    if (10 * NUM_SETS * per_refresh >= 9 * longint'(timing_now.t_refi)) begin
      span = 64'd1000000000;
      note($sformatf("refresh catch-up of %0d refreshes not bounded: t_rfcsb %0d against t_refi %0d", excess,
                     timing_now.t_rfcsb, timing_now.t_refi));
    end else begin
      span = (excess * per_refresh + NUM_SETS * closing) * timing_now.t_refi /
             (timing_now.t_refi - NUM_SETS * per_refresh) + timing_now.t_refi;
      note($sformatf("refresh catch-up of %0d urgent refreshes, debt bound judged again from cycle %0d at the latest",
                     excess, cycle + span));
    end
    if (catch_up_until < cycle + span)
      catch_up_until = cycle + span;
  endfunction

  function automatic void refresh_tick();
    bit converged;
    bit any_urgent;
    bit all_legal;
    int bound;
    bound = urgent_high() + 1;
    for (int s = 0; s < NUM_SETS; s++) begin
      if (next_due[s] == NEVER)
        continue;
      while (cycle >= next_due[s]) begin
        debt[s]++;
        dues_total[s]++;
        next_due[s] += timing_now.t_refi;
        if (!init_at_edge)
          catch_up_pending = 1'b1;
      end
    end
    if (timing_changing)
      catch_up_pending = 1'b1;
    if (catch_up_pending && init_at_edge && !timing_changing) begin
      catch_up_pending = 1'b0;
      start_catch_up();
    end
    // The built debt is shared by the sets through the REFsb spacing, so the
    // catch-up ends only when no set is urgent any more
    converged = 1'b1;
    for (int s = 0; s < NUM_SETS; s++)
      if (next_due[s] != NEVER && debt[s] > 0 && debt[s] >= urgent_high())
        converged = 1'b0;
    if (converged && catch_up_until > cycle && !catch_up_pending) begin
      note("refresh catch-up done, no set urgent");
      catch_up_until = cycle;
    end
    any_urgent = 1'b0;
    all_legal  = 1'b1;
    for (int s = 0; s < NUM_SETS; s++) begin
      if (next_due[s] == NEVER)
        continue;
      if (debt[s] > max_debt[s])
        max_debt[s] = debt[s];
      if (debt[s] <= bound)
        over_reported[s] = 1'b0;
      if (debt[s] > bound && !catch_up_pending && cycle >= catch_up_until && !over_reported[s]) begin
        over_reported[s] = 1'b1;
        fail($sformatf("refresh debt of set %0d is %0d, above refresh_urgent + 1 = %0d (%0d owed, %0d REFsb since recovery)",
                       s, debt[s], bound, dues_total[s], refreshes_total[s]));
      end
      if (debt[s] >= urgent_high() && debt[s] > 0) begin
        if (urgent_since[s] == NEVER)
          urgent_since[s] = cycle;
        any_urgent = 1'b1;
        if (!dram.legal(dram.set_closed(s) ? CMD_REFSB : CMD_PRESB, s, cycle))
          all_legal = 1'b0;
      end else begin
        urgent_since[s] = NEVER;
      end
      if (debt[s] > 0 && dram.set_closed(s) && dram.legal(CMD_REFSB, s, cycle)) begin
        if (refresh_ready_since[s] == NEVER)
          refresh_ready_since[s] = cycle;
      end else begin
        refresh_ready_since[s] = NEVER;
      end
    end

    // The refresh command of an urgent set must issue within a bounded time once every urgent set's command is legal
    if (any_urgent && all_legal && init_low_run == 0 && !timing_changing) begin
      if (urgent_legal_since == NEVER)
        urgent_legal_since = cycle;
      else if (cycle - urgent_legal_since == 16)
        fail($sformatf("refresh command of every urgent set legal for 16 cycles, none issued (debt %0d %0d %0d %0d)",
                       debt[0], debt[1], debt[2], debt[3]));
    end else begin
      urgent_legal_since = NEVER;
    end
  endfunction

  function automatic bit other_urgent(int set);
    for (int s = 0; s < NUM_SETS; s++)
      if (s != set && debt[s] >= urgent_low())
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void refresh_rules(command_t c);
    case (c.kind)
      CMD_ACT, CMD_RD, CMD_WR: begin
        int s;
        s = c.bank % 4;
        if (urgent_since[s] != NEVER && cycle - urgent_since[s] >= 4)
          fail($sformatf("%s to urgent set %0d (debt %0d)", describe(c), s, debt[s]));
      end
      CMD_PRESB: begin
        bit soon;
        soon = next_due[c.ba] - cycle <= 4 && debt[c.ba] + 1 >= urgent_low();
        if (debt[c.ba] < urgent_low() && !soon)
          fail($sformatf("PREsb to set %0d that is not urgent (debt %0d)", c.ba, debt[c.ba]));
      end
      CMD_REFSB: begin
        refreshes_total[c.ba]++;
        set_refreshed_at[c.ba] = cycle;
        if (next_due[c.ba] == cycle)
          refreshes_on_due++;
        if (debt[c.ba] == 0) begin
          if (next_due[c.ba] - cycle <= 4)
            next_due[c.ba] += timing_now.t_refi;
          else
            fail($sformatf("REFsb to set %0d that owes no refresh", c.ba));
        end else begin
          debt[c.ba]--;
        end
        if (debt[c.ba] == 0)
          over_reported[c.ba] = 1'b0;
      end
      default: ;
    endcase
    // Any urgent set may hold back another set's REFsb, so the order among the sets is not judged
    if (c.kind == CMD_ACT || c.kind == CMD_RD || c.kind == CMD_WR || c.kind == CMD_PRE) begin
      for (int s = 0; s < NUM_SETS; s++)
        if (refresh_ready_since[s] != NEVER && cycle - refresh_ready_since[s] >= 8 && !other_urgent(s))
          fail($sformatf("%s issued while REFsb of set %0d has been due and legal for %0d cycles", describe(c), s,
                         cycle - refresh_ready_since[s]));
    end
  endfunction

  // Recovery sequence after rst_mc_n
  function automatic void recovery_rules(command_t c);
    int wait_cycles;
    case (recovery)
      MC_RESET: begin
        if (cycle - reset_asserted > 3)
          fail($sformatf("%s while rst_mc_n is asserted", describe(c)));
      end
      MC_WAIT_PREAB: begin
        longint start;
        wait_cycles = timing_now.t_wr_pre;
        if (timing_now.t_ras > wait_cycles)
          wait_cycles = timing_now.t_ras;
        if (timing_now.t_rtp > wait_cycles)
          wait_cycles = timing_now.t_rtp;
        if (timing_now.t_rfcsb > wait_cycles)
          wait_cycles = timing_now.t_rfcsb;
        start = (init_rose > reset_released) ? init_rose : reset_released;
        if (c.kind != CMD_PREAB) begin
          fail($sformatf("%s before the PREab of recovery", describe(c)));
        end else begin
          if (cycle - start < wait_cycles)
            fail($sformatf("PREab of recovery %0d cycles after release and dfi_init_complete, needs %0d",
                           cycle - start, wait_cycles));
          preab_cycle  = cycle;
          recovery_set = 0;
          recovery     = MC_REFRESH;
          note($sformatf("recovery PREab, %0d cycles after rst_mc_n release", cycle - reset_released));
        end
      end
      MC_REFRESH: begin
        if (c.kind != CMD_REFSB || c.ba != recovery_set) begin
          fail($sformatf("%s during recovery, REFsb of set %0d expected", describe(c), recovery_set));
        end else begin
          if (recovery_set == 0 && cycle - preab_cycle < timing_now.t_rp)
            fail($sformatf("REFsb %0d cycles after the PREab of recovery, t_rp is %0d", cycle - preab_cycle,
                           timing_now.t_rp));
          restart_refresh(recovery_set);
          recovery_set++;
          if (recovery_set == NUM_SETS) begin
            recovery = MC_RUN;
            recoveries++;
            note("recovery done");
          end
        end
      end
      MC_RUN: begin
        if (c.kind == CMD_PREAB)
          fail("PREab outside recovery");
        else
          refresh_rules(c);
      end
      default: ;
    endcase
  endfunction

  // Scoreboard for a column command
  function automatic void column_rules(command_t c);
    int       tag;
    request_t r;
    tag = int'(iss_tag);
    if (iss_valid !== 1'b1) begin
      fail($sformatf("%s on DFI without iss_valid", describe(c)));
      return;
    end
    if (iss_write !== (c.kind == CMD_WR))
      fail($sformatf("%s on DFI with iss_write %b", describe(c), iss_write));
    r = requests[tag];
    if (r.state != TAG_SENT && r.state != TAG_DROPPED) begin
      fail($sformatf("%s for tag %0d that is not outstanding (duplicate or unknown)", describe(c), tag));
      return;
    end
    if (int'(iss_source) != r.source)
      fail($sformatf("tag %0d issued with source %0d, sent with %0d", tag, iss_source, r.source));
    if (r.write != (c.kind == CMD_WR))
      fail($sformatf("tag %0d issued as %s, sent as %s", tag, kind_name(c.kind), r.write ? "write" : "read"));
    if (c.bank != r.bank || c.column != r.column || dram.open_row[c.bank] != r.row)
      fail($sformatf("tag %0d issued to bank %0d row %0d column %0d, sent to bank %0d row %0d column %0d", tag, c.bank,
                     dram.open_row[c.bank], c.column, r.bank, r.row, r.column));

    // Same-line order
    if (r.state == TAG_SENT) begin
      foreach (bank_order[r.bank][i]) begin
        request_t x;
        if (bank_order[r.bank][i] == tag)
          break;
        x = requests[bank_order[r.bank][i]];
        if (x.row == r.row && x.column == r.column && (x.write || r.write))
          fail($sformatf("tag %0d (write %0d) issued before older tag %0d (write %0d) to the same line", tag, r.write,
                         bank_order[r.bank][i], x.write));
      end
    end

    // Check one source's order to one line
    if (r.state == TAG_SENT && check_source_line) begin
      foreach (bank_order[r.bank][i]) begin
        request_t x;
        if (bank_order[r.bank][i] == tag)
          break;
        x = requests[bank_order[r.bank][i]];
        if (x.source == r.source && x.row == r.row && x.column == r.column)
          fail($sformatf("tag %0d of source %0d issued before its older tag %0d to the same line", tag, r.source,
                         bank_order[r.bank][i]));
      end
    end

    // Counts for the ring
    source_columns[r.source]++;
    if (!act_fresh[c.bank])
      source_hits[r.source]++;
    act_fresh[c.bank] = 1'b0;
    if (ready_now)
      owed[r.bank]++;
    column_count++;
    retire(tag);
  endfunction

  function automatic bit request_for_row(int bank, int row, bit same);
    foreach (bank_order[bank][i])
      if ((requests[bank_order[bank][i]].row == row) == same)
        return 1'b1;
    foreach (resend[i])
      if (requests[resend[i]].bank == bank && (requests[resend[i]].row == row) == same)
        return 1'b1;
    return 1'b0;
  endfunction

  // Outputs are not judged before the power-on reset has reached them
  always @(negedge clk_mc)
    if (cycle >= 16)
      judge_cycle();

  function automatic void judge_cycle();
    command_t c;
    string    e;

    // Follow rst_mc_n and dfi_init_complete
    if (!rst_at_edge && recovery != MC_RESET) begin
      recovery       = MC_RESET;
      reset_asserted = cycle;
      for (int s = 0; s < NUM_SETS; s++)
        next_due[s] = NEVER;
      catch_up_until   = NEVER;
      catch_up_pending = 1'b0;
    end
    if (rst_at_edge && recovery == MC_RESET) begin
      recovery       = MC_WAIT_PREAB;
      reset_released = cycle;
    end
    init_low_run = init_at_edge ? 0 : init_low_run + 1;
    if (init_at_edge && !init_was_high)
      init_rose = cycle;
    init_was_high = init_at_edge;

    update_offers();
    c = decode(dfi_address_p0, dfi_address_p1, dfi_address_p2, dfi_address_p3, dfi_cs_n_p0, dfi_cs_n_p1,
               dfi_cs_n_p2, dfi_cs_n_p3);
    if (c.kind == CMD_BAD) begin
      fail($sformatf("bad DFI encoding: %s (p0 %014b cs %b%b%b%b)", c.why, dfi_address_p0, dfi_cs_n_p0, dfi_cs_n_p1,
                     dfi_cs_n_p2, dfi_cs_n_p3));
    end else if (c.kind == CMD_NONE) begin
      if (iss_valid !== 1'b0)
        fail("iss_valid without a column command on DFI");
      if (recovery == MC_RUN && init_low_run == 0)
        count_idle();
    end else begin
      if (trace)
        note(describe(c));
      // The first RD or WR with AP low fails, and the rest are counted for the end of the run
      if (c.warn != "") begin
        ap_low++;
        if (ap_low == 1)
          fail($sformatf("bad DFI encoding: %s (%s, p1 %014b)", c.warn, describe(c), dfi_address_p1));
      end
      if (init_low_run >= 3)
        fail($sformatf("%s while dfi_init_complete is low", describe(c)));
      if (c.kind != CMD_RD && c.kind != CMD_WR && iss_valid !== 1'b0)
        fail($sformatf("iss_valid with %s on DFI", describe(c)));

      // Timing and bank state
      e = dram.check(c.kind, c.bank, cycle, 1'b1);
      if (e != "")
        fail(e);

      // Request-level rules
      if (c.kind == CMD_ACT && !request_for_row(c.bank, c.row, 1'b1))
        fail($sformatf("%s with no request to that row", describe(c)));
      if (c.kind == CMD_PRE && dram.open_bank[c.bank] && !request_for_row(c.bank, dram.open_row[c.bank], 1'b0))
        fail($sformatf("%s with no request to another row", describe(c)));
      if (check_arbitration && recovery == MC_RUN && c.kind inside {CMD_ACT, CMD_RD, CMD_WR, CMD_PRE})
        check_pick(c, int'(iss_tag));
      check_offers(c);
      if (c.kind == CMD_PRESB || c.kind == CMD_REFSB)
        urgent_legal_since = NEVER;
      recovery_rules(c);
      if (c.kind == CMD_RD || c.kind == CMD_WR)
        column_rules(c);

      // Record the command
      dram.apply(c, cycle);
      if (c.kind == CMD_ACT)
        act_fresh[c.bank] = 1'b1;
      if (c.kind == CMD_REFSB)
        refresh_count++;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (c.kind == CMD_PREAB || ((c.kind == CMD_PRESB || c.kind == CMD_REFSB) && b % 4 == c.ba) || b == c.bank &&
            c.kind inside {CMD_ACT, CMD_RD, CMD_WR, CMD_PRE})
          changed_at[b] = cycle;
      end
      last_seen[c.kind] = cycle;
      last_command      = c;
    end

    if (recovery == MC_RUN)
      refresh_tick();
    for (int s = 0; s < NUM_SOURCES; s++)
      if (source_open[s] > 0)
        source_busy_cycles[s]++;
  endfunction

  // Offers inferred from the bank windows
  // The queue of a bank is first in, first out, so its window holds the
  // WINDOW_DEPTH oldest requests that have not issued. A window is judged once
  // it has been unchanged for 12 cycles and each of its requests was sampled
  // 40 cycles ago, and a bank only when no command changed it in the last two
  // cycles and its set is neither urgent nor close to a refresh. The window's
  // best requests by rank and row hit are its possible candidates, and the
  // bank offers a command only when all of them need one class of command
  // (RD or WR, ACT or PRE) and all are legal. offer_run counts the cycles in a
  // row in which the same offer was legal.
  function automatic int rank_of(int tag);
    if (ranks_forced)
      return 0;
    return rank_now[requests[tag].source];
  endfunction

  function automatic bit set_near_refresh(int s);
    if (next_due[s] == NEVER || debt[s] >= urgent_low())
      return 1'b1;
    if (debt[s] + 1 >= urgent_low() && next_due[s] - cycle <= 6)
      return 1'b1;
    return cycle - set_refreshed_at[s] <= 4;
  endfunction

  function automatic void update_offer(int b);
    longint sig;
    int     depth;
    int     best_rank;
    bit     best_hit;
    bit     ok;
    int     cls;
    int     first;
    kind_t  kind;
    depth = bank_order[b].size();
    if (depth > WINDOW_DEPTH)
      depth = WINDOW_DEPTH;
    sig = 0;
    for (int i = 0; i < depth; i++)
      sig = sig * 1031 + longint'(bank_order[b][i] + 1);
    if (sig != win_sig[b]) begin
      win_sig[b]        = sig;
      win_changed_at[b] = cycle;
    end
    ok = depth > 0 && cycle - win_changed_at[b] >= 12 && changed_at[b] <= cycle - 2 && !set_near_refresh(b % 4);
    for (int i = 0; i < depth && ok; i++)
      if (cycle - requests[bank_order[b][i]].accepted < 40)
        ok = 1'b0;
    best_rank = -1;
    best_hit  = 1'b0;
    for (int i = 0; i < depth && ok; i++) begin
      int t;
      int r;
      bit h;
      if (!eligible(b, i))
        continue;
      t = bank_order[b][i];
      r = rank_of(t);
      h = is_hit(t);
      if (best_rank < 0 || r > best_rank || (r == best_rank && h && !best_hit)) begin
        best_rank = r;
        best_hit  = h;
      end
    end
    if (best_rank < 0)
      ok = 1'b0;
    cls   = 0;
    first = -1;
    kind  = CMD_NONE;
    for (int i = 0; i < depth && ok; i++) begin
      int    t;
      kind_t k;
      int    c;
      if (!eligible(b, i))
        continue;
      t = bank_order[b][i];
      if (rank_of(t) != best_rank || is_hit(t) != best_hit)
        continue;
      k = command_for(t);
      c = (k == CMD_RD || k == CMD_WR) ? 1 : 2;
      if (cls == 0) begin
        cls   = c;
        first = t;
        kind  = k;
      end else if (cls != c) begin
        ok = 1'b0;
      end
      if (!dram.legal(k, b, cycle))
        ok = 1'b0;
    end
    if (!ok) begin
      offer_run[b] = 0;
      return;
    end
    if (offer_run[b] > 0 && offer_tag[b] == first && offer_class[b] == cls)
      offer_run[b]++;
    else
      offer_run[b] = 1;
    offer_class[b] = cls;
    offer_kind[b]  = kind;
    offer_rank[b]  = best_rank;
    offer_tag[b]   = first;
  endfunction

  function automatic void update_offers();
    bit judged;
    judged = recovery == MC_RUN && init_low_run == 0 && init_at_edge && ready_now && cycle - fe_reset_at > 64 &&
             !timing_changing && !(cycle >= rank_hold_from - 2 && cycle <= rank_hold_to + 2);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (judged)
        update_offer(b);
      else
        offer_run[b] = 0;
    end
  endfunction

  // Rank of the request that a command served, the highest that fits when the window holds two
  function automatic int winner_rank(command_t c);
    int best;
    int depth;
    if (c.kind == CMD_RD || c.kind == CMD_WR) begin
      if (requests[int'(iss_tag)].state == TAG_SENT)
        return rank_of(int'(iss_tag));
      return -1;
    end
    best  = -1;
    depth = bank_order[c.bank].size();
    if (depth > WINDOW_DEPTH)
      depth = WINDOW_DEPTH;
    for (int i = 0; i < depth; i++) begin
      int t;
      bit match;
      t = bank_order[c.bank][i];
      if (!eligible(c.bank, i))
        continue;
      match = (c.kind == CMD_ACT) ? (requests[t].row == c.row) : (requests[t].row != dram.open_row[c.bank]);
      if (match && rank_of(t) > best)
        best = rank_of(t);
    end
    return best;
  endfunction

  // Judge a command against the offers of the other banks
  // A legal RD or WR goes before any ACT, PRE, PREsb or REFsb, and within one
  // class the higher rank goes first among offers legal for two cycles or more.
  function automatic void check_offers(command_t c);
    int  win_rank;
    bit  row_cmd;
    bit  refresh_cmd;
    bit  column_cmd;
    row_cmd     = c.kind == CMD_ACT || c.kind == CMD_PRE;
    refresh_cmd = c.kind == CMD_PRESB || c.kind == CMD_REFSB;
    column_cmd  = c.kind == CMD_RD || c.kind == CMD_WR;
    if (!(row_cmd || refresh_cmd || column_cmd))
      return;
    win_rank = refresh_cmd ? -1 : winner_rank(c);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (offer_run[b] < 1 || (!refresh_cmd && b == c.bank))
        continue;
      offers_judged++;
      // The class comes from the current ready terms, so one legal cycle suffices
      if (offer_class[b] == 1 && !column_cmd) begin
        fail($sformatf("%s issued while %s to bank %0d for source %0d had been offered and legal for %0d cycles",
                       describe(c), kind_name(offer_kind[b]), b, requests[offer_tag[b]].source, offer_run[b]));
        continue;
      end
      // The key lags the candidates by one cycle, so ranks are judged after two
      if (refresh_cmd || win_rank < 0 || offer_run[b] < 2)
        continue;
      if ((offer_class[b] == 1) == column_cmd && offer_rank[b] > win_rank)
        fail($sformatf("%s (rank %0d) issued while %s to bank %0d for source %0d (rank %0d) had been offered and legal for %0d cycles",
                       describe(c), win_rank, kind_name(offer_kind[b]), b, requests[offer_tag[b]].source, offer_rank[b],
                       offer_run[b]));
    end
  endfunction

  // Cycles without a command while the best request of a settled window had a legal command
  function automatic void count_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      int best;
      if (changed_at[b] >= cycle - 8 || bank_order[b].size() == 0)
        continue;
      best = -1;
      for (int i = 0; i < WINDOW_DEPTH && i < bank_order[b].size(); i++) begin
        int t;
        t = bank_order[b][i];
        if (cycle - requests[t].accepted < 40) begin
          best = -1;
          break;
        end
        if (eligible(b, i) && (best < 0 || within_bank(t, best, rank_now) > 0))
          best = t;
      end
      if (best >= 0 && dram.legal(command_for(best), b, cycle)) begin
        idle_with_legal++;
        if (trace)
          note($sformatf("idle with %s legal to bank %0d for tag %0d", kind_name(command_for(best)), b, best));
        return;
      end
    end
  endfunction

  function automatic void report();
    string line;
    if (ap_low > 1)
      fail($sformatf("%0d RD and WR commands in all with CA10 (AP) not 1", ap_low));
    line = "";
    for (int r = 0; r < R_COUNT; r++)
      line = {line, $sformatf(" %s:%0d", rule_name(rule_t'(r)), dram.tight[r])};
    $display("[%0d] commands met with no cycle to spare:%s", cycle, line);
    $display("[%0d] recoveries %0d, refreshes %0d, highest debt per set %0d %0d %0d %0d, picks checked %0d, idle cycles with a legal pick %0d, offers judged %0d",
             cycle, recoveries, refresh_count, max_debt[0], max_debt[1], max_debt[2], max_debt[3], arbitration_checked,
             idle_with_legal, offers_judged);
  endfunction

endmodule
