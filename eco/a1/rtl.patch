--- a/rtl/ha_csr.sv
+++ b/rtl/ha_csr.sv
@@ -39,6 +39,7 @@
   logic [3:0][5:0] trk_occ;
   logic [3:0][8:0] wq_occ;
   logic [3:0]      trk_full_nack;
+  logic [3:0]      wq_full_nack;
   logic [31:0]     nack_count;
   logic [31:0]     drop_count;
   logic            awready_q;
@@ -48,6 +49,7 @@
   logic [9:0]      aw_word_q;
   logic            w_full_q;
   logic [4:0]      w_data_q;
+  logic [3:0]      w_data_upper_q;
   logic [1:0]      w_strb_q;
   logic            bvalid_q;
   logic [1:0]      bresp_q;
@@ -56,7 +58,7 @@
   logic [1:0]      rresp_q;
   logic [2:0]      agent_id_q;
   logic            park_en_q;
-  logic [3:0]      sticky_q;
+  logic [7:0]      sticky_q;
   logic            aw_take;
   logic            w_take;
   logic            ar_take;
@@ -68,7 +70,7 @@
   logic            write_ctrl;
   logic            write_sticky;
   logic            write_mapped;
-  logic [3:0]      sticky_clear;
+  logic [7:0]      sticky_clear;
   logic [9:0]      read_word;
   logic            read_mapped;
   logic [31:0]     read_data;
@@ -100,6 +102,7 @@
     .trk_occ       (trk_occ),
     .wq_occ        (wq_occ),
     .trk_full_nack (trk_full_nack),
+    .wq_full_nack  (wq_full_nack),
     .nack_count    (nack_count),
     .drop_count    (drop_count)
   );
@@ -131,6 +134,7 @@
     end
     if (w_take) begin
       w_data_q <= {axi_wdata[8], axi_wdata[3:0]};
+      w_data_upper_q <= axi_wdata[7:4];
       w_strb_q <= axi_wstrb[1:0];
     end
   end
@@ -139,13 +143,13 @@
   assign write_ctrl   = write && aw_word_q == 10'd1;
   assign write_sticky = write && aw_word_q == 10'd5;
   assign write_mapped = aw_word_q < 10'd8;
-  assign sticky_clear = {4{write_sticky && w_strb_q[0]}} & w_data_q[3:0];
+  assign sticky_clear = {8{write_sticky && w_strb_q[0]}} & {w_data_upper_q, w_data_q[3:0]};
 
   always_ff @(posedge clk_csr) begin
     if (!rst_n) begin
       agent_id_q <= 3'd0;
       park_en_q  <= 1'b1;
-      sticky_q   <= 4'b0000;
+      sticky_q   <= 8'h00;
     end else begin
       if (write_ctrl && w_strb_q[0]) begin
         agent_id_q <= w_data_q[2:0];
@@ -153,7 +157,7 @@
       if (write_ctrl && w_strb_q[1]) begin
         park_en_q <= w_data_q[4];
       end
-      sticky_q <= (sticky_q & ~sticky_clear) | trk_full_nack;
+      sticky_q <= (sticky_q & ~sticky_clear) | {wq_full_nack, trk_full_nack};
     end
   end
 
@@ -181,7 +185,7 @@
       10'd2:   read_data = trk_word;
       10'd3:   read_data = wq_low_word;
       10'd4:   read_data = wq_high_word;
-      10'd5:   read_data = {28'd0, sticky_q};
+      10'd5:   read_data = {24'd0, sticky_q};
       10'd6:   read_data = nack_count;
       10'd7:   read_data = drop_count;
       default: read_data = 32'd0;
--- a/rtl/ha_csr_status.sv
+++ b/rtl/ha_csr_status.sv
@@ -11,6 +11,7 @@
   output logic [3:0][5:0] trk_occ,
   output logic [3:0][8:0] wq_occ,
   output logic [3:0]      trk_full_nack,
+  output logic [3:0]      wq_full_nack,
   output logic [31:0]     nack_count,
   output logic [31:0]     drop_count
 );
@@ -26,8 +27,7 @@
   logic [31:0]     nack_count_q;
   logic [31:0]     drop_count_q;
 
-  // the late change sets its sticky bits from these, so they stay in the
-  // netlist although nothing reads them yet
+  // kept through synthesis, because the A0 layout already holds them
   (* keep *) logic [3:0] wq_full_q;
   (* keep *) logic [3:0] wq_event_q;
   (* keep *) logic [3:0] wq_hold_q;
@@ -84,6 +84,7 @@
   assign trk_occ       = trk_occ_q;
   assign wq_occ        = wq_occ_q;
   assign trk_full_nack = trk_hold_q;
+  assign wq_full_nack  = wq_hold_q;
   assign nack_count    = nack_count_q;
   assign drop_count    = drop_count_q;
 
--- a/rtl/ha_slice.sv
+++ b/rtl/ha_slice.sv
@@ -123,6 +123,8 @@
   logic                     accept_new;
   logic                     park_new;
   logic                     nack_new;
+  logic [1:0]               wake_count;
+  logic                     new_turn;
 
   logic                     stage_valid;
   logic [55:0]              stage_data;
@@ -365,12 +367,12 @@
   assign new_valid     = issue_valid && outputs_ready;
   assign head_eligible = stage_valid && (stage_nodata || line_pick_valid) && outputs_ready;
 
-  // last gate of the issue select, kept for change 1, whose term is tied off in this stepping
+  // last gate of the issue select, whose B term gives a waiting new request its turn
   ha_keep_ao22 u_issue_select (
     .a1 (new_valid),
     .a2 (!head_eligible),
     .b1 (new_valid),
-    .b2 (1'b0),
+    .b2 (new_turn),
     .y  (select_new)
   );
 
@@ -379,6 +381,21 @@
   assign park_new   = select_new && park_decision;
   assign nack_new   = select_new && kind == KIND_NACK;
 
+  // wake count, from the registered grant so that the select gains no gate in series.
+  // A new request that waits through four woken heads in a row wins the next grant.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wake_count <= 2'd0;
+      new_turn   <= 1'b0;
+    end else if (!issue_valid || select_new) begin
+      wake_count <= 2'd0;
+      new_turn   <= 1'b0;
+    end else if (grant_head) begin
+      wake_count <= wake_count + 2'd1;
+      new_turn   <= wake_count == 2'd3;
+    end
+  end
+
   // woken head staging
   always_ff @(posedge clk) begin
     if (!rst_n) begin
