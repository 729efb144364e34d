// Twinspot-SCHED top level

module twinspot_sched
  import twinspot_pkg::*;
#(
  parameter int WINDOW_DEPTH = 2
) (
  input  logic                   clk_mc,
  input  logic                   div_sync,
  input  logic                   rst_mc_n,
  input  logic                   rst_fe_n,
  input  logic                   rst_q_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [SOURCE_BITS-1:0] req_source,
  input  logic [TAG_BITS-1:0]    req_tag,
  input  logic [ADDR_BITS-1:0]   req_addr,
  output logic                   req_ready,
  output logic                   req_credit_valid,
  output logic [4:0]             req_credit_bank,
  output logic                   req_phase,

  output logic [13:0]            dfi_address_p0,
  output logic [13:0]            dfi_address_p1,
  output logic [13:0]            dfi_address_p2,
  output logic [13:0]            dfi_address_p3,
  output logic                   dfi_cs_n_p0,
  output logic                   dfi_cs_n_p1,
  output logic                   dfi_cs_n_p2,
  output logic                   dfi_cs_n_p3,
  input  logic                   dfi_init_complete,

  output logic                   iss_valid,
  output logic                   iss_write,
  output logic [TAG_BITS-1:0]    iss_tag,
  output logic [SOURCE_BITS-1:0] iss_source,

  input  logic                   ring_in_valid,
  input  logic [1:0]             ring_in_kind,
  input  logic [63:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [1:0]             ring_out_kind,
  output logic [63:0]            ring_out_data,
  output logic                   ring_phase,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Clocks and resets
  logic clk_fe;
  logic clk_q;
  logic fe_edge;
  logic q_edge;
  logic mc_rst;
  logic mc_req_rst;
  logic fe_req_rst;
  logic q_rst;
  logic h_rst;

  clock_gen u_clock_gen (
    .clk_mc     (clk_mc),
    .div_sync   (div_sync),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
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

  // Configuration registers
  timing_config_t timing_cfg;
  logic           timing_valid;
  rank_config_t   rank_cfg;
  logic           rank_valid;
  logic           fr_fcfs_next;
  logic           mc_ready;
  logic [15:0]    quanta_applied;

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

  // Request port and queues
  logic [NUM_GROUPS-1:0]         q_wr_en;
  logic [5:0]                    q_wr_addr;
  logic [63:0]                   q_wr_data;
  logic [NUM_BANKS-1:0][4:0]     tail_ptr;
  logic                          issue_col_valid;
  logic [4:0]                    issue_col_bank;
  logic [SOURCE_BITS-1:0]        issue_col_source;
  logic                          issue_col_hit;

  front_end #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_front_end (
    .clk_fe           (clk_fe),
    .clk_mc           (clk_mc),
    .fe_req_rst       (fe_req_rst),
    .mc_req_rst       (mc_req_rst),
    .fe_edge          (fe_edge),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_source       (req_source),
    .req_tag          (req_tag),
    .req_addr         (req_addr),
    .req_ready        (req_ready),
    .req_credit_valid (req_credit_valid),
    .req_credit_bank  (req_credit_bank),
    .q_wr_en          (q_wr_en),
    .q_wr_addr        (q_wr_addr),
    .q_wr_data        (q_wr_data),
    .tail_ptr         (tail_ptr),
    .issue_col_valid  (issue_col_valid),
    .issue_col_bank   (issue_col_bank)
  );

  logic [NUM_BANKS-1:0]          fetch_req;
  logic [NUM_BANKS-1:0]          fetch_grant;
  logic [NUM_BANKS-1:0]          fetch_valid;
  logic [NUM_GROUPS-1:0][63:0]   fetch_entry;

  for (genvar group = 0; group < NUM_GROUPS; group++) begin : u_queue_g
    bank_queue #(
      .GROUP (group)
    ) u_queue (
      .wclk        (clk_fe),
      .rclk        (clk_mc),
      .mc_req_rst  (mc_req_rst),
      .wr_en       (q_wr_en[group]),
      .wr_addr     (q_wr_addr),
      .wr_data     (q_wr_data),
      .tail_ptr    (tail_ptr[4*group +: 4]),
      .fetch_req   (fetch_req[4*group +: 4]),
      .fetch_grant (fetch_grant[4*group +: 4]),
      .fetch_valid (fetch_valid[4*group +: 4]),
      .fetch_entry (fetch_entry[group])
    );
  end

  // Ranking
  logic [NUM_SOURCES*RANK_BITS-1:0] rank_vec;
  logic                             rank_changing;
  logic [SOURCE_BITS-1:0]           probe_source;
  logic [NUM_BANKS-1:0]             probe_hit;
  logic                             swap;
  logic                             lap_read;
  logic                             lap_own;
  logic [5:0]                       lap_index;
  logic [63:0]                      lap_data;
  logic                             record_valid;
  logic [5:0]                       record_index;
  logic [63:0]                      record_data;
  logic                             commit;
  logic [5:0]                       theta;
  logic [15:0]                      shuffle_interval;
  logic                             apply;
  logic                             ram0_read_enable;
  logic [5:0]                       ram0_read_address;
  logic [63:0]                      ram0_read_data;
  logic                             ram0_write_enable;
  logic [5:0]                       ram0_write_address;
  logic [63:0]                      ram0_write_data;
  logic [63:0]                      ram0_write_mask;
  logic                             ram1_read_enable;
  logic [5:0]                       ram1_read_address;
  logic [63:0]                      ram1_read_data;
  logic                             ram1_write_enable;
  logic [5:0]                       ram1_write_address;
  logic [63:0]                      ram1_write_data;
  logic [63:0]                      ram1_write_mask;

  rank_engine u_rank_engine (
    .clk_mc             (clk_mc),
    .clk_q              (clk_q),
    .mc_rst             (mc_rst),
    .q_rst              (q_rst),
    .q_edge             (q_edge),
    .issue_col_valid    (issue_col_valid),
    .issue_col_source   (issue_col_source),
    .issue_col_hit      (issue_col_hit),
    .probe_source       (probe_source),
    .probe_hit          (probe_hit),
    .rank_vec           (rank_vec),
    .rank_changing      (rank_changing),
    .quanta_applied     (quanta_applied),
    .swap               (swap),
    .lap_read           (lap_read),
    .lap_own            (lap_own),
    .lap_index          (lap_index),
    .lap_data           (lap_data),
    .record_valid       (record_valid),
    .record_index       (record_index),
    .record_data        (record_data),
    .commit             (commit),
    .theta              (theta),
    .shuffle_interval   (shuffle_interval),
    .apply              (apply),
    .fr_fcfs_next       (fr_fcfs_next),
    .fr_fcfs_now        (rank_cfg.fr_fcfs),
    .ram0_read_enable   (ram0_read_enable),
    .ram0_read_address  (ram0_read_address),
    .ram0_read_data     (ram0_read_data),
    .ram0_write_enable  (ram0_write_enable),
    .ram0_write_address (ram0_write_address),
    .ram0_write_data    (ram0_write_data),
    .ram0_write_mask    (ram0_write_mask),
    .ram1_read_enable   (ram1_read_enable),
    .ram1_read_address  (ram1_read_address),
    .ram1_read_data     (ram1_read_data),
    .ram1_write_enable  (ram1_write_enable),
    .ram1_write_address (ram1_write_address),
    .ram1_write_data    (ram1_write_data),
    .ram1_write_mask    (ram1_write_mask)
  );

  rank_ram u_rank_ram_cur (
    .clk           (clk_q),
    .read_enable   (ram0_read_enable),
    .read_address  (ram0_read_address),
    .read_data     (ram0_read_data),
    .write_enable  (ram0_write_enable),
    .write_address (ram0_write_address),
    .write_data    (ram0_write_data),
    .write_mask    (ram0_write_mask)
  );

  rank_ram u_rank_ram_last (
    .clk           (clk_q),
    .read_enable   (ram1_read_enable),
    .read_address  (ram1_read_address),
    .read_data     (ram1_read_data),
    .write_enable  (ram1_write_enable),
    .write_address (ram1_write_address),
    .write_data    (ram1_write_data),
    .write_mask    (ram1_write_mask)
  );

  ring_node u_ring_node (
    .clk              (clk_q),
    .rst              (q_rst),
    .rank_cfg         (rank_cfg),
    .rank_valid       (rank_valid),
    .ring_in_valid    (ring_in_valid),
    .ring_in_kind     (ring_in_kind),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_kind    (ring_out_kind),
    .ring_out_data    (ring_out_data),
    .swap             (swap),
    .lap_read         (lap_read),
    .lap_own          (lap_own),
    .lap_index        (lap_index),
    .lap_data         (lap_data),
    .record_valid     (record_valid),
    .record_index     (record_index),
    .record_data      (record_data),
    .commit           (commit),
    .theta            (theta),
    .shuffle_interval (shuffle_interval),
    .apply            (apply)
  );

  // Bank windows
  logic                                  age_step;
  logic [NUM_BANKS-1:0]                  bank_open;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]    open_row;
  logic [NUM_BANKS-1:0]                  issued_bank;
  command_t                              issue_cmd;
  logic [1:0]                            issue_slot;

  logic [NUM_BANKS-1:0]                  cand_act;
  logic [NUM_BANKS-1:0]                  cand_read;
  logic [NUM_BANKS-1:0]                  cand_write;
  logic [NUM_BANKS-1:0]                  cand_pre;
  logic [NUM_BANKS-1:0][RANK_BITS-1:0]   cand_rank;
  logic [NUM_BANKS-1:0]                  cand_hit;
  logic [NUM_BANKS-1:0][3:0]             cand_age;
  logic [NUM_BANKS-1:0][1:0]             cand_slot;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]    cand_row;
  logic [NUM_BANKS-1:0][COL_BITS-1:0]    cand_col;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]    cand_tag;
  logic [NUM_BANKS-1:0][SOURCE_BITS-1:0] cand_source;
  logic [NUM_BANKS-1:0]                  cand_activated;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : u_window
    bank_window #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_bank_window (
      .clk_mc         (clk_mc),
      .mc_req_rst     (mc_req_rst),
      .fetch_req      (fetch_req[bank]),
      .fetch_valid    (fetch_valid[bank]),
      .fetch_entry    (fetch_entry[bank / GROUP_BANKS]),
      .rank_vec       (rank_vec),
      .q_edge         (q_edge),
      .rank_changing  (rank_changing),
      .age_step       (age_step),
      .probe_source   (probe_source),
      .probe_hit      (probe_hit[bank]),
      .bank_open      (bank_open[bank]),
      .open_row       (open_row[bank]),
      .issued         (issued_bank[bank]),
      .issue_cmd      (issue_cmd),
      .issue_slot     (issue_slot),
      .cand_act       (cand_act[bank]),
      .cand_read      (cand_read[bank]),
      .cand_write     (cand_write[bank]),
      .cand_pre       (cand_pre[bank]),
      .cand_rank      (cand_rank[bank]),
      .cand_hit       (cand_hit[bank]),
      .cand_age       (cand_age[bank]),
      .cand_slot      (cand_slot[bank]),
      .cand_row       (cand_row[bank]),
      .cand_col       (cand_col[bank]),
      .cand_tag       (cand_tag[bank]),
      .cand_source    (cand_source[bank]),
      .cand_activated (cand_activated[bank])
    );
  end

  // Bank timers
  logic                 timer_restart;
  logic [NUM_BANKS-1:0] act_event;
  logic [NUM_BANKS-1:0] read_event;
  logic [NUM_BANKS-1:0] write_event;
  logic [NUM_BANKS-1:0] close_event;
  logic [3:0]           refresh_event;
  logic [NUM_BANKS-1:0] rc_met;
  logic [NUM_BANKS-1:0] rp_met;
  logic [NUM_BANKS-1:0] rcd_met;
  logic [NUM_BANKS-1:0] pre_met;
  logic [NUM_GROUPS-1:0] group_act_met;
  logic [NUM_GROUPS-1:0] group_read_met;
  logic [NUM_GROUPS-1:0] group_write_met;
  logic [3:0]           set_act_met;
  logic                 rank_act_met;
  logic                 rank_read_met;
  logic                 rank_write_met;
  logic                 refresh_met;

  bank_timing u_bank_timing (
    .clk_mc          (clk_mc),
    .mc_rst          (mc_rst),
    .timer_restart   (timer_restart),
    .timing_cfg      (timing_cfg),
    .act_event       (act_event),
    .read_event      (read_event),
    .write_event     (write_event),
    .close_event     (close_event),
    .refresh_event   (refresh_event),
    .act_row         (cand_row),
    .bank_open       (bank_open),
    .open_row        (open_row),
    .rc_met          (rc_met),
    .rp_met          (rp_met),
    .rcd_met         (rcd_met),
    .pre_met         (pre_met),
    .group_act_met   (group_act_met),
    .group_read_met  (group_read_met),
    .group_write_met (group_write_met),
    .set_act_met     (set_act_met),
    .rank_act_met    (rank_act_met),
    .rank_read_met   (rank_read_met),
    .rank_write_met  (rank_write_met),
    .refresh_met     (refresh_met)
  );

  // Refresh and recovery
  logic       init_complete;
  logic [3:0] refresh_ready;
  logic       refresh_valid;
  command_t   refresh_cmd;
  logic [1:0] refresh_set;
  logic [3:0] urgent_set;
  logic       refresh_fire;

  refresh u_refresh (
    .clk_mc        (clk_mc),
    .mc_rst        (mc_rst),
    .timing_cfg    (timing_cfg),
    .timing_valid  (timing_valid),
    .init_complete (init_complete),
    .bank_open     (bank_open),
    .refresh_fire  (refresh_fire),
    .refresh_ready (refresh_ready),
    .refresh_valid (refresh_valid),
    .refresh_cmd   (refresh_cmd),
    .refresh_set   (refresh_set),
    .urgent_set    (urgent_set),
    .timer_restart (timer_restart),
    .mc_ready      (mc_ready)
  );

  // Picker
  logic                   issue_valid;
  logic [4:0]             issue_bank;
  logic [ROW_BITS-1:0]    issue_row;
  logic [COL_BITS-1:0]    issue_col;
  logic [TAG_BITS-1:0]    issue_tag;
  logic [SOURCE_BITS-1:0] issue_source;
  logic                   issue_hit;

  picker u_picker (
    .clk_mc          (clk_mc),
    .mc_rst          (mc_rst),
    .mc_req_rst      (mc_req_rst),
    .cand_act        (cand_act),
    .cand_read       (cand_read),
    .cand_write      (cand_write),
    .cand_pre        (cand_pre),
    .cand_rank       (cand_rank),
    .cand_hit        (cand_hit),
    .cand_age        (cand_age),
    .cand_slot       (cand_slot),
    .cand_row        (cand_row),
    .cand_col        (cand_col),
    .cand_tag        (cand_tag),
    .cand_source     (cand_source),
    .cand_activated  (cand_activated),
    .bank_open       (bank_open),
    .rc_met          (rc_met),
    .rp_met          (rp_met),
    .rcd_met         (rcd_met),
    .pre_met         (pre_met),
    .group_act_met   (group_act_met),
    .group_read_met  (group_read_met),
    .group_write_met (group_write_met),
    .set_act_met     (set_act_met),
    .rank_act_met    (rank_act_met),
    .rank_read_met   (rank_read_met),
    .rank_write_met  (rank_write_met),
    .refresh_met     (refresh_met),
    .refresh_ready   (refresh_ready),
    .refresh_valid   (refresh_valid),
    .refresh_cmd     (refresh_cmd),
    .refresh_set     (refresh_set),
    .urgent_set      (urgent_set),
    .mc_ready        (mc_ready),
    .init_complete   (init_complete),
    .refresh_fire    (refresh_fire),
    .act_event       (act_event),
    .read_event      (read_event),
    .write_event     (write_event),
    .close_event     (close_event),
    .refresh_event   (refresh_event),
    .age_step        (age_step),
    .issued_bank     (issued_bank),
    .issue_valid     (issue_valid),
    .issue_cmd       (issue_cmd),
    .issue_bank      (issue_bank),
    .issue_slot      (issue_slot),
    .issue_row       (issue_row),
    .issue_col       (issue_col),
    .issue_tag       (issue_tag),
    .issue_source    (issue_source),
    .issue_hit       (issue_hit)
  );

  // DFI and issued-tag port
  command_encoder u_command_encoder (
    .clk_mc            (clk_mc),
    .mc_rst            (mc_rst),
    .issue_valid       (issue_valid),
    .issue_cmd         (issue_cmd),
    .issue_bank        (issue_bank),
    .issue_row         (issue_row),
    .issue_col         (issue_col),
    .issue_tag         (issue_tag),
    .issue_source      (issue_source),
    .issue_hit         (issue_hit),
    .dfi_init_complete (dfi_init_complete),
    .init_complete     (init_complete),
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
    .iss_source        (iss_source),
    .issue_col_valid   (issue_col_valid),
    .issue_col_bank    (issue_col_bank),
    .issue_col_source  (issue_col_source),
    .issue_col_hit     (issue_col_hit)
  );

  // Tie off scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
