// Command picker

module picker
  import twinspot_pkg::*;
(
  input  logic                                   clk_mc,
  input  logic                                   mc_rst,
  input  logic                                   mc_req_rst,

  input  logic [NUM_BANKS-1:0]                   cand_act,
  input  logic [NUM_BANKS-1:0]                   cand_read,
  input  logic [NUM_BANKS-1:0]                   cand_write,
  input  logic [NUM_BANKS-1:0]                   cand_pre,
  input  logic [NUM_BANKS-1:0][RANK_BITS-1:0]    cand_rank,
  input  logic [NUM_BANKS-1:0]                   cand_hit,
  input  logic [NUM_BANKS-1:0][3:0]              cand_age,
  input  logic [NUM_BANKS-1:0][1:0]              cand_slot,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0]     cand_row,
  input  logic [NUM_BANKS-1:0][COL_BITS-1:0]     cand_col,
  input  logic [NUM_BANKS-1:0][TAG_BITS-1:0]     cand_tag,
  input  logic [NUM_BANKS-1:0][SOURCE_BITS-1:0]  cand_source,
  input  logic [NUM_BANKS-1:0]                   cand_activated,

  input  logic [NUM_BANKS-1:0]                   bank_open,
  input  logic [NUM_BANKS-1:0]                   rc_met,
  input  logic [NUM_BANKS-1:0]                   rp_met,
  input  logic [NUM_BANKS-1:0]                   rcd_met,
  input  logic [NUM_BANKS-1:0]                   pre_met,
  input  logic [NUM_GROUPS-1:0]                  group_act_met,
  input  logic [NUM_GROUPS-1:0]                  group_read_met,
  input  logic [NUM_GROUPS-1:0]                  group_write_met,
  input  logic [3:0]                             set_act_met,
  input  logic                                   rank_act_met,
  input  logic                                   rank_read_met,
  input  logic                                   rank_write_met,
  input  logic                                   refresh_met,

  input  logic                                   refresh_valid,
  input  command_t                               refresh_cmd,
  input  logic [1:0]                             refresh_set,
  output logic [3:0]                             refresh_ready,
  input  logic [3:0]                             urgent_set,
  input  logic                                   mc_ready,
  input  logic                                   init_complete,

  output logic                                   refresh_fire,
  output logic [NUM_BANKS-1:0]                   act_event,
  output logic [NUM_BANKS-1:0]                   read_event,
  output logic [NUM_BANKS-1:0]                   write_event,
  output logic [NUM_BANKS-1:0]                   close_event,
  output logic [3:0]                             refresh_event,
  output logic                                   age_step,

  output logic [NUM_BANKS-1:0]                   issued_bank,
  output logic                                   issue_valid,
  output command_t                               issue_cmd,
  output logic [4:0]                             issue_bank,
  output logic [1:0]                             issue_slot,
  output logic [ROW_BITS-1:0]                    issue_row,
  output logic [COL_BITS-1:0]                    issue_col,
  output logic [TAG_BITS-1:0]                    issue_tag,
  output logic [SOURCE_BITS-1:0]                 issue_source,
  output logic                                   issue_hit
);

  localparam int KEY_BITS = 1 + RANK_BITS + 1 + 4;
  localparam int PAIRS    = NUM_BANKS * (NUM_BANKS - 1) / 2;

  function automatic int pair_index(int low, int high);
    return low * (2 * NUM_BANKS - low - 1) / 2 + high - low - 1;
  endfunction

  // Step the age of window entries every 16 cycles
  logic [3:0] age_count;

  always_ff @(posedge clk_mc) begin
    if (mc_rst)
      age_count <= '0;
    else
      age_count <= age_count + 4'd1;
  end

  assign age_step = &age_count;

  // Register who beats whom
  // The key is rank, row hit and age, and a tie goes to the lower bank
  // index, so the matrix is a strict total order over all 32 banks. A bank
  // with no candidate loses to every bank with one, and so does a bank
  // masked in this cycle, whose candidate is stale. The matrix lags the
  // candidates by one cycle, which only delays a new priority and never
  // lets two banks win. The command class is not in the key: the pick
  // stage takes it from the current ready terms.
  logic [NUM_BANKS-1:0]               cand_valid;
  logic [NUM_BANKS-1:0]               mask;
  logic [NUM_BANKS-1:0][KEY_BITS-1:0] key;
  logic [PAIRS-1:0]                   low_beats_high;

  assign cand_valid = (cand_act | cand_read | cand_write | cand_pre) & ~mask;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_key
    assign key[bank] = {cand_valid[bank], cand_rank[bank], cand_hit[bank], cand_age[bank]};
  end

  for (genvar low = 0; low < NUM_BANKS; low++) begin : g_low
    for (genvar high = low + 1; high < NUM_BANKS; high++) begin : g_high
      always_ff @(posedge clk_mc) begin
        low_beats_high[pair_index(low, high)] <= key[low] >= key[high];
      end
    end
  end

  // Expand the matrix for each bank
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] beats;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int other = 0; other < NUM_BANKS; other++) begin
        if (other > bank)
          beats[bank][other] = low_beats_high[pair_index(bank, other)];
        else if (other < bank)
          beats[bank][other] = ~low_beats_high[pair_index(other, bank)];
        else
          beats[bank][other] = 1'b1;
      end
    end
  end

  // Check the refresh command against the timers
  logic [3:0] presb_legal;
  logic [3:0] refsb_legal;
  logic       preab_legal;
  logic       refresh_legal;

  for (genvar set = 0; set < 4; set++) begin : g_set_legal
    logic [NUM_BANKS-1:0] in_set;

    assign in_set           = {NUM_GROUPS{4'(1 << set)}};
    assign presb_legal[set] = &(pre_met | ~in_set);
    assign refsb_legal[set] = &(~bank_open & rp_met | ~in_set) & refresh_met;
  end

  assign preab_legal = &pre_met & refresh_met;
  assign refresh_ready = refsb_legal;

  always_comb begin
    case (refresh_cmd)
      CMD_PRESB: refresh_legal = presb_legal[refresh_set];
      CMD_REFSB: refresh_legal = refsb_legal[refresh_set];
      CMD_PREAB: refresh_legal = preab_legal;
      default:   refresh_legal = 1'b0;
    endcase
  end

  // A legal RD or WR goes first, and the refresh command waits for the
  // next cycle, in which no column command can be legal
  logic refresh_take;
  logic column_ready;

  assign refresh_take = refresh_valid & init_complete & refresh_legal;
  assign refresh_fire = refresh_take & ~column_ready;

  // Mask banks that a command changed in the last cycle
  // Their candidates were formed before that command and are one cycle
  // stale. A PREsb or REFsb masks all eight banks of its set.
  logic [3:0]           touched_set;

  assign mask = issued_bank | {NUM_GROUPS{touched_set}};

  // Find the banks whose command is legal now
  // Each command also checks the live open bit of its bank, as a second
  // guard behind the one-cycle mask.
  logic                 pick_enable;
  logic [NUM_BANKS-1:0] urgent_bank;
  logic [NUM_BANKS-1:0] act_ready;
  logic [NUM_BANKS-1:0] read_ready;
  logic [NUM_BANKS-1:0] write_ready;
  logic [NUM_BANKS-1:0] pre_ready;
  logic [NUM_BANKS-1:0] ready;
  logic [NUM_BANKS-1:0] col_ready;
  logic [NUM_BANKS-1:0] row_ready;

  assign pick_enable = mc_ready & init_complete & ~mc_req_rst;
  assign urgent_bank = {NUM_GROUPS{urgent_set}};

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_ready
    localparam int GROUP = bank / GROUP_BANKS;
    localparam int SET   = bank % GROUP_BANKS;

    assign act_ready[bank]   = cand_act[bank] & ~bank_open[bank] & rc_met[bank] & rp_met[bank]
                             & group_act_met[GROUP] & set_act_met[SET] & rank_act_met & ~urgent_bank[bank];
    assign read_ready[bank]  = cand_read[bank] & bank_open[bank] & rcd_met[bank] & group_read_met[GROUP]
                             & rank_read_met & ~urgent_bank[bank];
    assign write_ready[bank] = cand_write[bank] & bank_open[bank] & rcd_met[bank] & group_write_met[GROUP]
                             & rank_write_met & ~urgent_bank[bank];
    assign pre_ready[bank]   = cand_pre[bank] & bank_open[bank] & pre_met[bank];
  end

  assign ready     = (act_ready | read_ready | write_ready | pre_ready) & ~mask & {NUM_BANKS{pick_enable}};
  assign col_ready = (read_ready | write_ready) & ~mask & {NUM_BANKS{pick_enable}};
  assign row_ready = (act_ready | pre_ready) & ~mask & {NUM_BANKS{pick_enable}};
  assign column_ready = |col_ready;

  // Pick the ready bank that beats every other ready bank of its class
  // A ready RD or WR goes before every ACT and PRE, and a legal refresh
  // command before ACT and PRE too. Both class terms come from the current
  // ready terms and join at the last gate.
  logic [NUM_BANKS-1:0] win;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_win
    assign win[bank] = col_ready[bank] & (&(beats[bank] | ~col_ready))
                     | row_ready[bank] & (&(beats[bank] | ~row_ready)) & ~column_ready & ~refresh_take;
  end

  // Report the commands to the bank timers
  logic [3:0] refresh_close;

  for (genvar set = 0; set < 4; set++) begin : g_refresh_event
    assign refresh_close[set] = refresh_fire & ((refresh_cmd == CMD_PREAB)
                              | (refresh_cmd == CMD_PRESB) & (refresh_set == set));
    assign refresh_event[set] = refresh_fire & (refresh_cmd == CMD_REFSB) & (refresh_set == set);
  end

  assign act_event   = win & cand_act;
  assign read_event  = win & cand_read;
  assign write_event = win & cand_write;
  assign close_event = win & cand_pre | {NUM_GROUPS{refresh_close}};

  // Select the winner's request
  logic [4:0]             pick_bank;
  logic [1:0]             pick_slot;
  logic [ROW_BITS-1:0]    pick_row;
  logic [COL_BITS-1:0]    pick_col;
  logic [TAG_BITS-1:0]    pick_tag;
  logic [SOURCE_BITS-1:0] pick_source;
  logic                   pick_hit;
  command_t               pick_cmd;

  always_comb begin
    pick_bank   = '0;
    pick_slot   = '0;
    pick_row    = '0;
    pick_col    = '0;
    pick_tag    = '0;
    pick_source = '0;
    pick_hit    = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pick_bank   = pick_bank | ({5{win[bank]}} & 5'(bank));
      pick_slot   = pick_slot | ({2{win[bank]}} & cand_slot[bank]);
      pick_row    = pick_row | ({ROW_BITS{win[bank]}} & cand_row[bank]);
      pick_col    = pick_col | ({COL_BITS{win[bank]}} & cand_col[bank]);
      pick_tag    = pick_tag | ({TAG_BITS{win[bank]}} & cand_tag[bank]);
      pick_source = pick_source | ({SOURCE_BITS{win[bank]}} & cand_source[bank]);
      pick_hit    = pick_hit | win[bank] & ~cand_activated[bank];
    end
  end

  // Encode the command from the one-hot events
  always_comb begin
    if (refresh_fire)
      pick_cmd = refresh_cmd;
    else
      pick_cmd = command_t'({|(win & cand_pre), |(read_event | write_event), |(act_event | write_event)});
  end

  // Load the issue register
  always_ff @(posedge clk_mc) begin
    if (mc_rst) begin
      issue_valid <= 1'b0;
      issued_bank <= '0;
      touched_set <= '0;
    end else begin
      issue_valid <= refresh_fire | (|ready);
      issued_bank <= win;
      touched_set <= refresh_close | refresh_event;
    end
  end

  always_ff @(posedge clk_mc) begin
    issue_cmd    <= pick_cmd;
    issue_bank   <= refresh_fire ? {3'b000, refresh_set} : pick_bank;
    issue_slot   <= pick_slot;
    issue_row    <= pick_row;
    issue_col    <= pick_col;
    issue_tag    <= pick_tag;
    issue_source <= pick_source;
    issue_hit    <= pick_hit;
  end

endmodule
