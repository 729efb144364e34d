diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index 02642bb..7fbb28a 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -25,6 +25,7 @@ module ahb_regs
   output logic           timing_valid,
   output rank_config_t   rank_cfg,
   output logic           rank_valid,
+  output logic           fr_fcfs_next,
   input  logic           mc_ready,
   input  logic [15:0]    quanta_applied
 );
@@ -173,6 +174,7 @@ module ahb_regs
       end
       WORD_RANK_CTRL: begin
         read_word[0]     = rank_regs.ring_master;
+        read_word[1]     = rank_regs.fr_fcfs;
         read_word[13:8]  = rank_regs.cluster_threshold;
         read_word[31:16] = rank_regs.ring_timeout;
       end
@@ -249,6 +251,7 @@ module ahb_regs
       case (data_word)
         WORD_RANK_CTRL: begin
           rank_regs.ring_master       <= ahb_hwdata[0];
+          rank_regs.fr_fcfs           <= ahb_hwdata[1];
           rank_regs.cluster_threshold <= ahb_hwdata[13:8];
           rank_regs.ring_timeout      <= ahb_hwdata[31:16];
         end
@@ -469,6 +472,12 @@ module ahb_regs
       rank_cfg <= rank_regs;
   end
 
+  // Look ahead to the shadow's fr_fcfs bit
+  // The rank vector loads this at the edge where the shadow does. Like the
+  // shadow's own input it reads rank_regs across from hclk unsynchronized,
+  // which is safe because writes wait while a copy is in flight.
+  assign fr_fcfs_next = ~q_rst & (q_copy_load ? rank_regs.fr_fcfs : rank_cfg.fr_fcfs);
+
   always_ff @(posedge clk_q) begin
     if (q_rst) begin
       q_hold_valid  <= 1'b0;
diff --git a/rtl/rank_engine.sv b/rtl/rank_engine.sv
index 8f2ff0b..530862a 100644
--- a/rtl/rank_engine.sv
+++ b/rtl/rank_engine.sv
@@ -31,6 +31,8 @@ module rank_engine
   input  logic [5:0]                       theta,
   input  logic [15:0]                      shuffle_interval,
   input  logic                             apply,
+  input  logic                             fr_fcfs_next,
+  input  logic                             fr_fcfs_now,
 
   output logic                             ram0_read_enable,
   output logic [5:0]                       ram0_read_address,
@@ -220,6 +222,8 @@ module rank_engine
     .commit           (commit),
     .shuffle_interval (shuffle_interval),
     .apply            (apply & ranking_ready),
+    .fr_fcfs_next     (fr_fcfs_next),
+    .fr_fcfs_now      (fr_fcfs_now),
     .rank_vec         (rank_vec),
     .rank_changing    (rank_changing),
     .quanta_applied   (quanta_applied)
diff --git a/rtl/rank_force.sv b/rtl/rank_force.sv
new file mode 100644
index 0000000..8204846
--- /dev/null
+++ b/rtl/rank_force.sv
@@ -0,0 +1,20 @@
+// FR-FCFS rank override
+
+module rank_force
+  import twinspot_pkg::*;
+(
+  input  logic                             fr_fcfs_next,
+  input  logic                             fr_fcfs_now,
+  input  logic [NUM_SOURCES*RANK_BITS-1:0] rank_next,
+  input  logic                             changing_next,
+  output logic [NUM_SOURCES*RANK_BITS-1:0] rank_d,
+  output logic                             changing_d
+);
+
+  // Clear every rank while the bit is set
+  assign rank_d = fr_fcfs_next ? '0 : rank_next;
+
+  // Mark the edge at which the bit changes
+  assign changing_d = changing_next | (fr_fcfs_next != fr_fcfs_now);
+
+endmodule
diff --git a/rtl/rank_vector.sv b/rtl/rank_vector.sv
index 1c211eb..4805a6d 100644
--- a/rtl/rank_vector.sv
+++ b/rtl/rank_vector.sv
@@ -14,6 +14,8 @@ module rank_vector
   input  logic                             commit,
   input  logic [15:0]                      shuffle_interval,
   input  logic                             apply,
+  input  logic                             fr_fcfs_next,
+  input  logic                             fr_fcfs_now,
 
   output logic [NUM_SOURCES*RANK_BITS-1:0] rank_vec,
   output logic                             rank_changing,
@@ -35,6 +37,11 @@ module rank_vector
   logic                 step_now;
   logic [RANK_BITS-1:0] lifted;
 
