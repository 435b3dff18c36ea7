--- a/rtl/ldb_mpr_readback.sv
+++ b/rtl/ldb_mpr_readback.sv
@@ -76,17 +76,33 @@
     end
   end
 
-  // status spare bit, rewired to a flop by a metal change
+  // A0's tie for status bit 2, left in place without a load
   logic status_spare;
 
   (* keep *) TIELOx1_ASAP7_75t_R u_status_spare_tie (.L(status_spare));
 
+  // Sticky slip flag, cleared by the status read that returns it. A live bit
+  // in the clearing cycle sets it again, so no slip is lost.
+  logic status_read;
+  logic slip_flag;
+
+  assign status_read = read_stage[4] & (space_stage[4] == SPACE_REGISTERS)
+                       & (index_stage[4] == 4'd0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slip_flag <= 1'b0;
+    end else begin
+      slip_flag <= (slip_flag & ~status_read) | host_slip | dram_slip;
+    end
+  end
+
   // register word
   logic [31:0] register_word;
 
   always_comb begin
     case (index_stage[4])
-      4'd0: register_word = {27'd0, train_done, train_busy, status_spare, dram_slip, host_slip};
+      4'd0: register_word = {27'd0, train_done, train_busy, slip_flag, dram_slip, host_slip};
       4'd1: register_word = {1'b0, host_result[0]};
       4'd2: register_word = {1'b0, host_result[1]};
       4'd3: register_word = {1'b0, host_result[2]};
--- a/rtl/ldb_read_path.sv
+++ b/rtl/ldb_read_path.sv
@@ -262,10 +262,12 @@
   end
 
   // output register
-  logic data_valid;
-  logic next_valid;
+  logic       data_valid;
+  logic       next_valid;
+  logic [1:0] next_rank;
 
   assign next_valid = align_valid[1] | insert[0] | mpr_insert;
+  assign next_rank = mpr_insert ? 2'd0 : (insert[0] ? transport_rank : align_rank[1]);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -277,10 +279,8 @@
     end
   end
 
-  // Rank and end of the last read at its host-side window. Nothing reads them
-  // yet. They are kept beside the DQS logic so that a metal-only change can
-  // add the rank compare and one-cycle-gap check for a merged postamble and
-  // preamble between reads to different ranks.
+  // Rank and end of the last read at its host-side window, for the merged
+  // postamble and preamble between reads to different ranks.
   (* keep *) logic [1:0] last_read_rank;
   (* keep *) logic       last_read_ended;
 
@@ -296,6 +296,24 @@
     end
   end
 
+  // MPR bytes enter the stage with rank 0, so this flop marks an MPR burst's
+  // last beat to keep it from counting as a read of rank 0.
+  logic last_read_mpr;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_read_mpr <= 1'b0;
+    end else if (next_valid) begin
+      last_read_mpr <= mpr_pipe[MPR_DEPTH];
+    end
+  end
+
+  // rank switch after a one-cycle gap
+  logic rank_switch;
+
+  assign rank_switch = last_read_ended & next_valid & ~mpr_pipe[MPR_FIRST]
+                       & ~last_read_mpr & (next_rank != last_read_rank);
+
   // host DQS enable and toggle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -303,7 +321,7 @@
       hphy_dqs_toggle <= 1'b0;
     end else begin
       hphy_dqs_en <= align_valid[0] | data_valid | next_valid;
-      hphy_dqs_toggle <= align_valid[0] | (data_valid & next_valid);
+      hphy_dqs_toggle <= align_valid[0] | (data_valid & next_valid & ~rank_switch);
     end
   end
 
