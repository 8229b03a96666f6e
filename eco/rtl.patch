diff -u a/rtl/lpm_cfg_tx.v b/rtl/lpm_cfg_tx.v
--- a/rtl/lpm_cfg_tx.v
+++ b/rtl/lpm_cfg_tx.v
@@ -24,20 +24,44 @@
     // ------------------------------------------------------------------------
 
     reg  [12:0] dirty;
-    reg  [3:0]  select;
+    // Kept binary rather than recoded one-hot, so the pointer costs four
+    // flops
+    (* fsm_encoding = "none" *)
+    reg  [3:0]  last;
+    reg  [3:0]  first_after;
+    reg  [3:0]  first_any;
+    wire [3:0]  select;
     reg  [15:0] word;
     wire        ready;
     integer     i;
 
+    // Words are taken in turn from the one after the last word sent, so a
+    // word written on every cycle can't hold back the others.
+    wire [12:0] after_last = dirty & ~((13'd2 << last) - 13'd1);
+
+    always @(*) begin
+        first_after = 4'd0;
+        for (i = 12; i >= 0; i = i - 1)
+            if (after_last[i])
+                first_after = i[3:0];
+    end
+
     always @(*) begin
-        select = 4'd0;
+        first_any = 4'd0;
         for (i = 12; i >= 0; i = i - 1)
             if (dirty[i])
-                select = i[3:0];
+                first_any = i[3:0];
     end
 
+    assign select = (|after_last) ? first_after : first_any;
+
+    // The word sent, one-hot, and none while no word is dirty. The net is
+    // kept through synthesis, so that the release 1.0 word multiplexer,
+    // which finds the word from the dirty bits, can read it in their place.
+    (* keep *)
+    wire [12:0] pick    = (|dirty) ? (13'd1 << select) : 13'd0;
     wire        send    = ready & (|dirty);
-    wire [12:0] cleared = send ? (13'd1 << select) : 13'd0;
+    wire [12:0] cleared = ready ? pick : 13'd0;
 
     // A write during a transfer sets the bit again, so the last value is sent.
     always @(posedge clk) begin
@@ -47,6 +71,14 @@
             dirty <= write | {13{resync}} | (dirty & ~cleared);
     end
 
+    // Reset leaves the last word sent at 12, so word 0 goes first.
+    always @(posedge clk) begin
+        if (!rst_n)
+            last <= 4'd12;
+        else if (send)
+            last <= select;
+    end
+
     // ------------------------------------------------------------------------
     // Word select
     // ------------------------------------------------------------------------
diff -u a/rtl/lpm_spine_port.v b/rtl/lpm_spine_port.v
--- a/rtl/lpm_spine_port.v
+++ b/rtl/lpm_spine_port.v
@@ -199,7 +199,9 @@
         end
     end
 
-    assign south_tlp_ready   = ready_out;
+    // Ready falls with the synchronized reset itself rather than at the next
+    // edge, so no beat is taken while the core domain is in reset.
+    assign south_tlp_ready   = ready_out & rst_n;
     assign south_credit_init = init_out;
     assign south_cr_hdr      = cr_hdr_out;
     assign south_cr_data     = cr_data_out;
