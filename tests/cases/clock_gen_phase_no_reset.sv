// Divided clocks and resets, req_phase without its reset

module clock_gen (
  input  logic clk_mc,
  input  logic div_sync,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_mc_n,
  input  logic rst_fe_n,
  input  logic rst_q_n,
  input  logic hclk,
  input  logic hresetn,
  output logic clk_fe,
  output logic clk_q,
  output logic fe_edge,
  output logic q_edge,
  output logic mc_rst,
  output logic mc_req_rst,
  output logic fe_req_rst,
  output logic q_rst,
  output logic h_rst,
  output logic req_phase,
  output logic ring_phase
);

  logic [1:0] phase;
  logic       test_enable;
  logic       fe_rst_in_mc;

  // Count clk_mc edges since the last clk_q edge
  // Only div_sync moves the phase. No reset touches it, so a block reset keeps
  // the divided clocks in step with the home agent and the ring.
  always_ff @(posedge clk_mc) begin
    if (div_sync)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // Flag the next divided edges
  always_ff @(posedge clk_mc) begin
    fe_edge <= ~div_sync & ~phase[0];
    q_edge  <= ~div_sync & (phase == 2'd2);
  end

  // Open both gates in test
  assign test_enable = test_mode | scan_en;

  // Gate the divided clocks at the clock entry
  clock_gate u_fe_gate (
    .clk         (clk_mc),
    .enable      (fe_edge),
    .test_enable (test_enable),
    .gated_clk   (clk_fe)
  );

  clock_gate u_q_gate (
    .clk         (clk_mc),
    .enable      (q_edge),
    .test_enable (test_enable),
    .gated_clk   (clk_q)
  );

  // Synchronize resets into clk_mc
  reset_sync u_mc_reset_sync (
    .clk     (clk_mc),
    .reset_n (rst_mc_n),
    .reset   (mc_rst)
  );

  reset_sync u_fe_reset_mc_sync (
    .clk     (clk_mc),
    .reset_n (rst_fe_n),
    .reset   (fe_rst_in_mc)
  );

  always_ff @(posedge clk_mc) begin
    mc_req_rst <= mc_rst | fe_rst_in_mc;
  end

  // Follow the request-path reset on clk_fe
  // The clk_fe copy is taken from mc_req_rst rather than from the pins, so
  // the read side of the queues enters reset first and leaves it first. A
  // tail pointer therefore never clears while its head pointer still runs.
  always_ff @(posedge clk_fe) begin
    fe_req_rst <= mc_req_rst;
  end

  // Synchronize resets into clk_q and hclk
  reset_sync u_q_reset_sync (
    .clk     (clk_q),
    .reset_n (rst_q_n),
    .reset   (q_rst)
  );

  reset_sync u_h_reset_sync (
    .clk     (hclk),
    .reset_n (hresetn),
    .reset   (h_rst)
  );

  // Toggle the phase outputs
  always_ff @(posedge clk_fe) begin
    req_phase <= ~req_phase;
  end

  always_ff @(posedge clk_q) begin
    if (q_rst)
      ring_phase <= 1'b0;
    else
      ring_phase <= ~ring_phase;
  end

endmodule
