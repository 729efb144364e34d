// DFI decoder, DRAM protocol checker and scoreboard

module dfi_checker (
  input logic        clk_mc,
  input logic        rst_mc_n,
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
  bit        excused [NUM_SETS];
  bit        over_reported [NUM_SETS];
  longint    urgent_since [NUM_SETS];
  longint    refresh_ready_since [NUM_SETS];
  int        max_debt [NUM_SETS];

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
      excused[s]             = 1'b0;
      over_reported[s]       = 1'b0;
      urgent_since[s]        = NEVER;
      refresh_ready_since[s] = NEVER;
      max_debt[s]            = 0;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      changed_at[b] = NEVER;
      act_fresh[b]  = 1'b0;
    end
  end

  always @(posedge clk_mc) begin
    init_at_edge = dfi_init_complete;
    rst_at_edge  = rst_mc_n;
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
    debt[ba]                = 0;
    next_due[ba]            = cycle + timing_now.t_refi;
    excused[ba]             = 1'b0;
    over_reported[ba]       = 1'b0;
    urgent_since[ba]        = NEVER;
    refresh_ready_since[ba] = NEVER;
  endfunction

  function automatic void refresh_tick();
    for (int s = 0; s < NUM_SETS; s++) begin
      if (next_due[s] == NEVER)
        continue;
      while (cycle >= next_due[s]) begin
        debt[s]++;
        next_due[s] += timing_now.t_refi;
        if (!init_at_edge)
          excused[s] = 1'b1;
      end
      if (debt[s] > max_debt[s])
        max_debt[s] = debt[s];
      if (debt[s] > urgent_high() + 1 && !excused[s] && !over_reported[s]) begin
        over_reported[s] = 1'b1;
        fail($sformatf("refresh debt of set %0d is %0d, above refresh_urgent + 1 = %0d", s, debt[s], urgent_high() + 1));
      end
      if (debt[s] >= urgent_high() && debt[s] > 0) begin
        if (urgent_since[s] == NEVER)
          urgent_since[s] = cycle;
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
        if (debt[c.ba] == 0) begin
          if (next_due[c.ba] - cycle <= 4)
            next_due[c.ba] += timing_now.t_refi;
          else
            fail($sformatf("REFsb to set %0d that owes no refresh", c.ba));
        end else begin
          debt[c.ba]--;
        end
        if (debt[c.ba] == 0) begin
          excused[c.ba]       = 1'b0;
          over_reported[c.ba] = 1'b0;
        end
      end
      default: ;
    endcase
    // The order between two owing sets is not stated, so an urgent set may hold back another set's REFsb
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
    end
    if (rst_at_edge && recovery == MC_RESET) begin
      recovery       = MC_WAIT_PREAB;
      reset_released = cycle;
    end
    init_low_run = init_at_edge ? 0 : init_low_run + 1;
    if (init_at_edge && !init_was_high)
      init_rose = cycle;
    init_was_high = init_at_edge;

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
    line = "";
    for (int r = 0; r < R_COUNT; r++)
      line = {line, $sformatf(" %s:%0d", rule_name(rule_t'(r)), dram.tight[r])};
    $display("[%0d] commands met with no cycle to spare:%s", cycle, line);
    $display("[%0d] recoveries %0d, refreshes %0d, highest debt per set %0d %0d %0d %0d, picks checked %0d, idle cycles with a legal pick %0d",
             cycle, recoveries, refresh_count, max_debt[0], max_debt[1], max_debt[2], max_debt[3], arbitration_checked,
             idle_with_legal);
  endfunction

endmodule
