// Register reload race testbench

`timescale 1ps / 100fs

module reload_race_tb;

  import twinspot_pkg::*;

  localparam real MC_HALF      = 555.5;
  localparam real MC_PERIOD    = 1111.0;
  localparam real Q_PERIOD     = 4444.0;
  localparam real H_HALF       = 2000.0;
  localparam real MC_BOUND     = 1111.0;
  localparam real Q_BOUND      = 4000.0;
  localparam real SELECT_DELAY = 500.0;
  localparam int  MC           = 0;
  localparam int  Q            = 1;

  // Sweep plan
  // The hclk phase is counted from a clk_q edge, which is also a clk_mc edge.
  // The clk_mc side repeats every 1,111 ps, the clk_q side every 4,444 ps.
  localparam real MC_PHASE_STEP   = 10.0;
  localparam int  MC_PHASES       = 111;
  localparam real MC_FIRST_OFFSET = 15000.0;
  localparam int  MC_OFFSETS      = 5;
  localparam real Q_PHASE_STEP    = 20.0;
  localparam int  Q_PHASES        = 222;
  localparam real Q_FIRST_OFFSET  = 13000.0;
  localparam int  Q_OFFSETS       = 8;
  localparam real COVER_BEFORE    = 500.0;
  localparam real COVER_AFTER     = 500.0;
  localparam real COVER_GAP       = 50.0;
  localparam int  BIN_WIDTH       = 500;
  localparam int  UNSAMPLED_BIN   = 1000000;

  string domain_names [2] = '{"rst_mc_n", "rst_q_n"};

  // Print every trial with +trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_TIMING0   = 12'h010;
  localparam logic [11:0] REG_TIMING1   = 12'h014;
  localparam logic [11:0] REG_TIMING2   = 12'h018;
  localparam logic [11:0] REG_TIMING3   = 12'h01c;
  localparam logic [11:0] REG_REFRESH   = 12'h020;
  localparam logic [11:0] REG_RANK_CTRL = 12'h030;
  localparam logic [11:0] REG_QUANTUM   = 12'h034;

  logic        clk_mc = 1'b0;
  logic        hclk = 1'b0;
  logic        div_sync = 1'b0;
  logic        rst_mc_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        rst_q_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  // Clock entry and registers, as wired in twinspot_sched
  logic           clk_fe;
  logic           clk_q;
  logic           fe_edge;
  logic           q_edge;
  logic           mc_rst;
  logic           mc_req_rst;
  logic           fe_req_rst;
  logic           q_rst;
  logic           h_rst;
  logic           req_phase;
  logic           ring_phase;
  timing_config_t timing_cfg;
  logic           timing_valid;
  rank_config_t   rank_cfg;
  logic           rank_valid;
  logic           fr_fcfs_next;
  logic           mc_ready = 1'b0;
  logic [15:0]    quanta_applied = '0;

  clock_gen u_clock_gen (
    .clk_mc     (clk_mc),
    .div_sync   (div_sync),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .rst_mc_n   (rst_mc_n),
    .rst_fe_n   (rst_fe_n),
    .rst_q_n    (rst_q_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .clk_fe     (clk_fe),
    .clk_q      (clk_q),
    .fe_edge    (fe_edge),
    .q_edge     (q_edge),
    .mc_rst     (mc_rst),
    .mc_req_rst (mc_req_rst),
    .fe_req_rst (fe_req_rst),
    .q_rst      (q_rst),
    .h_rst      (h_rst),
    .req_phase  (req_phase),
    .ring_phase (ring_phase)
  );

  ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .clk_mc         (clk_mc),
    .clk_q          (clk_q),
    .h_rst          (h_rst),
    .mc_rst         (mc_rst),
    .q_rst          (q_rst),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .timing_cfg     (timing_cfg),
    .timing_valid   (timing_valid),
    .rank_cfg       (rank_cfg),
    .rank_valid     (rank_valid),
    .fr_fcfs_next   (fr_fcfs_next),
    .mc_ready       (mc_ready),
    .quanta_applied (quanta_applied)
  );

  // Stand in for the refresh unit and the rank vector
  // mc_ready rises 200 clk_mc cycles after mc_rst, about when recovery ends
  // with the default timings. quanta_applied steps every 37 clk_q cycles, so
  // the status snapshots carry changing data.
  int ready_count = 0;
  int quantum_count = 0;

  always @(posedge clk_mc)
    if (mc_rst) begin
      ready_count <= 0;
      mc_ready    <= 1'b0;
    end else begin
      ready_count <= ready_count < 200 ? ready_count + 1 : ready_count;
      mc_ready    <= ready_count >= 200;
    end

  always @(posedge clk_q)
    if (q_rst) begin
      quantum_count  <= 0;
      quanta_applied <= '0;
    end else begin
      quantum_count  <= quantum_count == 36 ? 0 : quantum_count + 1;
      quanta_applied <= quanta_applied + 16'(quantum_count == 36);
    end

  // Clocks
  always #(MC_HALF) clk_mc = ~clk_mc;

  // Move hclk against clk_q on request
  // The low phase is stretched until the wanted phase after a clk_q edge,
  // so no hclk phase is ever shorter than 2,000 ps.
  real hclk_phase = -1.0;

  initial begin
    #700.0;
    forever begin
      hclk = 1'b1;
      #(H_HALF);
      hclk = 1'b0;
      #(H_HALF);
      if (hclk_phase >= 0.0) begin
        @(posedge clk_q);
        #(hclk_phase);
        hclk_phase = -1.0;
      end
    end
  end

  task automatic move_hclk(input real phase);
    @(negedge hclk);
    hclk_phase = phase;
    wait (hclk_phase < 0.0);
    @(posedge hclk);
  endtask

  // Programmed and reset sets
  timing_config_t timing_programmed;
  rank_config_t   rank_programmed;

  initial begin
    timing_programmed         = TIMING_DEFAULT;
    timing_programmed.t_rcd   = 6'd16;
    timing_programmed.t_rp    = 6'd16;
    timing_programmed.t_ras   = 7'd32;
    timing_programmed.t_rc    = 7'd48;
    timing_programmed.t_rfcsb = 8'd138;
    rank_programmed                   = RANK_DEFAULT;
    rank_programmed.fr_fcfs           = 1'b1;
    rank_programmed.quantum           = 16'd20000;
    rank_programmed.shuffle_interval  = 16'd20;
    rank_programmed.cluster_threshold = 6'd45;
    rank_programmed.ring_timeout      = 16'd300;
  end

  // Register words
  function automatic logic [31:0] timing_word(input timing_config_t t, input int index);
    logic [31:0] word = '0;
    case (index)
      0: begin
        word[5:0]   = t.t_rcd;
        word[13:8]  = t.t_rp;
        word[22:16] = t.t_ras;
        word[30:24] = t.t_rc;
      end
      1: begin
        word[4:0]   = t.t_rtp;
        word[14:8]  = t.t_wr_pre;
        word[19:16] = t.t_ccd_s;
        word[23:20] = t.t_ccd_l;
        word[29:24] = t.t_ccd_l_wr;
      end
      2: begin
        word[3:0]   = t.t_rrd_s;
        word[7:4]   = t.t_rrd_l;
        word[13:8]  = t.t_faw;
        word[21:16] = t.t_wtr_s;
        word[29:24] = t.t_wtr_l;
      end
      3: begin
        word[4:0]   = t.t_rtw;
        word[15:8]  = t.t_rfcsb;
        word[21:16] = t.t_refsbrd;
      end
      default: begin
        word[13:0]  = t.t_refi;
        word[18:16] = t.refresh_urgent;
      end
    endcase
    return word;
  endfunction

  function automatic timing_config_t timing_from_words(input logic [31:0] words [5]);
    timing_config_t t;
    t.t_rcd          = words[0][5:0];
    t.t_rp           = words[0][13:8];
    t.t_ras          = words[0][22:16];
    t.t_rc           = words[0][30:24];
    t.t_rtp          = words[1][4:0];
    t.t_wr_pre       = words[1][14:8];
    t.t_ccd_s        = words[1][19:16];
    t.t_ccd_l        = words[1][23:20];
    t.t_ccd_l_wr     = words[1][29:24];
    t.t_rrd_s        = words[2][3:0];
    t.t_rrd_l        = words[2][7:4];
    t.t_faw          = words[2][13:8];
    t.t_wtr_s        = words[2][21:16];
    t.t_wtr_l        = words[2][29:24];
    t.t_rtw          = words[3][4:0];
    t.t_rfcsb        = words[3][15:8];
    t.t_refsbrd      = words[3][21:16];
    t.t_refi         = words[4][13:0];
    t.refresh_urgent = words[4][18:16];
    return t;
  endfunction

  function automatic logic [31:0] rank_word(input rank_config_t r, input int index);
    logic [31:0] word = '0;
    if (index == 0) begin
      word[0]     = r.ring_master;
      word[1]     = r.fr_fcfs;
      word[13:8]  = r.cluster_threshold;
      word[31:16] = r.ring_timeout;
    end else begin
      word[15:0]  = r.quantum;
      word[31:16] = r.shuffle_interval;
    end
    return word;
  endfunction

  function automatic rank_config_t rank_from_words(input logic [31:0] control, input logic [31:0] quantum);
    rank_config_t r;
    r.ring_master       = control[0];
    r.fr_fcfs           = control[1];
    r.cluster_threshold = control[13:8];
    r.ring_timeout      = control[31:16];
    r.quantum           = quantum[15:0];
    r.shuffle_interval  = quantum[31:16];
    return r;
  endfunction

  function automatic string timing_text(input timing_config_t t);
    return $sformatf("t_rcd %0d t_rp %0d t_ras %0d t_rc %0d t_rfcsb %0d", t.t_rcd, t.t_rp, t.t_ras,
                     t.t_rc, t.t_rfcsb);
  endfunction

  function automatic string rank_text(input rank_config_t r);
    return $sformatf("fr_fcfs %0d quantum %0d shuffle %0d threshold %0d timeout %0d", r.fr_fcfs,
                     r.quantum, r.shuffle_interval, r.cluster_threshold, r.ring_timeout);
  endfunction

  // Name the changed fields of a source
  function automatic string timing_change_text(input timing_config_t earlier, input timing_config_t later);
    string text = "";
    if (earlier.t_rcd != later.t_rcd)
      text = {text, $sformatf(" t_rcd %0d>%0d", earlier.t_rcd, later.t_rcd)};
    if (earlier.t_rp != later.t_rp)
      text = {text, $sformatf(" t_rp %0d>%0d", earlier.t_rp, later.t_rp)};
    if (earlier.t_ras != later.t_ras)
      text = {text, $sformatf(" t_ras %0d>%0d", earlier.t_ras, later.t_ras)};
    if (earlier.t_rc != later.t_rc)
      text = {text, $sformatf(" t_rc %0d>%0d", earlier.t_rc, later.t_rc)};
    if (earlier.t_rfcsb != later.t_rfcsb)
      text = {text, $sformatf(" t_rfcsb %0d>%0d", earlier.t_rfcsb, later.t_rfcsb)};
    return $sformatf("bits %h of %h changed%s", earlier ^ later, later, text);
  endfunction

  function automatic string rank_change_text(input rank_config_t earlier, input rank_config_t later);
    return $sformatf("bits %h changed, %s > %s", earlier ^ later, rank_text(earlier), rank_text(later));
  endfunction

  // Checks and counts
  int    failures = 0;
  int    violations = 0;
  string first_failure = "";
  int    trials = 0;
  int    reload_edges [2] = '{0, 0};
  int    status_edges [2] = '{0, 0};
  int    mixed_models = 0;

  task automatic fail(input string reason);
    failures++;
    if (first_failure == "")
      first_failure = reason;
    if (failures <= 12)
      $display("  error at %0.1f ns: %s", $realtime / 1000.0, reason);
  endtask

  // Follow the sources that hclk samples
  timing_config_t timing_now, timing_before;
  rank_config_t   rank_now, rank_before;
  logic [1:0]     mc_hold_now, mc_hold_before;
  logic [16:0]    q_hold_now, q_hold_before;
  realtime        timing_time = -1.0e9;
  realtime        rank_time = -1.0e9;
  realtime        mc_hold_time = -1.0e9;
  realtime        q_hold_time = -1.0e9;

  always @(u_ahb_regs.timing_cfg) begin
    timing_before = timing_now;
    timing_now    = u_ahb_regs.timing_cfg;
    timing_time   = $realtime;
  end

  always @(u_ahb_regs.mc_hold) begin
    mc_hold_before = mc_hold_now;
    mc_hold_now    = u_ahb_regs.mc_hold;
    mc_hold_time   = $realtime;
  end

  always @(u_ahb_regs.rank_cfg) begin
    rank_before = rank_now;
    rank_now    = u_ahb_regs.rank_cfg;
    rank_time   = $realtime;
  end

  always @(u_ahb_regs.q_hold_valid or u_ahb_regs.q_hold_quanta) begin
    q_hold_before = q_hold_now;
    q_hold_now    = {u_ahb_regs.q_hold_valid, u_ahb_regs.q_hold_quanta};
    q_hold_time   = $realtime;
  end

  // Model one capture with path delays
  // Bit b of timing_cfg reaches timing_regs after 50 + (37 b mod 1000) ps and
  // mc_hold[1] after 500 ps. This spread is the bench's own choice, inside
  // the 1,111 ps bound, and it gives the issue's t_rcd 14 and t_rfcsb 106 at
  // a clearing edge 364 ps before the reload edge.
  function automatic real bit_delay(input int index);
    return 50.0 + real'((37 * index) % 1000);
  endfunction

  function automatic timing_config_t timing_captured(input realtime edge_time);
    timing_config_t seen;
    logic           select;
    for (int index = 0; index < $bits(timing_config_t); index++)
      seen[index] = (edge_time - bit_delay(index) >= timing_time) ? timing_now[index]
                                                                  : timing_before[index];
    select = (edge_time - SELECT_DELAY >= mc_hold_time) ? mc_hold_now[1] : mc_hold_before[1];
    return select ? seen : TIMING_DEFAULT;
  endfunction

  // Judge every snapshot edge
  // The take conditions come only from hclk flops, so they are read at the
  // falling edge before. The check runs 0.1 ps after the rising edge, so a
  // source that changes at the edge itself is already seen, because hold is
  // false-pathed and such a change counts.
  logic    mc_reload_due = 1'b0;
  logic    mc_status_due = 1'b0;
  logic    q_reload_due = 1'b0;
  logic    q_status_due = 1'b0;
  realtime mc_reload_time = -1.0e9;
  realtime q_reload_time = -1.0e9;
  timing_config_t mc_model_capture;

  always @(negedge hclk) begin
    mc_status_due = u_ahb_regs.mc_snapshot_done;
    mc_reload_due = u_ahb_regs.mc_reload_pending & u_ahb_regs.mc_snapshot_done;
    q_status_due  = u_ahb_regs.q_snapshot_done;
    q_reload_due  = u_ahb_regs.q_reload_pending & u_ahb_regs.q_snapshot_done;
  end

  function automatic bit inside_window(input realtime change_time, input realtime edge_time,
                                       input real bound);
    return change_time >= edge_time - bound && change_time <= edge_time;
  endfunction

  function automatic string late_text(input string name, input realtime change_time,
                                      input realtime edge_time, input string kind);
    return $sformatf("%s changed at %0.1f ps, %0.1f ps before the hclk %s edge at %0.1f ps", name,
                     change_time, edge_time - change_time, kind, edge_time);
  endfunction

  always @(posedge hclk) begin
    realtime edge_time;
    bit      mc_reload;
    bit      mc_status;
    bit      q_reload;
    bit      q_status;
    edge_time = $realtime;
    mc_reload = mc_reload_due;
    mc_status = mc_status_due;
    q_reload  = q_reload_due;
    q_status  = q_status_due;
    #0.1;

    if (mc_status) begin
      status_edges[MC]++;
      if (inside_window(mc_hold_time, edge_time, MC_BOUND)) begin
        violations++;
        fail($sformatf("%s, mc_hold %b>%b", late_text("mc_hold", mc_hold_time, edge_time,
             mc_reload ? "reload" : "status"), mc_hold_before, mc_hold_now));
      end
    end
    if (mc_reload) begin
      reload_edges[MC]++;
      mc_reload_time = edge_time;
      mc_model_capture = timing_captured(edge_time);
      if (inside_window(timing_time, edge_time, MC_BOUND)) begin
        violations++;
        fail($sformatf("%s, %s", late_text("timing_cfg", timing_time, edge_time, "reload"),
                       timing_change_text(timing_before, timing_now)));
      end
    end

    if (q_status) begin
      status_edges[Q]++;
      if (inside_window(q_hold_time, edge_time, Q_BOUND)) begin
        violations++;
        fail($sformatf("%s, q_hold_valid %b>%b, q_hold_quanta %0d>%0d",
                       late_text("q_hold", q_hold_time, edge_time, q_reload ? "reload" : "status"),
                       q_hold_before[16], q_hold_now[16], q_hold_before[15:0], q_hold_now[15:0]));
      end
    end
    if (q_reload) begin
      reload_edges[Q]++;
      q_reload_time = edge_time;
      if (inside_window(rank_time, edge_time, Q_BOUND)) begin
        violations++;
        fail($sformatf("%s, %s", late_text("rank_cfg", rank_time, edge_time, "reload"),
                       rank_change_text(rank_before, rank_now)));
      end
    end
  end

  // Find the clearing edges
  // The clearing edge is the first edge of the domain clock that sees its
  // synchronized reset high, which is where release 1.1 cleared the shadow.
  logic    mc_reset_seen = 1'b0;
  logic    q_reset_seen = 1'b0;
  bit      watch_clear = 1'b0;
  realtime mc_clear_time = -1.0e9;
  realtime q_clear_time = -1.0e9;

  always @(negedge clk_mc) begin
    mc_reset_seen = mc_rst;
    q_reset_seen  = q_rst;
  end

  always @(posedge clk_mc)
    if (watch_clear && mc_reset_seen && mc_clear_time < 0.0)
      mc_clear_time = $realtime;

  always @(posedge clk_q)
    if (watch_clear && q_reset_seen && q_clear_time < 0.0)
      q_clear_time = $realtime;

  // AHB single transfers
  task automatic wait_ready(inout int waits);
    #1.0;
    while (ahb_hreadyout !== 1'b1 && waits < 400) begin
      @(negedge hclk);
      waits++;
      #1.0;
    end
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    wait_ready(waits);
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    if (write)
      ahb_hwdata = data;
    wait_ready(waits);
    read_data = ahb_hrdata;
    if (waits >= 400)
      fail($sformatf("AHB transfer to %03h held for 400 wait states", address));
    if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB response %b at %03h", ahb_hresp, address));
    @(posedge hclk);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  // Program both sets and apply them
  task automatic program_registers();
    ahb_write(REG_TIMING0, timing_word(timing_programmed, 0));
    ahb_write(REG_TIMING3, timing_word(timing_programmed, 3));
    ahb_write(REG_RANK_CTRL, rank_word(rank_programmed, 0));
    ahb_write(REG_QUANTUM, rank_word(rank_programmed, 1));
    ahb_write(REG_CTRL, 32'd1);
  endtask

  // Wait until no reload, apply or copy is open and both shadows hold a copy
  task automatic wait_settled(input string what);
    int cycles = 0;
    do begin
      @(negedge hclk);
      cycles++;
    end while (cycles < 600 &&
               (u_ahb_regs.mc_reload_pending || u_ahb_regs.q_reload_pending ||
                u_ahb_regs.mc_apply_pending || u_ahb_regs.q_apply_pending ||
                u_ahb_regs.mc_copy_request || u_ahb_regs.q_copy_request ||
                u_ahb_regs.mc_copy_ack_sync || u_ahb_regs.q_copy_ack_sync ||
                !u_ahb_regs.timing_valid || !u_ahb_regs.rank_valid));
    if (cycles >= 600)
      fail($sformatf("%s: the registers did not settle within 600 hclk cycles", what));
  endtask

  // Read both sets back and compare them with the shadows
  // Each set must read whole, either as programmed or as reset, and after
  // the domain's fresh copy its shadow must hold what the registers read.
  task automatic read_back(input string what, output bit timing_reset, output bit rank_reset);
    logic [31:0]    words [5];
    logic [31:0]    control;
    logic [31:0]    quantum;
    timing_config_t timing_read;
    rank_config_t   rank_read;
    ahb_read(REG_TIMING0, words[0]);
    ahb_read(REG_TIMING1, words[1]);
    ahb_read(REG_TIMING2, words[2]);
    ahb_read(REG_TIMING3, words[3]);
    ahb_read(REG_REFRESH, words[4]);
    ahb_read(REG_RANK_CTRL, control);
    ahb_read(REG_QUANTUM, quantum);
    timing_read  = timing_from_words(words);
    rank_read    = rank_from_words(control, quantum);
    timing_reset = timing_read == TIMING_DEFAULT;
    rank_reset   = rank_read == RANK_DEFAULT;

    if (timing_read != timing_programmed && !timing_reset)
      fail($sformatf("%s: timing registers read %s, neither set", what, timing_text(timing_read)));
    if (rank_read != rank_programmed && !rank_reset)
      fail($sformatf("%s: ranking registers read %s, neither set", what, rank_text(rank_read)));
    if (u_ahb_regs.timing_cfg != timing_read)
      fail($sformatf("%s: clk_mc shadow holds %s, registers read %s", what,
                     timing_text(u_ahb_regs.timing_cfg), timing_text(timing_read)));
    if (u_ahb_regs.rank_cfg != rank_read)
      fail($sformatf("%s: clk_q shadow holds %s, registers read %s", what,
                     rank_text(u_ahb_regs.rank_cfg), rank_text(rank_read)));
  endtask

  // Sweep results
  real distances [2][$];
  int  unsampled [2] = '{0, 0};
  int  bin_reset [2][int];
  int  bin_programmed [2][int];
  int  bin_violations [2][int];
  int  bin_mixed [2][int];

  // Run one trial
  // hresetn is pulsed alone for 8 hclk cycles, and the domain reset is
  // asserted offset ps after hresetn rises and held for 8 clk_q cycles.
  task automatic run_trial(input int side, input real phase, input real offset);
    string   name;
    realtime released;
    realtime clear_time;
    realtime reload_time;
    real     distance;
    int      bin;
    int      violations_before;
    bit      timing_reset;
    bit      rank_reset;
    bit      domain_reset;

    name = domain_names[side];
    violations_before = violations;
    move_hclk(phase);

    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    mc_clear_time  = -1.0e9;
    q_clear_time   = -1.0e9;
    mc_reload_time = -1.0e9;
    q_reload_time  = -1.0e9;
    mc_model_capture = timing_programmed;
    watch_clear    = 1'b1;
    hresetn = 1'b1;
    released = $realtime;

    #(offset);
    if (side == MC)
      rst_mc_n = 1'b0;
    else
      rst_q_n = 1'b0;
    #(8.0 * Q_PERIOD);
    rst_mc_n = 1'b1;
    rst_q_n  = 1'b1;
    watch_clear = 1'b0;

    wait_settled($sformatf("trial %0d", trials));
    clear_time  = side == MC ? mc_clear_time : q_clear_time;
    reload_time = side == MC ? mc_reload_time : q_reload_time;
    distance    = clear_time - reload_time;
    if (clear_time < 0.0)
      fail($sformatf("trial %0d: no clearing edge of %s seen", trials, name));
    else if (reload_time < 0.0)
      unsampled[side]++;
    else
      distances[side].push_back(distance);
    if (trace)
      $display("  trial %0d %s phase %0.0f offset %0.0f: released %0.1f, clear %0.1f, reload %0.1f, distance %0.1f ps",
               trials, name, phase, offset, released, clear_time, reload_time, distance);

    read_back($sformatf("trial %0d, %s, clear %0.1f ps from reload", trials, name, distance),
              timing_reset, rank_reset);
    domain_reset = side == MC ? timing_reset : rank_reset;
    if ((side == MC ? rank_reset : timing_reset))
      fail($sformatf("trial %0d: %s changed the other domain's registers", trials, name));

    bin = reload_time < 0.0 ? UNSAMPLED_BIN : $floor(distance / BIN_WIDTH);
    if (domain_reset)
      bin_reset[side][bin] = bin_reset[side].exists(bin) ? bin_reset[side][bin] + 1 : 1;
    else
      bin_programmed[side][bin] = bin_programmed[side].exists(bin) ? bin_programmed[side][bin] + 1 : 1;
    if (violations != violations_before)
      bin_violations[side][bin] = bin_violations[side].exists(bin) ? bin_violations[side][bin] + 1 : 1;

    // Report what the delay model would have loaded
    if (side == MC && mc_model_capture != timing_programmed && mc_model_capture != TIMING_DEFAULT) begin
      bin_mixed[side][bin] = bin_mixed[side].exists(bin) ? bin_mixed[side][bin] + 1 : 1;
      mixed_models++;
      if (mixed_models <= 6 || (distance > -370.0 && distance < -350.0))
        $display("  trial %0d: clear %0.1f ps before the reload edge, the delay model loads %s", trials,
                 -distance, timing_text(mc_model_capture));
    end

    // Restore the programmed sets
    if (timing_reset || rank_reset) begin
      program_registers();
      wait_settled($sformatf("trial %0d, reprogramming", trials));
    end
    trials++;
  endtask

  // Tell whether a clearing edge can lie at this distance from a reload edge
  // The acknowledge rises at a domain clock edge and reaches the reload
  // edge through two hclk flops, between 8,000 ps and 12,000 ps later. The
  // clearing edge lies a whole number of domain periods from that edge, so
  // on clk_q, whose period is longer than an hclk period, some distances
  // never occur.
  function automatic bit reachable(input real distance, input real period);
    real lead = distance + 3.0 * 2.0 * H_HALF;
    lead = lead - period * $floor(lead / period);
    return lead <= 2.0 * H_HALF;
  endfunction

  // Check that the sweep left no gap near the reload edge
  task automatic check_cover(input int side, input real bound, input real period);
    real sorted [$];
    real closest;
    real widest;
    real low;
    real high;
    bit  open_gap;
    sorted = distances[side];
    sorted.sort();
    low  = -(bound + COVER_BEFORE);
    high = COVER_AFTER;
    closest = 1.0e9;
    foreach (sorted[index])
      if ((sorted[index] < 0.0 ? -sorted[index] : sorted[index]) < closest)
        closest = sorted[index] < 0.0 ? -sorted[index] : sorted[index];

    // Find the widest gap between reachable distances
    widest = 0.0;
    for (int index = 1; index < sorted.size(); index++)
      if (sorted[index] > low && sorted[index - 1] < high &&
          sorted[index] - sorted[index - 1] > COVER_GAP) begin
        open_gap = 1'b0;
        for (real point = sorted[index - 1] + COVER_GAP / 2.0; point < sorted[index] - COVER_GAP / 2.0;
             point += 1.0)
          if (reachable(point, period))
            open_gap = 1'b1;
        if (open_gap && sorted[index] - sorted[index - 1] > widest)
          widest = sorted[index] - sorted[index - 1];
      end
    if (sorted.size() == 0 || sorted[0] > low || sorted[$] < high)
      fail($sformatf("%s sweep runs from %0.1f to %0.1f ps, short of %0.1f to %0.1f ps",
                     domain_names[side], sorted.size() ? sorted[0] : 0.0,
                     sorted.size() ? sorted[$] : 0.0, low, high));
    else if (widest > 0.0)
      fail($sformatf("%s sweep leaves a gap of %0.1f ps", domain_names[side], widest));
    $display("%s sweep: %0d trials with a snapshot, %0d without, clear from %0.1f to %0.1f ps of the reload edge, closest %0.1f ps",
             domain_names[side], sorted.size(), unsampled[side], sorted[0], sorted[$], closest);
  endtask

  function automatic int bin_count(input int counts [int], input int bin);
    return counts.exists(bin) ? counts[bin] : 0;
  endfunction

  task automatic print_bin(input int side, input int bin, input string range);
    $display("  %-24s %-7d %-11d %-11d %s", range, bin_count(bin_reset[side], bin),
             bin_count(bin_programmed[side], bin), bin_count(bin_violations[side], bin),
             side == MC ? $sformatf("%0d", bin_count(bin_mixed[side], bin)) : "");
  endtask

  task automatic print_bins(input int side);
    int low = UNSAMPLED_BIN;
    int high = -UNSAMPLED_BIN;
    foreach (distances[side][index]) begin
      int bin = $floor(distances[side][index] / BIN_WIDTH);
      low  = bin < low ? bin : low;
      high = bin > high ? bin : high;
    end
    $display("");
    $display("%s: clearing edge against reload edge", domain_names[side]);
    $display("  %-24s %-7s %-11s %-11s %s", "clear from reload, ps", "reset", "programmed",
             "violations", side == MC ? "delay model mixed" : "");
    for (int bin = low; bin <= high; bin++)
      if (bin_reset[side].exists(bin) || bin_programmed[side].exists(bin))
        print_bin(side, bin, $sformatf("%6d to %6d", bin * BIN_WIDTH, (bin + 1) * BIN_WIDTH));
    if (unsampled[side] > 0)
      print_bin(side, UNSAMPLED_BIN, "reload without snapshot");
  endtask

  // Power-on, then both sweeps
  initial begin
    bit timing_reset;
    bit rank_reset;
    $display("reload race: hresetn alone, then rst_mc_n or rst_q_n across the register reload");
    repeat (7) @(negedge clk_mc);
    div_sync = 1'b1;
    @(negedge clk_mc);
    div_sync = 1'b0;
    repeat (48) @(negedge clk_mc);
    rst_mc_n          = 1'b1;
    rst_fe_n          = 1'b1;
    rst_q_n           = 1'b1;
    hresetn           = 1'b1;
    wait_settled("power-on");
    program_registers();
    wait_settled("first apply");
    read_back("first apply", timing_reset, rank_reset);
    if (timing_reset || rank_reset)
      fail("the first apply left a reset set in the registers");
    $display("  %0.1f ns: programmed %s and %s", $realtime / 1000.0, timing_text(timing_programmed),
             rank_text(rank_programmed));

    $display("== rst_mc_n sweep: %0d offsets from %0.0f ps after hresetn rises, 1,111 ps apart, %0d hclk phases %0.0f ps apart",
             MC_OFFSETS, MC_FIRST_OFFSET, MC_PHASES, MC_PHASE_STEP);
    for (int offset = 0; offset < MC_OFFSETS; offset++) begin
      for (int phase = 0; phase < MC_PHASES; phase++)
        run_trial(MC, phase * MC_PHASE_STEP, MC_FIRST_OFFSET + offset * MC_PERIOD);
      $display("  %0.1f ns: %0d trials, %0d violations, %0d errors", $realtime / 1000.0, trials,
               violations, failures);
    end

    $display("== rst_q_n sweep: %0d offsets from %0.0f ps after hresetn rises, 1,111 ps apart, %0d hclk phases %0.0f ps apart",
             Q_OFFSETS, Q_FIRST_OFFSET, Q_PHASES, Q_PHASE_STEP);
    for (int offset = 0; offset < Q_OFFSETS; offset++) begin
      for (int phase = 0; phase < Q_PHASES; phase++)
        run_trial(Q, phase * Q_PHASE_STEP, Q_FIRST_OFFSET + offset * MC_PERIOD);
      $display("  %0.1f ns: %0d trials, %0d violations, %0d errors", $realtime / 1000.0, trials,
               violations, failures);
    end
    report();
  end

  // Watchdog
  initial begin
    #(2.0e9);
    fail("watchdog expired");
    report();
  end

  task automatic report();
    print_bins(MC);
    print_bins(Q);
    $display("");
    check_cover(MC, MC_BOUND, MC_PERIOD);
    check_cover(Q, Q_BOUND, Q_PERIOD);
    $display("trials: %0d, reload edges judged: %0d clk_mc and %0d clk_q, status edges: %0d and %0d",
             trials, reload_edges[MC], reload_edges[Q], status_edges[MC], status_edges[Q]);
    $display("violations of the 1,111 ps and 4,000 ps windows: %0d, mixed loads of the delay model: %0d",
             violations, mixed_models);
    if (failures == 0) begin
      $display("RELOAD RACE PASS");
      $finish;
    end else begin
      $display("RELOAD RACE FAIL: %0d errors, first: %s", failures, first_failure);
      $fatal(1);
    end
  endtask

endmodule
