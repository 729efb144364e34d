// Twinspot-SCHED shared definitions

package twinspot_pkg;

  // Sizes
  localparam int NUM_BANKS       = 32;
  localparam int NUM_GROUPS      = 8;
  localparam int GROUP_BANKS     = 4;
  localparam int QUEUE_DEPTH     = 16;
  localparam int NUM_SOURCES     = 64;
  localparam int RANK_BITS       = 6;
  localparam int ROW_BITS        = 18;
  localparam int COL_BITS        = 6;
  localparam int TAG_BITS        = 10;
  localparam int SOURCE_BITS     = 6;
  localparam int ADDR_BITS       = 39;
  localparam int SCAN_CHAINS     = 8;
  localparam int RING_NODES      = 16;

  // Queue RAM word, one request without its bank index
  typedef struct packed {
    logic [22:0]            spare;
    logic                   write;
    logic [SOURCE_BITS-1:0] source;
    logic [TAG_BITS-1:0]    tag;
    logic [ROW_BITS-1:0]    row;
    logic [COL_BITS-1:0]    col;
  } queue_entry_t;

  // Command codes between picker and encoder
  typedef enum logic [2:0] {
    CMD_NONE  = 3'd0,
    CMD_ACT   = 3'd1,
    CMD_RD    = 3'd2,
    CMD_WR    = 3'd3,
    CMD_PRE   = 3'd4,
    CMD_PRESB = 3'd5,
    CMD_REFSB = 3'd6,
    CMD_PREAB = 3'd7
  } command_t;

  // DRAM timing shadow, clk_mc cycles
  typedef struct packed {
    logic [5:0]  t_rcd;
    logic [5:0]  t_rp;
    logic [6:0]  t_ras;
    logic [6:0]  t_rc;
    logic [4:0]  t_rtp;
    logic [6:0]  t_wr_pre;
    logic [3:0]  t_ccd_s;
    logic [3:0]  t_ccd_l;
    logic [5:0]  t_ccd_l_wr;
    logic [3:0]  t_rrd_s;
    logic [3:0]  t_rrd_l;
    logic [5:0]  t_faw;
    logic [5:0]  t_wtr_s;
    logic [5:0]  t_wtr_l;
    logic [4:0]  t_rtw;
    logic [7:0]  t_rfcsb;
    logic [5:0]  t_refsbrd;
    logic [13:0] t_refi;
    logic [2:0]  refresh_urgent;
  } timing_config_t;

  // Ranking and ring shadow, clk_q cycles
  // fr_fcfs is placed at the top to keep the bit positions, and with them the
  // flop names, of the release 1.0.1 fields.
  typedef struct packed {
    logic        fr_fcfs;
    logic        ring_master;
    logic [15:0] quantum;
    logic [15:0] shuffle_interval;
    logic [5:0]  cluster_threshold;
    logic [15:0] ring_timeout;
  } rank_config_t;

  // Reset values of the configuration registers
  localparam timing_config_t TIMING_DEFAULT = {
    6'd15,  // t_rcd
    6'd15,  // t_rp
    7'd29,  // t_ras
    7'd44,  // t_rc
    5'd7,  // t_rtp
    7'd43,  // t_wr_pre
    4'd2,  // t_ccd_s
    4'd5,  // t_ccd_l
    6'd18,  // t_ccd_l_wr
    4'd2,  // t_rrd_s
    4'd5,  // t_rrd_l
    6'd10,  // t_faw
    6'd19,  // t_wtr_s
    6'd25,  // t_wtr_l
    5'd4,  // t_rtw
    8'd117,  // t_rfcsb
    6'd27,  // t_refsbrd
    14'd3510,  // t_refi
    3'd2  // refresh_urgent
  };

  localparam rank_config_t RANK_DEFAULT = {
    1'b0,  // fr_fcfs
    1'b0,  // ring_master
    16'd32768,  // quantum
    16'd1024,  // shuffle_interval
    6'd4,  // cluster_threshold
    16'd512  // ring_timeout
  };

endpackage
