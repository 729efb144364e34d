// Ranking ring of fifteen behavioural nodes

module ring_nodes (
  input  logic        clk_mc,
  input  logic        rst_q_n,
  input  logic        ring_out_valid,
  input  logic [1:0]  ring_out_kind,
  input  logic [63:0] ring_out_data,
  output logic        ring_in_valid,
  output logic [1:0]  ring_in_kind,
  output logic [63:0] ring_in_data
);

  import ref_model::*;
  import bench_pkg::*;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [63:0] data;
  } message_t;

  typedef enum int {
    M_NONE,
    M_START,
    M_PARAM,
    M_COMMIT,
    M_SUM,
    M_TOTAL,
    M_BAD
  } message_type_t;

  typedef enum int {
    P_IDLE,
    P_SUMS,
    P_WAIT_SUMS,
    P_TOTALS,
    P_WAIT_TOTALS
  } master_phase_t;

  typedef enum int {
    OWN_LOOSE,
    OWN_EXACT,
    OWN_EITHER
  } own_mode_t;

  localparam message_t IDLE = '0;

  bit            trace = 0;
  int            sums_checked = 0;
  int            sums_exact = 0;
  int            sums_saturated = 0;

  // Bench nodes 1 to 15; node 0 is the design
  message_t      node_out [16];
  int            sum_index [16];
  int            total_index [16];
  bit            have_param [16];
  message_t      dut_before;

  // Bench master
  master_phase_t master_phase;
  longint        master_next_start = 0;
  longint        master_start = 0;
  int            master_sent = 0;
  int            master_back = 0;
  int            master_totals_back = 0;
  logic [63:0]   master_sums [NUM_SOURCES];

  // Design as a forwarding node
  message_t      expected;
  bit            expect_sum = 0;
  message_t      sum_input;
  int            expect_sum_source = 0;
  bit            dut_joined = 0;
  int            dut_sum_index = 0;
  bit            dut_param = 0;
  int            dut_totals = 0;
  longint        reset_low_q = 0;
  longint        reset_high_q = 0;
  bit            resumed = 0;
  bit            was_low = 0;

  // Design as master
  master_phase_t dm_phase;
  longint        dm_start = 0;
  longint        dm_previous_start = 0;
  int            dm_sums_sent = 0;
  int            dm_sums_back = 0;
  int            dm_totals_sent = 0;
  int            dm_totals_back = 0;
  longint        dm_last_total_back = 0;
  bit            dm_committed = 0;
  logic [63:0]   dm_sums_in [NUM_SOURCES];
  logic [63:0]   dm_totals [NUM_SOURCES];
  int            dm_theta = 0;
  int            dm_shuffle = 0;

  // Own counts of the design per quantum
  longint        boundary_mc = 0;
  longint        previous_boundary_mc = 0;
  bit            boundary_valid = 0;
  longint        tally_columns [NUM_SOURCES];
  longint        tally_hits [NUM_SOURCES];
  longint        tally_busy [NUM_SOURCES];
  longint        release_columns [NUM_SOURCES];
  longint        release_hits [NUM_SOURCES];
  logic [63:0]   own_expected [NUM_SOURCES];
  logic [63:0]   own_other [NUM_SOURCES];
  bit            own_busy_zero [NUM_SOURCES];
  own_mode_t     own_mode;
  longint        column_history [256];
  bit            quiet_pending = 0;
  longint        quiet_check_at = 0;
  longint        quiet_boundary = 0;

  // Ranking schedule
  ranking        next_ranking;
  ranking        live_ranking;
  longint        pending_apply = 0;
  longint        next_step = 0;
  int            step = 0;
  int            live_shuffle = 0;
  longint        commit_sent = 0;

  // FR-FCFS across rst_q_n
  bit            q_reset_at_edge = 0;
  bit            q_reset_high_before = 0;
  longint        force_from_q = 0;

  initial begin
    for (int i = 0; i < 16; i++) begin
      node_out[i]    = IDLE;
      sum_index[i]   = 0;
      total_index[i] = 0;
      have_param[i]  = 1'b0;
    end
    for (int s = 0; s < NUM_SOURCES; s++) begin
      tally_columns[s]   = 0;
      tally_hits[s]      = 0;
      tally_busy[s]      = 0;
      release_columns[s] = 0;
      release_hits[s]    = 0;
      own_expected[s]    = '0;
      own_other[s]       = '0;
      own_busy_zero[s]   = 1'b0;
      master_sums[s]     = '0;
      dm_sums_in[s]      = '0;
      dm_totals[s]       = '0;
    end
    foreach (column_history[i])
      column_history[i] = 0;
    dut_before        = IDLE;
    sum_input         = IDLE;
    master_phase      = P_IDLE;
    master_next_start = NEVER;
    expected          = IDLE;
    expect_sum        = 1'b0;
    dut_joined        = 1'b0;
    resumed           = 1'b1;
    was_low           = 1'b0;
    reset_low_q       = NEVER;
    reset_high_q      = NEVER;
    dm_phase          = P_IDLE;
    dm_previous_start = NEVER;
    boundary_valid    = 1'b0;
    own_mode          = OWN_LOOSE;
    pending_apply     = NEVER;
    next_step         = NEVER;
    force_from_q      = NEVER;
    quiet_pending     = 1'b0;
    ring_in_valid     = 1'b0;
    ring_in_kind      = '0;
    ring_in_data      = '0;
    live_ranking      = new();
    trace             = $test$plusargs("trace_ring");
    next_ranking      = new();
  end

  function automatic message_type_t type_of(message_t m);
    if (m.valid !== 1'b1)
      return M_NONE;
    case (m.kind)
      2'd1: return M_SUM;
      2'd2: return M_TOTAL;
      2'd0: begin
        case (m.data[63:60])
          4'd1:    return M_START;
          4'd2:    return M_PARAM;
          4'd3:    return M_COMMIT;
          default: return M_BAD;
        endcase
      end
      default: return M_BAD;
    endcase
  endfunction

  function automatic message_t control(int kind_code, int hop);
    message_t m;
    m        = IDLE;
    m.valid  = 1'b1;
    m.kind   = 2'd0;
    m.data   = {4'(kind_code), 56'd0, 4'(hop)};
    return m;
  endfunction

  function automatic message_t count_message(int kind, logic [63:0] word);
    message_t m;
    m.valid = 1'b1;
    m.kind  = 2'(kind);
    m.data  = word;
    return m;
  endfunction

  function automatic message_t param_message(rank_config_t r);
    message_t m;
    m.valid = 1'b1;
    m.kind  = 2'd0;
    m.data  = {4'd2, 6'd0, 6'(r.theta), 16'(r.shuffle_interval), 16'd0, 16'(r.quantum)};
    return m;
  endfunction

  function automatic message_t with_hop(message_t m, int hop);
    m.data[3:0] = 4'(hop);
    return m;
  endfunction

  function automatic string show(message_t m);
    return $sformatf("%s %016h", m.valid ? $sformatf("kind %0d", m.kind) : "none", m.data);
  endfunction

  // Rank tables for the picker check
  function automatic void hold_ranks(longint from_mc, longint to_mc);
    hold_picks(from_mc, to_mc);
  endfunction

  function automatic void schedule_apply(longint commit_q, logic [63:0] totals [NUM_SOURCES], int theta, int shuffle);
    next_ranking.compute(totals, theta);
    pending_apply = commit_q + 4096;
    live_shuffle  = shuffle;
    apply_q       = pending_apply;
    apply_mc      = q_cycle_mc + 4 * (pending_apply - q_count);
    next_ranking.ranks(0, rank_alt);
    alt_valid        = 1'b1;
    decided_now_only = 0;
    commits_seen++;
    note($sformatf("ranking applies at clk_q %0d (clk_mc %0d): latency cluster %0d sources, shuffle interval %0d",
                   pending_apply, apply_mc, next_ranking.latency_length, shuffle));
  endfunction

  function automatic void rank_events();
    // Close the checker around each rank change, unless every rank is held at 0
    if (pending_apply != NEVER && q_count == pending_apply - 1 && !ranks_forced)
      hold_ranks(cycle + 2, cycle + 4 + WINDOW_DEPTH + 6);
    if (next_step != NEVER && q_count == next_step - 1 && !ranks_forced)
      hold_ranks(cycle + 2, cycle + 4 + WINDOW_DEPTH + 6);

    // Restore FR-FCFS after the fresh copy
    if (force_from_q != NEVER && q_count >= force_from_q) begin
      ranks_forced = 1'b1;
      force_from_q = NEVER;
      note("FR-FCFS taken as in force again after rst_q_n");
    end

    if (pending_apply != NEVER && q_count == pending_apply) begin
      live_ranking.latency_length = next_ranking.latency_length;
      live_ranking.members        = next_ranking.members;
      live_ranking.in_latency       = next_ranking.in_latency;
      live_ranking.latency_position = next_ranking.latency_position;
      live_ranking.nice_position    = next_ranking.nice_position;
      rank_alt = rank_now;
      step     = 0;
      live_ranking.ranks(step, rank_now);
      note($sformatf("ranking applied, %0d discriminating picks before it", decided_now_only));
      flip_before      = decided_now_only;
      decided_now_only = 0;
      applies++;
      pending_apply = NEVER;
      next_step     = (live_shuffle > 0 && live_ranking.members > 1) ? q_count + live_shuffle : NEVER;
    end else if (next_step != NEVER && q_count == next_step) begin
      rank_alt = rank_now;
      step     = (step + 1) % live_ranking.members;
      live_ranking.ranks(step, rank_now);
      next_step = q_count + live_shuffle;
    end
  endfunction

  // Count snapshot where START passes the design
  function automatic void take_boundary(bit joining);
    previous_boundary_mc = boundary_mc;
    boundary_mc          = cycle;
    if (count_check && boundary_valid && !joining)
      own_mode = OWN_EXACT;
    else if (count_check && joining)
      own_mode = OWN_EITHER;
    else
      own_mode = OWN_LOOSE;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      own_expected[s]  = count_word(source_columns[s] - tally_columns[s], source_hits[s] - tally_hits[s], 0);
      own_other[s]     = count_word(source_columns[s] - release_columns[s], source_hits[s] - release_hits[s], 0);
      own_busy_zero[s] = (source_busy_cycles[s] == tally_busy[s]);
      if (joining)
        own_expected[s] = '0;
      tally_columns[s] = source_columns[s];
      tally_hits[s]    = source_hits[s];
      tally_busy[s]    = source_busy_cycles[s];
    end
    boundary_valid = 1'b1;
    if (own_mode != OWN_LOOSE) begin
      quiet_pending  = 1'b1;
      quiet_boundary = cycle;
      quiet_check_at = cycle + 64;
    end
    starts_seen++;
  endfunction

  // Compare the design's own contribution to one count word
  function automatic void check_own(int source, logic [63:0] incoming, logic [63:0] outgoing);
    logic [63:0] a;
    logic [63:0] b;
    bit          ok;
    a  = add_counts(incoming, own_expected[source]);
    b  = add_counts(incoming, own_other[source]);
    ok = (outgoing[63:24] == a[63:24]) || (own_mode == OWN_EITHER && outgoing[63:24] == b[63:24]);
    if (own_mode == OWN_LOOSE) begin
      ok = outgoing[63:44] >= incoming[63:44] && outgoing[43:24] >= incoming[43:24];
    end
    if (outgoing[23:0] < incoming[23:0] || (own_busy_zero[source] && own_mode != OWN_LOOSE && outgoing[23:0] != incoming[23:0]))
      ok = 1'b0;
    if (!ok)
      fail($sformatf("SUM of source %0d: %016h in, %016h out, own counts expected %016h", source, incoming, outgoing,
                     own_expected[source]));
    if (own_mode == OWN_EXACT)
      sums_exact++;
    if (own_mode != OWN_LOOSE)
      sums_checked++;
    if (ok && own_mode == OWN_EXACT && own_expected[source][63:44] != 0 &&
        {1'b0, incoming[63:44]} + {1'b0, own_expected[source][63:44]} > 21'(MAX_REQUESTS))
      sums_saturated++;
  endfunction

  // One step of a bench node that is not the master
  // Side effects sit in void functions, because Verilator evaluates both arms of an if that assigns a wide function result
  function automatic void forward(input int node, input message_t in, output message_t out);
    message_type_t t;
    out = in;
    t   = type_of(in);
    case (t)
      M_START: begin
        out               = with_hop(in, int'(in.data[3:0]) + 1);
        sum_index[node]   = 0;
        total_index[node] = 0;
        have_param[node]  = 1'b0;
      end
      M_SUM: begin
        out.data = add_counts(in.data, node_counts[node][sum_index[node] % NUM_SOURCES]);
        sum_index[node]++;
      end
      M_PARAM:
        have_param[node] = 1'b1;
      M_TOTAL: begin
        if (drop_node == node && drop_kind == 2 && drop_index == total_index[node]) begin
          note($sformatf("node %0d drops TOTAL %0d", node, total_index[node]));
          drop_node = -1;
          out       = IDLE;
        end
        total_index[node]++;
      end
      M_COMMIT: begin
        int hop;
        hop = int'(in.data[3:0]);
        out = with_hop(in, hop + 1);
        if (have_param[node] && total_index[node] == NUM_SOURCES && (q_count - 1) + 4096 - hop + 1 != commit_sent + 4096)
          fail($sformatf("bench node %0d would apply at %0d, not %0d", node, (q_count - 1) + 4096 - hop + 1,
                         commit_sent + 4096));
      end
      M_BAD:
        fail($sformatf("bench node %0d got a malformed message %s", node, show(in)));
      default: ;
    endcase
  endfunction

  // The bench master
  function automatic void master_step(input message_t in, output message_t out);
    case (type_of(in))
      M_SUM: begin
        if (master_back < NUM_SOURCES)
          master_sums[master_back] = in.data;
        master_back++;
      end
      M_TOTAL:
        master_totals_back++;
      M_START: begin
        if (dut_joined && in.data[3:0] != 4'd0)
          fail($sformatf("START came back with hop count %0d", in.data[3:0]));
      end
      default: ;
    endcase

    out = IDLE;
    if (master_next_start != NEVER && q_count >= master_next_start) begin
      out                = control(1, 1);
      master_start       = q_count;
      master_next_start  = q_count + ring_config.quantum;
      master_phase       = P_SUMS;
      master_sent        = 0;
      master_back        = 0;
      master_totals_back = 0;
      note($sformatf("bench master sends START at clk_q %0d", q_count));
      return;
    end
    if (master_phase != P_IDLE && q_count - master_start > ring_config.ring_timeout) begin
      note("bench master: ring timeout, no COMMIT this quantum");
      timeouts_seen++;
      master_phase = P_IDLE;
      return;
    end
    case (master_phase)
      P_SUMS: begin
        out = count_message(1, node_counts[ring_master][master_sent]);
        master_sent++;
        if (master_sent == NUM_SOURCES)
          master_phase = P_WAIT_SUMS;
      end
      P_WAIT_SUMS: begin
        if (master_back >= NUM_SOURCES) begin
          out          = param_message(ring_config);
          master_phase = P_TOTALS;
          master_sent  = 0;
        end
      end
      P_TOTALS: begin
        out = count_message(2, master_sums[master_sent]);
        master_sent++;
        if (master_sent == NUM_SOURCES)
          master_phase = P_WAIT_TOTALS;
      end
      P_WAIT_TOTALS: begin
        if (master_totals_back >= NUM_SOURCES) begin
          out          = control(3, 1);
          master_phase = P_IDLE;
          commit_sent  = q_count;
          if (dut_joined && dut_param && dut_totals == NUM_SOURCES)
            schedule_apply(q_count, master_sums, ring_config.theta, ring_config.shuffle_interval);
          else
            note("the design missed part of this quantum and must ignore its COMMIT");
        end
      end
      default: ;
    endcase
    return;
  endfunction

  // What the design must send one clk_q cycle after taking in
  function automatic void design_forward(input message_t in, output message_t out);
    expect_sum = 1'b0;
    out        = in;
    case (type_of(in))
      M_START: begin
        out           = with_hop(in, int'(in.data[3:0]) + 1);
        dut_sum_index = 0;
        dut_param     = 1'b0;
        dut_totals    = 0;
      end
      M_SUM: begin
        if (dut_joined) begin
          expect_sum        = 1'b1;
          sum_input         = in;
          expect_sum_source = dut_sum_index % NUM_SOURCES;
          dut_sum_index++;
        end
      end
      M_PARAM:
        if (dut_joined)
          dut_param = 1'b1;
      M_TOTAL:
        if (dut_joined)
          dut_totals++;
      M_COMMIT:
        if (dut_joined)
          out = with_hop(in, int'(in.data[3:0]) + 1);
      default: ;
    endcase
  endfunction

  // Judge the design as a forwarding node
  function automatic void judge_forward(message_t actual);
    // The assertion takes a few clk_q edges through the synchronizer
    if (!rst_q_n) begin
      if (q_count - reset_low_q > 3 && actual.valid !== 1'b0)
        fail("ring_out_valid high while the ring node is in reset");
      return;
    end
    if (!resumed) begin
      if (actual.valid !== 1'b1 && q_count - reset_high_q <= 3)
        return;
      resumed = 1'b1;
      if (actual.valid === 1'b1)
        note($sformatf("ring node forwards again %0d clk_q cycles after rst_q_n rose", q_count - reset_high_q));
    end
    if (expect_sum && actual.valid === 1'b1 && actual.kind == 2'd1) begin
      check_own(expect_sum_source, sum_input.data, actual.data);
      return;
    end
    if (actual !== expected)
      fail($sformatf("ring node sent %s, expected %s", show(actual), show(expected)));
  endfunction

  // Judge the design as master
  function automatic void judge_master(message_t actual, message_t arriving);
    // Around its reset the node may only be silent or, until its first START, forward unchanged
    if (!rst_q_n) begin
      if (q_count - reset_low_q > 3 && actual.valid !== 1'b0)
        fail("ring_out_valid high while the ring node is in reset");
      return;
    end
    if (dm_phase == P_IDLE && dm_previous_start == NEVER && type_of(actual) != M_START && type_of(actual) != M_NONE) begin
      if (actual !== arriving)
        fail($sformatf("ring node sent %s after rst_q_n before its first START, got %s", show(actual), show(arriving)));
      return;
    end
    case (type_of(arriving))
      M_SUM: begin
        if (dm_sums_back < NUM_SOURCES)
          dm_sums_in[dm_sums_back] = arriving.data;
        dm_sums_back++;
      end
      M_TOTAL: begin
        dm_totals_back++;
        dm_last_total_back = q_count;
      end
      default: ;
    endcase

    // Quantum ended without a COMMIT
    if (dm_phase == P_WAIT_TOTALS && !dm_committed && q_count - dm_start > ring_config.ring_timeout + 2) begin
      if (dm_totals_back >= NUM_SOURCES && dm_last_total_back - dm_start <= ring_config.ring_timeout)
        fail("the master had every TOTAL back in time but sent no COMMIT");
      else
        note("the master saw its ring time out and sent no COMMIT");
      timeouts_seen++;
      dm_phase = P_IDLE;
    end

    case (type_of(actual))
      M_NONE: ;
      M_START: begin
        if (actual.data[3:0] != 4'd1)
          fail($sformatf("master START with hop count %0d", actual.data[3:0]));
        if (dm_previous_start != NEVER && q_count - dm_previous_start != ring_config.quantum)
          fail($sformatf("master START %0d clk_q cycles after the previous one, quantum is %0d",
                         q_count - dm_previous_start, ring_config.quantum));
        note($sformatf("design sends START at clk_q %0d", q_count));
        dm_previous_start = q_count;
        dm_start          = q_count;
        dm_phase          = P_SUMS;
        dm_sums_sent      = 0;
        dm_sums_back      = 0;
        dm_totals_sent    = 0;
        dm_totals_back    = 0;
        dm_committed      = 1'b0;
        dut_start_q       = q_count;
        take_boundary(1'b0);
      end
      M_SUM: begin
        if (dm_phase != P_SUMS || q_count != dm_start + 1 + dm_sums_sent)
          fail($sformatf("master SUM %0d out of place", dm_sums_sent));
        else
          check_own(dm_sums_sent, '0, actual.data);
        dm_sums_sent++;
        if (dm_sums_sent == NUM_SOURCES)
          dm_phase = P_WAIT_SUMS;
      end
      M_PARAM: begin
        if (dm_phase != P_WAIT_SUMS || dm_sums_back < NUM_SOURCES)
          fail("master PARAM before every SUM came back");
        dm_theta   = int'(actual.data[53:48]);
        dm_shuffle = int'(actual.data[47:32]);
        if (actual.data[53:48] != 6'(ring_config.theta) || actual.data[47:32] != 16'(ring_config.shuffle_interval) ||
            actual.data[15:0] != 16'(ring_config.quantum))
          fail($sformatf("master PARAM %016h does not carry the programmed ranking settings", actual.data));
        dm_phase = P_TOTALS;
      end
      M_TOTAL: begin
        if (dm_phase != P_TOTALS || dm_totals_sent >= NUM_SOURCES)
          fail("master TOTAL out of place");
        else if (actual.data != dm_sums_in[dm_totals_sent])
          fail($sformatf("master TOTAL %0d is %016h, the sum that came back was %016h", dm_totals_sent, actual.data,
                         dm_sums_in[dm_totals_sent]));
        if (dm_totals_sent < NUM_SOURCES)
          dm_totals[dm_totals_sent] = actual.data;
        dm_totals_sent++;
        if (dm_totals_sent == NUM_SOURCES)
          dm_phase = P_WAIT_TOTALS;
      end
      M_COMMIT: begin
        if (actual.data[3:0] != 4'd1)
          fail($sformatf("master COMMIT with hop count %0d", actual.data[3:0]));
        if (dm_phase != P_WAIT_TOTALS || dm_totals_back < NUM_SOURCES)
          fail("master COMMIT before every TOTAL came back");
        else if (dm_last_total_back - dm_start > ring_config.ring_timeout)
          fail("master COMMIT after its ring timeout");
        dm_committed = 1'b1;
        dm_phase     = P_IDLE;
        commit_sent  = q_count;
        schedule_apply(q_count, dm_totals, dm_theta, dm_shuffle);
      end
      default:
        fail($sformatf("master sent a malformed message %s", show(actual)));
    endcase
  endfunction

  always @(negedge clk_mc) begin
    if (q_edge) begin
      message_t actual;
      message_t into_dut;

      actual.valid = ring_out_valid;
      actual.kind  = ring_out_kind;
      actual.data  = ring_out_data;
      column_history[int'(cycle % 256)] = column_count;

      // Follow rst_q_n
      if (!rst_q_n && !was_low) begin
        reset_low_q = q_count;
        resumed     = 1'b0;
        dut_joined  = 1'b0;
        rank_alt      = rank_now;
        alt_valid     = 1'b1;
        reset_ranks(rank_now);
        pending_apply     = NEVER;
        next_step         = NEVER;
        dm_previous_start = NEVER;
        dm_phase          = P_IDLE;
        hold_ranks(cycle - 4, cycle + 4 * 4 + WINDOW_DEPTH + 6);
        boundary_valid = 1'b0;

        // Drop FR-FCFS with the shadow
        ranks_forced = 1'b0;
        force_from_q = NEVER;
      end

      // The copy is due 16 clk_q cycles after the first edge with rst_q_n high
      if (q_reset_at_edge && !q_reset_high_before && fr_fcfs_applied) begin
        force_from_q = q_count + 16;
        hold_ranks(cycle, cycle + 4 * 16 + 4 + WINDOW_DEPTH + 6);
      end
      q_reset_high_before = q_reset_at_edge;
      if (rst_q_n && was_low) begin
        reset_high_q = q_count;
        for (int s = 0; s < NUM_SOURCES; s++) begin
          release_columns[s] = source_columns[s];
          release_hits[s]    = source_hits[s];
        end
      end
      was_low = !rst_q_n;
      if ($isunknown(ring_out_valid) && rst_q_n && q_count - reset_high_q > 3)
        fail("ring_out_valid unknown");

      // Judge the design's output of this edge
      if (ring_master == 0)
        judge_master(actual, ring_cut ? IDLE : node_out[15]);
      else
        judge_forward(actual);
      if (ring_master != 0 && type_of(actual) == M_START && rst_q_n) begin
        take_boundary(!dut_joined);
        dut_joined  = 1'b1;
        dut_start_q = q_count;
      end

      // Advance the bench nodes, last one first
      for (int i = 15; i >= 1; i--) begin
        message_t in;
        in = (i == 1) ? dut_before : node_out[i - 1];
        if (i == ring_master)
          master_step(in, node_out[i]);
        else
          forward(i, in, node_out[i]);
      end
      dut_before = actual;
      if (trace && (actual.valid === 1'b1 || node_out[15].valid))
        note($sformatf("ring q %0d: design sent %s, design gets %s", q_count, show(actual), show(node_out[15])));

      // Drive the design and predict its answer
      into_dut      = ring_cut ? IDLE : node_out[15];
      ring_in_valid = into_dut.valid;
      ring_in_kind  = into_dut.kind;
      ring_in_data  = into_dut.data;
      if (ring_master != 0)
        design_forward(into_dut, expected);

      // Counts must not straddle a quantum boundary
      if (quiet_pending && cycle >= quiet_check_at) begin
        quiet_pending = 1'b0;
        if (column_history[int'((quiet_boundary - 64) % 256)] != column_count)
          fail("column commands within 64 cycles of a quantum boundary, so the exact count check cannot be made");
      end

      rank_events();
    end
  end

  // Sample rst_q_n at the clock edges
  always @(posedge clk_mc)
    q_reset_at_edge = rst_q_n;

  // Start the bench master
  task automatic start_master(int node, longint first_start);
    ring_master       = node;
    master_next_start = first_start;
    master_phase      = P_IDLE;
  endtask

endmodule
