// FR-FCFS rank override

module rank_force
  import twinspot_pkg::*;
(
  input  logic                             fr_fcfs_next,
  input  logic                             fr_fcfs_now,
  input  logic [NUM_SOURCES*RANK_BITS-1:0] rank_next,
  input  logic                             changing_next,
  output logic [NUM_SOURCES*RANK_BITS-1:0] rank_d,
  output logic                             changing_d
);

  // Clear every rank while the bit is set
  assign rank_d = fr_fcfs_next ? '0 : rank_next;

  // Mark the edge at which the bit changes
  assign changing_d = changing_next | (fr_fcfs_next != fr_fcfs_now);

endmodule
