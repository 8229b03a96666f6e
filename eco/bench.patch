diff -u a/tb/lpm_ahb_master.sv b/tb/lpm_ahb_master.sv
--- a/tb/lpm_ahb_master.sv
+++ b/tb/lpm_ahb_master.sv
@@ -174,4 +174,65 @@
       fail("ERROR on the second of two transfers");
   endtask
 
+  // ==========================================================================
+  // Write stream
+  // ==========================================================================
+
+  // Writes to one address in every cycle until stream_stop is set. A word
+  // put in the insert queue goes out in place of the next one.
+  logic [11:0] insert_address [$];
+  logic [31:0] insert_data [$];
+  bit          stream_stop = 0;
+  realtime     inserted_at = 0;
+
+  function automatic void insert(input logic [11:0] address, input logic [31:0] data);
+    insert_address.push_back(address);
+    insert_data.push_back(data);
+  endfunction
+
+  task automatic write_stream(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    logic [31:0] previous;
+    bit          previous_inserted;
+    bit          error_response;
+
+    stream_stop = 0;
+    previous = data;
+    previous_inserted = 0;
+    address_phase(address, 1'b1, WORD);
+    do
+      @(posedge fabric_clk);
+    while (ahb_hready !== 1'b1);
+
+    while (!stream_stop) begin
+      logic [11:0] next_address;
+      logic [31:0] next_data;
+      bit          next_inserted;
+      next_inserted = (insert_address.size() > 0);
+      if (next_inserted) begin
+        next_address = insert_address.pop_front();
+        next_data = insert_data.pop_front();
+      end else begin
+        next_address = address;
+        next_data = data;
+      end
+      address_phase(next_address, 1'b1, WORD);
+      ahb_hwdata = previous;
+      data_phase_end(unused, error_response);
+      if (error_response)
+        fail("ERROR on a streamed write");
+      if (previous_inserted)
+        inserted_at = $realtime;
+      previous = next_data;
+      previous_inserted = next_inserted;
+    end
+
+    bus_idle(previous);
+    data_phase_end(unused, error_response);
+    if (error_response)
+      fail("ERROR on a streamed write");
+    if (previous_inserted)
+      inserted_at = $realtime;
+  endtask
+
 endmodule
diff -u a/tb/lpm_port_agent.sv b/tb/lpm_port_agent.sv
--- a/tb/lpm_port_agent.sv
+++ b/tb/lpm_port_agent.sv
@@ -65,6 +65,7 @@
   input  logic         ingress_hold,
   input  int           pause_at_beat,
   input  logic         resume_cut_tlp,
+  input  logic         hold_offered,
   input  int           stray_total,
 
   // configuration that the core domain runs
@@ -573,6 +574,12 @@
   // Reset
   // ==========================================================================
 
+  // A header offered and not taken stays with the switch core across a
+  // reset when the test asks for it, and is offered again afterwards.
+  function automatic bit holding();
+    return hold_offered && drive_active && drive_beat == 0;
+  endfunction
+
   task automatic sample_reset();
     if (core_rst_n !== 1'b1) begin
       reset_low_run++;
@@ -600,7 +607,7 @@
           tlp_state[slot] = ST_DISCARDED;
       end
       order_head = order_tail;
-      if (drive_active || tlp_state[drive_slot] == ST_PRESENTING)
+      if (!holding() && (drive_active || tlp_state[drive_slot] == ST_PRESENTING))
         tlp_state[drive_slot] = ST_DISCARDED;
       if (orphan_active)
         tlp_state[orphan_slot] = ST_DISCARDED;
@@ -768,6 +775,7 @@
         fail("credit returned while sw_credit_init is high");
       hdr_returns = 0;
       data_returns = 0;
+      drive_uncommitted = drive_uncommitted || holding();
       np_pulse_ptr = class_tail[CLASS_NP];
       for (int c = 0; c < 3; c++) begin
         class_hdr_ptr[c] = class_tail[c];
@@ -1470,6 +1478,10 @@
     logic [1:0]   last_dw;
 
     if (core_rst_n !== 1'b1 || reset_low_run > 0 || !checks_on) begin
+      if (holding()) begin
+        sw_tlp_valid <= 1'b0;
+        return;
+      end
       // The switch core is not reset with the block, so it may go on with
       // the TLP that the reset cut off, from the beat it had reached.
       if (resume_cut_tlp && drive_active && drive_beat > 0 && !orphan_active) begin
diff -u a/tb/lpm_tb.sv b/tb/lpm_tb.sv
--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -299,12 +299,14 @@
   logic        ingress_hold    [4];
   int          pause_at_beat   [4];
   logic        resume_cut_tlp  [4];
+  logic        hold_offered    [4];
   int          stray_total     [4];
   logic        up_sleep_enable = 1;
   int          up_exit_delay = 8;
 
   // configuration that the core domain runs
   logic        cfg_settled = 1;
+  logic        cfg_held = 0;
   realtime     settle_at = 0;
   logic        cfg_up_l1_en = 1;
   logic        cfg_l0s_en   [4];
@@ -389,6 +391,7 @@
       .ingress_hold    (ingress_hold[n]),
       .pause_at_beat   (pause_at_beat[n]),
       .resume_cut_tlp  (resume_cut_tlp[n]),
+      .hold_offered    (hold_offered[n]),
       .stray_total     (stray_total[n]),
       .cfg_settled     (cfg_settled),
       .cfg_l0s_en      (cfg_l0s_en[n]),
@@ -462,7 +465,7 @@
   );
 
   always @(posedge core_clk)
-    if (!cfg_settled && $realtime >= settle_at)
+    if (!cfg_settled && !cfg_held && $realtime >= settle_at)
       cfg_settled <= 1'b1;
 
   // counts of the last 4096 cycles, for reads of counters in mid-traffic
@@ -714,6 +717,7 @@
     ingress_hold[port] = 0;
     pause_at_beat[port] = -1;
     resume_cut_tlp[port] = 0;
+    hold_offered[port] = 0;
     dl_ltr_valid[port] = 0;
     dl_ltr_value[port] = 0;
     dl_ltr_scale[port] = 0;
@@ -1775,6 +1779,42 @@
     expect_allow(0, 0, "endpoint exit of port 0");
     wake_all("pair 0");
 
+    // exit request and allow high together for one cycle at most, the allow
+    // low from the next edge on
+    request_l1(0);
+    request_l1(1);
+    wait_l1(0, "exit against the allow");
+    wait_l1(1, "exit against the allow");
+    wait_cycles(20);
+    expect_allow(0, 1, "before the exit against the allow");
+    send(0, K_MRD, 0);
+    begin
+      int rise;
+      int overlap;
+      rise = -1;
+      overlap = 0;
+      for (int step = 0; step < 60; step++) begin
+        @(negedge core_clk);
+        if (rise < 0 && dl_exit_req[0] === 1'b1)
+          rise = step;
+        if (rise < 0)
+          continue;
+        if (dl_l12_allow[0] !== 1'b0 || dl_l12_allow[1] !== 1'b0) begin
+          if (step == rise && dl_l12_allow[0] === 1'b1 && dl_l12_allow[1] === 1'b1)
+            overlap = 1;
+          else
+            fail($sformatf("exit against the allow: l12_allow %b %b %0d cycles after dl0_exit_req rose",
+                           dl_l12_allow[0], dl_l12_allow[1], step - rise));
+        end
+      end
+      if (rise < 0)
+        fail("exit against the allow: dl0_exit_req never rose");
+      $display("exit against the allow: exit request and l12_allow high together for %0d cycle",
+               overlap);
+    end
+    drain("exit against the allow");
+    wake_all("exit against the allow");
+
     // tolerance equal to the threshold, and scales 6 and 7
     request_l1(2);
     request_l1(3);
@@ -2110,9 +2150,182 @@
       if (in_l1(p))
         send(p, K_CPL, 0);
     drain("status");
+    test_config_stream();
     print_counts();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Configuration words under a CTRL write in every fabric cycle
+  // --------------------------------------------------------------------------
+
+  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
+    shadow[address >> 2] = data & reg_write_mask(address);
+    apply_shadow();
+    unsettle();
+  endtask
+
+  task automatic wait_inserted();
+    while (ahb.insert_address.size() > 0)
+      @(negedge fabric_clk);
+    repeat (2) @(negedge fabric_clk);
+  endtask
+
+  task automatic test_config_stream();
+    realtime written;
+    realtime in_effect;
+    realtime stopped;
+    int      idle_start [4];
+    int      l0s_rise [4];
+    bit      l0s_low [4];
+    int      errors_before;
+
+    for (int address = 0; address < 'h200; address += 4)
+      if (reg_kind(12'(address)) == REG_CONTROL)
+        reg_write(12'(address), reg_reset(12'(address)));
+    shadow_reset();
+    wait_settled();
+    wait_cycles(300);
+
+    // This phase checks the written values itself, so the general checks of
+    // the configuration are held off while the writes go on.
+    cfg_held = 1;
+    unsettle();
+
+    // PCTRL0 written once, 2 us into the CTRL writes: L0S_EN cleared on an
+    // idle port 0 must drop dl0_l0s_req within 2 us
+    if (dl_l0s_req[0] !== 1'b1)
+      fail("config stream: port 0 not in L0s before the writes");
+    in_effect = 0;
+    fork
+      ahb.write_stream(REG_CTRL, 32'h1);
+      begin
+        #(2000ns);
+        ahb.insert(port_reg(0, REG_PCTRL), 32'h2);
+        wait_inserted();
+        written = ahb.inserted_at;
+        shadow_write(port_reg(0, REG_PCTRL), 32'h2);
+        while ($realtime < written + 4000.0) begin
+          @(negedge core_clk);
+          if (in_effect == 0 && dl_l0s_req[0] === 1'b0)
+            in_effect = $realtime;
+        end
+        ahb.stream_stop = 1;
+      end
+    join
+    stopped = $realtime;
+    while (in_effect == 0 && $realtime < stopped + 4000.0) begin
+      @(negedge core_clk);
+      if (dl_l0s_req[0] === 1'b0)
+        in_effect = $realtime;
+    end
+    if (in_effect == 0 || in_effect > written + 2000.0 + 5.0 * period_ns)
+      fail($sformatf("config stream: PCTRL0 written at %0t not in effect within 2 us (dl0_l0s_req fell %0.0f ns after the write, %0.0f ns after the CTRL writes stopped)",
+                     written, in_effect - written, in_effect - stopped));
+    else
+      $display("config stream: PCTRL0 in effect %0.0f ns after its write, under a CTRL write in every fabric cycle",
+               in_effect - written);
+    reg_write(port_reg(0, REG_PCTRL), 32'h3);
+    wait_cycles(2100);
+
+    // the other twelve words and CTRL itself while CTRL is written in every
+    // cycle: L0S_IDLE by the idle time before L0s, CTRL by up_l1_req, PCTRL
+    // by L1.2 and LTRTH by the tolerance of one port of each pair
+    errors_before = bench_errors;
+    for (int p = 0; p < 4; p++)
+      set_ltr(p, 1, 200, 2);
+    wait_cycles(300);
+    fork
+      ahb.write_stream(REG_CTRL, 32'h0);
+      begin
+        shadow_write(REG_CTRL, 32'h0);
+        for (int p = 0; p < 4; p++) begin
+          ahb.insert(port_reg(p, REG_PCTRL), 32'h7);
+          ahb.insert(port_reg(p, REG_L0S), 32'(40 + 8 * p));
+          ahb.insert(port_reg(p, REG_LTRTH), {19'd0, 3'd2, 10'd100});
+        end
+        wait_inserted();
+        written = ahb.inserted_at;
+        for (int p = 0; p < 4; p++) begin
+          shadow_write(port_reg(p, REG_PCTRL), 32'h7);
+          shadow_write(port_reg(p, REG_L0S), 32'(40 + 8 * p));
+          shadow_write(port_reg(p, REG_LTRTH), {19'd0, 3'd2, 10'd100});
+        end
+        while ($realtime < written + 2000.0)
+          @(negedge core_clk);
+
+        // L0S_IDLE
+        for (int p = 0; p < 4; p++) begin
+          idle_start[p] = -1;
+          l0s_rise[p] = -1;
+          l0s_low[p] = 0;
+          send(p, K_MSG, 0);
+        end
+        wait_cycles(4);
+        for (int step = 0; step < 400; step++) begin
+          @(negedge core_clk);
+          for (int p = 0; p < 4; p++) begin
+            if (idle_start[p] < 0 && queued[p] == 0 && pending[p] == 0)
+              idle_start[p] = step;
+            if (idle_start[p] >= 0 && l0s_rise[p] < 0 && l0s_low[p] && dl_l0s_req[p] === 1'b1)
+              l0s_rise[p] = step;
+            l0s_low[p] = l0s_low[p] || (dl_l0s_req[p] === 1'b0);
+          end
+        end
+        for (int p = 0; p < 4; p++) begin
+          int idle;
+          idle = l0s_rise[p] - idle_start[p];
+          if (l0s_rise[p] < 0 || idle < 40 + 8 * p - 1 || idle > 40 + 8 * p + 6)
+            fail($sformatf("config stream: port %0d L0s after %0d idle cycles, L0S_IDLE written %0d",
+                           p, (l0s_rise[p] < 0) ? -1 : idle, 40 + 8 * p));
+          else
+            $display("config stream: port %0d L0s after %0d idle cycles (L0S_IDLE %0d)", p, idle,
+                     40 + 8 * p);
+        end
+
+        // CTRL and PCTRL
+        all_to_l1("config stream");
+        wait_cycles(30);
+        if (up_l1_req !== 1'b0)
+          fail("config stream: up_l1_req high with UP_L1_EN written clear");
+        expect_allow(0, 1, "config stream, L12_EN written on ports 0 and 1");
+        expect_allow(1, 1, "config stream, L12_EN written on ports 2 and 3");
+
+        // LTRTH, one port of each pair below the written threshold
+        set_ltr(0, 1, 50, 2);
+        set_ltr(2, 1, 50, 2);
+        wait_cycles(20);
+        expect_allow(0, 0, "config stream, LTRTH written on port 0");
+        expect_allow(1, 0, "config stream, LTRTH written on port 2");
+        set_ltr(0, 1, 200, 2);
+        set_ltr(2, 1, 200, 2);
+        set_ltr(1, 1, 50, 2);
+        set_ltr(3, 1, 50, 2);
+        wait_cycles(20);
+        expect_allow(0, 0, "config stream, LTRTH written on port 1");
+        expect_allow(1, 0, "config stream, LTRTH written on port 3");
+        set_ltr(1, 1, 200, 2);
+        set_ltr(3, 1, 200, 2);
+        wait_cycles(20);
+        expect_allow(0, 1, "config stream, every tolerance above the threshold");
+        expect_allow(1, 1, "config stream, every tolerance above the threshold");
+        if (bench_errors == errors_before)
+          $display("config stream: all 13 words in effect while CTRL is written in every cycle");
+        ahb.stream_stop = 1;
+      end
+    join
+
+    cfg_held = 0;
+    unsettle();
+    wake_all("config stream");
+    for (int p = 0; p < 4; p++)
+      set_ltr(p, 0, 0, 0);
+    for (int address = 0; address < 'h200; address += 4)
+      if (reg_kind(12'(address)) == REG_CONTROL)
+        reg_write(12'(address), reg_reset(12'(address)));
+    shadow_reset();
+    wait_settled();
+  endtask
+
   // ==========================================================================
   // core_reset: core domain reset alone in mid-traffic
   // ==========================================================================
@@ -2877,6 +3090,74 @@
   endtask
 
   // ==========================================================================
+  // reset_at_edge: core reset just before an edge that offers beats
+  // ==========================================================================
+
+  int reset_handshakes [4];
+
+  always @(posedge core_clk)
+    for (int p = 0; p < 4; p++)
+      if (core_rst_n === 1'b0 && sw_tlp_valid[p] === 1'b1 && sw_tlp_ready[p] === 1'b1)
+        reset_handshakes[p]++;
+
+  // Every port offers one-beat TLPs back to back. core_rst_n falls a tenth
+  // of a cycle before an edge at which each port has a header offered with
+  // sw_tlp_ready high. No beat may pass at that edge, and the switch core
+  // offers the held header again after the reset.
+  task automatic test_reset_at_edge();
+    int in_base [4];
+    int waited;
+    bit offered;
+
+    bring_up();
+    for (int p = 0; p < 4; p++) begin
+      hold_offered[p] = 1;
+      reset_handshakes[p] = 0;
+      for (int k = 0; k < 60; k++)
+        send(p, (k % 3 == 0) ? K_MSG : (k % 3 == 1) ? K_MRD : K_CPL, 0);
+    end
+
+    // an edge with every port offering and ready
+    waited = 0;
+    do begin
+      @(negedge core_clk);
+      waited++;
+      offered = 1;
+      for (int p = 0; p < 4; p++)
+        if (sw_tlp_valid[p] !== 1'b1 || sw_tlp_ready[p] !== 1'b1)
+          offered = 0;
+    end while (!offered && waited < 200);
+    if (!offered)
+      fail("reset at an edge: no edge with every port offering a beat");
+
+    #(0.4 * period_ns);
+    core_rst_n = 0;
+    #(0.05 * period_ns);
+    for (int p = 0; p < 4; p++)
+      if (sw_tlp_ready[p] !== 1'b0)
+        fail($sformatf("reset at an edge: sw%0d_tlp_ready high at the edge after core_rst_n fell",
+                       p));
+    wait_cycles(8);
+    for (int p = 0; p < 4; p++)
+      in_base[p] = tlp_in[p];
+    unsettle();
+    #(period_ns / 4.0);
+    core_rst_n = 1;
+
+    drain("reset at an edge");
+    for (int p = 0; p < 4; p++) begin
+      if (reset_handshakes[p] != 0)
+        fail($sformatf("reset at an edge: port %0d took %0d beats with core_rst_n low", p,
+                       reset_handshakes[p]));
+      if (tlp_in[p] == in_base[p])
+        fail($sformatf("reset at an edge: port %0d took nothing after the reset", p));
+      hold_offered[p] = 0;
+    end
+    $display("reset at an edge: %0d %0d %0d %0d beats taken in reset, held headers sent after it",
+             reset_handshakes[0], reset_handshakes[1], reset_handshakes[2], reset_handshakes[3]);
+  endtask
+
+  // ==========================================================================
   // reset_overlap: fabric reset inside a long core reset
   // ==========================================================================
 
@@ -2952,6 +3233,7 @@
         test_credit_init();
         test_reset_mid_tlp();
         test_reset_overlap();
+        test_reset_at_edge();
       end
       "fabric_reset": begin
         test_fabric_reset();