+  logic [NUM_SOURCES*RANK_BITS-1:0] rank_next;
+  logic [NUM_SOURCES*RANK_BITS-1:0] rank_d;
+  logic                             changing_next;
+  logic                             changing_d;
+
   // Shift in the ranking as the computation produces it
   // The computation stages sources 0 to 63 in order, so after 64 writes entry s
   // holds source s and no address decode is needed. Odd entries are stored
@@ -125,19 +132,40 @@ module rank_vector
     assign above     = bandwidth[source] && base[source] > lifted;
     assign at_lifted = bandwidth[source] && base[source] == lifted;
 
-    always_ff @(posedge clk) begin
+    always_comb begin
       if (at_lifted)
-        rank_vec[RANK_BITS*source +: RANK_BITS] <= top;
+        rank_next[RANK_BITS*source +: RANK_BITS] = top;
       else
-        rank_vec[RANK_BITS*source +: RANK_BITS] <= base[source] - RANK_BITS'(above);
+        rank_next[RANK_BITS*source +: RANK_BITS] = base[source] - RANK_BITS'(above);
     end
   end
 
   // Flag the clk_q cycles that end with a new rank_vec
   // The windows refresh their stored ranks only after such an edge, so a
   // rank that has not moved is not looked up again.
+  assign changing_next = rst | apply | step_now;
+
+  // Override the ranks for FR-FCFS
+  // The shuffle and the base ranks keep running underneath, so clearing
+  // the bit restores the applied ranking at its current shuffle step.
+  rank_force u_force (
+    .fr_fcfs_next  (fr_fcfs_next),
+    .fr_fcfs_now   (fr_fcfs_now),
+    .rank_next     (rank_next),
+    .changing_next (changing_next),
+    .rank_d        (rank_d),
+    .changing_d    (changing_d)
+  );
+
+  // Register the ranks in force
+  for (genvar source = 0; source < NUM_SOURCES; source++) begin : g_rank_reg
+    always_ff @(posedge clk) begin
+      rank_vec[RANK_BITS*source +: RANK_BITS] <= rank_d[RANK_BITS*source +: RANK_BITS];
+    end
+  end
+
   always_ff @(posedge clk) begin
-    rank_changing <= rst | apply | step_now;
+    rank_changing <= changing_d;
   end
 
   // Count applied rankings
diff --git a/rtl/twinspot_pkg.sv b/rtl/twinspot_pkg.sv
index 7396eb1..949191f 100644
--- a/rtl/twinspot_pkg.sv
+++ b/rtl/twinspot_pkg.sv
@@ -63,7 +63,10 @@ package twinspot_pkg;
   } timing_config_t;
 
   // Ranking and ring shadow, clk_q cycles
+  // fr_fcfs is placed at the top to keep the bit positions, and with them the
+  // flop names, of the release 1.0.1 fields.
   typedef struct packed {
+    logic        fr_fcfs;
     logic        ring_master;
     logic [15:0] quantum;
     logic [15:0] shuffle_interval;
@@ -95,6 +98,7 @@ package twinspot_pkg;
   };
 
   localparam rank_config_t RANK_DEFAULT = {
+    1'b0,  // fr_fcfs
     1'b0,  // ring_master
     16'd32768,  // quantum
     16'd1024,  // shuffle_interval
diff --git a/rtl/twinspot_sched.sv b/rtl/twinspot_sched.sv
index 611ca70..8999102 100644
--- a/rtl/twinspot_sched.sv
+++ b/rtl/twinspot_sched.sv
@@ -102,6 +102,7 @@ module twinspot_sched
   logic           timing_valid;
   rank_config_t   rank_cfg;
   logic           rank_valid;
+  logic           fr_fcfs_next;
   logic           mc_ready;
   logic [15:0]    quanta_applied;
 
@@ -126,6 +127,7 @@ module twinspot_sched
     .timing_valid   (timing_valid),
     .rank_cfg       (rank_cfg),
     .rank_valid     (rank_valid),
+    .fr_fcfs_next   (fr_fcfs_next),
     .mc_ready       (mc_ready),
     .quanta_applied (quanta_applied)
   );
@@ -245,6 +247,8 @@ module twinspot_sched
     .theta              (theta),
     .shuffle_interval   (shuffle_interval),
     .apply              (apply),
+    .fr_fcfs_next       (fr_fcfs_next),
+    .fr_fcfs_now        (rank_cfg.fr_fcfs),
     .ram0_read_enable   (ram0_read_enable),
     .ram0_read_address  (ram0_read_address),
     .ram0_read_data     (ram0_read_data),
