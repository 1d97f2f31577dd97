--- a/rtl/mie.sv
+++ b/rtl/mie.sv
@@ -320,11 +320,13 @@
   logic [ENGINES-1:0]     nb_chain;
   logic [ENGINES-1:0]     nb_last;
   logic [ENGINES-1:0]     nb_node;
+  logic [ENGINES-1:0]     nb_epoch;
   logic [ENGINES-1:0]     nb_free;
   logic [ENGINES-1:0]     out_valid;
   logic [128*ENGINES-1:0] out_data;
   logic [ENGINES-1:0]     engine_busy;
   logic                   hold_nodes;
+  logic                   epoch;
 
   for (genvar e = 0; e < ENGINES; e++) begin : g_engine
     mie_cmac_engine u_engine (
@@ -336,8 +338,10 @@
       .nb_chain   (nb_chain[e]),
       .nb_last    (nb_last[e]),
       .nb_node    (nb_node[e]),
+      .nb_epoch   (nb_epoch[e]),
       .nb_free    (nb_free[e]),
       .hold_nodes (hold_nodes),
+      .hold_epoch (epoch),
       .out_valid  (out_valid[e]),
       .out_data   (out_data[128 * e +: 128]),
       .busy       (engine_busy[e]),
@@ -742,6 +746,7 @@
   logic [127:0]           node_b1;
   logic [127:0]           node_b1new;
   logic                   node_resign;
+  logic                   node_logged;
   logic                   node_done;
   logic [63:0]            node_tag;
   logic [63:0]            node_tag_old;
@@ -767,6 +772,7 @@
     .nb_chain       (nb_chain),
     .nb_last        (nb_last),
     .nb_node        (nb_node),
+    .nb_epoch       (nb_epoch),
     .nb_free        (nb_free),
     .out_valid      (out_valid),
     .out_data       (out_data),
@@ -801,6 +807,7 @@
     .node_b1        (node_b1),
     .node_b1new     (node_b1new),
     .node_resign    (node_resign),
+    .node_logged    (node_logged),
     .node_done      (node_done),
     .node_tag       (node_tag),
     .node_tag_old   (node_tag_old),
@@ -814,6 +821,7 @@
     .l_data         (l_data),
     .sk1            (sk1),
     .hold_nodes     (hold_nodes),
+    .epoch          (epoch),
     .line_done      (line_done),
     .line_kind      (line_kind),
     .line_idx       (line_idx),
@@ -910,6 +918,7 @@
     .node_b1            (node_b1),
     .node_b1new         (node_b1new),
     .node_resign        (node_resign),
+    .node_logged        (node_logged),
     .node_done          (node_done),
     .node_tag           (node_tag),
     .node_tag_old       (node_tag_old),
@@ -980,8 +989,6 @@
   );
 
   // ROOT SEALER
