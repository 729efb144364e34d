// Configuration registers

module ahb_regs
  import twinspot_pkg::*;
(
  input  logic           hclk,
  input  logic           clk_mc,
  input  logic           clk_q,
  input  logic           h_rst,
  input  logic           mc_rst,
  input  logic           q_rst,

  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp,

  output timing_config_t timing_cfg,
  output logic           timing_valid,
  output rank_config_t   rank_cfg,
  output logic           rank_valid,
  output logic           fr_fcfs_next,
  input  logic           mc_ready,
  input  logic [15:0]    quanta_applied
);

  localparam logic [9:0] WORD_ID        = 10'h000;
  localparam logic [9:0] WORD_CTRL      = 10'h001;
  localparam logic [9:0] WORD_STATUS    = 10'h002;
  localparam logic [9:0] WORD_TIMING0   = 10'h004;
  localparam logic [9:0] WORD_TIMING1   = 10'h005;
  localparam logic [9:0] WORD_TIMING2   = 10'h006;
  localparam logic [9:0] WORD_TIMING3   = 10'h007;
  localparam logic [9:0] WORD_REFRESH   = 10'h008;
  localparam logic [9:0] WORD_RANK_CTRL = 10'h00C;
  localparam logic [9:0] WORD_QUANTUM   = 10'h00D;
  localparam logic [31:0] ID_VALUE      = 32'h5453_0001;

  // AHB side
  logic           data_valid;
  logic           data_write;
  logic [9:0]     data_word;
  logic           write_commit;
  logic           copy_busy;
  logic           reload_busy;
  logic [31:0]    read_word;
  timing_config_t timing_regs;
  rank_config_t   rank_regs;

  logic           mc_copy_request;
  logic           mc_snapshot_request;
  logic           mc_apply_pending;
  logic           mc_reload_pending;
  logic           mc_copy_ack_sync;
  logic           mc_snapshot_ack_sync;
  logic           mc_alive_sync;
  logic           mc_want_copy_sync;
  logic           mc_copy_start;
  logic           mc_copy_end;
  logic           mc_snapshot_done;
  logic [1:0]     mc_status;

  logic           q_copy_request;
  logic           q_snapshot_request;
  logic           q_apply_pending;
  logic           q_reload_pending;
  logic           q_copy_ack_sync;
  logic           q_snapshot_ack_sync;
  logic           q_alive_sync;
  logic           q_want_copy_sync;
  logic           q_copy_start;
  logic           q_copy_end;
  logic           q_snapshot_done;
  logic           q_status_valid;
  logic [15:0]    q_status_quanta;

  // clk_mc side
  logic           mc_copy_request_sync;
  logic           mc_snapshot_request_sync;
  logic           mc_copy_ack;
  logic           mc_snapshot_ack;
  logic           mc_alive;
  logic           mc_want_copy;
  logic           mc_copy_load;
  logic           mc_snapshot_take;
  logic [1:0]     mc_hold;

  // clk_q side
  logic           q_copy_request_sync;
  logic           q_snapshot_request_sync;
  logic           q_copy_ack;
  logic           q_snapshot_ack;
  logic           q_alive;
  logic           q_want_copy;
  logic           q_copy_load;
  logic           q_snapshot_take;
  logic           q_hold_valid;
  logic [15:0]    q_hold_quanta;

  // Register the address phase
  always_ff @(posedge hclk) begin
    if (h_rst) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_word  <= '0;
    end else if (ahb_hready) begin
      data_valid <= ahb_hsel & ahb_htrans[1];
      if (ahb_hsel & ahb_htrans[1]) begin
        data_write <= ahb_hwrite;
        data_word  <= ahb_haddr[11:2];
      end
    end
  end

  // Insert wait states
  // Writes wait while a copy is pending or in flight, because the shadow
  // domains sample the AHB registers without a synchronizer on the data.
  assign copy_busy   = mc_apply_pending | q_apply_pending | mc_copy_request | q_copy_request;
  assign reload_busy = mc_reload_pending | q_reload_pending;

  assign ahb_hreadyout = ~h_rst & ~reload_busy & ~(data_valid & data_write & copy_busy);
  assign ahb_hresp     = 1'b0;
  assign write_commit  = data_valid & data_write & ahb_hreadyout;

  // Read the register map
  always_comb begin
    read_word = '0;
    case (data_word)
      WORD_ID: begin
        read_word = ID_VALUE;
      end
      WORD_CTRL: begin
        read_word[0] = mc_apply_pending | q_apply_pending;
      end
      WORD_STATUS: begin
        read_word[0]     = mc_status[1] & mc_status[0];
        read_word[1]     = q_status_valid;
        read_word[31:16] = q_status_quanta;
      end
      WORD_TIMING0: begin
        read_word[5:0]   = timing_regs.t_rcd;
        read_word[13:8]  = timing_regs.t_rp;
        read_word[22:16] = timing_regs.t_ras;
        read_word[30:24] = timing_regs.t_rc;
      end
      WORD_TIMING1: begin
        read_word[4:0]   = timing_regs.t_rtp;
        read_word[14:8]  = timing_regs.t_wr_pre;
        read_word[19:16] = timing_regs.t_ccd_s;
        read_word[23:20] = timing_regs.t_ccd_l;
        read_word[29:24] = timing_regs.t_ccd_l_wr;
      end
      WORD_TIMING2: begin
        read_word[3:0]   = timing_regs.t_rrd_s;
        read_word[7:4]   = timing_regs.t_rrd_l;
        read_word[13:8]  = timing_regs.t_faw;
        read_word[21:16] = timing_regs.t_wtr_s;
        read_word[29:24] = timing_regs.t_wtr_l;
      end
      WORD_TIMING3: begin
        read_word[4:0]   = timing_regs.t_rtw;
        read_word[15:8]  = timing_regs.t_rfcsb;
        read_word[21:16] = timing_regs.t_refsbrd;
      end
      WORD_REFRESH: begin
        read_word[13:0]  = timing_regs.t_refi;
        read_word[18:16] = timing_regs.refresh_urgent;
      end
      WORD_RANK_CTRL: begin
        read_word[0]     = rank_regs.ring_master;
        read_word[1]     = rank_regs.fr_fcfs;
        read_word[13:8]  = rank_regs.cluster_threshold;
        read_word[31:16] = rank_regs.ring_timeout;
      end
      WORD_QUANTUM: begin
        read_word[15:0]  = rank_regs.quantum;
        read_word[31:16] = rank_regs.shuffle_interval;
      end
      default: begin
        read_word = '0;
      end
    endcase
  end

  assign ahb_hrdata = read_word;

  // Write the timing registers
  // They have no reset of their own. After h_rst they are reloaded from the
  // clk_mc shadow, or set to their defaults while that shadow holds no copy.
  always_ff @(posedge hclk) begin
    if (mc_reload_pending & mc_snapshot_done) begin
      if (mc_hold[1])
        timing_regs <= timing_cfg;
      else
        timing_regs <= TIMING_DEFAULT;
    end else if (mc_reload_pending & ~mc_alive_sync & ~mc_snapshot_request) begin
      timing_regs <= TIMING_DEFAULT;
    end else if (write_commit) begin
      case (data_word)
        WORD_TIMING0: begin
          timing_regs.t_rcd <= ahb_hwdata[5:0];
          timing_regs.t_rp  <= ahb_hwdata[13:8];
          timing_regs.t_ras <= ahb_hwdata[22:16];
          timing_regs.t_rc  <= ahb_hwdata[30:24];
        end
        WORD_TIMING1: begin
          timing_regs.t_rtp      <= ahb_hwdata[4:0];
          timing_regs.t_wr_pre   <= ahb_hwdata[14:8];
          timing_regs.t_ccd_s    <= ahb_hwdata[19:16];
          timing_regs.t_ccd_l    <= ahb_hwdata[23:20];
          timing_regs.t_ccd_l_wr <= ahb_hwdata[29:24];
        end
        WORD_TIMING2: begin
          timing_regs.t_rrd_s <= ahb_hwdata[3:0];
          timing_regs.t_rrd_l <= ahb_hwdata[7:4];
          timing_regs.t_faw   <= ahb_hwdata[13:8];
          timing_regs.t_wtr_s <= ahb_hwdata[21:16];
          timing_regs.t_wtr_l <= ahb_hwdata[29:24];
        end
        WORD_TIMING3: begin
          timing_regs.t_rtw     <= ahb_hwdata[4:0];
          timing_regs.t_rfcsb   <= ahb_hwdata[15:8];
          timing_regs.t_refsbrd <= ahb_hwdata[21:16];
        end
        WORD_REFRESH: begin
          timing_regs.t_refi         <= ahb_hwdata[13:0];
          timing_regs.refresh_urgent <= ahb_hwdata[18:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Write the ranking registers
  always_ff @(posedge hclk) begin
    if (q_reload_pending & q_snapshot_done) begin
      if (q_hold_valid)
        rank_regs <= rank_cfg;
      else
        rank_regs <= RANK_DEFAULT;
    end else if (q_reload_pending & ~q_alive_sync & ~q_snapshot_request) begin
      rank_regs <= RANK_DEFAULT;
    end else if (write_commit) begin
      case (data_word)
        WORD_RANK_CTRL: begin
          rank_regs.ring_master       <= ahb_hwdata[0];
          rank_regs.fr_fcfs           <= ahb_hwdata[1];
          rank_regs.cluster_threshold <= ahb_hwdata[13:8];
          rank_regs.ring_timeout      <= ahb_hwdata[31:16];
        end
        WORD_QUANTUM: begin
          rank_regs.quantum          <= ahb_hwdata[15:0];
          rank_regs.shuffle_interval <= ahb_hwdata[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Track the reload after h_rst
  always_ff @(posedge hclk) begin
    if (h_rst) begin
      mc_reload_pending <= 1'b1;
      q_reload_pending  <= 1'b1;
    end else begin
      if (mc_snapshot_done | (~mc_alive_sync & ~mc_snapshot_request))
        mc_reload_pending <= 1'b0;
      if (q_snapshot_done | (~q_alive_sync & ~q_snapshot_request))
        q_reload_pending <= 1'b0;
    end
  end

  // Bring the clk_mc handshake into hclk
  sync_2ff #(
    .WIDTH (4)
  ) u_mc_ack_sync (
    .clk (hclk),
    .d   ({mc_copy_ack, mc_snapshot_ack, mc_alive, mc_want_copy}),
    .q   ({mc_copy_ack_sync, mc_snapshot_ack_sync, mc_alive_sync, mc_want_copy_sync})
  );

  // Copy to clk_mc after apply or on request
  // A copy to a domain in reset is dropped, since that domain asks for a
  // fresh copy when its reset ends.
  assign mc_copy_start = ~mc_copy_request & ~mc_copy_ack_sync & mc_alive_sync
                         & (mc_apply_pending | mc_want_copy_sync)
                         & ~reload_busy & ~write_commit;
  assign mc_copy_end   = mc_copy_request & (mc_copy_ack_sync | ~mc_alive_sync);

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      mc_copy_request  <= 1'b0;
      mc_apply_pending <= 1'b0;
    end else begin
      if (mc_copy_start)
        mc_copy_request <= 1'b1;
      else if (mc_copy_end)
        mc_copy_request <= 1'b0;

      if (write_commit & (data_word == WORD_CTRL) & ahb_hwdata[0])
        mc_apply_pending <= 1'b1;
      else if (mc_copy_end | (~mc_copy_request & ~mc_alive_sync))
        mc_apply_pending <= 1'b0;
    end
  end

  // Take clk_mc snapshots continuously
  assign mc_snapshot_done = mc_snapshot_request & mc_snapshot_ack_sync;

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      mc_snapshot_request <= 1'b0;
      mc_status           <= '0;
    end else begin
      if (~mc_snapshot_request & ~mc_snapshot_ack_sync & mc_alive_sync)
        mc_snapshot_request <= 1'b1;
      else if (mc_snapshot_done | ~mc_alive_sync)
        mc_snapshot_request <= 1'b0;

      if (~mc_alive_sync)
        mc_status <= '0;
      else if (mc_snapshot_done)
        mc_status <= mc_hold;
    end
  end

  // Bring the clk_q handshake into hclk
  sync_2ff #(
    .WIDTH (4)
  ) u_q_ack_sync (
    .clk (hclk),
    .d   ({q_copy_ack, q_snapshot_ack, q_alive, q_want_copy}),
    .q   ({q_copy_ack_sync, q_snapshot_ack_sync, q_alive_sync, q_want_copy_sync})
  );

  // Copy to clk_q after apply or on request
  assign q_copy_start = ~q_copy_request & ~q_copy_ack_sync & q_alive_sync
                        & (q_apply_pending | q_want_copy_sync)
                        & ~reload_busy & ~write_commit;
  assign q_copy_end   = q_copy_request & (q_copy_ack_sync | ~q_alive_sync);

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      q_copy_request  <= 1'b0;
      q_apply_pending <= 1'b0;
    end else begin
      if (q_copy_start)
        q_copy_request <= 1'b1;
      else if (q_copy_end)
        q_copy_request <= 1'b0;

      if (write_commit & (data_word == WORD_CTRL) & ahb_hwdata[0])
        q_apply_pending <= 1'b1;
      else if (q_copy_end | (~q_copy_request & ~q_alive_sync))
        q_apply_pending <= 1'b0;
    end
  end

  // Take clk_q snapshots continuously
  assign q_snapshot_done = q_snapshot_request & q_snapshot_ack_sync;

  always_ff @(posedge hclk) begin
    if (h_rst) begin
      q_snapshot_request <= 1'b0;
      q_status_valid     <= 1'b0;
      q_status_quanta    <= '0;
    end else begin
      if (~q_snapshot_request & ~q_snapshot_ack_sync & q_alive_sync)
        q_snapshot_request <= 1'b1;
      else if (q_snapshot_done | ~q_alive_sync)
        q_snapshot_request <= 1'b0;

      if (~q_alive_sync) begin
        q_status_valid <= 1'b0;
      end else if (q_snapshot_done) begin
        q_status_valid  <= q_hold_valid;
        q_status_quanta <= q_hold_quanta;
      end
    end
  end

  // Bring the requests into clk_mc
  sync_2ff #(
    .WIDTH (2)
  ) u_mc_request_sync (
    .clk (clk_mc),
    .d   ({mc_copy_request, mc_snapshot_request}),
    .q   ({mc_copy_request_sync, mc_snapshot_request_sync})
  );

  // Answer on clk_mc
  // Each acknowledge follows its request. A reset only shortens a copy
  // handshake, and a repeated copy is harmless. The snapshot acknowledge
  // follows its request through a reset, so each request takes one
  // snapshot.
  assign mc_copy_load     = mc_copy_request_sync & ~mc_copy_ack;
  assign mc_snapshot_take = mc_snapshot_request_sync & ~mc_snapshot_ack;

  always_ff @(posedge clk_mc) begin
    if (mc_rst) begin
      mc_alive        <= 1'b0;
      mc_want_copy    <= 1'b0;
      mc_copy_ack     <= 1'b0;
      timing_valid    <= 1'b0;
    end else begin
      mc_alive        <= 1'b1;
      mc_want_copy    <= ~timing_valid & ~mc_copy_load;
      mc_copy_ack     <= mc_copy_request_sync;
      if (mc_copy_load)
        timing_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_mc) begin
    mc_snapshot_ack <= mc_snapshot_request_sync;
  end

  // Keep the snapshot still while its request is open
  // hclk samples the shadow and the held status, with no synchronizer on
  // the data, at the edge where the synchronized acknowledge arrives. A
  // reset clears them at once only while no snapshot request is open, and
  // otherwise as soon as the request has closed, unless a fresh copy has
  // arrived by then.
  logic mc_clear_due;
  logic mc_clear;

  assign mc_clear = (mc_rst | mc_clear_due) & ~mc_snapshot_request_sync;

  always_ff @(posedge clk_mc) begin
    if (mc_rst)
      mc_clear_due <= mc_snapshot_request_sync;
    else if (mc_clear | mc_copy_load)
      mc_clear_due <= 1'b0;
  end

  // Load the clk_mc shadow
  always_ff @(posedge clk_mc) begin
    if (~mc_rst & mc_copy_load)
      timing_cfg <= timing_regs;
    else if (mc_clear)
      timing_cfg <= TIMING_DEFAULT;
  end

  always_ff @(posedge clk_mc) begin
    if (mc_clear)
      mc_hold <= '0;
    else if (mc_snapshot_take)
      mc_hold <= {timing_valid, mc_ready};
  end

  // Bring the requests into clk_q
  sync_2ff #(
    .WIDTH (2)
  ) u_q_request_sync (
    .clk (clk_q),
    .d   ({q_copy_request, q_snapshot_request}),
    .q   ({q_copy_request_sync, q_snapshot_request_sync})
  );

  // Answer on clk_q
  assign q_copy_load     = q_copy_request_sync & ~q_copy_ack;
  assign q_snapshot_take = q_snapshot_request_sync & ~q_snapshot_ack;

  always_ff @(posedge clk_q) begin
    if (q_rst) begin
      q_alive        <= 1'b0;
      q_want_copy    <= 1'b0;
      q_copy_ack     <= 1'b0;
      rank_valid     <= 1'b0;
    end else begin
      q_alive        <= 1'b1;
      q_want_copy    <= ~rank_valid & ~q_copy_load;
      q_copy_ack     <= q_copy_request_sync;
      if (q_copy_load)
        rank_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_q) begin
    q_snapshot_ack <= q_snapshot_request_sync;
  end

  // Keep the snapshot still while its request is open, as on clk_mc
  logic q_clear_due;
  logic q_clear;

  assign q_clear = (q_rst | q_clear_due) & ~q_snapshot_request_sync;

  always_ff @(posedge clk_q) begin
    if (q_rst)
      q_clear_due <= q_snapshot_request_sync;
    else if (q_clear | q_copy_load)
      q_clear_due <= 1'b0;
  end

  // Load the clk_q shadow
  always_ff @(posedge clk_q) begin
    if (~q_rst & q_copy_load)
      rank_cfg <= rank_regs;
    else if (q_clear)
      rank_cfg <= RANK_DEFAULT;
  end

  // Look ahead to the shadow's fr_fcfs bit
  // The rank vector loads this at the edge where the shadow does. Like the
  // shadow's own input it reads rank_regs across from hclk unsynchronized,
  // which is safe because writes wait while a copy is in flight. While a
  // clear of the shadow waits for an open snapshot, the bit is already the
  // reset value.
  assign fr_fcfs_next = ~q_rst & (q_copy_load ? rank_regs.fr_fcfs : ~q_clear_due & rank_cfg.fr_fcfs);

  always_ff @(posedge clk_q) begin
    if (q_clear) begin
      q_hold_valid  <= 1'b0;
      q_hold_quanta <= '0;
    end else if (q_snapshot_take) begin
      q_hold_valid  <= rank_valid;
      q_hold_quanta <= quanta_applied;
    end
  end

endmodule
