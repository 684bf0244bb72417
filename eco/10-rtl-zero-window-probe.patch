--- a/rtl/slice/tfa_slice_merge.sv
+++ b/rtl/slice/tfa_slice_merge.sv
@@ -193,6 +193,12 @@
   assign window_stalled = merge_record.w2.win_valid & merge_point_after_edge & (merge_advance > {1'b0, merge_window_limit});
   assign data_advance = merge_point_after_edge & ~merge_seq_after_edge;
 
+  // zero-window probe
+  // the receiver drops a one-byte probe into a zero window, so it moves neither the edge nor the ranges
+  logic zero_window_probe;
+
+  assign zero_window_probe = merge_record.w2.win_valid & (merge_record.w2.window == 16'd0) & (merge_length == 17'd1);
+
   // receiver pass
   logic window_zero;
   logic stall_start;
@@ -248,10 +254,10 @@
       flags[EV_NEW_CONN] = 1'b1;
       flags[EV_REPLACED] = merge_record.w2.valid & ~merge_hit;
     end else if (is_data) begin
-      if (data_advance) begin
+      if (data_advance && !zero_window_probe) begin
         record_next.w0.edge_seq = rebase_edge;
         record_next.w1 = rebase_ranges;
-      end else if (merge_seq_after_edge) begin
+      end else if (merge_seq_after_edge && !zero_window_probe) begin
         record_next.w1 = insert_ranges;
       end
       if (merge_point_after_highest) begin