-  logic epoch;
-
   mie_sealer u_sealer (
     .clk             (clk),
     .rst_n           (core_rst_n),
Only in b/rtl: mie.sv.orig
--- a/rtl/mie_cmac_engine.sv
+++ b/rtl/mie_cmac_engine.sv
@@ -11,7 +11,9 @@
   input  logic         nb_last,    // XOR subkey SK1
   input  logic         nb_node,    // first block of a node-MAC job
   output logic         nb_free,
+  input  logic         nb_epoch,   // epoch of the node job's log record
   input  logic         hold_nodes, // a waiting node-job first block does not load
+  input  logic         hold_epoch, // only jobs of this epoch are held
 
   // RESULT
   output logic         out_valid,  // one cycle, after round 10
@@ -30,6 +32,7 @@
   logic         nb_chain_q;
   logic         nb_last_q;
   logic         nb_node_q;
+  logic         nb_epoch_q;
 
   // A block written in this cycle can load in the next one.
   logic         pending;
@@ -37,6 +40,8 @@
   logic         pending_chain;
   logic         pending_last;
   logic         pending_node;
+  logic         pending_epoch;
+  logic         pending_held;
 
   // ROUND CONTROL
   logic [3:0]   round;            // 1 to 10 in the rounds, 0 otherwise
@@ -66,11 +71,13 @@
   assign pending_chain = nb_valid ? nb_chain_q : nb_chain;
   assign pending_last  = nb_valid ? nb_last_q : nb_last;
   assign pending_node  = nb_valid ? nb_node_q : nb_node;
+  assign pending_epoch = nb_valid ? nb_epoch_q : nb_epoch;
 
   // LOAD DECISION
   // Taken one cycle ahead, so the select below sees only flops.
   assign slot_free = final_q | !busy;
-  assign take      = pending & slot_free & !(pending_node & hold_nodes);
+  assign pending_held = pending_node & hold_nodes & (pending_epoch == hold_epoch);
+  assign take      = pending & slot_free & !pending_held;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -78,12 +85,14 @@
       nb_chain_q <= 1'b0;
       nb_last_q  <= 1'b0;
       nb_node_q  <= 1'b0;
+      nb_epoch_q <= 1'b0;
     end else begin
       nb_valid <= pending & !take;
       if (nb_write) begin
         nb_chain_q <= nb_chain;
         nb_last_q  <= nb_last;
         nb_node_q  <= nb_node;
+        nb_epoch_q <= nb_epoch;
       end
     end
   end
--- a/rtl/mie_dispatch.sv
+++ b/rtl/mie_dispatch.sv
@@ -12,6 +12,7 @@
   output logic [ENGINES-1:0]     nb_chain,
   output logic [ENGINES-1:0]     nb_last,
   output logic [ENGINES-1:0]     nb_node,
+  output logic [ENGINES-1:0]     nb_epoch,
   input  logic [ENGINES-1:0]     nb_free,
   input  logic [ENGINES-1:0]     out_valid,
   input  logic [128*ENGINES-1:0] out_data,
@@ -56,6 +57,7 @@
   input  logic [127:0]           node_b1,
   input  logic [127:0]           node_b1new,   // re-sign: second block under the new counter
   input  logic                   node_resign,
+  input  logic                   node_logged,
   output logic                   node_done,
   output logic [63:0]            node_tag,     // re-sign: tag under the new counter
   output logic [63:0]            node_tag_old,
@@ -74,6 +76,7 @@
   input  logic [127:0]           sk1,
 
   input  logic                   hold_nodes,
+  input  logic                   epoch,
 
   // LINE TAGS, ONE PORT PER ENGINE
   output logic [ENGINES-1:0]     line_done,
@@ -220,6 +223,8 @@
   logic         small_started;
   logic         small_node;
   logic         small_resign;
+  logic         small_epoch;          // epoch of the node job's log record
+  logic         small_held;
   logic [127:0] small_b0;
   logic [127:0] small_b1;
   logic [127:0] small_b1new;
@@ -238,6 +243,11 @@
   assign small_b1    = small_node ? node_b1 : seal_job_data[255:128];
   assign small_b1new = node_b1new;
 
+  // EPOCH HOLD
+  // A write-back that logs its parent takes the active epoch, and every other
+  // node job the closed one, so during a commit only the first kind waits.
+  assign small_held = small_node & hold_nodes & (small_epoch == epoch);
+
   // ZERO SHORTCUTS
   // A node job whose first block is zero starts from L = AES(K, 0), and a
   // never-written line starts from the chain of four zero blocks, so either
@@ -433,11 +443,13 @@
         nb_chain[e]             = 1'b0;
         nb_last[e]              = 1'b0;
         nb_node[e]              = 1'b0;
+        nb_epoch[e]             = 1'b0;
       end else begin
         nb_data[128 * e +: 128] = block_data[e];
         nb_chain[e]             = block_chain[e];
         nb_last[e]              = block_last[e];
         nb_node[e]              = block_node[e];
+        nb_epoch[e]             = small_epoch;
       end
     end
   end
@@ -490,7 +502,7 @@
           pick_kind[e] = J_L;
           taken_l     = 1'b1;
         end
-        if (!found && small_valid && !small_started && !taken_small && !(small_node && hold_nodes)) begin
+        if (!found && small_valid && !small_started && !taken_small && !small_held) begin
           found        = 1'b1;
           pick_kind[e] = J_SMALL;
           taken_small  = 1'b1;
@@ -540,7 +552,7 @@
         any_free = 1'b1;
       end
     end
-    urgent  = (small_valid & !small_started & !(small_node & hold_nodes)) | stage_ready[2];
+    urgent  = (small_valid & !small_started & !small_held) | stage_ready[2];
     preempt = '0;
     if (l_req && !l_started && parked[0]) begin
       preempt[0] = 1'b1;
@@ -677,6 +689,7 @@
       small_started  <= 1'b0;
       small_node     <= 1'b0;
       small_resign   <= 1'b0;
+      small_epoch    <= 1'b0;
       l_started      <= 1'b0;
       prefer_write   <= 1'b0;
       zero_chain_valid <= 1'b0;
@@ -724,6 +737,7 @@
         small_started <= 1'b0;
         small_node    <= 1'b1;
         small_resign  <= node_resign;
+        small_epoch   <= node_logged ? epoch : !epoch;
       end else if (small_finish) begin
         small_valid <= 1'b0;
       end
--- a/rtl/mie_walker.sv
+++ b/rtl/mie_walker.sv
@@ -79,6 +79,7 @@
   output logic [127:0]           node_b1,
   output logic [127:0]           node_b1new,
   output logic                   node_resign,
+  output logic                   node_logged,   // the job's write-back logged its parent
   input  logic                   node_done,
   input  logic [63:0]            node_tag,
   input  logic [63:0]            node_tag_old,
@@ -818,6 +819,7 @@
     node_b1     = reverse_bytes(node_beat(fill_node, parent_block, generation));
     node_b1new  = reverse_bytes(node_beat(sibling_node, wb_new_parent, generation));
     node_resign = 1'b0;
+    node_logged = 1'b0;
     case (state)
       S_VERIFY: begin
         node_valid = 1'b1;
@@ -826,12 +828,14 @@
         node_valid = (state == S_WB_SIGN);
         node_b0    = reverse_bytes(wb_block);
         node_b1    = reverse_bytes(node_beat(wb_node, wb_new_parent, generation));
+        node_logged = wb_log;
       end
       S_RS_JOB, S_RS_JOB_WAIT: begin
         node_valid  = (state == S_RS_JOB);
         node_b0     = reverse_bytes(sibling_block);
         node_b1     = reverse_bytes(node_beat(sibling_node, sibling_zero ? wb_new_parent : wb_old_parent, generation));
         node_resign = !sibling_zero;
+        node_logged = wb_log;
       end
       default: begin
       end
Only in b/rtl: mie_walker.sv.orig
