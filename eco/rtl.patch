--- a/rtl/perf_counters.sv
+++ b/rtl/perf_counters.sv
@@ -13,6 +13,7 @@
   input  logic [4:0]  add_subtiles_skipped,
   input  logic        inc_records_discarded,
   input  logic        inc_east_stall,
+  input  logic        inc_realign_discarded,
 
   // Snapshot crossing
   input  logic        cnt_req_sync,
@@ -33,6 +34,7 @@
   logic [4:0] subtiles_skipped_amount_q;
   logic       records_discarded_event_q;
   logic       east_stall_event_q;
+  logic       realign_discarded_event_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -42,6 +44,7 @@
       subtiles_skipped_amount_q <= 5'd0;
       records_discarded_event_q <= 1'b0;
       east_stall_event_q        <= 1'b0;
+      realign_discarded_event_q <= 1'b0;
     end else begin
       records_accepted_event_q  <= inc_records_accepted;
       tiles_completed_event_q   <= inc_tiles_completed;
@@ -49,6 +52,7 @@
       subtiles_skipped_amount_q <= add_subtiles_skipped;
       records_discarded_event_q <= inc_records_discarded;
       east_stall_event_q        <= inc_east_stall;
+      realign_discarded_event_q <= inc_realign_discarded;
     end
   end
 
@@ -62,6 +66,7 @@
   logic [31:0] subtiles_skipped_q;
   logic [31:0] records_discarded_q;
   logic [31:0] east_stall_cycles_q;
+  logic [31:0] realign_discarded_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -71,6 +76,7 @@
       subtiles_skipped_q  <= 32'd0;
       records_discarded_q <= 32'd0;
       east_stall_cycles_q <= 32'd0;
+      realign_discarded_q <= 32'd0;
     end else begin
       records_accepted_q  <= records_accepted_q + 32'(records_accepted_event_q);
       tiles_completed_q   <= tiles_completed_q + 32'(tiles_completed_event_q);
@@ -78,6 +84,7 @@
       subtiles_skipped_q  <= subtiles_skipped_q + 32'(subtiles_skipped_amount_q);
       records_discarded_q <= records_discarded_q + 32'(records_discarded_event_q);
       east_stall_cycles_q <= east_stall_cycles_q + 32'(east_stall_event_q);
+      realign_discarded_q <= realign_discarded_q + 32'(realign_discarded_event_q);
     end
   end
 
@@ -97,6 +104,7 @@
       3'd3:    selected_count = subtiles_skipped_q;
       3'd4:    selected_count = records_discarded_q;
       3'd5:    selected_count = east_stall_cycles_q;
+      3'd6:    selected_count = realign_discarded_q;
       default: selected_count = 32'd0;
     endcase
   end
--- a/rtl/rast_tile.sv
+++ b/rtl/rast_tile.sv
@@ -149,6 +149,7 @@
   logic [127:0] west_out_data;
   logic         west_out_ready;
   logic         records_accepted;
+  logic         realign_discarded;
 
   west_if u_west_if (
     .clk           (clk_core),
@@ -162,7 +163,8 @@
     .out_valid     (west_out_valid),
     .out_data      (west_out_data),
     .out_ready     (west_out_ready),
-    .accepted      (records_accepted)
+    .accepted      (records_accepted),
+    .realign_discard (realign_discarded)
   );
 
   logic         record_valid;
@@ -410,6 +412,7 @@
     .add_subtiles_skipped  (subtiles_skipped),
     .inc_records_discarded (records_discarded),
     .inc_east_stall        (east_stall),
+    .inc_realign_discarded (realign_discarded),
     .cnt_req_sync          (cnt_req_core),
     .cnt_select            (cnt_select),
     .cnt_ack               (cnt_ack),
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -39,9 +39,9 @@
   localparam logic [7:0]  ADDR_BACKGROUND    = 8'h04;
   localparam logic [7:0]  ADDR_SAT_THRESHOLD = 8'h08;
   localparam logic [7:0]  ADDR_COUNTER_FIRST = 8'h10;
-  localparam logic [7:0]  ADDR_COUNTER_LAST  = 8'h24;
+  localparam logic [7:0]  ADDR_COUNTER_LAST  = 8'h28;
 
-  localparam logic [31:0] ID_VALUE           = {8'h52, 8'h41, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE           = {8'h52, 8'h41, 8'h02, 8'(LANES)};
   localparam logic [23:0] BACKGROUND_RESET   = 24'h000000;
   localparam logic [11:0] THRESHOLD_RESET    = 12'h008;
 
--- a/rtl/west_if.sv
+++ b/rtl/west_if.sv
@@ -17,7 +17,8 @@
   output logic [127:0] out_data,
   input  logic         out_ready,
 
-  output logic         accepted
+  output logic         accepted,
+  output logic         realign_discard
 );
 
   logic [127:0] input_q;
@@ -27,6 +28,7 @@
   logic         ready_q;
   logic         accepted_q;
   logic         in_step_q;
+  logic         realign_discard_q;
 
   logic         pop;
   logic         input_consumed;
@@ -59,11 +61,15 @@
       ready_q       <= 1'b0;
       accepted_q    <= 1'b0;
       in_step_q     <= 1'b0;
+      realign_discard_q <= 1'b0;
     end else begin
       input_valid_q <= input_valid_next;
       hold_valid_q  <= hold_valid_next;
       ready_q       <= accept_enable & !(input_valid_next & hold_valid_next);
       accepted_q    <= west_valid & ready_q;
+      // A record transferred while the block realigns, without tile_start,
+      // is discarded. It is counted in the same cycle as accepted_q.
+      realign_discard_q <= west_valid & ready_q & !in_step_q & !west_data[127];
       if (west_valid && ready_q && west_data[127]) begin
         in_step_q <= 1'b1;
       end
@@ -98,5 +104,6 @@
   assign out_valid  = hold_valid_q | input_valid_q;
   assign out_data   = hold_valid_q ? hold_q : input_q;
   assign accepted   = accepted_q;
+  assign realign_discard = realign_discard_q;
 
 endmodule
