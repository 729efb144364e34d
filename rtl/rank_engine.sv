// Source ranking engine

module rank_engine
  import twinspot_pkg::*;
(
  input  logic                             clk_mc,
  input  logic                             clk_q,
  input  logic                             mc_rst,
  input  logic                             q_rst,
  input  logic                             q_edge,

  input  logic                             issue_col_valid,
  input  logic [SOURCE_BITS-1:0]           issue_col_source,
  input  logic                             issue_col_hit,
  output logic [SOURCE_BITS-1:0]           probe_source,
  input  logic [NUM_BANKS-1:0]             probe_hit,

  output logic [NUM_SOURCES*RANK_BITS-1:0] rank_vec,
  output logic                             rank_changing,
  output logic [15:0]                      quanta_applied,

  input  logic                             swap,
  input  logic                             lap_read,
  input  logic                             lap_own,
  input  logic [5:0]                       lap_index,
  output logic [63:0]                      lap_data,
  input  logic                             record_valid,
  input  logic [5:0]                       record_index,
  input  logic [63:0]                      record_data,
  input  logic                             commit,
  input  logic [5:0]                       theta,
  input  logic [15:0]                      shuffle_interval,
  input  logic                             apply,
  input  logic                             fr_fcfs_next,
  input  logic                             fr_fcfs_now,

  output logic                             ram0_read_enable,
  output logic [5:0]                       ram0_read_address,
  input  logic [63:0]                      ram0_read_data,
  output logic                             ram0_write_enable,
  output logic [5:0]                       ram0_write_address,
  output logic [63:0]                      ram0_write_data,
  output logic [63:0]                      ram0_write_mask,

  output logic                             ram1_read_enable,
  output logic [5:0]                       ram1_read_address,
  input  logic [63:0]                      ram1_read_data,
  output logic                             ram1_write_enable,
  output logic [5:0]                       ram1_write_address,
  output logic [63:0]                      ram1_write_data,
  output logic [63:0]                      ram1_write_mask
);

  logic                   q_rst_mc;
  logic                   events_rst;
  logic [7:0]             drain_requests;
  logic [7:0]             drain_hits;
  logic [5:0]             busy_count;

  logic                   read_valid;
  logic [SOURCE_BITS-1:0] read_source;
  logic                   write_valid;
  logic [SOURCE_BITS-1:0] write_source;
  logic [7:0]             sample_requests;
  logic [7:0]             sample_hits;
  logic [5:0]             sample_busy;

  logic                   current;
  logic [6:0]             fresh_left;
  logic                   fresh;
  logic [6:0]             last_filled;
  logic [6:0]             own_limit;
  logic                   lap_keep;
  logic                   write_ram;
  logic                   lap_ram;

  logic [63:0]            current_data;
  logic [63:0]            last_data;
  logic [63:0]            drain_base;
  logic [20:0]            drain_requests_sum;
  logic [20:0]            drain_hits_sum;
  logic [24:0]            drain_busy_sum;
  logic [63:0]            drain_data;

  logic                   compute_read;
  logic [5:0]             compute_read_address;
  logic                   compute_write;
  logic [5:0]             compute_write_address;
  logic [63:0]            compute_write_data;
  logic [63:0]            compute_write_mask;
  logic                   stage_write;
  logic [RANK_BITS-1:0]   stage_rank;
  logic                   stage_latency;
  logic [RANK_BITS:0]     latency_count;
  logic                   ranking_ready;

  logic                   last_write;
  logic [5:0]             last_write_address;
  logic [63:0]            last_write_data;
  logic [63:0]            last_write_mask;
  logic                   last_read;
  logic [5:0]             last_read_address;

  // Bring the ranking reset into clk_mc
  always_ff @(posedge clk_mc) begin
    q_rst_mc <= q_rst;
  end

  assign events_rst = mc_rst | q_rst_mc;

  rank_events u_events (
    .clk_mc           (clk_mc),
    .rst              (events_rst),
    .q_edge           (q_edge),
    .issue_col_valid  (issue_col_valid),
    .issue_col_source (issue_col_source),
    .issue_col_hit    (issue_col_hit),
    .probe_source     (probe_source),
    .probe_hit        (probe_hit),
    .drain_requests   (drain_requests),
    .drain_hits       (drain_hits),
    .busy_count       (busy_count)
  );

  // Drain one source per clk_q cycle
  // The probe leads the RAM read by one cycle and the write by two, which
  // gives the clk_mc side time to snapshot the deltas and count busy windows.
  always_ff @(posedge clk_q) begin
    if (q_rst) begin
      probe_source <= '0;
      read_valid   <= 1'b0;
      write_valid  <= 1'b0;
    end
    else begin
      probe_source <= probe_source + 1'b1;
      read_valid   <= 1'b1;
      write_valid  <= read_valid;
    end
    read_source  <= probe_source;
    write_source <= read_source;
  end

  always_ff @(posedge clk_q) begin
    sample_requests <= drain_requests;
    sample_hits     <= drain_hits;
    sample_busy     <= busy_count;
  end

  // Track which memory counts the current quantum
  // The first visit of each source after a swap writes instead of adding, so
  // the memory needs no clearing pass. In the swap cycle the write already
  // goes to the new current memory, because the old one is being read for SUM 0.
  assign fresh     = swap | (fresh_left != 7'd0);
  assign write_ram = current ^ swap;
  assign lap_ram   = swap ? current : ~current;

  always_ff @(posedge clk_q) begin
    if (q_rst) begin
      current     <= 1'b0;
      fresh_left  <= 7'd64;
      last_filled <= 7'd0;
    end
    else begin
      current    <= write_ram;
      fresh_left <= (swap ? 7'd64 : fresh_left) - 7'(write_valid && fresh);
      if (swap)
        last_filled <= 7'd64 - fresh_left;
    end
  end

  // Add the snapshot to the stored word
  assign current_data = current ? ram1_read_data : ram0_read_data;
  assign last_data    = current ? ram0_read_data : ram1_read_data;
  assign drain_base   = fresh ? 64'd0 : current_data;

  always_comb begin
    drain_requests_sum = {1'b0, drain_base[63:44]} + {13'd0, sample_requests};
    drain_hits_sum     = {1'b0, drain_base[43:24]} + {13'd0, sample_hits};
    drain_busy_sum     = {1'b0, drain_base[23:0]} + {19'd0, sample_busy};
    drain_data         = {drain_requests_sum[20] ? 20'hFFFFF : drain_requests_sum[19:0],
                          drain_hits_sum[20] ? 20'hFFFFF : drain_hits_sum[19:0],
                          drain_busy_sum[24] ? 24'hFFFFFF : drain_busy_sum[23:0]};
  end

  // Hide own words that were not written since reset
  assign own_limit = swap ? 7'd64 - fresh_left : last_filled;

  always_ff @(posedge clk_q) begin
    lap_keep <= ~lap_own | ({1'b0, lap_index} < own_limit);
  end

  assign lap_data = lap_keep ? last_data : 64'd0;

  // Rank the sources after COMMIT
  rank_compute u_compute (
    .clk           (clk_q),
    .rst           (q_rst),
    .start         (commit),
    .abort         (swap),
    .theta         (theta),
    .read_enable   (compute_read),
    .read_address  (compute_read_address),
    .read_data     (last_data),
    .write_enable  (compute_write),
    .write_address (compute_write_address),
    .write_data    (compute_write_data),
    .write_mask    (compute_write_mask),
    .stage_write   (stage_write),
    .stage_rank    (stage_rank),
    .stage_latency (stage_latency),
    .latency_count (latency_count),
    .ready         (ranking_ready)
  );

  rank_vector u_vector (
    .clk              (clk_q),
    .rst              (q_rst),
    .stage_write      (stage_write),
    .stage_rank       (stage_rank),
    .stage_latency    (stage_latency),
    .latency_count    (latency_count),
    .commit           (commit),
    .shuffle_interval (shuffle_interval),
    .apply            (apply & ranking_ready),
    .fr_fcfs_next     (fr_fcfs_next),
    .fr_fcfs_now      (fr_fcfs_now),
    .rank_vec         (rank_vec),
    .rank_changing    (rank_changing),
    .quanta_applied   (quanta_applied)
  );

  // Share the last-quantum memory between the ring and the computation
  assign last_read          = lap_read | compute_read;
  assign last_read_address  = lap_read ? lap_index : compute_read_address;
  assign last_write         = ~swap & (record_valid | compute_write);
  assign last_write_address = record_valid ? record_index : compute_write_address;
  assign last_write_data    = record_valid ? record_data : compute_write_data;
  assign last_write_mask    = record_valid ? '1 : compute_write_mask;

  // Steer both memory ports by role
  always_comb begin
    if (lap_ram) begin
      ram1_read_enable  = last_read;
      ram1_read_address = last_read_address;
      ram0_read_enable  = read_valid;
      ram0_read_address = read_source;
    end
    else begin
      ram0_read_enable  = last_read;
      ram0_read_address = last_read_address;
      ram1_read_enable  = read_valid;
      ram1_read_address = read_source;
    end

    if (write_ram) begin
      ram1_write_enable  = write_valid;
      ram1_write_address = write_source;
      ram1_write_data    = drain_data;
      ram1_write_mask    = '1;
      ram0_write_enable  = last_write;
      ram0_write_address = last_write_address;
      ram0_write_data    = last_write_data;
      ram0_write_mask    = last_write_mask;
    end
    else begin
      ram0_write_enable  = write_valid;
      ram0_write_address = write_source;
      ram0_write_data    = drain_data;
      ram0_write_mask    = '1;
      ram1_write_enable  = last_write;
      ram1_write_address = last_write_address;
      ram1_write_data    = last_write_data;
      ram1_write_mask    = last_write_mask;
    end
  end

endmodule
