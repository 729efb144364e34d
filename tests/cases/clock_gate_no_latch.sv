// Clock gate without its enable latch

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Gate the clock with the live enable
  assign gated_clk = clk & (enable | test_enable);

endmodule
