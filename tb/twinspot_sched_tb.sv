// Twinspot-SCHED testbench

module twinspot_sched_tb;

  import ref_model::*;
  import bench_pkg::*;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_TIMING0   = 12'h010;
  localparam logic [11:0] REG_TIMING1   = 12'h014;
  localparam logic [11:0] REG_TIMING2   = 12'h018;
  localparam logic [11:0] REG_TIMING3   = 12'h01c;
  localparam logic [11:0] REG_REFRESH   = 12'h020;
  localparam logic [11:0] REG_RANK_CTRL = 12'h030;
  localparam logic [11:0] REG_QUANTUM   = 12'h034;

  // Clocks, resets and inputs
  real   period_ns;
  logic  clk_mc;
  logic  hclk;
  logic  rst_mc_n;
  logic  rst_fe_n;
  logic  rst_q_n;
  logic  hresetn;
  logic  div_sync;
  logic  dfi_init_complete;

  logic        req_valid;
  logic        req_write;
  logic [5:0]  req_source;
  logic [9:0]  req_tag;
  logic [38:0] req_addr;
  logic        req_ready;
  logic        req_credit_valid;
  logic [4:0]  req_credit_bank;
  logic        req_phase;
  logic        iss_valid;
  logic        iss_write;
  logic [9:0]  iss_tag;
  logic [5:0]  iss_source;
  logic [13:0] dfi_address_p0;
  logic [13:0] dfi_address_p1;
  logic [13:0] dfi_address_p2;
  logic [13:0] dfi_address_p3;
  logic        dfi_cs_n_p0;
  logic        dfi_cs_n_p1;
  logic        dfi_cs_n_p2;
  logic        dfi_cs_n_p3;
  logic        ring_in_valid;
  logic [1:0]  ring_in_kind;
  logic [63:0] ring_in_data;
  logic        ring_out_valid;
  logic [1:0]  ring_out_kind;
  logic [63:0] ring_out_data;
  logic        ring_phase;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_mc = 1'b0;
    forever #(period_ns / 2.0) clk_mc = ~clk_mc;
  end

  // The fabric clock starts off the clk_mc grid, since the two are unrelated
  initial begin
    hclk = 1'b0;
    #0.7;
    forever #2.0 hclk = ~hclk;
  end

  twinspot_sched dut (
    .clk_mc            (clk_mc),
    .div_sync          (div_sync),
    .rst_mc_n          (rst_mc_n),
    .rst_fe_n          (rst_fe_n),
    .rst_q_n           (rst_q_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_source        (req_source),
    .req_tag           (req_tag),
    .req_addr          (req_addr),
    .req_ready         (req_ready),
    .req_credit_valid  (req_credit_valid),
    .req_credit_bank   (req_credit_bank),
    .req_phase         (req_phase),
    .iss_valid         (iss_valid),
    .iss_write         (iss_write),
    .iss_tag           (iss_tag),
    .iss_source        (iss_source),
    .dfi_address_p0    (dfi_address_p0),
    .dfi_address_p1    (dfi_address_p1),
    .dfi_address_p2    (dfi_address_p2),
    .dfi_address_p3    (dfi_address_p3),
    .dfi_cs_n_p0       (dfi_cs_n_p0),
    .dfi_cs_n_p1       (dfi_cs_n_p1),
    .dfi_cs_n_p2       (dfi_cs_n_p2),
    .dfi_cs_n_p3       (dfi_cs_n_p3),
    .dfi_init_complete (dfi_init_complete),
    .ring_in_valid     (ring_in_valid),
    .ring_in_kind      (ring_in_kind),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_kind     (ring_out_kind),
    .ring_out_data     (ring_out_data),
    .ring_phase        (ring_phase),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  home_agent u_home (
    .clk_mc           (clk_mc),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_source       (req_source),
    .req_tag          (req_tag),
    .req_addr         (req_addr),
    .req_ready        (req_ready),
    .req_credit_valid (req_credit_valid),
    .req_credit_bank  (req_credit_bank)
  );

  dfi_checker u_checker (
    .clk_mc            (clk_mc),
    .rst_mc_n          (rst_mc_n),
    .rst_fe_n          (rst_fe_n),
    .dfi_init_complete (dfi_init_complete),
    .dfi_address_p0    (dfi_address_p0),
    .dfi_address_p1    (dfi_address_p1),
    .dfi_address_p2    (dfi_address_p2),
    .dfi_address_p3    (dfi_address_p3),
    .dfi_cs_n_p0       (dfi_cs_n_p0),
    .dfi_cs_n_p1       (dfi_cs_n_p1),
    .dfi_cs_n_p2       (dfi_cs_n_p2),
    .dfi_cs_n_p3       (dfi_cs_n_p3),
    .iss_valid         (iss_valid),
    .iss_write         (iss_write),
    .iss_tag           (iss_tag),
    .iss_source        (iss_source)
  );

  phase_checker u_phase (
    .clk_mc     (clk_mc),
    .div_sync   (div_sync),
    .req_phase  (req_phase),
    .ring_phase (ring_phase),
    .rst_fe_n   (rst_fe_n),
    .rst_mc_n   (rst_mc_n),
    .rst_q_n    (rst_q_n)
  );

  ring_nodes u_ring (
    .clk_mc         (clk_mc),
    .rst_q_n        (rst_q_n),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_data  (ring_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_data   (ring_in_data)
  );

  ahb_master u_ahb (
    .hclk          (hclk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // Small steps

  task automatic mc(int n);
    repeat (n) @(negedge clk_mc);
  endtask

  task automatic until_cycle(longint c);
    while (cycle < c)
      @(negedge clk_mc);
  endtask

  task automatic until_q(longint q);
    while (q_count < q)
      @(negedge clk_mc);
  endtask

  task automatic wait_ready(int limit = 6000);
    longint start;
    start = cycle;
    while (!ready_now) begin
      if (cycle - start > limit) begin
        fail("req_ready did not rise");
        return;
      end
      mc(1);
    end
  endtask

  // Wait until every request has issued and every credit is back
  task automatic drain(string what, int limit = 20000);
    longint start;
    bit     full;
    start        = cycle;
    hold_sending = 1'b0;
    while (unfinished() > 0 && cycle - start < limit)
      mc(1);
    if (unfinished() > 0) begin
      int shown;
      fail($sformatf("%s: %0d requests never issued (%0d queued, %0d to resend, %0d in the block)", what, unfinished(),
                     waiting.size(), resend.size(), in_block));
      shown = 0;
      for (int b = 0; b < NUM_BANKS && shown < 4; b++) begin
        foreach (bank_order[b][i]) begin
          request_t r;
          r = requests[bank_order[b][i]];
          if (shown < 4)
            note($sformatf("  stuck: tag %0d source %0d %s bank %0d row %0d column %0d accepted at %0d",
                           bank_order[b][i], r.source, r.write ? "write" : "read", r.bank, r.row, r.column, r.accepted));
          shown++;
        end
      end
      return;
    end
    do begin
      mc(2);
      full = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++)
        if (credits[b] != BANK_CREDITS)
          full = 1'b0;
    end while (!full && cycle - start < limit + 2000);
    mc(40);
    full = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (credits[b] != BANK_CREDITS) begin
        fail($sformatf("%s: bank %0d holds %0d credits after draining, capacity is %0d", what, b, credits[b],
                       BANK_CREDITS));
        full = 1'b0;
      end
    end
    if (full)
      note($sformatf("%s: drained, every bank holds %0d credits", what, BANK_CREDITS));
  endtask

  // Registers

  task automatic write_timing(timing_t t);
    u_ahb.write_register(REG_TIMING0, timing0_word(t));
    u_ahb.write_register(REG_TIMING1, timing1_word(t));
    u_ahb.write_register(REG_TIMING2, timing2_word(t));
    u_ahb.write_register(REG_TIMING3, timing3_word(t));
    u_ahb.write_register(REG_REFRESH, refresh_word(t));
  endtask

  task automatic write_rank(rank_config_t r);
    u_ahb.write_register(REG_RANK_CTRL, rank_ctrl_word(r));
    u_ahb.write_register(REG_QUANTUM, quantum_word(r));
  endtask

  task automatic apply_and_wait(string what);
    logic [31:0] data;
    int          polls;
    u_ahb.write_register(REG_CTRL, 32'd1);
    polls = 0;
    do begin
      u_ahb.read_register(REG_CTRL, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0])
      fail($sformatf("%s: CTRL.apply still reads 1 after %0d polls", what, polls));
    else
      note($sformatf("%s: apply done after %0d polls", what, polls));
  endtask

  task automatic apply_timing(timing_t t, string what);
    write_timing(t);
    dram.begin_change(t);
    timing_next     = t;
    timing_changing = 1'b1;
    apply_and_wait(what);
    dram.end_change(t);
    timing_now      = t;
    timing_changing = 1'b0;
  endtask

  // Apply ranking settings
  // The shadow takes the bit at a clk_q edge that the bench cannot see, so
  // the picker check rests from the write until the windows have settled
  // after CTRL.apply reads 0.
  task automatic apply_rank(rank_config_t r, string what);
    bit switching;
    switching = r.fr_fcfs != fr_fcfs_applied;
    if (switching)
      hold_picks(cycle, cycle + 1000000);
    write_rank(r);
    apply_and_wait(what);
    rank_now_config = r;
    if (!switching)
      return;
    fr_fcfs_applied  = r.fr_fcfs;
    ranks_forced     = r.fr_fcfs;
    decided_now_only = 0;
    alt_zero = 1'b1;
    rank_hold_to = cycle + 4 + WINDOW_DEPTH + 6;
  endtask

  task automatic apply_fr_fcfs(bit value, string what);
    rank_config_t r;
    r         = rank_now_config;
    r.fr_fcfs = value;
    apply_rank(r, what);
  endtask

  task automatic check_registers(string what);
    u_ahb.expect_register(REG_ID, 32'h5453_0001, what);
    u_ahb.expect_register(REG_TIMING0, timing0_word(timing_now), what);
    u_ahb.expect_register(REG_TIMING1, timing1_word(timing_now), what);
    u_ahb.expect_register(REG_TIMING2, timing2_word(timing_now), what);
    u_ahb.expect_register(REG_TIMING3, timing3_word(timing_now), what);
    u_ahb.expect_register(REG_REFRESH, refresh_word(timing_now), what);
    u_ahb.expect_register(REG_RANK_CTRL, rank_ctrl_word(rank_now_config), what);
    u_ahb.expect_register(REG_QUANTUM, quantum_word(rank_now_config), what);
    u_ahb.expect_register(12'h02c, 32'd0, {what, ", unused address"});
  endtask

  task automatic wait_status(int bit_index, string what, int limit = 400);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      u_ahb.read_register(REG_STATUS, data);
      polls++;
    end while (!data[bit_index] && polls < limit);
    if (!data[bit_index])
      fail($sformatf("%s: STATUS bit %0d stayed 0", what, bit_index));
  endtask

  // Power-on: every reset low, div_sync pulsed inside reset, registers written before the domains leave reset
  task automatic power_on(timing_t t, rank_config_t r, bit write_first);
    rst_mc_n          = 1'b0;
    rst_fe_n          = 1'b0;
    rst_q_n           = 1'b0;
    hresetn           = 1'b0;
    div_sync          = 1'b0;
    dfi_init_complete = 1'b0;
    mc(7);
    div_sync = 1'b1;
    mc(1);
    div_sync = 1'b0;
    mc(48);
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.expect_register(REG_ID, 32'h5453_0001, "first read after hresetn");
    if (write_first) begin
      write_timing(t);
      write_rank(r);
      timing_now      = t;
      rank_now_config = r;
      dram.set_config(t);
    end
    @(negedge clk_mc);
    rst_q_n           = 1'b1;
    rst_mc_n          = 1'b1;
    rst_fe_n          = 1'b1;
    dfi_init_complete = 1'b1;
    note("resets released");
  endtask

  // Traffic

  task automatic send(int source, bit write, logic [38:0] addr);
    int tag;
    while (waiting.size() >= 48)
      mc(1);
    tag = new_request(source, write, addr);
    while (tag < 0) begin
      mc(1);
      tag = new_request(source, write, addr);
    end
  endtask

  task automatic random_traffic(int count, int write_percent, int rows, int columns, int first_bank = 0,
                                int last_bank = 31);
    for (int i = 0; i < count; i++) begin
      int bank;
      bank = draw(last_bank, first_bank);
      send(draw(63, 0), draw(99, 0) < write_percent,
           make_addr(bank, draw(rows - 1, 0), draw(columns - 1, 0)));
    end
  endtask

  // Random requests over all banks, from all sources, for a number of cycles
  task automatic traffic_for(int cycles, int write_percent, int rows, int columns);
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop)
      send(draw(63, 0), draw(99, 0) < write_percent, make_addr(draw(31, 0), draw(rows - 1, 0), draw(columns - 1, 0)));
  endtask

  typedef struct {
    int source;
    int bank;
    int row;
    int column;
    bit write;
  } pick_t;

  // Load requests while DFI is held off
  task automatic load_set(pick_t list [$]);
    longint start;
    @(negedge clk_mc);
    dfi_init_complete = 1'b0;
    foreach (list[i])
      send(list[i].source, list[i].write, make_addr(list[i].bank, list[i].row, list[i].column));
    start = cycle;
    while (unfinished() > 0 && in_block < list.size() && cycle - start < 2000)
      mc(1);
  endtask

  // Release a loaded set under the picker check
  task automatic serve_set(int count, longint raise_at, string what, int limit = 3000);
    longint start;
    longint checked;
    until_cycle(raise_at);
    checked           = u_checker.arbitration_checked;
    dfi_init_complete = 1'b1;
    check_arbitration = 1'b1;
    start = cycle;
    while (unfinished() > 0 && cycle - start < limit)
      mc(1);
    check_arbitration = 1'b0;
    if (unfinished() > 0)
      fail($sformatf("%s: %0d requests left after %0d cycles", what, unfinished(), limit));
    note($sformatf("%s: %0d requests served in %0d cycles, %0d picks checked", what, count, cycle - start,
                   u_checker.arbitration_checked - checked));
  endtask

  // Load and release a set
  // A negative raise_at counts from the end of loading and lets the ages saturate.
  task automatic contention(pick_t list [$], longint raise_at, string what, int limit = 3000);
    load_set(list);
    if (raise_at < 0) begin
      raise_at = cycle - raise_at;
    end else if (raise_at < cycle + 20) begin
      fail($sformatf("%s: requests loaded too late for the planned start at %0d", what, raise_at));
      raise_at = cycle + 20;
    end
    serve_set(list.size(), raise_at, what, limit);
  endtask

  // Open every bank on row base + bank with one read each
  task automatic open_rows(int base, string what);
    longint start;
    for (int b = 0; b < NUM_BANKS; b++)
      send(b, 1'b0, make_addr(b, base + b, 0));
    start = cycle;
    while (unfinished() > 0 && cycle - start < 2000)
      mc(1);
    if (unfinished() > 0)
      fail($sformatf("%s: %0d reads left after 2000 cycles", what, unfinished()));
    for (int b = 0; b < NUM_BANKS; b++)
      if (!dram.open_bank[b] || dram.open_row[b] != base + b)
        fail($sformatf("%s: bank %0d is not open on row %0d", what, b, base + b));
  endtask

  // Requests whose order flips between the reset ranks and a ranking that puts high source numbers on top
  function automatic void flip_set(ref pick_t list [$]);
    list.delete();
    for (int b = 0; b < 32; b++) begin
      int entries;
      entries = (b < 16) ? WINDOW_DEPTH : 1;
      for (int e = 0; e < entries; e++) begin
        pick_t p;
        p.bank   = b;
        p.row    = 100 + 10 * e + b;
        p.column = b;
        p.write  = 1'b0;
        if (b >= 16)
          p.source = (b < 20) ? b - 16 : b + 16;
        else
          p.source = (e == 0) ? b : (e == 1) ? 63 - b : 16 + b;
        list.push_back(p);
      end
    end
  endfunction

  // Use every source once, two in each bank
  function automatic void all_sources_set(ref pick_t list [$]);
    list.delete();
    for (int s = 0; s < NUM_SOURCES; s++) begin
      pick_t p;
      p.bank   = s % 32;
      p.row    = 300 + 10 * (s / 32) + p.bank;
      p.column = p.bank;
      p.write  = 1'b0;
      p.source = s;
      list.push_back(p);
    end
  endfunction

  // Use every source once with banks and load order mirrored, so every tie breaks the other way
  function automatic void mirrored_sources_set(ref pick_t list [$]);
    list.delete();
    for (int s = NUM_SOURCES - 1; s >= 0; s--) begin
      pick_t p;
      p.bank   = 31 - s % 32;
      p.row    = 300 + 10 * (s / 32) + p.bank;
      p.column = p.bank;
      p.write  = 1'b0;
      p.source = s;
      list.push_back(p);
    end
  endfunction

  // Poll STATUS until the quanta count shows, because the hclk copy lags the clk_q count
  task automatic check_quanta(int expected, string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      u_ahb.read_register(REG_STATUS, data);
      polls++;
    end while (data[31:16] != 16'(expected) && polls < 40);
    if (data[31:16] != 16'(expected))
      fail($sformatf("%s: STATUS quanta count %0d, expected %0d", what, data[31:16], expected));
    else
      note($sformatf("%s: STATUS quanta count %0d", what, expected));
  endtask

  // Send one request and return its tag once the block has sampled it
  task automatic send_tagged(int source, int bank, int row, output int tag, input int column = -1);
    if (column < 0)
      column = bank;
    tag = new_request(source, 1'b0, make_addr(bank, row, column));
    while (tag < 0) begin
      mc(1);
      tag = new_request(source, 1'b0, make_addr(bank, row, column));
    end
    while (requests[tag].state == TAG_WAITING)
      mc(1);
  endtask

  // Load two pairs of one source each, the younger bank a gap later, and release them together
  // Each older request takes the second window slot, behind a lower-ranked read of the same row.
  task automatic age_pairs(int source [2], int older_bank [2], int younger_bank [2], int gap, int settle,
                           string what);
    int     older [2];
    int     younger [2];
    int     first [2];
    int     filler;
    longint start;
    longint refreshes;
    @(negedge clk_mc);
    dfi_init_complete = 1'b0;
    for (int i = 0; i < 2; i++)
      send_tagged(62 + i, older_bank[i], 60 + older_bank[i], filler, older_bank[i] + 1);
    for (int i = 0; i < 2; i++)
      send_tagged(source[i], older_bank[i], 60 + older_bank[i], older[i]);
    until_cycle(requests[older[1]].accepted + gap);
    for (int i = 0; i < 2; i++)
      send_tagged(source[i], younger_bank[i], 60 + younger_bank[i], younger[i]);
    until_cycle(requests[younger[1]].accepted + settle);
    note($sformatf("%s: older requests sampled at %0d and %0d, younger at %0d and %0d, released at %0d", what,
                   requests[older[0]].accepted, requests[older[1]].accepted, requests[younger[0]].accepted,
                   requests[younger[1]].accepted, cycle));

    // Watch the issued-tag port for which request of each pair comes first
    first             = '{-1, -1};
    refreshes         = refresh_count;
    dfi_init_complete = 1'b1;
    check_arbitration = 1'b1;
    start             = cycle;
    while (unfinished() > 0 && cycle - start < 600) begin
      mc(1);
      for (int i = 0; i < 2; i++)
        if (iss_valid && first[i] < 0 && (iss_tag == older[i] || iss_tag == younger[i]))
          first[i] = iss_tag;
    end
    check_arbitration = 1'b0;
    if (unfinished() > 0)
      fail($sformatf("%s: %0d requests left after 600 cycles", what, unfinished()));
    // Judge the order only when no REFsb came, because a refresh can hold back either bank
    for (int i = 0; i < 2; i++)
      if (first[i] != older[i] && refresh_count == refreshes)
        fail($sformatf("%s: source %0d in bank %0d issued before its older request in bank %0d", what, source[i],
                       younger_bank[i], older_bank[i]));
  endtask

  // Bench node counts that make a ranking with a latency cluster of light high-numbered sources
  function automatic void set_node_counts(int node, int weight, int seed);
    for (int n = 0; n < 16; n++)
      for (int s = 0; s < NUM_SOURCES; s++)
        node_counts[n][s] = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      longint requests_count;
      requests_count       = 200 + weight * (63 - s);
      node_counts[node][s] = count_word(requests_count, requests_count * ((s * seed) % 8) / 8,
                                        1000 * ((s * (seed + 2)) % 47));
    end
  endfunction

  // Runs

  // Measure one 16,000-cycle workload window
  task automatic measure_window(string figure);
    longint window_start;
    longint window_columns;
    longint idle_start;
    longint sent_start;
    real    per_column;
    window_start   = cycle;
    window_columns = column_count;
    idle_start     = u_home.beats_idle;
    sent_start     = u_home.beats_sent;
    mc(16000);
    window_columns = column_count - window_columns;
    per_column     = 16000.0 / real'(window_columns);
    note($sformatf("workload window %0d to %0d: %0d columns, %0d requests sent, %0d beats with no credit, %0d requests in the block",
                   window_start, cycle, window_columns, u_home.beats_sent - sent_start,
                   u_home.beats_idle - idle_start, in_block));
    $display("FIGURE %s %0.4f", figure, per_column);
  endtask

  // Measure the worst idle-bank ACT latency, one bank per group
  task automatic measure_latency(int bank_offset, string figure);
    int worst;
    worst = 0;
    for (int g = 0; g < 8; g++) begin
      int     bank;
      int     tag;
      longint sampled;
      longint act;
      longint start;
      bit     quiet;
      bank = 4 * g + (g + bank_offset) % 4;

      // Wait for an idle, closed bank with no refresh near
      do begin
        mc(1);
        quiet = !dram.open_bank[bank] && cycle - last_seen[CMD_REFSB] > 200 && cycle - dram.last_close[bank] > 60;
        for (int s = 0; s < NUM_SETS; s++)
          if (u_checker.debt[s] > 0 || u_checker.next_due[s] - cycle < 60)
            quiet = 1'b0;
      end while (!quiet);
      tag = new_request(10 + g, 1'b0, make_addr(bank, 50 + g, g));
      while (requests[tag].state == TAG_WAITING)
        mc(1);
      sampled = requests[tag].accepted;
      act     = NEVER;
      start   = cycle;
      while (act == NEVER && cycle - start < 200) begin
        mc(1);
        if (dram.last_act[bank] >= sampled)
          act = dram.last_act[bank];
      end
      if (act == NEVER) begin
        fail($sformatf("no ACT to bank %0d within 200 cycles", bank));
      end else begin
        note($sformatf("bank %0d: request sampled at %0d, ACT at %0d, latency %0d", bank, sampled, act, act - sampled));
        if (act - sampled > worst)
          worst = int'(act - sampled);
      end
      mc(100);
    end
    $display("FIGURE %s %0d", figure, worst);
  endtask

  task automatic run_workload();
    bit feeding;
    int stream_line [4];
    power_on(reset_timing(), reset_rank_config(), 1'b0);
    wait_ready();
    drain("initial credits");

    // Measure latency with the bit clear, then set
    measure_latency(0, "idle_activate_latency");
    drain("latency");
    apply_fr_fcfs(1'b1, "FR-FCFS on for the latency");
    measure_latency(2, "fr_fcfs_idle_activate_latency");
    drain("latency with FR-FCFS");
    apply_fr_fcfs(1'b0, "FR-FCFS off");

    // Start each stream a quarter row after the previous one, so their row changes do not coincide
    for (int s = 0; s < 4; s++)
      stream_line[s] = 128 * s;
    feeding = 1'b1;
    fork
      begin
        // Four read streams, one per bank address, each shared by sixteen sources and queued on its own
        while (feeding) begin
          int queued [4];
          queued = '{0, 0, 0, 0};
          foreach (waiting[i])
            queued[requests[waiting[i]].bank % 4]++;
          for (int s = 0; s < 4; s++) begin
            if (queued[s] < 12) begin
              int n;
              n = stream_line[s]++;
              void'(new_request(16 * s + (n % 16), 1'b0, make_addr(4 * (n % 8) + s, 40 * s + n / 512, (n / 8) % 64)));
            end
          end
          mc(1);
        end
      end
      begin
        // Fill the queues with DFI held off, then measure once the streams have settled
        dfi_init_complete = 1'b0;
        while (in_block < NUM_BANKS * BANK_CREDITS - 32)
          mc(1);
        note($sformatf("queues loaded with %0d requests", in_block));
        dfi_init_complete = 1'b1;
        mc(2000);
        measure_window("cycles_per_column");

        // Measure again with the bit set
        apply_fr_fcfs(1'b1, "FR-FCFS on under the workload");
        mc(2000);
        measure_window("fr_fcfs_cycles_per_column");
        apply_fr_fcfs(1'b0, "FR-FCFS off under the workload");
        mc(1000);
        feeding = 1'b0;
      end
    join
    waiting.delete();
    drain("workload");
  endtask

  // Return in the cycle after the next command of this kind
  task automatic wait_command(kind_t kind);
    longint start;
    start = cycle;
    while (last_seen[kind] < start)
      mc(1);
  endtask

  task automatic reset_alone(ref logic port, input string name, input int hold = 48);
    note($sformatf("%s asserted", name));
    port = 1'b0;
    mc(hold);
    port = 1'b1;
    note($sformatf("%s released", name));
  endtask

  // Send one request and compare the CA words of its RD or WR with the command truth table
  task automatic expect_ca_words(bit write, int bank, int row, logic [13:0] want_p0, logic [13:0] want_p1);
    int     tag;
    longint start;
    bit     seen;
    tag = new_request(7, write, make_addr(bank, row, 0));
    if (tag < 0) begin
      fail("CA words: no free tag");
      return;
    end
    start = cycle;
    seen  = 1'b0;
    while (!seen && cycle - start < 1000) begin
      mc(1);
      if (iss_valid === 1'b1 && int'(iss_tag) == tag) begin
        seen = 1'b1;
        if (dfi_address_p0 !== want_p0 || dfi_address_p1 !== want_p1)
          fail($sformatf("CA words of %s to bank %0d row %0d column 0: p0 %04h p1 %04h, expected p0 %04h p1 %04h",
                         write ? "WR" : "RD", bank, row, dfi_address_p0, dfi_address_p1, want_p0, want_p1));
        else
          note($sformatf("CA words of %s to bank %0d row %0d column 0: p0 %04h p1 %04h", write ? "WR" : "RD", bank,
                         row, dfi_address_p0, dfi_address_p1));
      end
    end
    if (!seen)
      fail($sformatf("CA words: %s to bank %0d never issued", write ? "WR" : "RD", bank));
  endtask

  task automatic run_reset_fe();
    power_on(reset_timing(), reset_rank_config(), 1'b0);
    wait_ready();

    // CA10 (AP) of RD and WR: high for a plain access, CA11 high for a full write
    while (u_checker.recoveries == 0)
      mc(1);
    expect_ca_words(1'b0, 5, 1234, 14'h015d, 14'h0400);
    expect_ca_words(1'b1, 9, 4321, 14'h024d, 14'h0c00);
    fork
      random_traffic(1400, 30, 3, 8);
      begin
        mc(1200);
        reset_alone(rst_fe_n, "rst_fe_n");
        wait_ready();
        mc(700);

        // Second pulse right after a write
        wait_command(CMD_WR);
        reset_alone(rst_fe_n, "rst_fe_n after a WR");
        wait_ready();
      end
    join
    drain("reset_fe");
    if (u_checker.recoveries != 1)
      fail($sformatf("%0d recovery sequences, rst_fe_n must not start one", u_checker.recoveries));
  endtask

  function automatic timing_t slow_timing();
    timing_t t;
    t                = reset_timing();
    t.t_rcd          = 20;
    t.t_rp           = 18;
    t.t_ras          = 34;
    t.t_rc           = 52;
    t.t_rtp          = 9;
    t.t_wr_pre       = 50;
    t.t_ccd_s        = 3;
    t.t_ccd_l        = 6;
    t.t_ccd_l_wr     = 20;
    t.t_rrd_s        = 3;
    t.t_rrd_l        = 6;
    t.t_faw          = 16;
    t.t_wtr_s        = 21;
    t.t_wtr_l        = 27;
    t.t_rtw          = 6;
    t.t_rfcsb        = 130;
    t.t_refsbrd      = 30;
    t.t_refi         = 2000;
    t.refresh_urgent = 2;
    return t;
  endfunction

  task automatic run_reset_mc();
    power_on(reset_timing(), reset_rank_config(), 1'b0);
    wait_ready();
    apply_timing(slow_timing(), "slow timings");
    check_registers("after apply");
    fork
      random_traffic(1600, 30, 3, 8);
      begin
        // Reset right behind a write
        mc(800);
        wait_command(CMD_WR);
        reset_alone(rst_mc_n, "rst_mc_n after a WR");
        wait_ready();
        mc(600);

        // Reset with a refresh in flight
        wait_command(CMD_REFSB);
        mc(4);
        reset_alone(rst_mc_n, "rst_mc_n 5 cycles after a REFsb");
        wait_ready();
        mc(600);

        // Release while dfi_init_complete is low
        rst_mc_n = 1'b0;
        note("rst_mc_n asserted with dfi_init_complete to fall");
        mc(10);
        dfi_init_complete = 1'b0;
        mc(40);
        rst_mc_n = 1'b1;
        mc(300);
        dfi_init_complete = 1'b1;
        note("dfi_init_complete raised 300 cycles after rst_mc_n release");
        wait_ready();
      end
    join
    check_registers("after rst_mc_n");
    wait_status(0, "mc_ready after rst_mc_n");
    drain("reset_mc");
    if (u_checker.recoveries != 4)
      fail($sformatf("%0d recovery sequences, expected 4", u_checker.recoveries));
  endtask

  function automatic timing_t ring_timing();
    timing_t t;
    t           = reset_timing();
    t.t_refi    = 16383;
    t.t_rfcsb   = 20;
    t.t_refsbrd = 2;
    t.t_faw     = 8;
    return t;
  endfunction

  // Contention around a rank change at apply_mc: before it the picks follow the old ranks, after it the new
  task automatic flip_at_apply(string what);
    pick_t  list [$];
    longint target;
    target = apply_mc;
    flip_set(list);
    until_cycle(target - 560);
    decided_now_only = 0;
    contention(list, target - 30, what);
    note($sformatf("%s: %0d picks decided by the old ranks just before the change, %0d by the new ranks after it", what,
                   flip_before, decided_now_only));
    if (flip_before == 0 || decided_now_only == 0)
      fail($sformatf("%s: the rank change is not visible in the issue order", what));
  endtask

  task automatic run_reset_q();
    rank_config_t r;
    longint       first_start;
    longint       start_q;
    power_on(ring_timing(), reset_rank_config(), 1'b1);
    wait_ready();
    drain("initial credits");

    // Make the design the ring master with its own settings
    r                  = reset_rank_config();
    r.master           = 1'b1;
    r.theta            = 10;
    r.ring_timeout     = 300;
    r.quantum          = 4500;
    r.shuffle_interval = 0;
    set_node_counts(3, 20, 3);
    write_rank(r);
    apply_and_wait("ranking settings");
    rank_now_config = r;
    ring_config     = r;
    ring_master     = 0;
    check_registers("after the ranking apply");

    // rst_q_n shortly after the node became master: the fresh copy must bring the programmed quantum
    mc(64);
    reset_alone(rst_q_n, "rst_q_n shortly after becoming master");
    wait_status(1, "q_ready after rst_q_n");
    check_registers("after rst_q_n");
    start_q = q_count;
    while (starts_seen == 0 && q_count < start_q + r.quantum + 400)
      mc(4);
    if (starts_seen == 0) begin
      fail($sformatf("the design sent no START within %0d clk_q cycles of rst_q_n release, its quantum is %0d",
                     r.quantum + 400, r.quantum));
      while (starts_seen == 0 && q_count < start_q + 65536 + 400)
        mc(4);
      if (starts_seen == 0) begin
        fail("the design sent no START as master");
        return;
      end
      note($sformatf("first START %0d clk_q cycles after rst_q_n release", dut_start_q - start_q));
    end
    count_check = 1'b1;

    // The design's own ranking applies at the common cycle
    while (commits_seen == 0 && q_count < dut_start_q + 400)
      mc(4);
    if (commits_seen == 0)
      fail("the design sent no COMMIT as master");
    else
      flip_at_apply("master apply");

    // Next quantum: a TOTAL is lost, so no COMMIT may follow
    drop_node  = 5;
    drop_kind  = 2;
    drop_index = 10;
    while (starts_seen < 2 && q_count < dut_start_q + r.quantum + 10)
      mc(4);
    until_q(dut_start_q + r.ring_timeout + 8);
    note($sformatf("SUM words with the node's own counts checked exactly: %0d", u_ring.sums_exact));
    if (u_ring.sums_exact < NUM_SOURCES)
      fail("the master's own counts were not checked");
    if (timeouts_seen == 0)
      fail("the lost TOTAL did not stop the COMMIT");
    if (commits_seen != 1)
      fail($sformatf("%0d COMMITs seen, expected 1", commits_seen));

    // rst_q_n alone, then the programmed settings must be in force again
    count_check = 1'b0;
    reset_alone(rst_q_n, "rst_q_n");
    wait_status(1, "q_ready after rst_q_n");
    check_registers("after rst_q_n");
    first_start = starts_seen;
    start_q     = q_count;
    while (starts_seen == first_start && q_count < start_q + r.quantum + 400)
      mc(4);
    if (starts_seen == first_start) begin
      fail($sformatf("the design sent no START within %0d clk_q cycles of rst_q_n release, its quantum is %0d",
                     r.quantum + 400, r.quantum));
      return;
    end

    // Its PARAM must carry the programmed settings
    until_q(dut_start_q + 200);

    // Follower through a reset of its own, then master with new settings and rst_q_n shortly after, as above
    r.master = 1'b0;
    write_rank(r);
    apply_and_wait("follower settings");
    ring_master     = -1;
    rank_now_config = r;
    reset_alone(rst_q_n, "rst_q_n as follower");
    wait_status(1, "q_ready as follower");
    r.master  = 1'b1;
    r.quantum = 4400;
    r.theta   = 12;
    write_rank(r);
    apply_and_wait("second master settings");
    rank_now_config = r;
    ring_config     = r;
    ring_master     = 0;
    mc(72);
    reset_alone(rst_q_n, "rst_q_n shortly after the apply");
    wait_status(1, "q_ready after the third rst_q_n");
    first_start = starts_seen;
    start_q     = q_count;
    while (starts_seen == first_start && q_count < start_q + r.quantum + 400)
      mc(4);
    if (starts_seen == first_start) begin
      fail($sformatf("the design sent no START within %0d clk_q cycles of rst_q_n release, its quantum is %0d",
                     r.quantum + 400, r.quantum));
      return;
    end
    until_q(dut_start_q + 120);
    drain("reset_q");
  endtask

  task automatic run_reset_h();
    logic [31:0]  data;
    rank_config_t r;
    timing_t      t;
    int           low_seen;
    power_on(reset_timing(), reset_rank_config(), 1'b0);
    wait_ready();
    r              = reset_rank_config();
    r.theta        = 12;
    r.ring_timeout = 600;
    r.quantum      = 9000;
    write_rank(r);
    apply_timing(slow_timing(), "slow timings");
    rank_now_config = r;
    ring_config     = r;
    check_registers("after apply");
    fork
      random_traffic(1000, 30, 3, 8);
      begin
        mc(1000);
        @(negedge hclk);
        hresetn = 1'b0;
        note("hresetn asserted");
        low_seen = 0;
        repeat (10) begin
          @(negedge hclk);
          if (ahb_hreadyout === 1'b0)
            low_seen++;
        end
        if (low_seen < 7)
          fail($sformatf("ahb_hreadyout high in %0d of the last 8 hclk cycles of hresetn", 10 - low_seen));

        // A transfer in the first cycle after release
        hresetn = 1'b1;
        note("hresetn released, reading TIMING0 at once");
        u_ahb.read_register(REG_TIMING0, data, 1'b1);
        if (data !== timing0_word(timing_now))
          fail($sformatf("first read after hresetn: TIMING0 %08h, expected %08h", data, timing0_word(timing_now)));
        check_registers("after hresetn");

        // Apply still works after the reload
        t           = slow_timing();
        t.t_rcd     = 22;
        t.t_wr_pre  = 55;
        t.t_rtw     = 8;
        apply_timing(t, "timings after hresetn");
        check_registers("after a new apply");
      end
    join
    drain("reset_h");
  endtask

  task automatic run_div_sync();
    int n;
    power_on(reset_timing(), reset_rank_config(), 1'b0);
    wait_ready();
    n = 0;
    fork
      begin
        // Row-hit read stream spread over every bank group
        for (int i = 0; i < 2400; i++)
          send(i % 64, 1'b0, make_addr(4 * (i % 8) + (i / 512) % 4, 7, (i / 8) % 64));
      end
      begin
        int positions [8] = '{1, 2, 3, 0, 2, 1, 3, 2};
        mc(1600);
        foreach (positions[k]) begin
          // div_sync is sampled at the next edge, so wait for the edge before the wanted position
          while ((u_phase.position + 1) % 4 != positions[k])
            mc(1);
          div_sync = 1'b1;
          mc(1);
          div_sync = 1'b0;
          note($sformatf("div_sync pulsed at clk_q position %0d", positions[k]));
          mc(300 + 7 * k);
        end
      end
    join
    note($sformatf("div_sync pulses: %0d aligned, %0d misaligned", u_phase.aligned_pulses, u_phase.misaligned_pulses));
    if (u_phase.misaligned_pulses < 6)
      fail("fewer misaligned div_sync pulses than planned");
    drain("div_sync");
  endtask

  task automatic run_ring();
    rank_config_t r;
    longint       s1;
    longint       applied_q;
    int           locality_zero [4] = '{1, 6, 11, 40};
    power_on(ring_timing(), reset_rank_config(), 1'b1);
    wait_ready();
    drain("initial credits");
    check_quanta(0, "before the first ranking");

    // Quantum 1: a ranking that lifts the high-numbered sources
    // A high theta puts intensity positions above 31 in the latency cluster, which the picks then show.
    r                  = reset_rank_config();
    r.theta            = 45;
    r.quantum          = 4500;
    r.shuffle_interval = 0;
    ring_config        = r;
    set_node_counts(8, 20, 5);
    count_check = 1'b1;
    s1          = q_count + 10;
    u_ring.start_master(8, s1);
    while (commits_seen == 0 && q_count < s1 + 400)
      mc(4);
    if (commits_seen == 0) begin
      fail("no COMMIT in the first quantum");
      return;
    end
    flip_at_apply("apply 1");
    check_quanta(1, "after apply 1");

    // Quantum 2: saturated sums, and rst_q_n during the TOTAL lap
    until_q(s1 + r.quantum - 200);
    set_node_counts(8, 20, 5);
    for (int s = 0; s < 4; s++)
      node_counts[12][s] = {MAX_REQUESTS - 20'd1, MAX_ROW_HITS, MAX_BUSY - 24'd1};
    open_rows(500, "rows opened before quantum 2");

    // Row hits wait in every bank across rst_q_n, so each column candidate must take up its reset rank
    begin
      pick_t list [$];
      for (int b = 0; b < NUM_BANKS; b++) begin
        pick_t p;
        p = '{source: 32 + b, bank: b, row: 500 + b, column: 1, write: 1'b0};
        list.push_back(p);
      end
      until_q(s1 + r.quantum + 40);
      fork
        contention(list, cycle + 4 * (s1 + r.quantum + 124 - q_count), "row hits across rst_q_n");
        begin
          until_q(s1 + r.quantum + 100);
          rst_q_n = 1'b0;
          note("rst_q_n asserted during the TOTAL lap");
          until_q(s1 + r.quantum + 112);
          rst_q_n = 1'b1;
          note("rst_q_n released");
        end
      join
    end

    // The reset ranks are back in the picks
    begin
      pick_t list [$];
      flip_set(list);
      decided_now_only = 0;
      until_q(s1 + r.quantum + 150);
      contention(list, cycle + 600, "ranks after rst_q_n");
      if (decided_now_only == 0)
        fail("rst_q_n: the reset ranks are not visible in the issue order");
      all_sources_set(list);
      contention(list, cycle + 400, "reset ranks of every source");
    end

    // Quantum 3: the node rejoins and applies the next ranking with the others
    r.theta            = 6;
    r.shuffle_interval = 20;
    ring_config        = r;
    set_node_counts(8, 25, 3);

    // Give a few bandwidth sources as many row hits as requests, so locality 0 meets negative ones
    foreach (locality_zero[i])
      node_counts[8][locality_zero[i]][43:24] = node_counts[8][locality_zero[i]][63:44];

    // Make one upper source the heaviest, so the bandwidth cluster is not a range of low sources
    node_counts[8][51][63:44] = 20'd2000;
    until_q(s1 + 2 * r.quantum + 400);
    if (commits_seen < 2) begin
      fail("no COMMIT in the third quantum");
      return;
    end
    if (timeouts_seen != 1)
      fail($sformatf("%0d ring timeouts, expected 1 for the quantum cut by rst_q_n", timeouts_seen));
    flip_at_apply("apply 3");
    if (applies != 2)
      fail($sformatf("%0d rankings applied, expected 2", applies));
    applied_q = apply_q;

    // Late in the shuffle round nearly every member has moved, so compare every source there in both bank orders
    begin
      pick_t list [$];
      until_q(applied_q + (u_ring.live_ranking.members - 14) * r.shuffle_interval);
      all_sources_set(list);
      contention(list, cycle + 200, "late shuffle steps");
      mirrored_sources_set(list);
      contention(list, cycle + 200, "late shuffle steps, mirrored");
    end

    // Pick again once the shuffle counter has wrapped at the cluster size
    begin
      pick_t  list [$];
      longint wrapped;
      wrapped = applied_q + (u_ring.live_ranking.members + 2) * r.shuffle_interval;
      note($sformatf("shuffle wraps after %0d steps, picks resume at clk_q %0d", u_ring.live_ranking.members,
                     wrapped));
      until_q(wrapped);
      all_sources_set(list);
      contention(list, cycle + 400, "shuffle after the wrap");
    end
    note($sformatf("SUM words with the node's own counts checked: %0d, exactly %0d, saturated %0d", u_ring.sums_checked,
                   u_ring.sums_exact, u_ring.sums_saturated));
    if (u_ring.sums_saturated < 4)
      fail("fewer than 4 saturated sums on the ring");
    drain("ring");
  endtask

  task automatic run_ordering();
    pick_t list [$];
    pick_t p;
    power_on(ring_timing(), reset_rank_config(), 1'b1);
    wait_ready();
    drain("initial credits");

    // Equal keys of one source in two banks
    list.delete();
    p = '{source: 5, bank: 2, row: 10, column: 1, write: 1'b0};
    list.push_back(p);
    p = '{source: 5, bank: 6, row: 20, column: 2, write: 1'b0};
    list.push_back(p);
    contention(list, cycle + 400, "equal keys in banks 2 and 6");

    // Compare equal ranks in two banks at ages below saturation
    // The first two settle times put the younger request on an odd and an even age step, the last two differ by one cycle.
    age_pairs('{9, 20}, '{5, 28}, '{2, 17}, 96, 40, "age steps, short settle");
    age_pairs('{9, 20}, '{5, 28}, '{2, 17}, 96, 56, "age steps, long settle");
    age_pairs('{9, 20}, '{5, 28}, '{2, 17}, 96, 57, "age steps, long settle and one cycle");

    // Write then read of one line, the read's source ranked higher
    list.delete();
    p = '{source: 60, bank: 7, row: 30, column: 5, write: 1'b1};
    list.push_back(p);
    p = '{source: 2, bank: 7, row: 30, column: 5, write: 1'b0};
    list.push_back(p);
    contention(list, cycle + 400, "write then read of one line");

    // The same with the bank open on that row, and a read, write, read chain
    list.delete();
    p = '{source: 61, bank: 7, row: 30, column: 6, write: 1'b1};
    list.push_back(p);
    p = '{source: 1, bank: 7, row: 30, column: 6, write: 1'b0};
    list.push_back(p);
    p = '{source: 0, bank: 7, row: 31, column: 6, write: 1'b0};
    list.push_back(p);
    contention(list, cycle + 400, "write then read with the row open");
    list.delete();
    p = '{source: 50, bank: 12, row: 3, column: 9, write: 1'b0};
    list.push_back(p);
    p = '{source: 40, bank: 12, row: 3, column: 9, write: 1'b1};
    list.push_back(p);
    p = '{source: 3, bank: 12, row: 3, column: 9, write: 1'b0};
    list.push_back(p);
    contention(list, cycle + 400, "read, write, read of one line");

    // Random sets under the picker check
    for (int round = 0; round < 4; round++) begin
      int per_bank [NUM_BANKS];
      list.delete();
      foreach (per_bank[b])
        per_bank[b] = 0;
      while (list.size() < 40) begin
        p.bank = draw(31, 0);
        if (per_bank[p.bank] >= WINDOW_DEPTH)
          continue;
        per_bank[p.bank]++;
        p.source = draw(63, 0);
        p.row    = draw(2, 0);
        p.column = draw(3, 0);
        p.write  = draw(3, 0) == 0;
        list.push_back(p);
      end
      contention(list, cycle + 400, $sformatf("random set %0d", round));
    end

    // Crowded same-line traffic
    random_traffic(900, 40, 2, 4, 8, 11);
    drain("ordering");

    // Short t_rtp and t_wr_pre, so a bank's PRE follows its own column command within two cycles
    begin
      timing_t t;
      t          = timing_now;
      t.t_rtp    = 1;
      t.t_wr_pre = 2;
      apply_timing(t, "t_rtp 1, t_wr_pre 2");
      traffic_for(10000, 30, 3, 8);
      drain("short t_rtp and t_wr_pre");
    end
  endtask

  task automatic run_refresh();
    timing_t t;
    t                = reset_timing();
    t.t_refi         = 700;
    t.refresh_urgent = 2;
    power_on(t, reset_rank_config(), 1'b1);
    wait_ready();

    // Row hits at bank index 0 in every group, with row hits of set 1 beside them
    for (int i = 0; i < 2600; i++) begin
      int g;
      g = i % 8;
      if (i % 4 == 3)
        send(i % 64, 1'b0, make_addr(4 * g + 1, 9, (i / 8) % 64));
      else
        send(i % 64, 1'b0, make_addr(4 * g, 5, (i / 8) % 64));
    end
    mc(200);
    t.refresh_urgent = 1;
    apply_timing(t, "refresh_urgent 1");
    for (int i = 0; i < 1200; i++)
      send(i % 64, i % 5 == 0, make_addr(4 * (i % 8), 5, (i / 8) % 64));
    drain("refresh");
    if (refresh_count < 40)
      fail($sformatf("only %0d REFsb commands", refresh_count));
    refresh_debt_kept();
    refresh_urgent_lowered();
    refresh_urgent_seven();
    refresh_on_due();
  endtask

  // Apply a new t_refi away from the dues
  // An interval that ends while the copy is in flight may take either length
  // in the design, so the bench waits until no set's interval ends within
  // the next 250 cycles.
  task automatic apply_timing_between_dues(timing_t t, string what);
    bit near;
    do begin
      near = 1'b0;
      for (int s = 0; s < NUM_SETS; s++)
        if (u_checker.next_due[s] != NEVER && u_checker.next_due[s] >= cycle && u_checker.next_due[s] - cycle < 250)
          near = 1'b1;
      if (near)
        mc(1);
    end while (near);
    apply_timing(t, what);
  endtask

  // Refresh debt built while dfi_init_complete is low is kept whole and paid back
  // Nine intervals with DFI held off put every set above seven owed refreshes.
  task automatic refresh_debt_kept();
    timing_t t;
    longint  owed [NUM_SETS];
    longint  paid [NUM_SETS];
    longint  start;
    t                = reset_timing();
    t.t_refi         = 1000;
    t.refresh_urgent = 1;
    apply_timing_between_dues(t, "debt kept: t_refi 1000, refresh_urgent 1");
    for (int s = 0; s < NUM_SETS; s++) begin
      owed[s] = u_checker.dues_total[s] - u_checker.debt[s];
      paid[s] = u_checker.refreshes_total[s];
    end
    @(negedge clk_mc);
    dfi_init_complete = 1'b0;
    note("debt kept: dfi_init_complete low for nine intervals");
    mc(9 * t.t_refi + 50);
    dfi_init_complete = 1'b1;
    note("debt kept: dfi_init_complete high, no requests");
    mc(4);
    start = cycle;
    while (cycle <= u_checker.catch_up_until && cycle - start < 30000)
      mc(1);
    mc(t.t_refi);
    for (int s = 0; s < NUM_SETS; s++) begin
      owed[s] = u_checker.dues_total[s] - owed[s];
      paid[s] = u_checker.refreshes_total[s] - paid[s];
      note($sformatf("debt kept: set %0d owed %0d refreshes and received %0d REFsb", s, owed[s], paid[s]));
      if (owed[s] - paid[s] > t.refresh_urgent + 1)
        fail($sformatf("debt kept: set %0d received %0d REFsb for %0d owed refreshes, more than refresh_urgent + 1 still owed",
                       s, paid[s], owed[s]));
    end
  endtask

  // refresh_urgent 7 with slow closing, DFI held off for an interval in the middle
  task automatic refresh_urgent_seven();
    timing_t t;
    t                = reset_timing();
    t.refresh_urgent = 7;
    t.t_refi         = 560;
    t.t_rfcsb        = 120;
    t.t_wr_pre       = 120;
    t.t_ras          = 120;
    apply_timing(t, "refresh_urgent 7");
    reset_alone(rst_mc_n, "rst_mc_n with refresh_urgent 7");
    wait_ready();
    fork
      traffic_for(12600, 70, 2, 8);
      begin
        mc(6000);
        dfi_init_complete = 1'b0;
        note("refresh_urgent 7: dfi_init_complete low");
        mc(600);
        dfi_init_complete = 1'b1;
        note("refresh_urgent 7: dfi_init_complete high");
      end
    join
    drain("refresh_urgent 7");
  endtask

  // REFsb that fall on a due of their own set
  // In a catch-up with refresh_urgent 1 the set being paid takes a REFsb every
  // t_rfcsb cycles, so with t_refi ten times t_rfcsb about one of its dues in
  // nine meets its own REFsb when the train lies on the due grid. The rise of
  // dfi_init_complete is swept over every cycle of the grid, because the delay
  // to the first REFsb is the design's.
  task automatic refresh_on_due();
    timing_t t;
    longint  most;
    int      recovered;
    t                = reset_timing();
    t.t_refi         = 40;
    t.t_rfcsb        = 8;
    t.refresh_urgent = 1;

    // t_refsbrd 4 lets an ACT fit between the REFsb of the sets. At 27 the
    // request sent on the first credit would starve.
    t.t_refsbrd      = 4;
    apply_timing(t, "due sweep: t_refi 40, t_rfcsb 8, t_refsbrd 4, refresh_urgent 1");
    recovered = u_checker.recoveries;
    reset_alone(rst_mc_n, "rst_mc_n for the due sweep");
    wait_ready();
    while (u_checker.recoveries == recovered && cycle < watchdog_limit)
      mc(1);

    // Recover at t_rfcsb 8, catch up at 4
    // The dues of the sets then lie eight cycles apart, so a set that a due
    // makes urgent again takes the REFsb slot between two dues, not the due
    // of the next set.
    t.t_rfcsb = 4;
    apply_timing(t, "due sweep: t_rfcsb 4");

    most = 0;
    for (int offset = 0; offset < t.t_rfcsb; offset++) begin
      longint owed [NUM_SETS];
      longint paid [NUM_SETS];
      longint on_due;
      longint start;
      for (int s = 0; s < NUM_SETS; s++) begin
        owed[s] = u_checker.dues_total[s];
        paid[s] = u_checker.refreshes_total[s];
      end
      on_due = u_checker.refreshes_on_due;

      // Hold for 32 intervals, then rise at this offset from the dues
      @(negedge clk_mc);
      dfi_init_complete = 1'b0;
      mc(32 * t.t_refi);
      while ((u_checker.next_due[0] - cycle) % longint'(t.t_rfcsb) != offset)
        mc(1);
      dfi_init_complete = 1'b1;
      note($sformatf("due sweep: dfi_init_complete high %0d cycles before a due of set 0", u_checker.next_due[0] - cycle));

      mc(4);
      start = cycle;
      while (cycle <= u_checker.catch_up_until && cycle - start < 30000)
        mc(1);
      mc(t.t_refi);
      on_due = u_checker.refreshes_on_due - on_due;
      if (on_due > most)
        most = on_due;
      note($sformatf("due sweep: %0d REFsb fell on a due of their own set", on_due));
      for (int s = 0; s < NUM_SETS; s++) begin
        owed[s] = u_checker.dues_total[s] - owed[s];
        paid[s] = u_checker.refreshes_total[s] - paid[s];
        if (owed[s] - paid[s] > int'(t.refresh_urgent) + 1)
          fail($sformatf("due sweep: set %0d received %0d REFsb for %0d owed refreshes, more than refresh_urgent + 1 still owed",
                         s, paid[s], owed[s]));
      end
    end
    if (most < 8)
      fail($sformatf("due sweep: at most %0d REFsb fell on a due of their own set in one hold, expected 8 or more", most));
    drain("due sweep");
  endtask

  // refresh_urgent lowered from 5 to 2 under traffic while t_rfcsb rises from 1 to 208
  // t_refi stays at 1,000 from the phase before, so no interval length is in
  // doubt, and rst_mc_n starts every interval afresh at the recovery.
  task automatic refresh_urgent_lowered();
    timing_t t;
    t                = reset_timing();
    t.refresh_urgent = 5;
    t.t_refi         = 1000;
    t.t_rfcsb        = 1;
    apply_timing(t, "refresh_urgent 5, t_rfcsb 1");
    reset_alone(rst_mc_n, "rst_mc_n with refresh_urgent 5");
    wait_ready();
    fork
      traffic_for(12400, 30, 3, 8);
      begin
        // Four intervals after the recovery every set owes four refreshes
        mc(4400);
        t.refresh_urgent = 2;
        t.t_rfcsb        = 208;
        apply_timing(t, "refresh_urgent 2, t_rfcsb 208");
      end
    join
    drain("refresh_urgent lowered");
  endtask

  task automatic run_timing();
    timing_t t;
    t                = reset_timing();
    t.t_rcd          = 8;
    t.t_rp           = 9;
    t.t_ras          = 20;
    t.t_rc           = 30;
    t.t_rtp          = 4;
    t.t_wr_pre       = 25;
    t.t_ccd_s        = 2;
    t.t_ccd_l        = 4;
    t.t_ccd_l_wr     = 12;
    t.t_rrd_s        = 3;
    t.t_rrd_l        = 4;
    t.t_faw          = 14;
    t.t_wtr_s        = 10;
    t.t_wtr_l        = 14;
    t.t_rtw          = 5;
    t.t_rfcsb        = 60;
    t.t_refsbrd      = 12;
    t.t_refi         = 1500;
    t.refresh_urgent = 2;
    power_on(t, reset_rank_config(), 1'b1);
    wait_ready();
    check_registers("timings written before reset release");
    random_traffic(1800, 40, 4, 8);
    apply_timing(slow_timing(), "slow timings under traffic");
    random_traffic(1200, 40, 4, 8);
    drain("timing");

    // Every timing field at 1, so candidates change in nearly every cycle
    t                = fast_timing();
    apply_timing(t, "every timing field at 1");
    traffic_for(12000, 40, 3, 8);
    drain("timing fields at 1");
  endtask

  function automatic timing_t fast_timing();
    timing_t t;
    t                = reset_timing();
    t.t_rcd          = 1;
    t.t_rp           = 1;
    t.t_ras          = 1;
    t.t_rc           = 1;
    t.t_rtp          = 1;
    t.t_wr_pre       = 1;
    t.t_ccd_s        = 2;
    t.t_ccd_l        = 1;
    t.t_ccd_l_wr     = 1;
    t.t_rrd_s        = 1;
    t.t_rrd_l        = 1;
    t.t_faw          = 1;
    t.t_wtr_s        = 1;
    t.t_wtr_l        = 1;
    t.t_rtw          = 1;
    t.t_rfcsb        = 1;
    t.t_refsbrd      = 1;
    t.t_refi         = 3000;
    t.refresh_urgent = 2;
    return t;
  endfunction

  task automatic run_credits();
    longint returned;
    longint start;
    hold_sending = 1'b1;
    power_on(reset_timing(), reset_rank_config(), 1'b0);
    wait_ready();

    // Count the initial credits
    start = cycle;
    do begin
      mc(2);
      returned = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        returned += BANK_CREDITS - owed[b];
    end while (returned < NUM_BANKS * BANK_CREDITS && cycle - start < 2 * (NUM_BANKS * BANK_CREDITS + 80));
    note($sformatf("%0d initial credits in %0d clk_mc cycles", returned, cycle - start));
    if (returned < NUM_BANKS * BANK_CREDITS)
      fail("the initial credits did not all arrive");
    else if (cycle - start > 2 * (NUM_BANKS * BANK_CREDITS + 40))
      fail("the initial credits took more than one beat each");
    drain("initial credits");
    for (int b = 0; b < NUM_BANKS; b++)
      if (owed[b] != 0)
        fail($sformatf("bank %0d: %0d credits still owed", b, owed[b]));

    // dfi_init_complete falls during traffic
    fork
      random_traffic(600, 30, 3, 8);
      begin
        mc(500);
        dfi_init_complete = 1'b0;
        note("dfi_init_complete low");
        mc(400);
        dfi_init_complete = 1'b1;
        note("dfi_init_complete high");
      end
    join
    drain("init low");

    // Every credit in use at once
    @(negedge clk_mc);
    dfi_init_complete = 1'b0;
    for (int i = 0; i < NUM_BANKS * BANK_CREDITS; i++)
      send(i % 64, i % 3 == 0, make_addr(i % 32, (i / 32) % 2, i % 64));
    while (waiting.size() > 0)
      mc(1);
    mc(20);
    if (in_block != NUM_BANKS * BANK_CREDITS)
      fail($sformatf("%0d requests in the block with every credit used", in_block));
    if (credits_held() != 0)
      fail($sformatf("%0d credits held with every queue full", credits_held()));
    dfi_init_complete = 1'b1;
    drain("full queues");
  endtask

  // FR-FCFS fallback

  // Build older misses ahead of younger hits
  function automatic void hit_miss_set(ref pick_t list [$], input int base);
    list.delete();
    for (int b = 0; b < NUM_BANKS; b++) begin
      pick_t p;
      p = '{source: b, bank: b, row: base + b + 1, column: 2, write: 1'b0};
      list.push_back(p);
      p = '{source: 32 + b, bank: b, row: base + b, column: 3, write: 1'b0};
      list.push_back(p);
    end
  endfunction

  // Check age before bank index
  // The older request is in bank 28 and its source has the lower reset rank.
  task automatic age_order(int settle, string what);
    int     older;
    int     younger;
    longint refreshes;
    @(negedge clk_mc);
    dfi_init_complete = 1'b0;
    send_tagged(40, 28, 70 + settle, older);
    until_cycle(requests[older].accepted + 96);
    send_tagged(3, 3, 70 + settle, younger);
    until_cycle(requests[younger].accepted + settle);
    refreshes        = refresh_count;
    decided_now_only = 0;
    serve_set(2, cycle, what, 600);
    if (refresh_count == refreshes && dram.last_act[28] > dram.last_act[3])
      fail($sformatf("%s: ACT to bank 3 for the younger request at %0d, before bank 28 at %0d", what, dram.last_act[3],
                     dram.last_act[28]));
  endtask

  // Build older misses of low-ranked sources
  // Every bank then opens a different row under FR-FCFS than under the reset
  // ranks. The rows move on with each use, so neither request is a row hit.
  int against_rows = 2000;

  function automatic void age_against_rank_set(ref pick_t list [$]);
    list.delete();
    for (int b = 0; b < NUM_BANKS; b++) begin
      pick_t p;
      p = '{source: 63 - b, bank: b, row: against_rows + b, column: 4, write: 1'b0};
      list.push_back(p);
      p = '{source: b, bank: b, row: against_rows + 40 + b, column: 5, write: 1'b0};
      list.push_back(p);
    end
    against_rows += 100;
  endfunction

  // Require discriminating picks
  function automatic void require_visible(string what);
    if (decided_now_only == 0)
      fail($sformatf("%s: no pick told the ranks in force from the alternative", what));
    else
      note($sformatf("%s: %0d picks only the ranks in force explain", what, decided_now_only));
  endfunction

  // Switch the bit under a waiting set
  task automatic switch_under_set(bit value, string what);
    pick_t list [$];
    age_against_rank_set(list);
    load_set(list);
    mc(300);
    apply_fr_fcfs(value, what);
    decided_now_only = 0;
    serve_set(list.size(), rank_hold_to + 1, what);
    require_visible(what);
  endtask

  task automatic checked_set(ref pick_t list [$], input string what, input bit visible = 1'b1);
    decided_now_only = 0;
    contention(list, -320, what);
    if (visible)
      require_visible(what);
    else
      note($sformatf("%s: %0d picks only the ranks in force explain", what, decided_now_only));
  endtask

  // Toggle the bit at random times
  task automatic toggle_bit(int count, string what);
    for (int i = 0; i < count; i++) begin
      mc(draw(600, 200));
      apply_fr_fcfs(!fr_fcfs_applied, $sformatf("%s, switch %0d", what, i + 1));
    end
  endtask

  // Record the ring outputs of one quantum
  localparam int RING_RECORD = 600;

  logic [66:0] ring_record [2][RING_RECORD];

  task automatic record_ring(longint from_q, int pass);
    for (int i = 0; i < RING_RECORD; i++) begin
      until_q(from_q + i);
      ring_record[pass][i] = {ring_out_valid, ring_out_kind, ring_out_data};
    end
  endtask

  function automatic void compare_ring_records();
    int differences;
    differences = 0;
    for (int i = 0; i < RING_RECORD; i++) begin
      if (ring_record[0][i] !== ring_record[1][i]) begin
        differences++;
        if (differences <= 3)
          fail($sformatf("ring output %0d clk_q cycles after START: %h with the bit clear, %h with it set", i,
                         ring_record[0][i], ring_record[1][i]));
      end
    end
    if (differences == 0) begin
      int messages;
      messages = 0;
      for (int i = 0; i < RING_RECORD; i++)
        if (ring_record[0][i][66])
          messages++;
      note($sformatf("ring outputs equal cycle for cycle over %0d clk_q cycles, %0d messages", RING_RECORD, messages));
      if (messages < 2 * NUM_SOURCES + 3)
        fail($sformatf("only %0d ring messages recorded in a quantum", messages));
    end
  endfunction

  // Wait for the design's next START
  task automatic wait_dut_start(string what);
    int     seen;
    longint start_q;
    seen    = starts_seen;
    start_q = q_count;
    while (starts_seen == seen && q_count < start_q + 1500)
      mc(4);
    if (starts_seen == seen)
      fail($sformatf("%s: the design sent no START within 1500 clk_q cycles", what));
  endtask

  task automatic run_fr_fcfs();
    pick_t        list [$];
    pick_t        p;
    rank_config_t r;
    logic [31:0]  data;
    longint       s0;
    longint       s1;
    longint       s2;
    longint       s3;
    int           picked;
    int           locality_zero [4] = '{1, 6, 11, 40};
    power_on(ring_timing(), reset_rank_config(), 1'b1);
    wait_ready();
    drain("initial credits");
    check_source_line = 1'b1;

    // Cut the ring, with no master
    ring_cut = 1'b1;
    switch_under_set(1'b1, "FR-FCFS on with the ring cut");

    // Check FR-FCFS order
    all_sources_set(list);
    checked_set(list, "every source, FR-FCFS");
    mirrored_sources_set(list);
    checked_set(list, "every source mirrored, FR-FCFS");
    open_rows(600, "rows opened for FR-FCFS");
    hit_miss_set(list, 600);
    checked_set(list, "younger row hits behind older misses");
    age_order(40, "FR-FCFS age steps, short settle");
    age_order(57, "FR-FCFS age steps, long settle");
    list.delete();
    p = '{source: 60, bank: 7, row: 30, column: 5, write: 1'b1};
    list.push_back(p);
    p = '{source: 2, bank: 7, row: 30, column: 5, write: 1'b0};
    list.push_back(p);
    p = '{source: 1, bank: 7, row: 31, column: 6, write: 1'b0};
    list.push_back(p);
    contention(list, cycle + 400, "FR-FCFS write then read of one line");
    for (int round = 0; round < 4; round++) begin
      int per_bank [NUM_BANKS];
      list.delete();
      foreach (per_bank[b])
        per_bank[b] = 0;
      while (list.size() < 40) begin
        p.bank = draw(31, 0);
        if (per_bank[p.bank] >= WINDOW_DEPTH)
          continue;
        per_bank[p.bank]++;
        p.source = draw(63, 0);
        p.row    = draw(2, 0);
        p.column = draw(3, 0);
        p.write  = draw(3, 0) == 0;
        list.push_back(p);
      end
      contention(list, -320, $sformatf("FR-FCFS random set %0d", round));
    end
    switch_under_set(1'b0, "FR-FCFS off with the ring cut");

    // Make the design master of the cut ring
    r                = rank_now_config;
    r.master         = 1'b1;
    r.fr_fcfs        = 1'b1;
    r.quantum        = 1000;
    r.ring_timeout   = 300;
    ring_config      = r;
    ring_master      = 0;
    apply_rank(r, "master with the ring cut, FR-FCFS on");
    age_against_rank_set(list);
    checked_set(list, "FR-FCFS as master with the ring cut");
    wait_dut_start("master with the ring cut");
    until_q(dut_start_q + 200);
    r.master    = 1'b0;
    ring_master = -1;
    apply_rank(r, "follower again");
    mc(80);
    ring_cut = 1'b0;

    // Toggle the bit under load
    fork
      random_traffic(1500, 40, 2, 4, 8, 15);
      toggle_bit(8, "crowded lines");
    join
    drain("FR-FCFS switched under crowded lines");
    fork
      random_traffic(1500, 30, 3, 8);
      toggle_bit(8, "random traffic");
    join
    drain("FR-FCFS switched under random traffic");

    // Make the design master, quantum 1,000
    r                  = rank_now_config;
    r.master           = 1'b1;
    r.quantum          = 1000;
    r.ring_timeout     = 300;
    r.shuffle_interval = 0;
    ring_config        = r;
    ring_master        = 0;
    count_check        = 1'b0;
    apply_rank(r, "master, quantum 1000, FR-FCFS on");
    check_registers("master with FR-FCFS");

    // Pulse rst_q_n with the bit set
    age_against_rank_set(list);
    load_set(list);
    mc(300);
    rst_q_n = 1'b0;
    note("rst_q_n asserted with FR-FCFS on");
    mc(48);
    decided_now_only = 0;
    serve_set(list.size(), cycle, "reset ranks while rst_q_n is low");
    require_visible("reset ranks while rst_q_n is low");
    age_against_rank_set(list);
    load_set(list);
    mc(300);
    rst_q_n = 1'b1;
    note("rst_q_n released");
    wait (ranks_forced);
    decided_now_only = 0;
    serve_set(list.size(), rank_hold_to + 1, "FR-FCFS 16 clk_q cycles after rst_q_n");
    require_visible("FR-FCFS 16 clk_q cycles after rst_q_n");
    wait_status(1, "q_ready after rst_q_n");
    check_registers("after rst_q_n with FR-FCFS");

    // Pulse hresetn with the bit set
    age_against_rank_set(list);
    load_set(list);
    mc(300);
    @(negedge hclk);
    hresetn = 1'b0;
    note("hresetn asserted with FR-FCFS on");
    mc(20);
    decided_now_only = 0;
    serve_set(list.size(), cycle, "FR-FCFS while hresetn is low");
    require_visible("FR-FCFS while hresetn is low");
    @(negedge hclk);
    hresetn = 1'b1;
    note("hresetn released, reading RANK_CTRL at once");
    u_ahb.read_register(REG_RANK_CTRL, data, 1'b1);
    if (data !== rank_ctrl_word(rank_now_config))
      fail($sformatf("first read after hresetn: RANK_CTRL %08h, expected %08h", data, rank_ctrl_word(rank_now_config)));
    check_registers("after hresetn with FR-FCFS");

    // Apply again after the reload
    r.ring_timeout = 320;
    ring_config    = r;
    apply_rank(r, "ring timeout after hresetn");
    age_against_rank_set(list);
    checked_set(list, "FR-FCFS after hresetn and an apply");

    // Return to follower and reset the node
    // Quanta of 1,000 cycles leave a ranking computation pending, which
    // rst_q_n clears before the bench master starts.
    wait_dut_start("master after hresetn");
    until_q(dut_start_q + 200);
    r.master    = 1'b0;
    ring_master = -1;
    apply_rank(r, "follower with FR-FCFS");
    reset_alone(rst_q_n, "rst_q_n as follower with FR-FCFS");
    wait (ranks_forced);
    age_against_rank_set(list);
    checked_set(list, "FR-FCFS after rst_q_n as follower");
    wait_status(1, "q_ready as follower");
    apply_fr_fcfs(1'b0, "FR-FCFS off before the ring quanta");

    // Let the count drain finish
    // A column command reaches the count RAM up to 64 clk_q cycles after it
    // issues, which would move it into the next quantum.
    mc(4 * 2 * NUM_SOURCES);

    // Start ring quanta, shuffle interval 1
    r                  = reset_rank_config();
    r.theta            = 45;
    r.quantum          = 4500;
    r.shuffle_interval = 1;
    ring_config        = r;
    set_node_counts(8, 20, 5);
    count_check = 1'b1;
    s0 = q_count + 10;
    s1 = s0 + r.quantum;
    s2 = s1 + r.quantum;
    s3 = s2 + r.quantum;
    u_ring.start_master(8, s0);

    // Compare quanta 1 and 2
    // Neither follows a quantum with traffic, so the design adds zero counts in both.
    record_ring(s1, 0);
    until_q(s1 + 700);
    apply_fr_fcfs(1'b1, "FR-FCFS on between quanta 1 and 2");
    record_ring(s2, 1);
    compare_ring_records();

    // Compete every source over shuffle steps
    // The mirrored set puts source 0 behind another request. The computed
    // ranking mostly agrees with FR-FCFS there, so only the plain set must
    // show picks that the ranking would have made otherwise.
    picked = 0;
    while (q_count + 400 < s3) begin
      if (picked % 2 == 0) begin
        all_sources_set(list);
        checked_set(list, $sformatf("FR-FCFS over shuffle steps, set %0d", picked));
      end else begin
        mirrored_sources_set(list);
        checked_set(list, $sformatf("FR-FCFS over shuffle steps, set %0d mirrored", picked), 1'b0);
      end
      picked++;
    end
    note($sformatf("%0d sets served under FR-FCFS, %0d rankings applied", picked, applies));

    // Apply quantum 3 under FR-FCFS
    r.theta            = 6;
    r.shuffle_interval = 20;
    ring_config        = r;
    set_node_counts(8, 25, 3);
    foreach (locality_zero[i])
      node_counts[8][locality_zero[i]][43:24] = node_counts[8][locality_zero[i]][63:44];
    node_counts[8][51][63:44] = 20'd2000;
    until_q(s3 + 300);
    u_ring.master_next_start = NEVER;
    until_q(apply_q - 120);
    all_sources_set(list);
    checked_set(list, "FR-FCFS across the apply of quantum 3");
    if (applies != 4)
      fail($sformatf("%0d rankings applied by the end of quantum 3, expected 4", applies));

    // Clear the bit mid-round
    until_q(apply_q + 10 * r.shuffle_interval + 5);
    apply_fr_fcfs(1'b0, "FR-FCFS off in the shuffle round");
    note($sformatf("ranking back at shuffle step %0d", u_ring.step));
    all_sources_set(list);
    checked_set(list, "ranking back after FR-FCFS");
    mirrored_sources_set(list);
    checked_set(list, "ranking back after FR-FCFS, mirrored");
    drain("fr_fcfs");
  endtask

  // Watchdog
  longint watchdog_limit = 0;

  initial begin
    wait (watchdog_limit > 0);
    wait (cycle >= watchdog_limit);
    fail($sformatf("watchdog: run still going after %0d clk_mc cycles", watchdog_limit));
    finish_run();
  end

  task automatic finish_run();
    if (unfinished() != 0)
      fail($sformatf("%0d requests unfinished at the end", unfinished()));
    u_checker.report();
    note($sformatf("%0d requests accepted, %0d issued, %0d columns, %0d REFsb, %0d AHB transfers", accepted_total,
                   issued_total, column_count, refresh_count, u_ahb.transfers));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run %s", errors, test);
    $finish;
  endtask

  int seed = 0;

  initial begin
    init_state();
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    // Seed the traffic when asked, so a run that found a fault repeats it whatever the simulator seed
    if ($value$plusargs("seed=%d", seed))
      seed_draws(seed);
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("limit=%d", watchdog_limit))
      watchdog_limit = (test == "fr_fcfs") ? 240000 : 120000;
    note($sformatf("run %s, clk_mc period %0.3f ns", test, period_ns));
    case (test)
      "workload": run_workload();
      "reset_fe": run_reset_fe();
      "reset_mc": run_reset_mc();
      "reset_q":  run_reset_q();
      "reset_h":  run_reset_h();
      "div_sync": run_div_sync();
      "ring":     run_ring();
      "ordering": run_ordering();
      "refresh":  run_refresh();
      "timing":   run_timing();
      "credits":  run_credits();
      "fr_fcfs":  run_fr_fcfs();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
