// Rank vector and insertion shuffle

module rank_vector
  import twinspot_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             stage_write,
  input  logic [RANK_BITS-1:0]             stage_rank,
  input  logic                             stage_latency,
  input  logic [RANK_BITS:0]               latency_count,

  input  logic                             commit,
  input  logic [15:0]                      shuffle_interval,
  input  logic                             apply,
  input  logic                             fr_fcfs_next,
  input  logic                             fr_fcfs_now,

  output logic [NUM_SOURCES*RANK_BITS-1:0] rank_vec,
  output logic                             rank_changing,
  output logic [15:0]                      quanta_applied
);

  logic [RANK_BITS-1:0] staged_rank [NUM_SOURCES];
  logic                 staged_bandwidth [NUM_SOURCES];
  logic [15:0]          staged_interval;

  logic [RANK_BITS-1:0] base [NUM_SOURCES];
  logic                 bandwidth [NUM_SOURCES];
  logic [RANK_BITS-1:0] top;
  logic [RANK_BITS:0]   members;
  logic [15:0]          interval;
  logic [15:0]          interval_count;
  logic [RANK_BITS-1:0] step;
  logic [RANK_BITS-1:0] next_step;
  logic                 step_now;
  logic [RANK_BITS-1:0] lifted;

  logic [NUM_SOURCES*RANK_BITS-1:0] rank_next;
  logic [NUM_SOURCES*RANK_BITS-1:0] rank_d;
  logic                             changing_next;
  logic                             changing_d;

  // Shift in the ranking as the computation produces it
  // The computation stages sources 0 to 63 in order, so after 64 writes entry s
  // holds source s and no address decode is needed. Odd entries are stored
  // inverted, because the library flops have only an inverted output and a
  // chain of them then needs no inverter between stages.
  always_ff @(posedge clk) begin
    if (stage_write) begin
      staged_rank[NUM_SOURCES-1]      <= ~stage_rank;
      staged_bandwidth[NUM_SOURCES-1] <= stage_latency;
      for (int source = 0; source < NUM_SOURCES - 1; source++) begin
        staged_rank[source]      <= ~staged_rank[source+1];
        staged_bandwidth[source] <= ~staged_bandwidth[source+1];
      end
    end
  end

  // Hold the shuffle interval of the committed quantum
  always_ff @(posedge clk) begin
    if (rst)
      staged_interval <= 16'd0;
    else if (commit)
      staged_interval <= shuffle_interval;
  end

  // Take over the staged ranking
  // This state runs one cycle ahead of rank_vec, which registers the ranks
  // derived from it, so apply comes one cycle before the common apply cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      top      <= RANK_BITS'(NUM_SOURCES - 1);
      members  <= '0;
      interval <= 16'd0;
    end
    else if (apply) begin
      top      <= RANK_BITS'(NUM_SOURCES - 1) - RANK_BITS'(latency_count);
      members  <= (RANK_BITS+1)'(NUM_SOURCES) - latency_count;
      interval <= staged_interval;
    end
  end

  for (genvar source = 0; source < NUM_SOURCES; source++) begin : g_base
    always_ff @(posedge clk) begin
      if (rst) begin
        base[source]      <= RANK_BITS'(NUM_SOURCES - 1 - source);
        bandwidth[source] <= 1'b0;
      end
      else if (apply && source % 2 == 1) begin
        base[source]      <= ~staged_rank[source];
        bandwidth[source] <= ~staged_bandwidth[source];
      end
      else if (apply) begin
        base[source]      <= staged_rank[source];
        bandwidth[source] <= staged_bandwidth[source];
      end
    end
  end

  // Count shuffle steps, wrapping at the cluster size
  assign step_now  = (interval != 16'd0) && (interval_count == interval - 16'd1);
  assign next_step = step + 1'b1;

  always_ff @(posedge clk) begin
    if (rst || apply) begin
      interval_count <= 16'd0;
      step           <= '0;
    end
    else if (step_now) begin
      interval_count <= 16'd0;
      if ((RANK_BITS+1)'(next_step) >= members)
        step <= '0;
      else
        step <= next_step;
    end
    else if (interval != 16'd0) begin
      interval_count <= interval_count + 16'd1;
    end
  end

  // Derive every rank from its base rank and the step
  // A member with base rank b = top - k sits at the top when k = j, one place
  // lower when k < j, and at b otherwise. Latency members keep b.
  assign lifted = top - step;

  for (genvar source = 0; source < NUM_SOURCES; source++) begin : g_rank
    logic above;
    logic at_lifted;

    assign above     = bandwidth[source] && base[source] > lifted;
    assign at_lifted = bandwidth[source] && base[source] == lifted;

    always_comb begin
      if (at_lifted)
        rank_next[RANK_BITS*source +: RANK_BITS] = top;
      else
        rank_next[RANK_BITS*source +: RANK_BITS] = base[source] - RANK_BITS'(above);
    end
  end

  // Flag the clk_q cycles that end with a new rank_vec
  // The windows refresh their stored ranks only after such an edge, so a
  // rank that has not moved is not looked up again.
  assign changing_next = rst | apply | step_now;

  // Override the ranks for FR-FCFS
  // The shuffle and the base ranks keep running underneath, so clearing
  // the bit restores the applied ranking at its current shuffle step.
  rank_force u_force (
    .fr_fcfs_next  (fr_fcfs_next),
    .fr_fcfs_now   (fr_fcfs_now),
    .rank_next     (rank_next),
    .changing_next (changing_next),
    .rank_d        (rank_d),
    .changing_d    (changing_d)
  );

  // Register the ranks in force
  for (genvar source = 0; source < NUM_SOURCES; source++) begin : g_rank_reg
    always_ff @(posedge clk) begin
      rank_vec[RANK_BITS*source +: RANK_BITS] <= rank_d[RANK_BITS*source +: RANK_BITS];
    end
  end

  always_ff @(posedge clk) begin
    rank_changing <= changing_d;
  end

  // Count applied rankings
  always_ff @(posedge clk) begin
    if (rst)
      quanta_applied <= 16'd0;
    else if (apply)
      quanta_applied <= quanta_applied + 16'd1;
  end

endmodule
