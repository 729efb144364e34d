// Bench state shared by the agents and checkers

package bench_pkg;

  import ref_model::*;

  // The bench cannot see WINDOW_DEPTH, so the implemented setting is restated here
  localparam int WINDOW_DEPTH = 2;
  localparam int BANK_CREDITS = 16 + WINDOW_DEPTH;
  localparam int NUM_TAGS     = 1024;

  // Time base
  longint cycle = 0;
  longint q_count = 0;
  longint q_cycle_mc = 0;
  bit     fe_edge = 0;
  bit     q_edge = 0;
  bit     phase_known = 0;

  // Verdict
  int     errors = 0;
  int     max_errors = 12;
  string  test;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == max_errors)
      $display("BENCH FAIL cycle %0d: further failures are counted, not printed", cycle);
  endfunction

  // Traffic draws come from the bench's own generator, so a run repeats whatever the simulator seed
  int unsigned draw_state = 32'h2545_f491;

  function automatic void seed_draws(int unsigned seed);
    draw_state = seed * 32'h9e37_79b9 + 32'h2545_f491;
    if (draw_state == 0)
      draw_state = 32'h2545_f491;
  endfunction

  function automatic int draw(int high, int low = 0);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return low + int'(draw_state % (high - low + 1));
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Requests by tag
  typedef enum int {
    TAG_FREE,
    TAG_WAITING,
    TAG_SENT,
    TAG_DROPPED
  } tag_state_t;

  typedef struct {
    tag_state_t  state;
    int          source;
    bit          write;
    logic [38:0] addr;
    int          bank;
    int          row;
    int          column;
    longint      accepted;
    longint      order;
  } request_t;

  request_t requests [NUM_TAGS];
  int       waiting [$];
  int       resend [$];
  int       bank_order [NUM_BANKS][$];
  int       source_open [NUM_SOURCES];
  int       next_tag = 0;
  longint   order_counter = 0;
  longint   accepted_total = 0;
  longint   issued_total = 0;
  int       in_block = 0;

  // Credits: what the home agent holds and what the block still owes
  int       credits [NUM_BANKS];
  int       owed [NUM_BANKS];
  bit       ready_now = 0;
  longint   ready_rise = 0;
  longint   ready_fall = 0;
  int       first_credit_bank = 0;
  longint   first_credit_cycle = 0;

  // Control from the test
  bit       hold_sending = 0;
  bit       check_arbitration = 0;

  // Ranks in force and when they are settled
  int       rank_now [NUM_SOURCES];
  int       rank_alt [NUM_SOURCES];
  bit       alt_valid = 0;
  longint   rank_hold_from = 0;
  longint   rank_hold_to = 0;
  int       decided_now = 0;
  int       flip_before = 0;
  int       decided_now_only = 0;
  int       decisions = 0;

  // FR-FCFS state
  bit       fr_fcfs_applied = 0;
  bit       ranks_forced = 0;
  int       rank_zero [NUM_SOURCES];
  bit       check_source_line = 0;
  bit       alt_zero = 0;

  // Column counts per source for the ring checks
  longint   source_columns [NUM_SOURCES];
  longint   source_hits [NUM_SOURCES];
  longint   source_busy_cycles [NUM_SOURCES];

  // Last commands seen on DFI
  longint   last_seen [CMD_BAD + 1];
  command_t last_command;
  longint   column_count = 0;
  longint   refresh_count = 0;

  // Ring of fifteen behavioural nodes around the design (node 0)
  int           ring_master = 0;
  rank_config_t ring_config;
  logic [63:0]  node_counts [16][NUM_SOURCES];
  int           drop_node = 0;
  int           drop_kind = 0;
  int           drop_index = 0;
  bit           ring_cut = 0;
  bit           count_check = 0;
  longint       dut_start_q = 0;
  longint       apply_q = 0;
  longint       apply_mc = 0;
  int           applies = 0;
  int           commits_seen = 0;
  int           timeouts_seen = 0;
  int           starts_seen = 0;

  // Programmed configuration, as last written and applied
  timing_t      timing_now;
  timing_t      timing_next;
  bit           timing_changing = 0;
  rank_config_t rank_now_config;
  dram_model    dram;

  function automatic void init_state();
    for (int t = 0; t < NUM_TAGS; t++)
      requests[t].state = TAG_FREE;
    for (int b = 0; b < NUM_BANKS; b++) begin
      credits[b] = 0;
      owed[b]    = 0;
    end
    for (int s = 0; s < NUM_SOURCES; s++) begin
      source_open[s]        = 0;
      source_columns[s]     = 0;
      source_hits[s]        = 0;
      source_busy_cycles[s] = 0;
    end
    for (int k = 0; k <= CMD_BAD; k++)
      last_seen[k] = NEVER;
    reset_ranks(rank_now);
    zero_ranks(rank_zero);
    alt_valid       = 1'b0;
    rank_hold_from  = NEVER;
    rank_hold_to    = NEVER;
    timing_now      = reset_timing();
    rank_now_config = reset_rank_config();
    dram            = new();
    ring_master     = -1;
    ring_config     = reset_rank_config();
    drop_node       = -1;
    apply_q         = NEVER;
    apply_mc        = NEVER;
    dut_start_q     = NEVER;
    for (int n = 0; n < 16; n++)
      for (int s = 0; s < NUM_SOURCES; s++)
        node_counts[n][s] = '0;
    next_tag        = 0;
  endfunction

  // Hold the picker check, extending an open hold
  function automatic void hold_picks(longint from_mc, longint to_mc);
    if (rank_hold_to >= cycle) begin
      if (from_mc < rank_hold_from)
        rank_hold_from = from_mc;
      if (to_mc > rank_hold_to)
        rank_hold_to = to_mc;
    end else begin
      rank_hold_from = from_mc;
      rank_hold_to   = to_mc;
    end
  endfunction

  // Queue a new request, or return -1 when every tag is in use
  function automatic int new_request(int source, bit write, logic [38:0] addr);
    int tag;
    tag = -1;
    for (int i = 0; i < NUM_TAGS; i++) begin
      int t;
      t = (next_tag + i) % NUM_TAGS;
      if (requests[t].state == TAG_FREE) begin
        tag = t;
        break;
      end
    end
    if (tag < 0)
      return -1;
    next_tag                 = (tag + 1) % NUM_TAGS;
    requests[tag].state      = TAG_WAITING;
    requests[tag].source     = source;
    requests[tag].write      = write;
    requests[tag].addr       = addr;
    requests[tag].bank       = bank_of(addr);
    requests[tag].row        = row_of(addr);
    requests[tag].column     = column_of(addr);
    requests[tag].accepted   = NEVER;
    waiting.push_back(tag);
    return tag;
  endfunction

  function automatic void accept(int tag);
    request_t r;
    requests[tag].state    = TAG_SENT;
    requests[tag].accepted = cycle;
    requests[tag].order    = order_counter++;
    r = requests[tag];
    bank_order[r.bank].push_back(tag);
    source_open[r.source]++;
    accepted_total++;
    in_block++;
  endfunction

  function automatic void remove_from_bank(int tag);
    int b;
    b = requests[tag].bank;
    foreach (bank_order[b][i]) begin
      if (bank_order[b][i] == tag) begin
        bank_order[b].delete(i);
        return;
      end
    end
  endfunction

  // The block has cleared every queued request, so all of them go back to the home agent
  function automatic void drop_all();
    int dropped [$];
    for (int b = 0; b < NUM_BANKS; b++) begin
      foreach (bank_order[b][i])
        dropped.push_back(bank_order[b][i]);
      bank_order[b].delete();
    end
    dropped.sort() with (requests[item].order);
    foreach (dropped[i]) begin
      requests[dropped[i]].state = TAG_DROPPED;
      source_open[requests[dropped[i]].source]--;
      resend.push_back(dropped[i]);
    end
    in_block = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      credits[b] = 0;
      owed[b]    = 0;
    end
  endfunction

  function automatic void retire(int tag);
    if (requests[tag].state == TAG_SENT) begin
      remove_from_bank(tag);
      source_open[requests[tag].source]--;
      in_block--;
    end else begin
      foreach (resend[i]) begin
        if (resend[i] == tag) begin
          resend.delete(i);
          break;
        end
      end
    end
    requests[tag].state = TAG_FREE;
    issued_total++;
  endfunction

  function automatic int unfinished();
    return waiting.size() + resend.size() + in_block;
  endfunction

  function automatic int credits_held();
    int n;
    n = 0;
    for (int b = 0; b < NUM_BANKS; b++)
      n += credits[b];
    return n;
  endfunction

endpackage
