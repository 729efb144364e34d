// Same-bank refresh and recovery

module refresh
  import twinspot_pkg::*;
(
  input  logic                 clk_mc,
  input  logic                 mc_rst,
  input  timing_config_t       timing_cfg,
  input  logic                 timing_valid,
  input  logic                 init_complete,
  input  logic [NUM_BANKS-1:0] bank_open,
  input  logic                 refresh_fire,
  input  logic [3:0]           refresh_ready,

  output logic                 refresh_valid,
  output command_t             refresh_cmd,
  output logic [1:0]           refresh_set,
  output logic [3:0]           urgent_set,
  output logic                 timer_restart,
  output logic                 mc_ready
);

  typedef enum logic [1:0] {
    WAIT_CONFIG,
    CLOSE_ALL,
    REFRESH_ALL,
    RUN
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [1:0] recover_set;

  // Hold every timer at zero until the configuration and the PHY are ready
  // The timers then start together, so the PREab waits out t_wr_pre, t_ras,
  // t_rtp and t_rfcsb counted from this point.
  assign timer_restart = phase == WAIT_CONFIG;

  // Step through the recovery sequence
  always_comb begin
    phase_next = phase;
    case (phase)
      WAIT_CONFIG:
        if (timing_valid & init_complete)
          phase_next = CLOSE_ALL;
      CLOSE_ALL:
        if (refresh_fire)
          phase_next = REFRESH_ALL;
      REFRESH_ALL:
        if (refresh_fire & (recover_set == 2'd3))
          phase_next = RUN;
      default:
        phase_next = RUN;
    endcase
  end

  always_ff @(posedge clk_mc) begin
    if (mc_rst) begin
      phase       <= WAIT_CONFIG;
      recover_set <= '0;
    end else begin
      phase <= phase_next;
      if ((phase == REFRESH_ALL) & refresh_fire)
        recover_set <= recover_set + 2'd1;
    end
  end

  // Count each set's refresh interval
  // A set starts owing refreshes once its REFsb of the recovery has issued.
  // The debt counts to 63, far beyond what the refresh rules let a set owe,
  // so that a debt built while dfi_init_complete is low is kept whole.
  localparam int DEBT_BITS = 6;

  logic [3:0]                started;
  logic [3:0]                owe;
  logic [3:0]                start;
  logic [3:0][DEBT_BITS-1:0] debt;
  logic [3:0]                open_set;

  for (genvar set = 0; set < 4; set++) begin : g_set
    logic [13:0] interval;

    assign start[set] = refresh_fire & (phase == REFRESH_ALL) & (recover_set == set);
    assign owe[set]   = started[set] & (interval == '0);

    always_ff @(posedge clk_mc) begin
      if (mc_rst) begin
        started[set] <= 1'b0;
        interval     <= '0;
      end else if (start[set]) begin
        started[set] <= 1'b1;
        interval     <= timing_cfg.t_refi - 14'd1;
      end else if (started[set]) begin
        interval <= owe[set] ? timing_cfg.t_refi - 14'd1 : interval - 14'd1;
      end
    end

    assign open_set[set] = |(bank_open & {NUM_GROUPS{4'(1 << set)}});
  end

  // Next debt and next refresh request, for a cycle without and with a
  // refresh command
  // refresh_fire is settled late in the cycle, since a legal RD or WR holds
  // it back, so both outcomes are formed ahead and it selects between them.
  typedef struct packed {
    logic [3:0][DEBT_BITS-1:0] debt;
    logic                      valid;
    command_t                  cmd;
    logic [1:0]                set;
    logic [3:0]                urgent;
  } refresh_next_t;

  function automatic refresh_next_t next_refresh(logic fire);
    refresh_next_t next;
    logic [3:0]    paid;
    logic [3:0]    closed;
    logic [3:0]    urgent;
    logic [3:0]    owing;

    phase_t        phase_after;

    // The recovery sequence moves on with each of its commands
    phase_after = phase;
    case (phase)
      WAIT_CONFIG:
        if (timing_valid & init_complete)
          phase_after = CLOSE_ALL;
      CLOSE_ALL:
        if (fire)
          phase_after = REFRESH_ALL;
      REFRESH_ALL:
        if (fire & (recover_set == 2'd3))
          phase_after = RUN;
      default:
        phase_after = RUN;
    endcase

    next       = '0;
    next.cmd   = CMD_REFSB;
    for (int set = 0; set < 4; set++) begin
      // Add owed refreshes and remove issued ones
      paid[set]     = fire & (phase == RUN) & (refresh_cmd == CMD_REFSB) & (refresh_set == 2'(set));
      next.debt[set] = debt[set];
      if (owe[set] & ~paid[set] & ~&debt[set])
        next.debt[set] = debt[set] + DEBT_BITS'(1);
      else if (paid[set] & ~owe[set])
        next.debt[set] = debt[set] - DEBT_BITS'(1);

      // Treat the set as closed once its PREsb issues
      // bank_open follows one cycle later, and a second PREsb would restart t_rp.
      closed[set] = ~open_set[set] | fire & (refresh_cmd == CMD_PRESB) & (refresh_set == 2'(set));
      urgent[set] = (next.debt[set] != '0) & (next.debt[set] >= DEBT_BITS'(timing_cfg.refresh_urgent));
      owing[set]  = next.debt[set] != '0;
    end

    // Choose the next refresh command
    // An urgent set goes first and is closed with PREsb if needed. A set that
    // owes less waits until its banks are closed. Among urgent sets, and
    // among the others, the lowest index goes first.
    case (phase_after)
      CLOSE_ALL: begin
        next.valid = 1'b1;
        next.cmd   = CMD_PREAB;
      end
      REFRESH_ALL: begin
        next.valid = 1'b1;
        next.set   = (phase == REFRESH_ALL) & fire ? recover_set + 2'd1 : recover_set;
      end
      RUN: begin
        // Offer a set whose REFsb the timers already allow, so a set still
        // in t_rp does not hold back another set that is ready
        for (int set = 3; set >= 0; set--) begin
          if (owing[set] & closed[set] & refresh_ready[set]) begin
            next.valid = 1'b1;
            next.set   = 2'(set);
          end
        end
        for (int set = 3; set >= 0; set--) begin
          if (urgent[set]) begin
            next.valid = 1'b1;
            next.cmd   = closed[set] ? CMD_REFSB : CMD_PRESB;
            next.set   = 2'(set);
          end
        end
        next.urgent = urgent;
      end
      default: begin
        next.valid = 1'b0;
      end
    endcase
    return next;
  endfunction

  refresh_next_t next_idle;
  refresh_next_t next_fired;
  refresh_next_t next;

  assign next_idle  = next_refresh(1'b0);
  assign next_fired = next_refresh(1'b1);
  assign next       = refresh_fire ? next_fired : next_idle;

  always_ff @(posedge clk_mc) begin
    for (int set = 0; set < 4; set++) begin
      if (mc_rst | start[set])
        debt[set] <= '0;
      else
        debt[set] <= next.debt[set];
    end
  end

  always_ff @(posedge clk_mc) begin
    if (mc_rst) begin
      refresh_valid <= 1'b0;
      refresh_cmd   <= CMD_REFSB;
      refresh_set   <= '0;
      urgent_set    <= '0;
      mc_ready      <= 1'b0;
    end else begin
      refresh_valid <= next.valid;
      refresh_cmd   <= next.cmd;
      refresh_set   <= next.set;
      urgent_set    <= next.urgent;
      mc_ready      <= phase_next == RUN;
    end
  end

endmodule
