// Scheduler reference model

package ref_model;

  localparam int NUM_BANKS   = 32;
  localparam int NUM_GROUPS  = 8;
  localparam int NUM_SETS    = 4;
  localparam int NUM_SOURCES = 64;
  localparam longint NEVER   = -64'sd1000000;

  localparam logic [19:0] MAX_REQUESTS = 20'hfffff;
  localparam logic [19:0] MAX_ROW_HITS = 20'hfffff;
  localparam logic [23:0] MAX_BUSY     = 24'hffffff;

  // DRAM timing configuration in clk_mc cycles
  typedef struct {
    int t_rcd;
    int t_rp;
    int t_ras;
    int t_rc;
    int t_rtp;
    int t_wr_pre;
    int t_ccd_s;
    int t_ccd_l;
    int t_ccd_l_wr;
    int t_rrd_s;
    int t_rrd_l;
    int t_faw;
    int t_wtr_s;
    int t_wtr_l;
    int t_rtw;
    int t_rfcsb;
    int t_refsbrd;
    int t_refi;
    int refresh_urgent;
  } timing_t;

  // Ranking configuration in clk_q cycles
  typedef struct {
    bit master;
    bit fr_fcfs;
    int theta;
    int ring_timeout;
    int quantum;
    int shuffle_interval;
  } rank_config_t;

  function automatic timing_t reset_timing();
    timing_t t;
    t.t_rcd          = 15;
    t.t_rp           = 15;
    t.t_ras          = 29;
    t.t_rc           = 44;
    t.t_rtp          = 7;
    t.t_wr_pre       = 43;
    t.t_ccd_s        = 2;
    t.t_ccd_l        = 5;
    t.t_ccd_l_wr     = 18;
    t.t_rrd_s        = 2;
    t.t_rrd_l        = 5;
    t.t_faw          = 10;
    t.t_wtr_s        = 19;
    t.t_wtr_l        = 25;
    t.t_rtw          = 4;
    t.t_rfcsb        = 117;
    t.t_refsbrd      = 27;
    t.t_refi         = 3510;
    t.refresh_urgent = 2;
    return t;
  endfunction

  function automatic rank_config_t reset_rank_config();
    rank_config_t r;
    r.master           = 1'b0;
    r.fr_fcfs          = 1'b0;
    r.theta            = 4;
    r.ring_timeout     = 512;
    r.quantum          = 32768;
    r.shuffle_interval = 1024;
    return r;
  endfunction

  // Register images
  function automatic logic [31:0] timing0_word(timing_t t);
    return {t.t_rc[7:0], t.t_ras[7:0], t.t_rp[7:0], t.t_rcd[7:0]};
  endfunction

  function automatic logic [31:0] timing1_word(timing_t t);
    return {t.t_ccd_l_wr[7:0], t.t_ccd_l[3:0], t.t_ccd_s[3:0], t.t_wr_pre[7:0], t.t_rtp[7:0]};
  endfunction

  function automatic logic [31:0] timing2_word(timing_t t);
    return {t.t_wtr_l[7:0], t.t_wtr_s[7:0], t.t_faw[7:0], t.t_rrd_l[3:0], t.t_rrd_s[3:0]};
  endfunction

  function automatic logic [31:0] timing3_word(timing_t t);
    return {8'd0, t.t_refsbrd[7:0], t.t_rfcsb[7:0], t.t_rtw[7:0]};
  endfunction

  function automatic logic [31:0] refresh_word(timing_t t);
    return {13'd0, t.refresh_urgent[2:0], 2'd0, t.t_refi[13:0]};
  endfunction

  function automatic logic [31:0] rank_ctrl_word(rank_config_t r);
    return {r.ring_timeout[15:0], 2'd0, r.theta[5:0], 6'd0, r.fr_fcfs, r.master};
  endfunction

  function automatic logic [31:0] quantum_word(rank_config_t r);
    return {r.shuffle_interval[15:0], r.quantum[15:0]};
  endfunction

  // Bank mapping
  function automatic int bank_of(logic [38:0] addr);
    return 4 * int'(addr[2:0]) + int'(addr[10:9]);
  endfunction

  function automatic int row_of(logic [38:0] addr);
    return int'(addr[28:11]);
  endfunction

  function automatic int column_of(logic [38:0] addr);
    return int'(addr[8:3]);
  endfunction

  function automatic logic [38:0] make_addr(int bank, int row, int column);
    logic [38:0] a;
    a        = '0;
    a[2:0]   = 3'(bank / 4);
    a[10:9]  = 2'(bank % 4);
    a[8:3]   = 6'(column);
    a[28:11] = 18'(row);
    return a;
  endfunction

  // DFI command decode
  typedef enum int {
    CMD_NONE,
    CMD_ACT,
    CMD_RD,
    CMD_WR,
    CMD_PRE,
    CMD_PRESB,
    CMD_PREAB,
    CMD_REFSB,
    CMD_BAD
  } kind_t;

  typedef struct {
    kind_t kind;
    int    bank;
    int    group;
    int    ba;
    int    row;
    int    column;
    string why;
    string warn;
  } command_t;

  function automatic string kind_name(kind_t k);
    case (k)
      CMD_NONE:  return "none";
      CMD_ACT:   return "ACT";
      CMD_RD:    return "RD";
      CMD_WR:    return "WR";
      CMD_PRE:   return "PRE";
      CMD_PRESB: return "PREsb";
      CMD_PREAB: return "PREab";
      CMD_REFSB: return "REFsb";
      default:   return "bad";
    endcase
  endfunction

  function automatic command_t decode(logic [13:0] a0, logic [13:0] a1, logic [13:0] a2, logic [13:0] a3,
                                      logic c0, logic c1, logic c2, logic c3);
    command_t c;
    bit two_cycle;
    c.kind   = CMD_NONE;
    c.ba     = int'(a0[7:6]);
    c.group  = int'(a0[10:8]);
    c.bank   = 4 * c.group + c.ba;
    c.row    = 0;
    c.column = 0;
    c.why    = "";
    c.warn   = "";
    two_cycle = 1'b0;

    // Check the idle phases
    if (c2 !== 1'b1 || c3 !== 1'b1 || c1 !== 1'b1) begin
      c.kind = CMD_BAD;
      c.why  = "CS_n low outside p0";
      return c;
    end
    if (a2 !== 14'd0 || a3 !== 14'd0) begin
      c.kind = CMD_BAD;
      c.why  = "CA not 0 in p2 or p3";
      return c;
    end
    if (c0 === 1'b1) begin
      if (a0 !== 14'd0 || a1 !== 14'd0) begin
        c.kind = CMD_BAD;
        c.why  = "CA not 0 without a command";
      end
      return c;
    end
    if (c0 !== 1'b0 || $isunknown(a0) || $isunknown(a1)) begin
      c.kind = CMD_BAD;
      c.why  = "unknown CS_n or CA";
      return c;
    end

    // Decode p0
    if (a0[1:0] == 2'b00) begin
      c.kind    = CMD_ACT;
      c.row     = int'({a1[13], a1[12:0], a0[5:2]});
      two_cycle = 1'b1;
      if (a0[13:11] != 3'd0)
        c.why = "ACT p0 CA[13:11] not 0";
    end else if (a0[4:0] == 5'b11101 || a0[4:0] == 5'b01101) begin
      c.kind    = (a0[4:0] == 5'b11101) ? CMD_RD : CMD_WR;
      c.column  = int'(a1[7:2]);
      two_cycle = 1'b1;
      if (a0[13:11] != 3'd0 || a0[5] != 1'b0)
        c.why = "column p0 unused CA not 0";
      else if (a1[1] != 1'b0 || a1[8] != 1'b0 || a1[0] != 1'b0 || a1[9] != 1'b0)
        c.why = "column p1 C[3], C[10] or unused CA not 0";
      else if (a1[10] != 1'b1)
        c.warn = "column p1 CA10 (AP) not 1, which asks for auto precharge";
      else if (a1[13:12] != 2'd0)
        c.why = "column p1 CA[13:12] not 0";
      else if (a1[11] != (c.kind == CMD_WR))
        c.why = "column p1 CA[11] wrong for its kind";
    end else if (a0[4:0] == 5'b11011) begin
      c.kind = CMD_PRE;
      if (a0[13:11] != 3'd0 || a0[5] != 1'b0)
        c.why = "PREpb unused CA not 0";
    end else if (a0[4:0] == 5'b01011) begin
      c.kind = a0[10] ? CMD_PRESB : CMD_PREAB;
      if (a0[13:11] != 3'd0 || a0[9:8] != 2'd0 || a0[5] != 1'b0)
        c.why = "PREsb or PREab unused CA not 0";
      else if (c.kind == CMD_PREAB && a0[7:6] != 2'd0)
        c.why = "PREab BA not 0";
    end else if (a0[4:0] == 5'b10011) begin
      c.kind = CMD_REFSB;
      if (!a0[10])
        c.why = "REFab issued";
      else if (a0[13:11] != 3'd0 || a0[9:8] != 2'd0 || a0[5] != 1'b0)
        c.why = "REFsb unused CA not 0";
    end else begin
      c.kind = CMD_BAD;
      c.why  = $sformatf("unknown CA[4:0] %05b", a0[4:0]);
      return c;
    end

    if (!two_cycle && a1 !== 14'd0 && c.why == "")
      c.why = "CA not 0 in p1 of a one-cycle command";
    if (c.why != "")
      c.kind = CMD_BAD;
    return c;
  endfunction

  // Timing rules by name
  typedef enum int {
    R_RCD, R_RP, R_RAS, R_RC, R_RTP, R_WR_PRE, R_CCD_S, R_CCD_L, R_CCD_L_WR,
    R_RRD_S, R_RRD_L, R_FAW, R_WTR_S, R_WTR_L, R_RTW, R_RFCSB, R_REFSBRD, R_COUNT
  } rule_t;

  function automatic string rule_name(rule_t r);
    case (r)
      R_RCD:      return "t_rcd";
      R_RP:       return "t_rp";
      R_RAS:      return "t_ras";
      R_RC:       return "t_rc";
      R_RTP:      return "t_rtp";
      R_WR_PRE:   return "t_wr_pre";
      R_CCD_S:    return "t_ccd_s";
      R_CCD_L:    return "t_ccd_l";
      R_CCD_L_WR: return "t_ccd_l_wr";
      R_RRD_S:    return "t_rrd_s";
      R_RRD_L:    return "t_rrd_l";
      R_FAW:      return "t_faw";
      R_WTR_S:    return "t_wtr_s";
      R_WTR_L:    return "t_wtr_l";
      R_RTW:      return "t_rtw";
      R_RFCSB:    return "t_rfcsb";
      R_REFSBRD:  return "t_refsbrd";
      default:    return "?";
    endcase
  endfunction

  function automatic int rule_value(timing_t t, rule_t r);
    case (r)
      R_RCD:      return t.t_rcd;
      R_RP:       return t.t_rp;
      R_RAS:      return t.t_ras;
      R_RC:       return t.t_rc;
      R_RTP:      return t.t_rtp;
      R_WR_PRE:   return t.t_wr_pre;
      R_CCD_S:    return t.t_ccd_s;
      R_CCD_L:    return t.t_ccd_l;
      R_CCD_L_WR: return t.t_ccd_l_wr;
      R_RRD_S:    return t.t_rrd_s;
      R_RRD_L:    return t.t_rrd_l;
      R_FAW:      return t.t_faw;
      R_WTR_S:    return t.t_wtr_s;
      R_WTR_L:    return t.t_wtr_l;
      R_RTW:      return t.t_rtw;
      R_RFCSB:    return t.t_rfcsb;
      R_REFSBRD:  return t.t_refsbrd;
      default:    return 0;
    endcase
  endfunction

  // A RD or WR whose CA10 (AP) is low keeps its kind, so the checks go on,
  // and the checker reports the wrong AP bit on its own

  // DRAM state and timing rules
  class dram_model;
    timing_t cfg;
    int      limit [R_COUNT];
    int      tight [R_COUNT];
    rule_t   broken;
    longint  broken_gap;

    bit      open_bank [NUM_BANKS];
    int      open_row [NUM_BANKS];
    longint  last_act [NUM_BANKS];
    longint  last_close [NUM_BANKS];
    longint  last_rd [NUM_BANKS];
    longint  last_wr [NUM_BANKS];
    longint  group_act [NUM_GROUPS];
    longint  group_rd [NUM_GROUPS];
    longint  group_wr [NUM_GROUPS];
    longint  last_column;
    longint  last_read;
    longint  act_history [4];
    longint  set_refresh [NUM_SETS];
    longint  last_refresh;

    function new();
      set_config(reset_timing());
      for (int r = 0; r < R_COUNT; r++)
        tight[r] = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        open_bank[b]  = 1'b0;
        open_row[b]   = 0;
        last_act[b]   = NEVER;
        last_close[b] = NEVER;
        last_rd[b]    = NEVER;
        last_wr[b]    = NEVER;
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_act[g] = NEVER;
        group_rd[g]  = NEVER;
        group_wr[g]  = NEVER;
      end
      for (int i = 0; i < 4; i++)
        act_history[i] = NEVER;
      for (int s = 0; s < NUM_SETS; s++)
        set_refresh[s] = NEVER;
      last_column  = NEVER;
      last_read    = NEVER;
      last_refresh = NEVER;
    endfunction

    function void set_config(timing_t t);
      cfg = t;
      for (int r = 0; r < R_COUNT; r++)
        limit[r] = rule_value(t, rule_t'(r));
    endfunction

    // While a copy is in flight either value may be in force, so the smaller one binds
    function void begin_change(timing_t t);
      for (int r = 0; r < R_COUNT; r++)
        if (rule_value(t, rule_t'(r)) < limit[r])
          limit[r] = rule_value(t, rule_t'(r));
    endfunction

    function void end_change(timing_t t);
      set_config(t);
    endfunction

    // The later command at now must be at least the rule's value after then
    function bit meets(rule_t r, longint then, longint now, bit note);
      if (then == NEVER)
        return 1'b1;
      if (now - then < longint'(limit[r])) begin
        broken      = r;
        broken_gap  = now - then;
        return 1'b0;
      end
      if (note && now - then == longint'(limit[r]))
        tight[r]++;
      return 1'b1;
    endfunction

    function bit close_rules(int b, longint now, bit note);
      if (!open_bank[b])
        return 1'b1;
      return meets(R_RAS, last_act[b], now, note)
           & meets(R_RTP, last_rd[b], now, note)
           & meets(R_WR_PRE, last_wr[b], now, note);
    endfunction

    function string broken_text(kind_t kind, int bank);
      return $sformatf("%s to bank %0d breaks %s (%0d cycles apart, limit %0d)", kind_name(kind), bank,
                       rule_name(broken), broken_gap, limit[broken]);
    endfunction

    // Return the first broken rule, or an empty string when the command is legal
    function string check(kind_t kind, int bank, longint now, bit note = 1'b0);
      bit ok;
      int g;
      int ba;
      ok = 1'b1;
      g  = bank / 4;
      ba = bank % 4;
      case (kind)
        CMD_ACT: begin
          if (open_bank[bank])
            return $sformatf("ACT to open bank %0d", bank);
          ok &= meets(R_RP, last_close[bank], now, note);
          ok &= meets(R_RC, last_act[bank], now, note);
          for (int h = 0; h < NUM_GROUPS; h++) begin
            if (h == g)
              ok &= meets(R_RRD_L, group_act[h], now, note);
            else
              ok &= meets(R_RRD_S, group_act[h], now, note);
          end
          ok &= meets(R_FAW, act_history[3], now, note);
          for (int s = 0; s < NUM_SETS; s++) begin
            if (s == ba)
              ok &= meets(R_RFCSB, set_refresh[s], now, note);
            else
              ok &= meets(R_REFSBRD, set_refresh[s], now, note);
          end
        end
        CMD_RD, CMD_WR: begin
          if (!open_bank[bank])
            return $sformatf("%s to closed bank %0d", kind_name(kind), bank);
          ok &= meets(R_RCD, last_act[bank], now, note);
          ok &= meets(R_CCD_S, last_column, now, note);
          if (kind == CMD_RD) begin
            ok &= meets(R_CCD_L, group_rd[g], now, note);
            ok &= meets(R_CCD_L, group_wr[g], now, note);
            for (int h = 0; h < NUM_GROUPS; h++) begin
              if (h == g)
                ok &= meets(R_WTR_L, group_wr[h], now, note);
              else
                ok &= meets(R_WTR_S, group_wr[h], now, note);
            end
          end else begin
            ok &= meets(R_CCD_L_WR, group_wr[g], now, note);
            ok &= meets(R_RTW, last_read, now, note);
          end
        end
        CMD_PRE: begin
          if (!open_bank[bank])
            return $sformatf("PRE to closed bank %0d", bank);
          ok &= close_rules(bank, now, note);
        end
        CMD_PRESB: begin
          for (int h = 0; h < NUM_GROUPS; h++)
            ok &= close_rules(4 * h + ba, now, note);
        end
        CMD_PREAB: begin
          for (int b = 0; b < NUM_BANKS; b++)
            ok &= close_rules(b, now, note);
        end
        CMD_REFSB: begin
          for (int h = 0; h < NUM_GROUPS; h++) begin
            if (open_bank[4 * h + ba])
              return $sformatf("REFsb of set %0d with bank %0d open", ba, 4 * h + ba);
            ok &= meets(R_RP, last_close[4 * h + ba], now, note);
          end
          ok &= meets(R_RFCSB, last_refresh, now, note);
        end
        default: ;
      endcase
      if (!ok)
        return broken_text(kind, bank);
      return "";
    endfunction

    function bit legal(kind_t kind, int bank, longint now);
      return check(kind, bank, now, 1'b0) == "";
    endfunction

    function void close(int b, longint now);
      if (open_bank[b]) begin
        open_bank[b]  = 1'b0;
        last_close[b] = now;
      end
    endfunction

    // Record a command that has appeared on DFI
    function void apply(command_t c, longint now);
      int g;
      g = c.bank / 4;
      case (c.kind)
        CMD_ACT: begin
          open_bank[c.bank] = 1'b1;
          open_row[c.bank]  = c.row;
          last_act[c.bank]  = now;
          group_act[g]      = now;
          act_history[3]    = act_history[2];
          act_history[2]    = act_history[1];
          act_history[1]    = act_history[0];
          act_history[0]    = now;
        end
        CMD_RD: begin
          last_rd[c.bank] = now;
          group_rd[g]     = now;
          last_column     = now;
          last_read       = now;
        end
        CMD_WR: begin
          last_wr[c.bank] = now;
          group_wr[g]     = now;
          last_column     = now;
        end
        CMD_PRE:
          close(c.bank, now);
        CMD_PRESB:
          for (int h = 0; h < NUM_GROUPS; h++)
            close(4 * h + c.ba, now);
        CMD_PREAB:
          for (int b = 0; b < NUM_BANKS; b++)
            close(b, now);
        CMD_REFSB: begin
          set_refresh[c.ba] = now;
          last_refresh      = now;
        end
        default: ;
      endcase
    endfunction

    function bit set_closed(int ba);
      for (int h = 0; h < NUM_GROUPS; h++)
        if (open_bank[4 * h + ba])
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // Count words
  function automatic logic [19:0] sat20(logic [19:0] a, logic [19:0] b);
    logic [20:0] s;
    s = {1'b0, a} + {1'b0, b};
    return s[20] ? 20'hfffff : s[19:0];
  endfunction

  function automatic logic [23:0] sat24(logic [23:0] a, logic [23:0] b);
    logic [24:0] s;
    s = {1'b0, a} + {1'b0, b};
    return s[24] ? 24'hffffff : s[23:0];
  endfunction

  function automatic logic [63:0] add_counts(logic [63:0] a, logic [63:0] b);
    return {sat20(a[63:44], b[63:44]), sat20(a[43:24], b[43:24]), sat24(a[23:0], b[23:0])};
  endfunction

  function automatic logic [63:0] count_word(longint requests, longint row_hits, longint busy_banks);
    logic [19:0] r;
    logic [19:0] h;
    logic [23:0] b;
    r = (requests > 64'(MAX_REQUESTS)) ? MAX_REQUESTS : 20'(requests);
    h = (row_hits > 64'(MAX_ROW_HITS)) ? MAX_ROW_HITS : 20'(row_hits);
    b = (busy_banks > 64'(MAX_BUSY)) ? MAX_BUSY : 24'(busy_banks);
    return {r, h, b};
  endfunction

  function automatic int log_value(longint x);
    int p;
    int m;
    if (x <= 0)
      return 0;
    p = 0;
    for (int i = 0; i < 40; i++)
      if ((x >> i) & 1)
        p = i;
    m = int'(((x << 3) >> p) & 7);
    return 8 * (p + 1) + m;
  endfunction

  // Ranking rule applied to one set of totals
  class ranking;
    int latency_length;
    int members;
    bit in_latency [NUM_SOURCES];
    int latency_position [NUM_SOURCES];
    int nice_position [NUM_SOURCES];

    function void compute(logic [63:0] totals [NUM_SOURCES], int theta);
      longint requests [NUM_SOURCES];
      longint busy [NUM_SOURCES];
      int     locality [NUM_SOURCES];
      int     order [NUM_SOURCES];
      int     niceness [NUM_SOURCES];
      longint all_requests;
      longint running;
      for (int s = 0; s < NUM_SOURCES; s++) begin
        requests[s] = longint'(totals[s][63:44]);
        busy[s]     = longint'(totals[s][23:0]);
        locality[s] = log_value(longint'(totals[s][43:24])) - log_value(requests[s]);
      end

      // Intensity order
      for (int s = 0; s < NUM_SOURCES; s++) begin
        int position;
        position = 0;
        for (int t = 0; t < NUM_SOURCES; t++)
          if (requests[t] < requests[s] || (requests[t] == requests[s] && t < s))
            position++;
        order[position] = s;
      end

      // Latency cluster
      all_requests = 0;
      for (int s = 0; s < NUM_SOURCES; s++)
        all_requests += requests[s];
      running        = 0;
      latency_length = 0;
      for (int i = 0; i < NUM_SOURCES; i++) begin
        running += requests[order[i]];
        if (64 * running <= longint'(theta) * all_requests)
          latency_length = i + 1;
        else
          break;
      end
      for (int s = 0; s < NUM_SOURCES; s++) begin
        in_latency[s]       = 1'b0;
        latency_position[s] = -1;
        nice_position[s]    = -1;
      end
      for (int i = 0; i < latency_length; i++) begin
        in_latency[order[i]]       = 1'b1;
        latency_position[order[i]] = i;
      end
      members = NUM_SOURCES - latency_length;

      // Niceness of the bandwidth cluster
      for (int s = 0; s < NUM_SOURCES; s++) begin
        int b;
        int r;
        if (in_latency[s])
          continue;
        b = 0;
        r = 0;
        for (int t = 0; t < NUM_SOURCES; t++) begin
          if (in_latency[t] || t == s)
            continue;
          if (busy[t] < busy[s] || (busy[t] == busy[s] && t > s))
            b++;
          if (locality[t] < locality[s] || (locality[t] == locality[s] && t > s))
            r++;
        end
        niceness[s] = b - r;
      end
      for (int s = 0; s < NUM_SOURCES; s++) begin
        int k;
        if (in_latency[s])
          continue;
        k = 0;
        for (int t = 0; t < NUM_SOURCES; t++) begin
          if (in_latency[t] || t == s)
            continue;
          if (niceness[t] > niceness[s] || (niceness[t] == niceness[s] && t < s))
            k++;
        end
        nice_position[s] = k;
      end
    endfunction

    // Ranks at shuffle step j
    function void ranks(int step, ref int rank [NUM_SOURCES]);
      for (int s = 0; s < NUM_SOURCES; s++) begin
        int position;
        if (in_latency[s]) begin
          rank[s] = 63 - latency_position[s];
          continue;
        end
        if (nice_position[s] == step)
          position = 0;
        else if (nice_position[s] < step)
          position = nice_position[s] + 1;
        else
          position = nice_position[s];
        rank[s] = 63 - latency_length - position;
      end
    endfunction
  endclass

  // FR-FCFS order: row hit, then older, then lower bank index
  // Ages between banks are known only as ranges of 16-cycle steps, and two
  // requests of one bank compare by arrival instead.
  typedef struct {
    int     bank;
    bit     hit;
    longint arrival;
    int     age_low;
    int     age_high;
  } candidate_t;

  function automatic int fr_fcfs_order(candidate_t a, candidate_t b);
    if (a.hit != b.hit)
      return a.hit ? 1 : -1;
    if (a.bank == b.bank) begin
      if (a.arrival == b.arrival)
        return 0;
      return (a.arrival < b.arrival) ? 1 : -1;
    end
    if (a.age_low > b.age_high)
      return 1;
    if (b.age_low > a.age_high)
      return -1;
    if (a.age_low == 15 && b.age_low == 15)
      return (a.bank < b.bank) ? 1 : -1;
    return 0;
  endfunction

  function automatic void zero_ranks(ref int rank [NUM_SOURCES]);
    for (int s = 0; s < NUM_SOURCES; s++)
      rank[s] = 0;
  endfunction

  function automatic void reset_ranks(ref int rank [NUM_SOURCES]);
    for (int s = 0; s < NUM_SOURCES; s++)
      rank[s] = 63 - s;
  endfunction

endpackage
