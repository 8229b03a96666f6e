// ============================================================================
// lpm_tb.sv
// Self-checking top-level testbench of lpm_top
// ============================================================================

`timescale 1ns/1ps

module lpm_tb;
  import lpm_ref_model::*;

  // ==========================================================================
  // Clocks, resets and run control
  // ==========================================================================

  real         period_ns = 1.0;
  string       test_name = "workload";
  logic [31:0] seed = 32'd1;
  logic        core_clk = 0;
  logic        fabric_clk = 0;
  logic        core_rst_n = 0;
  logic        fabric_rst_n = 0;
  logic        scan_en = 0;
  logic        checks_on = 0;
  int          bench_errors = 0;
  logic [31:0] random_state = 32'h5EED_0001;

  initial begin
    $timeformat(-9, 1, " ns", 1);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
  end

  initial begin
    #0.1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // fabric_clk is 250 MHz and free-running against core_clk. The registers
  // run makes it 0.4% slow, so that its edges slide along the core cycle and
  // the status transfers meet the core edges at every phase.
  real         fabric_half_ns = 2.0;

  initial begin
    #0.37;
    if (test_name == "registers")
      fabric_half_ns = 2.008;
    forever #(fabric_half_ns) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         sw_tlp_valid    [4];
  logic         sw_tlp_ready    [4];
  logic         sw_tlp_sop      [4];
  logic         sw_tlp_eop      [4];
  logic [1:0]   sw_tlp_last_dw  [4];
  logic [127:0] sw_tlp_data     [4];
  logic         sw_credit_init  [4];
  logic [2:0]   sw_cr_hdr       [4];
  logic [2:0]   sw_cr_data      [4];
  logic         sw_np_discard   [4];

  logic         dl_tlp_valid    [4];
  logic         dl_tlp_ready    [4];
  logic         dl_tlp_sop      [4];
  logic         dl_tlp_eop      [4];
  logic [1:0]   dl_tlp_last_dw  [4];
  logic [127:0] dl_tlp_data     [4];
  logic         dl_link_up      [4];
  logic [7:0]   dl_fc_ph        [4];
  logic [11:0]  dl_fc_pd        [4];
  logic [7:0]   dl_fc_nph       [4];
  logic [11:0]  dl_fc_npd       [4];
  logic [7:0]   dl_fc_cplh      [4];
  logic [11:0]  dl_fc_cpld      [4];
  logic [5:0]   dl_fc_infinite  [4];
  logic         dl_tl_reset     [4];
  logic [2:0]   dl_pm_state     [4];
  logic         dl_l0s_req      [4];
  logic         dl_l1_req       [4];
  logic         dl_l1_accept    [4];
  logic         dl_l1_reject    [4];
  logic         dl_exit_req     [4];
  logic         dl_l12_allow    [4];
  logic         dl_ltr_valid    [4];
  logic [9:0]   dl_ltr_value    [4];
  logic [2:0]   dl_ltr_scale    [4];

  logic         up_l1_req;
  logic         up_exit_req;
  logic         up_ltr_valid;
  logic [9:0]   up_ltr_value;
  logic [2:0]   up_ltr_scale;
  logic [2:0]   up_link_state;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic [34:0]  scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  lpm_top dut (
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .core_rst_n       (core_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .scan_en          (scan_en),
    .test_mode        (1'b0),
    .scan_in          (35'd0),
    .scan_out         (scan_out),
    .sw0_tlp_valid   (sw_tlp_valid[0]),
    .sw0_tlp_ready   (sw_tlp_ready[0]),
    .sw0_tlp_sop     (sw_tlp_sop[0]),
    .sw0_tlp_eop     (sw_tlp_eop[0]),
    .sw0_tlp_last_dw (sw_tlp_last_dw[0]),
    .sw0_tlp_data    (sw_tlp_data[0]),
    .sw0_credit_init (sw_credit_init[0]),
    .sw0_cr_hdr      (sw_cr_hdr[0]),
    .sw0_cr_data     (sw_cr_data[0]),
    .sw0_np_discard  (sw_np_discard[0]),
    .sw1_tlp_valid   (sw_tlp_valid[1]),
    .sw1_tlp_ready   (sw_tlp_ready[1]),
    .sw1_tlp_sop     (sw_tlp_sop[1]),
    .sw1_tlp_eop     (sw_tlp_eop[1]),
    .sw1_tlp_last_dw (sw_tlp_last_dw[1]),
    .sw1_tlp_data    (sw_tlp_data[1]),
    .sw1_credit_init (sw_credit_init[1]),
    .sw1_cr_hdr      (sw_cr_hdr[1]),
    .sw1_cr_data     (sw_cr_data[1]),
    .sw1_np_discard  (sw_np_discard[1]),
    .sw2_tlp_valid   (sw_tlp_valid[2]),
    .sw2_tlp_ready   (sw_tlp_ready[2]),
    .sw2_tlp_sop     (sw_tlp_sop[2]),
    .sw2_tlp_eop     (sw_tlp_eop[2]),
    .sw2_tlp_last_dw (sw_tlp_last_dw[2]),
    .sw2_tlp_data    (sw_tlp_data[2]),
    .sw2_credit_init (sw_credit_init[2]),
    .sw2_cr_hdr      (sw_cr_hdr[2]),
    .sw2_cr_data     (sw_cr_data[2]),
    .sw2_np_discard  (sw_np_discard[2]),
    .sw3_tlp_valid   (sw_tlp_valid[3]),
    .sw3_tlp_ready   (sw_tlp_ready[3]),
    .sw3_tlp_sop     (sw_tlp_sop[3]),
    .sw3_tlp_eop     (sw_tlp_eop[3]),
    .sw3_tlp_last_dw (sw_tlp_last_dw[3]),
    .sw3_tlp_data    (sw_tlp_data[3]),
    .sw3_credit_init (sw_credit_init[3]),
    .sw3_cr_hdr      (sw_cr_hdr[3]),
    .sw3_cr_data     (sw_cr_data[3]),
    .sw3_np_discard  (sw_np_discard[3]),
    .dl0_tlp_valid   (dl_tlp_valid[0]),
    .dl0_tlp_ready   (dl_tlp_ready[0]),
    .dl0_tlp_sop     (dl_tlp_sop[0]),
    .dl0_tlp_eop     (dl_tlp_eop[0]),
    .dl0_tlp_last_dw (dl_tlp_last_dw[0]),
    .dl0_tlp_data    (dl_tlp_data[0]),
    .dl0_link_up     (dl_link_up[0]),
    .dl0_fc_ph       (dl_fc_ph[0]),
    .dl0_fc_pd       (dl_fc_pd[0]),
    .dl0_fc_nph      (dl_fc_nph[0]),
    .dl0_fc_npd      (dl_fc_npd[0]),
    .dl0_fc_cplh     (dl_fc_cplh[0]),
    .dl0_fc_cpld     (dl_fc_cpld[0]),
    .dl0_fc_infinite (dl_fc_infinite[0]),
    .dl0_tl_reset    (dl_tl_reset[0]),
    .dl0_pm_state    (dl_pm_state[0]),
    .dl0_l0s_req     (dl_l0s_req[0]),
    .dl0_l1_req      (dl_l1_req[0]),
    .dl0_l1_accept   (dl_l1_accept[0]),
    .dl0_l1_reject   (dl_l1_reject[0]),
    .dl0_exit_req    (dl_exit_req[0]),
    .dl0_l12_allow   (dl_l12_allow[0]),
    .dl0_ltr_valid   (dl_ltr_valid[0]),
    .dl0_ltr_value   (dl_ltr_value[0]),
    .dl0_ltr_scale   (dl_ltr_scale[0]),
    .dl1_tlp_valid   (dl_tlp_valid[1]),
    .dl1_tlp_ready   (dl_tlp_ready[1]),
    .dl1_tlp_sop     (dl_tlp_sop[1]),
    .dl1_tlp_eop     (dl_tlp_eop[1]),
    .dl1_tlp_last_dw (dl_tlp_last_dw[1]),
    .dl1_tlp_data    (dl_tlp_data[1]),
    .dl1_link_up     (dl_link_up[1]),
    .dl1_fc_ph       (dl_fc_ph[1]),
    .dl1_fc_pd       (dl_fc_pd[1]),
    .dl1_fc_nph      (dl_fc_nph[1]),
    .dl1_fc_npd      (dl_fc_npd[1]),
    .dl1_fc_cplh     (dl_fc_cplh[1]),
    .dl1_fc_cpld     (dl_fc_cpld[1]),
    .dl1_fc_infinite (dl_fc_infinite[1]),
    .dl1_tl_reset    (dl_tl_reset[1]),
    .dl1_pm_state    (dl_pm_state[1]),
    .dl1_l0s_req     (dl_l0s_req[1]),
    .dl1_l1_req      (dl_l1_req[1]),
    .dl1_l1_accept   (dl_l1_accept[1]),
    .dl1_l1_reject   (dl_l1_reject[1]),
    .dl1_exit_req    (dl_exit_req[1]),
    .dl1_l12_allow   (dl_l12_allow[1]),
    .dl1_ltr_valid   (dl_ltr_valid[1]),
    .dl1_ltr_value   (dl_ltr_value[1]),
    .dl1_ltr_scale   (dl_ltr_scale[1]),
    .dl2_tlp_valid   (dl_tlp_valid[2]),
    .dl2_tlp_ready   (dl_tlp_ready[2]),
    .dl2_tlp_sop     (dl_tlp_sop[2]),
    .dl2_tlp_eop     (dl_tlp_eop[2]),
    .dl2_tlp_last_dw (dl_tlp_last_dw[2]),
    .dl2_tlp_data    (dl_tlp_data[2]),
    .dl2_link_up     (dl_link_up[2]),
    .dl2_fc_ph       (dl_fc_ph[2]),
    .dl2_fc_pd       (dl_fc_pd[2]),
    .dl2_fc_nph      (dl_fc_nph[2]),
    .dl2_fc_npd      (dl_fc_npd[2]),
    .dl2_fc_cplh     (dl_fc_cplh[2]),
    .dl2_fc_cpld     (dl_fc_cpld[2]),
    .dl2_fc_infinite (dl_fc_infinite[2]),
    .dl2_tl_reset    (dl_tl_reset[2]),
    .dl2_pm_state    (dl_pm_state[2]),
    .dl2_l0s_req     (dl_l0s_req[2]),
    .dl2_l1_req      (dl_l1_req[2]),
    .dl2_l1_accept   (dl_l1_accept[2]),
    .dl2_l1_reject   (dl_l1_reject[2]),
    .dl2_exit_req    (dl_exit_req[2]),
    .dl2_l12_allow   (dl_l12_allow[2]),
    .dl2_ltr_valid   (dl_ltr_valid[2]),
    .dl2_ltr_value   (dl_ltr_value[2]),
    .dl2_ltr_scale   (dl_ltr_scale[2]),
    .dl3_tlp_valid   (dl_tlp_valid[3]),
    .dl3_tlp_ready   (dl_tlp_ready[3]),
    .dl3_tlp_sop     (dl_tlp_sop[3]),
    .dl3_tlp_eop     (dl_tlp_eop[3]),
    .dl3_tlp_last_dw (dl_tlp_last_dw[3]),
    .dl3_tlp_data    (dl_tlp_data[3]),
    .dl3_link_up     (dl_link_up[3]),
    .dl3_fc_ph       (dl_fc_ph[3]),
    .dl3_fc_pd       (dl_fc_pd[3]),
    .dl3_fc_nph      (dl_fc_nph[3]),
    .dl3_fc_npd      (dl_fc_npd[3]),
    .dl3_fc_cplh     (dl_fc_cplh[3]),
    .dl3_fc_cpld     (dl_fc_cpld[3]),
    .dl3_fc_infinite (dl_fc_infinite[3]),
    .dl3_tl_reset    (dl_tl_reset[3]),
    .dl3_pm_state    (dl_pm_state[3]),
    .dl3_l0s_req     (dl_l0s_req[3]),
    .dl3_l1_req      (dl_l1_req[3]),
    .dl3_l1_accept   (dl_l1_accept[3]),
    .dl3_l1_reject   (dl_l1_reject[3]),
    .dl3_exit_req    (dl_exit_req[3]),
    .dl3_l12_allow   (dl_l12_allow[3]),
    .dl3_ltr_valid   (dl_ltr_valid[3]),
    .dl3_ltr_value   (dl_ltr_value[3]),
    .dl3_ltr_scale   (dl_ltr_scale[3]),
    .up_l1_req        (up_l1_req),
    .up_exit_req      (up_exit_req),
    .up_ltr_valid     (up_ltr_valid),
    .up_ltr_value     (up_ltr_value),
    .up_ltr_scale     (up_ltr_scale),
    .up_link_state    (up_link_state),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  // link partner settings, per port
  int          credit_window   [4][6];
  int          credit_start    [4][6];
  int          credit_step     [4][6];
  logic [5:0]  credit_infinite [4];
  logic [5:0]  credit_freeze   [4];
  int          ready_percent   [4];
  logic        link_enable     [4];
  int          l1_entry_delay  [4];
  int          l1_exit_delay   [4];
  int          gap_percent     [4];
  logic        ingress_hold    [4];
  int          pause_at_beat   [4];
  logic        resume_cut_tlp  [4];
  logic        hold_offered    [4];
  int          stray_total     [4];
  logic        link_through_reset [4];
  logic        up_sleep_enable = 1;
  int          up_exit_delay = 8;
  int          up_l0s_after = 0;

  // configuration that the core domain runs
  logic        cfg_settled = 1;
  logic        cfg_held = 0;
  realtime     settle_at = 0;
  logic        cfg_up_l1_en = 1;
  logic        cfg_l0s_en   [4];
  int          cfg_l0s_idle [4];
  logic        cfg_l1_en    [4];
  logic        cfg_l12_en   [4];
  logic [9:0]  cfg_th_value [4];
  logic [2:0]  cfg_th_scale [4];
  logic [31:0] shadow [1024];

  // status
  int          queued       [4];
  int          pending      [4];
  int          credits_out  [4];
  int          tlp_in       [4];
  int          tlp_out      [4];
  int          egress_beats [4];
  int          l1_accepts   [4];
  int          l1_rejects   [4];
  int          l0s_entries  [4];
  int          exit_worst   [4];
  int          discarded    [4];
  int          np_pulses    [4];
  int          strays_taken [4];
  int          beats_taken  [4];
  int          hdr_returns  [4];
  int          data_returns [4];
  int          reset_beats  [4][3];
  int          reset_finished [4];
  int          reset_cut    [4];
  int          agent_errors [4];
  int          spine_errors;
  int          ahb_errors;
  int          up_exit_worst;
  int          l12_rises;

  for (genvar n = 0; n < 4; n++) begin : g_port
    lpm_port_agent #(.PORT(n)) agent (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .checks_on       (checks_on),
      .seed            (seed),
      .sw_tlp_valid    (sw_tlp_valid[n]),
      .sw_tlp_ready    (sw_tlp_ready[n]),
      .sw_tlp_sop      (sw_tlp_sop[n]),
      .sw_tlp_eop      (sw_tlp_eop[n]),
      .sw_tlp_last_dw  (sw_tlp_last_dw[n]),
      .sw_tlp_data     (sw_tlp_data[n]),
      .sw_credit_init  (sw_credit_init[n]),
      .sw_cr_hdr       (sw_cr_hdr[n]),
      .sw_cr_data      (sw_cr_data[n]),
      .sw_np_discard   (sw_np_discard[n]),
      .dl_tlp_valid    (dl_tlp_valid[n]),
      .dl_tlp_ready    (dl_tlp_ready[n]),
      .dl_tlp_sop      (dl_tlp_sop[n]),
      .dl_tlp_eop      (dl_tlp_eop[n]),
      .dl_tlp_last_dw  (dl_tlp_last_dw[n]),
      .dl_tlp_data     (dl_tlp_data[n]),
      .dl_link_up      (dl_link_up[n]),
      .dl_fc_ph        (dl_fc_ph[n]),
      .dl_fc_pd        (dl_fc_pd[n]),
      .dl_fc_nph       (dl_fc_nph[n]),
      .dl_fc_npd       (dl_fc_npd[n]),
      .dl_fc_cplh      (dl_fc_cplh[n]),
      .dl_fc_cpld      (dl_fc_cpld[n]),
      .dl_fc_infinite  (dl_fc_infinite[n]),
      .dl_tl_reset     (dl_tl_reset[n]),
      .dl_pm_state     (dl_pm_state[n]),
      .dl_l0s_req      (dl_l0s_req[n]),
      .dl_l1_req       (dl_l1_req[n]),
      .dl_l1_accept    (dl_l1_accept[n]),
      .dl_l1_reject    (dl_l1_reject[n]),
      .dl_exit_req     (dl_exit_req[n]),
      .dl_l12_allow    (dl_l12_allow[n]),
      .credit_window   (credit_window[n]),
      .credit_start    (credit_start[n]),
      .credit_step     (credit_step[n]),
      .credit_infinite (credit_infinite[n]),
      .credit_freeze   (credit_freeze[n]),
      .ready_percent   (ready_percent[n]),
      .link_enable     (link_enable[n]),
      .l1_entry_delay  (l1_entry_delay[n]),
      .l1_exit_delay   (l1_exit_delay[n]),
      .gap_percent     (gap_percent[n]),
      .ingress_hold    (ingress_hold[n]),
      .pause_at_beat   (pause_at_beat[n]),
      .resume_cut_tlp  (resume_cut_tlp[n]),
      .hold_offered    (hold_offered[n]),
      .stray_total     (stray_total[n]),
      .link_through_reset (link_through_reset[n]),
      .cfg_settled     (cfg_settled),
      .cfg_l0s_en      (cfg_l0s_en[n]),
      .cfg_l0s_idle    (cfg_l0s_idle[n]),
      .cfg_l1_en       (cfg_l1_en[n]),
      .queued          (queued[n]),
      .pending         (pending[n]),
      .credits_out     (credits_out[n]),
      .tlp_in          (tlp_in[n]),
      .tlp_out         (tlp_out[n]),
      .egress_beats    (egress_beats[n]),
      .l1_accepts      (l1_accepts[n]),
      .l1_rejects      (l1_rejects[n]),
      .l0s_entries     (l0s_entries[n]),
      .exit_worst      (exit_worst[n]),
      .discarded       (discarded[n]),
      .np_pulses       (np_pulses[n]),
      .strays_taken    (strays_taken[n]),
      .beats_taken     (beats_taken[n]),
      .hdr_returns     (hdr_returns[n]),
      .data_returns    (data_returns[n]),
      .reset_beats     (reset_beats[n]),
      .reset_finished  (reset_finished[n]),
      .reset_cut       (reset_cut[n]),
      .errors          (agent_errors[n])
    );
  end

  lpm_spine_monitor spine (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .checks_on       (checks_on),
    .link_up         (dl_link_up),
    .pm_state        (dl_pm_state),
    .exit_req        (dl_exit_req),
    .l12_allow       (dl_l12_allow),
    .queued          (queued),
    .ltr_valid       (dl_ltr_valid),
    .ltr_value       (dl_ltr_value),
    .ltr_scale       (dl_ltr_scale),
    .up_l1_req       (up_l1_req),
    .up_exit_req     (up_exit_req),
    .up_ltr_valid    (up_ltr_valid),
    .up_ltr_value    (up_ltr_value),
    .up_ltr_scale    (up_ltr_scale),
    .up_link_state   (up_link_state),
    .cfg_settled     (cfg_settled),
    .cfg_up_l1_en    (cfg_up_l1_en),
    .cfg_l12_en      (cfg_l12_en),
    .cfg_th_value    (cfg_th_value),
    .cfg_th_scale    (cfg_th_scale),
    .up_sleep_enable (up_sleep_enable),
    .up_exit_delay   (up_exit_delay),
    .up_l0s_after    (up_l0s_after),
    .up_exit_worst   (up_exit_worst),
    .l12_rises       (l12_rises),
    .errors          (spine_errors)
  );

  lpm_ahb_master ahb (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .checks_on       (checks_on),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .errors          (ahb_errors)
  );

  always @(posedge core_clk)
    if (!cfg_settled && !cfg_held && $realtime >= settle_at)
      cfg_settled <= 1'b1;

  // counts of the last 4096 cycles, for reads of counters in mid-traffic
  int          history_cycle = 0;
  int          history_in  [4][4096];
  int          history_out [4][4096];
  int          history_l0s [4][4096];

  always @(negedge core_clk) begin
    history_cycle++;
    for (int p = 0; p < 4; p++) begin
      history_in[p][history_cycle % 4096] = tlp_in[p];
      history_out[p][history_cycle % 4096] = tlp_out[p];
      history_l0s[p][history_cycle % 4096] = l0s_entries[p];
    end
  end

  // ==========================================================================
  // Verdict and watchdog
  // ==========================================================================

  function automatic int total_errors();
    return bench_errors + agent_errors[0] + agent_errors[1] + agent_errors[2] +
           agent_errors[3] + spine_errors + ahb_errors;
  endfunction

  function automatic void fail(input string what);
    bench_errors++;
    if (bench_errors <= 12)
      $display("ERROR %0t: %s", $realtime, what);
  endfunction

  task automatic finish_run();
    repeat (4) @(negedge core_clk);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: bench %0d, ports %0d %0d %0d %0d, spine %0d, ahb %0d", bench_errors,
               agent_errors[0], agent_errors[1], agent_errors[2], agent_errors[3],
               spine_errors, ahb_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // stop early once a run has clearly failed
  always @(negedge core_clk) begin
    if (total_errors() > 40) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #(600us);
    $display("ERROR watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  localparam int K_MWR    = 0;
  localparam int K_MSG    = 1;
  localparam int K_MSGD   = 2;
  localparam int K_MRD    = 3;
  localparam int K_MRDLK  = 4;
  localparam int K_IORD   = 5;
  localparam int K_CFGWR  = 6;
  localparam int K_ATOMIC = 7;
  localparam int K_CPL    = 8;
  localparam int K_CPLLK  = 9;
  localparam int K_CPLD   = 10;

  localparam logic [15:0] ID_A = 16'h0100;
  localparam logic [15:0] ID_B = 16'h0208;
  localparam logic [15:0] ID_C = 16'h0310;
  localparam logic [15:0] ID_D = 16'h4000;

  function automatic int urand(input int limit);
    logic [31:0] value;
    random_state = next_random(random_state);
    value = random_state;
    return (limit <= 1) ? 0 : int'(value % limit);
  endfunction

  function automatic logic [31:0] make_dw0(input int kind, input int payload_dw, input bit ro,
                                           input bit ido);
    logic [2:0]  fmt;
    logic [4:0]  code;
    logic [9:0]  length;
    logic        four;
    logic [31:0] dw0;
    four = 1'(urand(2));
    length = 10'(payload_dw);
    case (kind)
      K_MWR:    begin fmt = {2'b01, four}; code = 5'b00000; end
      K_MSG:    begin fmt = 3'b001; code = 5'b10000 | 5'(urand(8)); length = 0; end
      K_MSGD:   begin fmt = 3'b011; code = 5'b10000 | 5'(urand(8)); end
      K_MRD:    begin fmt = {2'b00, four}; code = 5'b00000; length = 10'(1 + urand(128)); end
      K_MRDLK:  begin fmt = {2'b00, four}; code = 5'b00001; length = 10'(1 + urand(16)); end
      K_IORD:   begin fmt = 3'b000; code = 5'b00010; length = 1; end
      K_CFGWR:  begin fmt = 3'b010; code = 5'b00100 | 5'(urand(2)); end
      K_ATOMIC: begin fmt = {2'b01, four}; code = 5'b01100 + 5'(urand(3)); end
      K_CPL:    begin fmt = 3'b000; code = 5'b01010; length = 10'(urand(1024)); end
      K_CPLLK:  begin fmt = 3'b000; code = 5'b01011; length = 10'(urand(1024)); end
      default:  begin fmt = 3'b010; code = 5'b01010 | 5'(urand(2)); end
    endcase
    random_state = next_random(random_state);
    dw0 = random_state & 32'h00BB_1C00;
    dw0[31:29] = fmt;
    dw0[28:24] = code;
    dw0[18] = ido;
    dw0[13] = ro;
    dw0[9:0] = length;
    return dw0;
  endfunction

  function automatic void push(input int port, input logic [31:0] dw0, input logic [15:0] id,
                               input int payload_dw);
    case (port)
      0:       g_port[0].agent.push_tlp(dw0, id, payload_dw);
      1:       g_port[1].agent.push_tlp(dw0, id, payload_dw);
      2:       g_port[2].agent.push_tlp(dw0, id, payload_dw);
      default: g_port[3].agent.push_tlp(dw0, id, payload_dw);
    endcase
  endfunction

  function automatic void send(input int port, input int kind, input int payload_dw,
                               input bit ro = 0, input bit ido = 0, input logic [15:0] id = ID_A);
    push(port, make_dw0(kind, payload_dw, ro, ido), id, payload_dw);
  endfunction

  function automatic int random_size();
    case (urand(8))
      0:       return 1;
      1:       return 1 + urand(4);
      2, 3:    return 1 + urand(32);
      4, 5:    return 1 + urand(128);
      6:       return 97 + urand(32);
      default: return 128;
    endcase
  endfunction

  // One TLP of the mixed traffic: every class, all sizes, RO and IDO
  function automatic void send_random(input int port);
    int          pick;
    bit          ro;
    bit          ido;
    logic [15:0] id;
    pick = urand(100);
    ro = (urand(100) < 30);
    ido = (urand(100) < 30);
    case (urand(4))
      0:       id = ID_A;
      1:       id = ID_B;
      2:       id = ID_C;
      default: id = ID_D;
    endcase
    if (pick < 30)
      send(port, K_MWR, random_size(), ro, ido, id);
    else if (pick < 34)
      send(port, K_MSG, 0, ro, ido, id);
    else if (pick < 37)
      send(port, K_MSGD, 1 + urand(16), ro, ido, id);
    else if (pick < 52)
      send(port, K_MRD, 0, ro, ido, id);
    else if (pick < 55)
      send(port, K_MRDLK, 0, ro, ido, id);
    else if (pick < 58)
      send(port, K_IORD, 0, ro, ido, id);
    else if (pick < 62)
      send(port, K_CFGWR, 1, ro, ido, id);
    else if (pick < 66)
      send(port, K_ATOMIC, 1 << urand(4), ro, ido, id);
    else if (pick < 76)
      send(port, K_CPL, 0, ro, ido, id);
    else if (pick < 78)
      send(port, K_CPLLK, 0, ro, ido, id);
    else
      send(port, K_CPLD, random_size(), ro, ido, id);
  endfunction

  function automatic void request_l1(input int port);
    case (port)
      0:       g_port[0].agent.request_l1();
      1:       g_port[1].agent.request_l1();
      2:       g_port[2].agent.request_l1();
      default: g_port[3].agent.request_l1();
    endcase
  endfunction

  function automatic void partner_wake(input int port);
    case (port)
      0:       g_port[0].agent.partner_wake();
      1:       g_port[1].agent.partner_wake();
      2:       g_port[2].agent.partner_wake();
      default: g_port[3].agent.partner_wake();
    endcase
  endfunction

  function automatic void recover_entry(input int port);
    case (port)
      0:       g_port[0].agent.recover_entry();
      1:       g_port[1].agent.recover_entry();
      2:       g_port[2].agent.recover_entry();
      default: g_port[3].agent.recover_entry();
    endcase
  endfunction

  function automatic void script_link(input int port, input logic [2:0] code, input bit ready);
    case (port)
      0:       g_port[0].agent.script_link(code, ready);
      1:       g_port[1].agent.script_link(code, ready);
      2:       g_port[2].agent.script_link(code, ready);
      default: g_port[3].agent.script_link(code, ready);
    endcase
  endfunction

  function automatic void script_end(input int port);
    case (port)
      0:       g_port[0].agent.script_end();
      1:       g_port[1].agent.script_end();
      2:       g_port[2].agent.script_end();
      default: g_port[3].agent.script_end();
    endcase
  endfunction

  function automatic void drop_link(input int port, input int cycles);
    case (port)
      0:       g_port[0].agent.drop_link(cycles);
      1:       g_port[1].agent.drop_link(cycles);
      2:       g_port[2].agent.drop_link(cycles);
      default: g_port[3].agent.drop_link(cycles);
    endcase
  endfunction

  function automatic bit in_l1(input int port);
    return dl_link_up[port] && (dl_pm_state[port] >= 3'd2 && dl_pm_state[port] <= 3'd4);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Link partner settings
  // --------------------------------------------------------------------------

  // Credits not limiting: the largest windows that the counters allow
  task automatic partner_defaults(input int port);
    for (int t = 0; t < 6; t++) begin
      credit_window[port][t] = (t % 2 == 0) ? 120 : 2000;
      credit_start[port][t] = credit_window[port][t];
      credit_step[port][t] = 0;
    end
    credit_infinite[port] = 6'd0;
    credit_freeze[port] = 6'd0;
    ready_percent[port] = 100;
    link_enable[port] = 1;
    l1_entry_delay[port] = 6;
    l1_exit_delay[port] = 10;
    gap_percent[port] = 0;
    ingress_hold[port] = 0;
    pause_at_beat[port] = -1;
    resume_cut_tlp[port] = 0;
    hold_offered[port] = 0;
    link_through_reset[port] = 0;
    dl_ltr_valid[port] = 0;
    dl_ltr_value[port] = 0;
    dl_ltr_scale[port] = 0;
  endtask

  task automatic partner_window(input int port, input int headers, input int data, input int step);
    for (int t = 0; t < 6; t++) begin
      credit_window[port][t] = (t % 2 == 0) ? headers : data;
      credit_start[port][t] = credit_window[port][t];
      credit_step[port][t] = step;
    end
  endtask

  function automatic bit links_up();
    for (int p = 0; p < 4; p++)
      if (dl_link_up[p] !== 1'b1 || dl_pm_state[p] == 3'd6)
        return 0;
    return 1;
  endfunction

  task automatic wait_links(input string what);
    int waited;
    waited = 0;
    while (!links_up()) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: links not up", what));
        return;
      end
    end
  endtask

  // Take the link down and up again so that the partner advertises its start credits
  task automatic retrain(input int port);
    link_enable[port] = 0;
    wait_cycles(4);
    link_enable[port] = 1;
  endtask

  task automatic retrain_all();
    for (int p = 0; p < 4; p++)
      link_enable[p] = 0;
    wait_cycles(4);
    for (int p = 0; p < 4; p++)
      link_enable[p] = 1;
    wait_links("retrain");
    wait_cycles(4);
  endtask

  task automatic wait_l1(input int port, input string what);
    int waited;
    waited = 0;
    while (!in_l1(port)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 300) begin
        fail($sformatf("%s: port %0d not in L1", what, port));
        return;
      end
    end
  endtask

  task automatic wait_awake(input int port, input string what);
    int waited;
    waited = 0;
    while (dl_link_up[port] !== 1'b1 || dl_pm_state[port] > 3'd1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("%s: port %0d not back in L0", what, port));
        return;
      end
    end
  endtask

  function automatic bit all_drained();
    for (int p = 0; p < 4; p++)
      if (pending[p] != 0 || queued[p] != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_accepted(input string what, input int timeout = 600);
    int waited;
    wait_cycles(2);
    waited = 0;
    while (pending[0] != 0 || pending[1] != 0 || pending[2] != 0 || pending[3] != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: switch core still holds TLPs after %0d cycles", what, timeout));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Every TLP out, then every switch-core credit back
  task automatic drain(input string what, input int timeout = 4000);
    int waited;
    wait_cycles(2);
    waited = 0;
    while (!all_drained()) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: traffic not drained after %0d cycles", what, timeout));
        for (int p = 0; p < 4; p++)
          $display("  port %0d: waiting %0d, queued %0d, credits out %0d, pm %0d, link %b",
                   p, pending[p], queued[p], credits_out[p], dl_pm_state[p], dl_link_up[p]);
        return;
      end
    end
    wait_cycles(24);
    for (int p = 0; p < 4; p++)
      if (credits_out[p] != 0)
        fail($sformatf("%s: port %0d has %0d switch-core credits not returned", what, p,
                       credits_out[p]));
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  function automatic void apply_shadow();
    cfg_up_l1_en = shadow[REG_CTRL >> 2][0];
    for (int p = 0; p < 4; p++) begin
      logic [31:0] pctrl;
      logic [31:0] ltrth;
      pctrl = shadow[port_reg(p, REG_PCTRL) >> 2];
      ltrth = shadow[port_reg(p, REG_LTRTH) >> 2];
      cfg_l0s_en[p] = pctrl[0];
      cfg_l1_en[p] = pctrl[1];
      cfg_l12_en[p] = pctrl[2];
      cfg_l0s_idle[p] = int'(shadow[port_reg(p, REG_L0S) >> 2][15:0]);
      cfg_th_value[p] = ltrth[9:0];
      cfg_th_scale[p] = ltrth[12:10];
    end
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 1024; i++)
      shadow[i] = reg_reset(12'(i << 2));
    apply_shadow();
  endfunction

  // The core domain may run either value for 2 us
  function automatic void unsettle();
    cfg_settled = 0;
    settle_at = $realtime + 2100.0;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    unsettle();
    ahb.write(address, data);
    if (reg_kind(address) == REG_CONTROL) begin
      shadow[address >> 2] = data & reg_write_mask(address);
      apply_shadow();
    end
    unsettle();
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb.read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data,
                     expected, mask));
  endtask

  task automatic wait_settled();
    while (!cfg_settled)
      @(negedge core_clk);
    wait_cycles(2);
  endtask

  // --------------------------------------------------------------------------
  // Start of every run
  // --------------------------------------------------------------------------

  task automatic bring_up();
    for (int p = 0; p < 4; p++)
      partner_defaults(p);
    shadow_reset();
    core_rst_n = 0;
    fabric_rst_n = 0;
    wait_cycles(10);
    #(period_ns / 4.0);
    core_rst_n = 1;
    fabric_rst_n = 1;
    wait_cycles(6);
    checks_on = 1;
    wait_links("bring-up");
    wait_cycles(4);
  endtask

  task automatic pulse_core_reset(input int length);
    unsettle();
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 0;
    wait_cycles(length);
    #(period_ns / 4.0);
    core_rst_n = 1;
    unsettle();
  endtask

  task automatic print_counts();
    for (int p = 0; p < 4; p++)
      $display("port %0d: %0d TLPs in, %0d out, %0d beats, %0d L1 accepted, %0d rejected, %0d L0s",
               p, tlp_in[p], tlp_out[p], egress_beats[p], l1_accepts[p], l1_rejects[p],
               l0s_entries[p]);
  endtask

  // ==========================================================================
  // workload: sustained mixed traffic and egress rate
  // ==========================================================================

  task automatic keep_fed(input int depth);
    for (int p = 0; p < 4; p++)
      for (int k = pending[p]; k < depth; k++)
        send_random(p);
  endtask

  task automatic test_workload();
    int  start_beats [4];
    real rate;
    real slowest;
    int  window;

    bring_up();
    window = 8000;

    // warm-up, then the measured window
    for (int k = 0; k < 1500; k += 50) begin
      keep_fed(300);
      wait_cycles(50);
    end
    for (int p = 0; p < 4; p++)
      start_beats[p] = egress_beats[p];
    for (int k = 0; k < window; k += 50) begin
      keep_fed(300);
      wait_cycles(50);
    end
    slowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      rate = real'(egress_beats[p] - start_beats[p]) * 128.0 / (real'(window) * period_ns);
      $display("port %0d egress %0.2f Gb/s", p, rate);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE egress_gbps %0.2f", slowest);

    drain("workload", 8000);

    // idle into L0s, then the counters
    wait_cycles(400);
    wait_settled();
    #(2100ns);
    for (int p = 0; p < 4; p++) begin
      reg_check(port_reg(p, REG_TLPCNT), {16'(tlp_out[p]), 16'(tlp_in[p])});
      reg_check(port_reg(p, REG_L0SCNT), 32'(16'(l0s_entries[p])));
      if (dl_l0s_req[p] !== 1'b1)
        fail($sformatf("port %0d not in L0s after the workload", p));
    end
    print_counts();
  endtask

  // ==========================================================================
  // ordering: PCIe ordering rules and the release pick
  // ==========================================================================

  // Partner grants nothing on its own; the test raises the limits
  task automatic manual_credits();
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 6; t++) begin
        credit_window[p][t] = 0;
        credit_start[p][t] = 0;
        credit_step[p][t] = 0;
      end
    retrain_all();
  endtask

  task automatic grant(input int port, input int credit_type, input int amount);
    case (port)
      0:       g_port[0].agent.grant(credit_type, amount);
      1:       g_port[1].agent.grant(credit_type, amount);
      2:       g_port[2].agent.grant(credit_type, amount);
      default: g_port[3].agent.grant(credit_type, amount);
    endcase
  endtask

  task automatic grant_all(input int credit_type, input int amount);
    for (int p = 0; p < 4; p++)
      grant(p, credit_type, amount);
  endtask

  task automatic expect_out(input int expected [4], input string what);
    for (int p = 0; p < 4; p++)
      if (tlp_out[p] != expected[p])
        fail($sformatf("%s: port %0d sent %0d TLPs, expected %0d", what, p, tlp_out[p],
                       expected[p]));
  endtask

  // scan_en high across the falling edge of core_clk and low at every rising
  // edge of either clock. A clock gate takes its enable at the rising edge
  // only, so these pulses must change nothing in function mode.
  task automatic scan_en_pulses(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #(0.2 * period_ns);
      scan_en = 1;
      #(0.45 * period_ns);
      scan_en = 0;
    end
  endtask

  task automatic test_ordering();
    int base [4];
    int expected [4];

    bring_up();
    manual_credits();
    drain("start");

    // posted and completions pass a non-posted request without credits
    for (int p = 0; p < 4; p++) begin
      base[p] = tlp_out[p];
      grant(p, FC_PH, 2);
      grant(p, FC_PD, 40);
      grant(p, FC_CPLH, 2);
      grant(p, FC_CPLD, 8);
      send(p, K_MRD, 0);
      send(p, K_MWR, 1 + 40 * p);
      send(p, K_CPLD, 4 + p);
      send(p, K_CPL, 0);
      send(p, K_MSG, 0);
    end
    wait_cycles(150);
    for (int p = 0; p < 4; p++)
      expected[p] = base[p] + 4;
    expect_out(expected, "posted passing blocked non-posted");
    grant_all(FC_NPH, 1);
    drain("posted passing blocked non-posted");

    // posted and non-posted pass a completion without credits
    for (int p = 0; p < 4; p++) begin
      base[p] = tlp_out[p];
      grant(p, FC_PH, 1);
      grant(p, FC_PD, 4);
      grant(p, FC_NPH, 2);
      grant(p, FC_NPD, 1);
      send(p, K_CPLD, 16);
      send(p, K_MWR, 8);
      send(p, K_MRD, 0);
      send(p, K_CFGWR, 1);
    end
    wait_cycles(150);
    for (int p = 0; p < 4; p++)
      expected[p] = base[p] + 3;
    expect_out(expected, "posted passing blocked completion");
    grant_all(FC_CPLH, 1);
    grant_all(FC_CPLD, 4);
    drain("posted passing blocked completion");

    // RO and IDO against a posted write without credits
    for (int p = 0; p < 4; p++) begin
      base[p] = tlp_out[p];
      grant(p, FC_NPH, 2);
      grant(p, FC_CPLH, 3);
      grant(p, FC_CPLD, 2);
      send(p, K_MWR, 4 + p, 0, 0, ID_A);
      send(p, K_CPLD, 2, 1, 0, ID_A);
      send(p, K_MRD, 0, 0, 1, ID_B);
      send(p, K_CPL, 0, 0, 1, ID_C);
      send(p, K_MRD, 0, 0, 1, ID_A);
      send(p, K_CPLD, 1, 0, 0, ID_B);
    end
    wait_cycles(150);
    for (int p = 0; p < 4; p++)
      expected[p] = base[p] + 3;
    expect_out(expected, "relaxed and ID-based ordering");
    grant_all(FC_PH, 1);
    grant_all(FC_PD, 2);
    drain("relaxed and ID-based ordering");

    // RO does not let a request pass, nor IDO with the ID of a later write
    for (int p = 0; p < 4; p++) begin
      base[p] = tlp_out[p];
      grant(p, FC_NPH, 2);
      grant(p, FC_NPD, 1);
      grant(p, FC_CPLH, 2);
      grant(p, FC_CPLD, 1);
      send(p, K_MWR, 2, 0, 0, ID_A);
      send(p, K_MWR, 2, 0, 0, ID_B);
      send(p, K_MRD, 0, 1, 0, ID_C);
      send(p, K_ATOMIC, 2, 1, 1, ID_B);
      send(p, K_CPL, 0, 0, 1, ID_B);
      send(p, K_CPLD, 3, 0, 1, ID_D);
    end
    wait_cycles(150);
    expect_out(base, "requests behind blocked writes");
    grant_all(FC_PH, 1);
    grant_all(FC_PD, 1);
    wait_cycles(150);
    for (int p = 0; p < 4; p++)
      expected[p] = base[p] + 1;
    expect_out(expected, "requests behind the second write");
    grant_all(FC_PH, 1);
    grant_all(FC_PD, 1);
    drain("requests behind blocked writes");

    // ID-based passing against every posted slot
    for (int round = 0; round < 80; round++) begin
      int          extra;
      logic [15:0] write_id;
      extra = round % 3;
      write_id = (round % 2 == 0) ? ID_A : ID_C;
      for (int p = 0; p < 4; p++) begin
        base[p] = tlp_out[p];
        grant(p, FC_PH, extra);
        grant(p, FC_PD, extra);
        grant(p, FC_NPH, 1);
        grant(p, FC_CPLH, 1);
        for (int k = 0; k < extra; k++)
          send(p, K_MWR, 1, 0, 0, ID_D);
        send(p, K_MWR, 2, 0, 0, write_id);
        send(p, (round % 4 < 2) ? K_MRD : K_CPL, 0, 0, 1, ID_B);
        send(p, (round % 4 < 2) ? K_CPL : K_MRD, 0, 0, 1, write_id);
      end
      wait_cycles(40);
      for (int p = 0; p < 4; p++)
        expected[p] = base[p] + extra + 1;
      expect_out(expected, $sformatf("ID-based passing, round %0d", round));
      grant_all(FC_PH, 1);
      grant_all(FC_PD, 1);
      drain($sformatf("ID-based passing, round %0d", round), 300);
    end

    // RO lets a completion pass a stalled write in every posted slot, and
    // never a request
    for (int round = 0; round < 66; round++) begin
      for (int p = 0; p < 4; p++) begin
        base[p] = tlp_out[p];
        grant(p, FC_NPH, 1);
        grant(p, FC_CPLH, 1);
        grant(p, FC_CPLD, 1);
        send(p, K_MWR, 1, 0, 0, ID_A);
        send(p, K_MRD, 0, 1, 0, ID_B);
        if (round % 2 == 0)
          send(p, K_CPL, 0, 1, 0, ID_A);
        else
          send(p, K_CPLD, 1 + p, 1, 0, ID_A);
      end
      wait_cycles(40);
      for (int p = 0; p < 4; p++)
        expected[p] = base[p] + 1;
      expect_out(expected, $sformatf("RO completion passing, round %0d", round));
      grant_all(FC_PH, 1);
      grant_all(FC_PD, 1);
      drain($sformatf("RO completion passing, round %0d", round), 300);
    end

    // IDO read past a stalled write in every posted slot, with scan_en
    // pulses while the read is enqueued
    for (int p = 0; p < 4; p++) begin
      base[p] = tlp_out[p];
      grant(p, FC_NPH, 1);
      for (int k = 0; k < 64; k++)
        send(p, K_MWR, 1, 0, 0, ID_A);
    end
    wait_accepted("every posted slot live");
    for (int p = 0; p < 4; p++)
      send(p, K_MRD, 0, 0, 1, ID_B);
    scan_en_pulses(40);
    for (int p = 0; p < 4; p++)
      expected[p] = base[p] + 1;
    expect_out(expected, "IDO read with scan_en pulses");
    for (int k = 0; k < 8; k++) begin
      grant_all(FC_PH, 8);
      grant_all(FC_PD, 8);
      wait_cycles(16);
    end
    drain("IDO read with scan_en pulses");

    // posted payload arriving while every non-posted payload row is taken
    for (int p = 0; p < 4; p++) begin
      base[p] = tlp_out[p];
      for (int k = 0; k < 16; k++)
        send(p, K_ATOMIC, 8, 0, 0, ID_A);
    end
    wait_accepted("non-posted payload rows full");
    for (int p = 0; p < 4; p++) begin
      grant(p, FC_PH, 2);
      grant(p, FC_PD, 36);
      send(p, K_MWR, 16, 0, 0, ID_B);
      send(p, K_MWR, 128, 0, 0, ID_C);
    end
    wait_cycles(120);
    for (int p = 0; p < 4; p++)
      expected[p] = base[p] + 2;
    expect_out(expected, "writes passing a full non-posted queue");
    grant_all(FC_NPH, 16);
    grant_all(FC_NPD, 32);
    drain("writes passing a full non-posted queue");

    // a write released in the cycle a request or completion arrives (R2)
    for (int offset = -3; offset <= 8; offset++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, K_MWR, 1 + p, 0, 0, ID_A);
        grant(p, (p % 2 == 0) ? FC_NPH : FC_CPLH, 1);
      end
      wait_cycles(40);
      for (int step = -3; step <= 8; step++) begin
        if (step == 0) begin
          grant_all(FC_PH, 1);
          grant_all(FC_PD, 1);
        end
        if (step == offset)
          for (int p = 0; p < 4; p++)
            send(p, (p % 2 == 0) ? K_MRD : K_CPL, 0, 0, 0, ID_A);
        wait_cycles(1);
      end
      drain($sformatf("release collision at offset %0d", offset), 200);
    end

    // a completion right behind a long write still arriving (R2)
    for (int p = 0; p < 4; p++) begin
      gap_percent[p] = 60;
      grant(p, FC_PH, 2);
      grant(p, FC_PD, 64);
      grant(p, FC_CPLH, 2);
      grant(p, FC_CPLD, 1);
      send(p, K_MWR, 128, 0, 0, ID_A);
      send(p, K_CPL, 0, 0, 0, ID_B);
      send(p, K_MWR, 128, 0, 1, ID_A);
      send(p, K_CPLD, 1, 0, 1, ID_A);
    end
    drain("completion behind a long write");
    for (int p = 0; p < 4; p++)
      gap_percent[p] = 0;

    // each request or completion right behind its own blocked write; the
    // unblocked writes in front shift the slots so that every entry meets
    // every posted slot
    for (int round = 0; round < 130; round++) begin
      int extra;
      extra = (5 * round) % 64;
      for (int p = 0; p < 4; p++) begin
        grant(p, FC_PH, extra);
        grant(p, FC_PD, extra);
        grant(p, FC_NPH, 16);
        grant(p, FC_CPLH, 16);
        for (int k = 0; k < extra; k++)
          send(p, K_MWR, 1, 0, 0, ID_D);
        for (int k = 0; k < 32; k++) begin
          send(p, K_MWR, 1, 0, 0, ID_A);
          send(p, (k % 2 == 0) ? K_MRD : K_CPL, 0, 0, round % 2, ID_A);
        end
      end
      wait_cycles(extra + 70);
      for (int k = 0; k < 32; k++) begin
        grant_all(FC_PH, 1);
        grant_all(FC_PD, 1);
        wait_cycles(6);
      end
      drain($sformatf("interleaved writes, round %0d", round), 400);
    end

    // requests and completions waiting behind long writes, through every entry
    for (int p = 0; p < 4; p++)
      partner_defaults(p);
    for (int k = 0; k < 72; k++)
      for (int p = 0; p < 4; p++) begin
        send(p, K_MWR, 128, 0, 0, ID_A);
        send(p, (k % 2 == 0) ? K_MRD : K_CPL, 0, 0, 0, ID_B);
      end
    drain("behind long writes", 12000);

    // each class starved of partner credits in turn under mixed traffic
    for (int p = 0; p < 4; p++)
      partner_window(p, 12, 96, 0);
    for (int phase = 0; phase < 3; phase++) begin
      for (int p = 0; p < 4; p++) begin
        credit_freeze[p] = 6'b11 << (2 * phase);
        for (int k = 0; k < 30; k++)
          send_random(p);
      end
      wait_cycles(600);
      for (int p = 0; p < 4; p++)
        credit_freeze[p] = 0;
      drain($sformatf("class %0d starved", phase), 6000);
    end
  endtask

  // ==========================================================================
  // credits: partner credits one at a time, stalls, credit returns
  // ==========================================================================

  task automatic test_credits();
    int kinds [3];
    int data_kinds [3];

    bring_up();
    kinds[0] = K_MSG;
    kinds[1] = K_MRD;
    kinds[2] = K_CPL;
    data_kinds[0] = K_MWR;
    data_kinds[1] = K_CFGWR;
    data_kinds[2] = K_CPLD;

    // one header credit at a time against back-to-back one-beat TLPs (R1)
    for (int step = 0; step < 4; step++) begin
      for (int c = 0; c < 3; c++) begin
        for (int p = 0; p < 4; p++) begin
          partner_defaults(p);
          credit_window[p][2 * c] = 1;
          credit_start[p][2 * c] = 1;
          credit_step[p][2 * c] = (step == 0) ? 0 : 3 * step + p;
        end
        retrain_all();
        for (int p = 0; p < 4; p++)
          for (int k = 0; k < 16; k++)
            send(p, kinds[c], 0, 1'(urand(2)), 1'(urand(2)), ID_A);
        drain($sformatf("one header credit, class %0d, step %0d", c, step), 3000);
      end
    end

    // one data credit at a time against one-DW writes and completions (R1)
    for (int step = 0; step < 3; step++) begin
      for (int c = 0; c < 3; c++) begin
        for (int p = 0; p < 4; p++) begin
          partner_defaults(p);
          credit_window[p][2 * c + 1] = 1;
          credit_start[p][2 * c + 1] = 1;
          credit_step[p][2 * c + 1] = (step == 0) ? 0 : 4 * step + p;
        end
        retrain_all();
        for (int p = 0; p < 4; p++)
          for (int k = 0; k < 12; k++)
            send(p, data_kinds[c], 1, 0, 0, ID_B);
        drain($sformatf("one data credit, class %0d, step %0d", c, step), 3000);
      end
    end

    // tight data windows against back-to-back TLPs with payload (R1)
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < 4; p++) begin
        partner_defaults(p);
        for (int c = 0; c < 3; c++) begin
          credit_window[p][2 * c + 1] = 2 + urand(7);
          credit_start[p][2 * c + 1] = credit_window[p][2 * c + 1];
          credit_step[p][2 * c + 1] = urand(4);
        end
      end
      retrain_all();
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 24; k++) begin
          int c;
          int beats;
          c = urand(3);
          beats = 1 + urand(credit_window[p][2 * c + 1]);
          if (c == 0)
            send(p, K_MWR, 4 * (beats - 1) + 1 + urand(4), 0, 0, ID_A);
          else if (c == 1)
            send(p, K_ATOMIC, (beats > 1) ? 8 : 1 + urand(4), 0, 0, ID_A);
          else
            send(p, K_CPLD, 4 * (beats - 1) + 1 + urand(4), 0, 0, ID_A);
        end
      drain($sformatf("tight data windows, round %0d", round), 6000);
    end

    // mixed classes against a small window that opens slowly
    for (int p = 0; p < 4; p++) begin
      partner_defaults(p);
      partner_window(p, 2, 40, 2 + p);
      credit_start[p][FC_PD] = 9;
      credit_start[p][FC_NPD] = 9;
      credit_start[p][FC_CPLD] = 9;
    end
    retrain_all();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 40; k++)
        send_random(p);
    drain("small partner window", 20000);

    // data-link stall inside a 512-byte write with the posted queue full (R8)
    for (int p = 0; p < 4; p++) begin
      partner_defaults(p);
      for (int k = 0; k < 7; k++)
        send(p, K_MWR, 128, 0, 0, ID_A);
    end
    while (egress_beats[0] < 5 || egress_beats[3] < 5)
      wait_cycles(1);
    for (int p = 0; p < 4; p++)
      ready_percent[p] = 0;
    wait_cycles(400);
    for (int p = 0; p < 4; p++)
      if (pending[p] == 0)
        fail($sformatf("port %0d: switch core not held back by a full posted queue", p));
    for (int p = 0; p < 4; p++)
      ready_percent[p] = 100;
    drain("stall in a full posted queue");

    // random back-pressure from the data-link layer and gaps from the switch core
    for (int p = 0; p < 4; p++) begin
      partner_defaults(p);
      ready_percent[p] = 30 + 20 * p;
      gap_percent[p] = 10 * p;
      for (int k = 0; k < 60; k++)
        send_random(p);
    end
    drain("random back-pressure", 20000);

    // one-beat TLPs of one class, held back by header credits, leave at one
    // a cycle once granted
    for (int c = 0; c < 3; c++)
      full_rate_burst(kinds[c], 16, c);
  endtask

  // TLPs queued while the link is down are discarded, so the burst is held
  // back by the partner's header credits instead and released by one grant.
  task automatic full_rate_burst(input int kind, input int count, input int class_code);
    int first_beats [4];
    int started [4];
    int done;

    for (int p = 0; p < 4; p++) begin
      partner_defaults(p);
      credit_window[p][2 * class_code] = 0;
      credit_start[p][2 * class_code] = 0;
    end
    retrain_all();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < count; k++)
        send(p, kind, 0, 1'(urand(2)), 1'(urand(2)), ID_A);
    wait_accepted($sformatf("full rate, class %0d", class_code));
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      if (dl_tlp_valid[p] !== 1'b0)
        fail($sformatf("full rate, class %0d: port %0d sent without header credits", class_code, p));
      grant(p, 2 * class_code, count);
      started[p] = -1;
    end

    done = 0;
    for (int step = 0; step < 400 && done < 4; step++) begin
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) begin
        if (started[p] < 0 && dl_tlp_valid[p] === 1'b1) begin
          started[p] = step;
          first_beats[p] = egress_beats[p];
        end
        if (started[p] >= 0 && step == started[p] + count) begin
          if (egress_beats[p] - first_beats[p] != count)
            fail($sformatf("full rate, class %0d: port %0d sent %0d beats in %0d cycles", class_code,
                           p, egress_beats[p] - first_beats[p], count));
          done++;
        end
      end
    end
    if (done < 4)
      fail($sformatf("full rate, class %0d: a port sent nothing after the grant", class_code));
    for (int p = 0; p < 4; p++)
      partner_defaults(p);
    drain($sformatf("full rate, class %0d", class_code));
  endtask

  // ==========================================================================
  // power: L0s, L1 entry and exit, upstream requests
  // ==========================================================================

  task automatic all_to_l1(input string what);
    for (int p = 0; p < 4; p++) begin
      request_l1(p);
      wait_cycles(2);
    end
    for (int p = 0; p < 4; p++)
      wait_l1(p, what);
  endtask

  task automatic all_awake(input string what);
    for (int p = 0; p < 4; p++)
      wait_awake(p, what);
  endtask

  task automatic wake_all(input string what);
    for (int p = 0; p < 4; p++)
      if (in_l1(p))
        send(p, K_MRD, 0);
    drain(what);
    all_awake(what);
  endtask

  task automatic test_power();
    bring_up();
    reg_write(port_reg(0, REG_L0S), 32'd0);
    reg_write(port_reg(1, REG_L0S), 32'd5);
    reg_write(port_reg(2, REG_L0S), 32'd40);
    reg_write(port_reg(3, REG_L0S), 32'd130);
    wait_settled();

    // L0s on the idle timer
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < 4; p++)
        for (int k = urand(3); k >= 0; k--)
          send(p, K_MRD, 0);
      wait_cycles(10 + urand(200));
    end
    drain("L0s bursts");
    wait_cycles(200);
    for (int p = 0; p < 4; p++)
      if (dl_l0s_req[p] !== 1'b1 || dl_pm_state[p] != 3'd1)
        fail($sformatf("port %0d not in L0s when idle", p));

    // L0S_EN clear, and the link dropped while in L0s
    reg_write(port_reg(1, REG_PCTRL), 32'h2);
    wait_settled();
    wait_cycles(100);
    link_enable[2] = 0;
    wait_cycles(30);
    link_enable[2] = 1;
    wait_links("link dropped in L0s");
    reg_write(port_reg(1, REG_PCTRL), 32'h3);
    wait_settled();

    // L1 accepted from L0 and L0s, left by traffic
    for (int p = 0; p < 4; p++)
      send(p, K_MWR, 4);
    drain("before L1");
    all_to_l1("accept");
    wait_cycles(50);
    for (int p = 0; p < 4; p++) begin
      send(p, K_MRD, 0);
      wait_cycles(7 * p);
    end
    drain("wake by traffic");
    all_awake("wake by traffic");

    // L1 rejected under each condition
    reg_write(port_reg(0, REG_PCTRL), 32'h1);
    wait_settled();
    ready_percent[1] = 0;
    send(1, K_MRD, 0);
    link_enable[2] = 0;
    gap_percent[3] = 95;
    send(3, K_MWR, 128);
    wait_cycles(20);
    for (int p = 0; p < 4; p++)
      request_l1(p);
    wait_cycles(20);
    for (int p = 0; p < 4; p++)
      if (in_l1(p))
        fail($sformatf("port %0d entered L1 on a request that had to be rejected", p));
    ready_percent[1] = 100;
    link_enable[2] = 1;
    gap_percent[3] = 0;
    drain("rejected requests");
    wait_links("rejected requests");
    reg_write(port_reg(0, REG_PCTRL), 32'h3);
    wait_settled();

    // a request while already in L1 is rejected
    request_l1(3);
    wait_l1(3, "second request");
    wait_cycles(10);
    request_l1(3);
    wait_cycles(10);
    send(3, K_CPLD, 8);
    drain("second request");

    // an L1 request while an exit is requested, with the LTSSM going from L1
    // straight to L0 or L0s as the waiting TLP leaves; dl_exit_req is high at
    // every edge of the window, so the request must be rejected
    for (int round = 0; round < 2; round++) begin
      all_awake("request during an exit");
      wait_cycles(8);
      for (int p = 0; p < 4; p++)
        script_link(p, 3'd2, 0);
      wait_cycles(2);
      for (int p = 0; p < 4; p++)
        send(p, K_MRD, 0);
      wait_cycles(30);
      for (int p = 0; p < 4; p++)
        if (dl_exit_req[p] !== 1'b1 || dl_tlp_valid[p] !== 1'b1)
          fail($sformatf("request during an exit: port %0d not waiting in L1", p));
      for (int p = 0; p < 4; p++)
        request_l1(p);
      wait_cycles(1);
      for (int p = 0; p < 4; p++)
        script_link(p, 3'(round), 1);
      wait_cycles(8);
      for (int p = 0; p < 4; p++)
        script_end(p);
      drain($sformatf("request during an exit, round %0d", round));
    end

    // a TLP at each offset around the request, the accept and L1 entry (R3)
    for (int offset = -5; offset <= 26; offset++) begin
      all_awake("offset sweep");
      wait_cycles(8);
      for (int p = 0; p < 4; p++)
        l1_entry_delay[p] = 1 + 4 * p;
      for (int step = -5; step <= 26; step++) begin
        if (step == 0)
          for (int p = 0; p < 4; p++)
            request_l1(p);
        if (step == offset)
          for (int p = 0; p < 4; p++)
            send(p, (p == 1) ? K_MWR : K_MRD, 2);
        wait_cycles(1);
      end
      drain($sformatf("TLP at offset %0d from the L1 request", offset), 600);
    end
    all_awake("offset sweep");

    // a TLP held in egress across the request and L1 entry
    for (int offset = -2; offset <= 6; offset++) begin
      all_awake("held in egress");
      wait_cycles(8);
      for (int p = 0; p < 4; p++) begin
        ready_percent[p] = 0;
        l1_entry_delay[p] = 2 + p;
      end
      for (int step = -2; step <= 6; step++) begin
        if (step == 0)
          for (int p = 0; p < 4; p++)
            request_l1(p);
        if (step == offset)
          for (int p = 0; p < 4; p++)
            send(p, K_MRD, 0);
        wait_cycles(1);
      end
      wait_cycles(60);
      for (int p = 0; p < 4; p++)
        ready_percent[p] = 100;
      drain($sformatf("TLP held in egress at offset %0d", offset), 600);
    end
    for (int p = 0; p < 4; p++)
      l1_entry_delay[p] = 6;
    all_awake("held in egress");

    entry_to_recovery(25);
    entry_to_recovery(6);

    // L1 hold counted from the edge that samples the accept, with L0s off
    for (int p = 0; p < 4; p++)
      reg_write(port_reg(p, REG_PCTRL), 32'h2);
    wait_settled();
    hold_from_accept(HOLD_RECOVERY);
    hold_from_accept(HOLD_LINK_DOWN);
    hold_from_accept(HOLD_LONG_RECOVERY);
    for (int p = 0; p < 4; p++)
      reg_write(port_reg(p, REG_PCTRL), 32'h3);
    wait_settled();

    // all four asleep, then a TLP for one port
    up_exit_delay = 12;
    wait_cycles(20);
    all_to_l1("upstream sleep");
    wait_cycles(40);
    if (up_l1_req !== 1'b1 || up_link_state != 3'd2)
      fail("upstream L1 not requested with every port in L1");
    send(2, K_MRD, 0);
    drain("upstream exit by traffic");
    wake_all("upstream exit by traffic");

    // the endpoint leaves L1 by itself
    all_to_l1("upstream sleep");
    wait_cycles(40);
    partner_wake(1);
    wait_cycles(60);
    wake_all("endpoint exit");

    upstream_exit_through_l0s();

    for (int offset = -7; offset <= 2; offset++)
      upstream_entry_at(offset);

    // a port with the link down sleeps too
    link_enable[3] = 0;
    for (int p = 0; p < 3; p++) begin
      request_l1(p);
      wait_cycles(2);
    end
    for (int p = 0; p < 3; p++)
      wait_l1(p, "link down");
    wait_cycles(40);
    if (up_l1_req !== 1'b1)
      fail("upstream L1 not requested with three ports in L1 and one link down");
    send(0, K_CPL, 0);
    send(1, K_MWR, 16);
    drain("link down and two exits");
    link_enable[3] = 1;
    wait_links("link down");
    wake_all("link down");

    // UP_L1_EN clear
    reg_write(REG_CTRL, 32'h0);
    wait_settled();
    all_to_l1("UP_L1_EN clear");
    wait_cycles(40);
    for (int p = 0; p < 4; p++)
      send(p, K_MRD, 0);
    drain("UP_L1_EN clear");
    reg_write(REG_CTRL, 32'h1);
    wait_settled();

    $display("FIGURE l1_exit_cycles %0d", max_exit_latency());
    $display("FIGURE upstream_exit_cycles %0d", up_exit_worst);
    print_counts();
  endtask

  // --------------------------------------------------------------------------
  // L1 entry that the link leaves through Recovery
  // --------------------------------------------------------------------------

  // Every port's L1 request is accepted, and the link goes to Recovery for
  // four cycles and back to L0 instead of entering L1. A posted write with
  // one payload beat arrives arrive cycles after the request. The port must
  // send it once the link is back in L0, within RECOVERY_SEND_BOUND cycles
  // of the later of the TLP's header beat on sw<n>_ and the first L0
  // sample after Recovery. With nothing holding it, the last beat is taken
  // 11 cycles after the header beat.
  localparam int RECOVERY_SEND_BOUND = 24;

  task automatic entry_to_recovery(input int arrive);
    int  accept_base [4];
    int  in_base [4];
    int  out_base [4];
    int  taken [4];
    int  back_in_l0 [4];
    int  sent [4];
    bit  recovery_seen [4];
    bit  l1_seen [4];

    all_awake("entry ending in Recovery");
    wait_cycles(8);
    for (int p = 0; p < 4; p++) begin
      accept_base[p] = l1_accepts[p];
      in_base[p] = tlp_in[p];
      out_base[p] = tlp_out[p];
      taken[p] = -1;
      back_in_l0[p] = -1;
      sent[p] = -1;
      recovery_seen[p] = 0;
      l1_seen[p] = 0;
      l1_entry_delay[p] = 1 + p;
      recover_entry(p);
      request_l1(p);
    end

    for (int step = 0; step < arrive + 200; step++) begin
      if (step == arrive)
        for (int p = 0; p < 4; p++)
          send(p, K_MWR, 1 + p, 0, 0, ID_A);
      wait_cycles(1);
      for (int p = 0; p < 4; p++) begin
        if (dl_pm_state[p] == 3'd5)
          recovery_seen[p] = 1;
        if (in_l1(p))
          l1_seen[p] = 1;
        if (recovery_seen[p] && back_in_l0[p] < 0 && dl_pm_state[p] == 3'd0)
          back_in_l0[p] = step;
        if (taken[p] < 0 && tlp_in[p] != in_base[p])
          taken[p] = step;
        if (sent[p] < 0 && tlp_out[p] != out_base[p])
          sent[p] = step;
      end
    end

    for (int p = 0; p < 4; p++) begin
      int origin;
      origin = (taken[p] > back_in_l0[p]) ? taken[p] : back_in_l0[p];
      if (l1_accepts[p] != accept_base[p] + 1 || l1_seen[p] || back_in_l0[p] < 0 || taken[p] < 0)
        fail($sformatf("entry ending in Recovery, TLP at %0d: port %0d not accepted, through Recovery to L0 without L1 and given its TLP (accepts %0d, L1 %b, L0 at %0d, TLP at %0d)",
                       arrive, p, l1_accepts[p] - accept_base[p], l1_seen[p], back_in_l0[p],
                       taken[p]));
      else if (sent[p] < 0 || sent[p] - origin > RECOVERY_SEND_BOUND)
        fail($sformatf("entry ending in Recovery, TLP at %0d: port %0d TLP not sent within %0d cycles (taken at %0d, L0 at %0d, sent at %0d)",
                       arrive, p, RECOVERY_SEND_BOUND, taken[p], back_in_l0[p], sent[p]));
      else
        $display("entry ending in Recovery, TLP at %0d: port %0d sent its TLP %0d cycles after L0 and its arrival",
                 arrive, p, sent[p] - origin);
      l1_entry_delay[p] = 6;

      // only a link down frees a port that holds the TLP
      if (sent[p] < 0)
        retrain(p);
    end
    drain($sformatf("entry ending in Recovery, TLP at %0d", arrive), 600);

    // and the next request is accepted
    all_to_l1("after an entry ending in Recovery");
    wake_all("after an entry ending in Recovery");
  endtask

  // --------------------------------------------------------------------------
  // L1 hold counted from the accept's sampling edge
  // --------------------------------------------------------------------------

  // Every port's L1 request is sampled at edge t with the link in L0 and
  // nothing queued, and a posted message is accepted on sw<n>_ at t+5. A
  // Recovery sample or a link-down sample at t+2 alone comes before the
  // data-link layer samples the accept, so it does not end the hold. That
  // layer samples the accept at t+3 in L0 and enters L1, and the message may
  // start only after L1 and a later L0 sample. With Recovery sampled at t+2
  // and t+3 the data-link layer stays out of L1, and the message must go
  // within RECOVERY_SEND_BOUND cycles of the later of its arrival and the L0
  // sample at t+4.
  localparam int HOLD_RECOVERY      = 0;
  localparam int HOLD_LINK_DOWN     = 1;
  localparam int HOLD_LONG_RECOVERY = 2;
  localparam int HOLD_ENTRY_DELAY   = 19;

  function automatic string hold_text(input int kind);
    case (kind)
      HOLD_RECOVERY:  return "Recovery at t+2";
      HOLD_LINK_DOWN: return "link down at t+2";
      default:        return "Recovery at t+2 and t+3";
    endcase
  endfunction

  function automatic string after_t(input int step);
    return (step < 0) ? "none" : $sformatf("t+%0d", step);
  endfunction

  task automatic hold_from_accept(input int kind);
    int  accept_base [4];
    int  left [4];
    int  back [4];
    int  offered [4];
    bit  l1_seen [4];

    all_awake(hold_text(kind));
    wait_cycles(8);
    for (int p = 0; p < 4; p++) begin
      accept_base[p] = l1_accepts[p];
      left[p] = -1;
      back[p] = -1;
      offered[p] = -1;
      l1_seen[p] = 0;
      l1_entry_delay[p] = HOLD_ENTRY_DELAY;
      if (dl_pm_state[p] != 3'd0 || queued[p] != 0)
        fail($sformatf("L1 hold, %s: port %0d not idle in L0 before the request", hold_text(kind), p));
      request_l1(p);
    end

    // pins as edge t + step samples them, after the wait
    for (int step = 0; step < 160; step++) begin
      for (int p = 0; p < 4; p++) begin
        if (step == 2 && kind == HOLD_LINK_DOWN)
          drop_link(p, 1);
        else if (step == 2)
          script_link(p, 3'd5, 1);
        if ((step == 3 && kind == HOLD_RECOVERY) || (step == 4 && kind == HOLD_LONG_RECOVERY))
          script_end(p);
        if (step == 5)
          send(p, K_MSG, 0);
      end
      wait_cycles(1);
      for (int p = 0; p < 4; p++) begin
        if (in_l1(p))
          l1_seen[p] = 1;
        if (step >= 3 && back[p] < 0) begin
          if (dl_link_up[p] !== 1'b1)
            back[p] = step;
          else if (dl_pm_state[p] > 3'd1 && left[p] < 0)
            left[p] = step;
          else if (dl_pm_state[p] == 3'd0 && left[p] >= 0)
            back[p] = step;
        end
        if (offered[p] < 0 && dl_tlp_valid[p] === 1'b1 && dl_link_up[p] === 1'b1)
          offered[p] = step;
      end
    end

    for (int p = 0; p < 4; p++) begin
      string seen;
      seen = $sformatf("accepts %0d, L1 %b, out of L0 at %s, L0 again at %s, TLP offered at %s",
                       l1_accepts[p] - accept_base[p], l1_seen[p], after_t(left[p]),
                       after_t(back[p]), after_t(offered[p]));
      if (l1_accepts[p] != accept_base[p] + 1)
        fail($sformatf("L1 hold, %s: port %0d request not accepted (%s)", hold_text(kind), p, seen));
      else if (offered[p] >= 0 && (back[p] < 0 || offered[p] <= back[p]))
        fail($sformatf("L1 hold, %s: port %0d started a TLP before the link was sampled out of L0 and L0s from t+3 on and then at L0 (%s)",
                       hold_text(kind), p, seen));
      else if (kind != HOLD_LONG_RECOVERY && (!l1_seen[p] || offered[p] < 0))
        fail($sformatf("L1 hold, %s: port %0d did not enter L1 and then send its TLP (%s)",
                       hold_text(kind), p, seen));
      else if (kind == HOLD_LONG_RECOVERY &&
               (l1_seen[p] || left[p] != 3 || back[p] != 4 || offered[p] < 0 ||
                offered[p] - 5 > RECOVERY_SEND_BOUND))
        fail($sformatf("L1 hold, %s: port %0d not left in L0 with its TLP sent within %0d cycles (%s)",
                       hold_text(kind), p, RECOVERY_SEND_BOUND, seen));
      else
        $display("L1 hold, %s: port %0d %s", hold_text(kind), p, seen);
      l1_entry_delay[p] = 6;

      // only a link down frees a port that holds the TLP
      if (offered[p] < 0)
        retrain(p);
    end
    wake_all($sformatf("L1 hold, %s", hold_text(kind)));
  endtask

  // --------------------------------------------------------------------------
  // Upstream exit that ends in L0s
  // --------------------------------------------------------------------------

  // Every port and the upstream link in L1, and a read for port 0. With r
  // the first edge that samples up_exit_req high, up_link_state is sampled
  // at L0 from r+3 to r+7 and at L0s from r+8 on, while port 0 still leaves
  // L1. The L0 samples count, so up_exit_req must be sampled low within 4
  // edges of the first edge that samples dl0_exit_req low.
  task automatic upstream_exit_through_l0s();
    int  rise;
    int  l0_first;
    int  l0s_first;
    int  exit_low;
    int  fall;
    bit  l0s_kept;

    wait_cycles(20);
    all_to_l1("upstream exit ending in L0s");
    wait_cycles(40);
    if (up_l1_req !== 1'b1 || up_link_state != 3'd2)
      fail("upstream exit ending in L0s: upstream L1 not requested with every port in L1");

    // Recovery sampled at r+1 and r+2 only
    up_exit_delay = -2;
    up_l0s_after = 5;
    l1_exit_delay[0] = 12;
    send(0, K_MRD, 0);

    rise = -1;
    l0_first = -1;
    l0s_first = -1;
    exit_low = -1;
    fall = -1;
    l0s_kept = 1;
    for (int step = 0; step < 100; step++) begin
      wait_cycles(1);
      if (rise < 0) begin
        if (up_exit_req === 1'b1)
          rise = step;
        continue;
      end
      if (l0_first < 0 && up_link_state == 3'd0)
        l0_first = step - rise;
      if (l0s_first < 0 && up_link_state == 3'd1)
        l0s_first = step - rise;
      if (l0s_first >= 0 && fall < 0 && up_link_state != 3'd1)
        l0s_kept = 0;
      if (exit_low < 0 && dl_exit_req[0] !== 1'b1)
        exit_low = step - rise;
      if (fall < 0 && up_exit_req !== 1'b1)
        fall = step - rise;
    end

    if (rise < 0 || l0_first != 3 || l0s_first != 8 || exit_low <= l0s_first || !l0s_kept)
      fail($sformatf("upstream exit ending in L0s: up_exit_req at %0d, L0 at r+%0d, L0s at r+%0d, port 0 exit request low at r+%0d, L0s kept %b",
                     rise, l0_first, l0s_first, exit_low, l0s_kept));
    else if (fall < 0 || fall > exit_low + 4)
      fail($sformatf("upstream exit ending in L0s: up_exit_req %s, port 0 exit request low from r+%0d, up_link_state L0 from r+3 to r+7 and L0s from r+8",
                     (fall < 0) ? $sformatf("still high at r+%0d", 99 - rise) :
                                 $sformatf("first low at r+%0d", fall),
                     exit_low));
    else
      $display("upstream exit ending in L0s: up_exit_req sampled low at r+%0d, port 0 exit request at r+%0d",
               fall, exit_low);

    up_l0s_after = 0;
    up_exit_delay = 12;
    l1_exit_delay[0] = 10;
    drain("upstream exit ending in L0s");
    wake_all("upstream exit ending in L0s");
  endtask

  // --------------------------------------------------------------------------
  // Upstream L1 entry around a port's exit
  // --------------------------------------------------------------------------

  function automatic string edge_text(input int offset);
    return (offset < 0) ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  // Every port in L1 with nothing queued and up_l1_req high. A port's
  // partner leaves L1 for Recovery, first sampled at edge x-4, which brings
  // up_exit_req high at edge x. The upstream link enters L1 so that
  // up_link_state is first sampled at L1.0 at edge x + offset. up_exit_req
  // must stay high until up_link_state is sampled at L0 at an edge after
  // the one at which up_exit_req rose.
  task automatic upstream_entry_at(input int offset);
    int port;
    int step_out;
    int step_entry;
    int rise;
    bit high;
    bit l0_seen;
    int waited;

    port = (offset + 7) % 4;
    up_sleep_enable = 0;
    waited = 0;
    while (up_link_state != 3'd0 && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    all_to_l1("upstream entry sweep");
    wait_cycles(12);
    if (up_l1_req !== 1'b1 || up_link_state != 3'd0)
      fail($sformatf("upstream entry at x%s: up_l1_req %b, up_link_state %0d before the exit",
                     edge_text(offset), up_l1_req, up_link_state));

    // pins as the next edge samples them
    step_out = -100;
    step_entry = -100;
    rise = -100;
    high = 0;
    l0_seen = 0;
    for (int step = -8; step <= 40; step++) begin
      if (step == 0)
        partner_wake(port);
      if (step == 4 + offset)
        spine.enter_l1();
      wait_cycles(1);
      if (step_out == -100 && !in_l1(port))
        step_out = step;
      if (step_entry == -100 && up_link_state == 3'd2)
        step_entry = step;
      if (up_exit_req === 1'b1 && !high) begin
        rise = step;
        l0_seen = 0;
      end
      if (up_exit_req === 1'b1 && up_link_state == 3'd0)
        l0_seen = 1;
      if (up_exit_req !== 1'b1 && high && !l0_seen)
        fail($sformatf("upstream entry at x%s: up_exit_req high at edges x%s to x%s, fell with no L0 sample of up_link_state",
                       edge_text(offset), edge_text(rise - step_out - 4),
                       edge_text(step - 1 - step_out - 4)));
      high = (up_exit_req === 1'b1);
    end
    if (step_entry - step_out - 4 != offset)
      fail($sformatf("upstream entry at x%s: placed at x%s (port %0d out of L1 at step %0d, upstream L1 at step %0d)",
                     edge_text(offset), edge_text(step_entry - step_out - 4), port, step_out, step_entry));
    if (rise - step_out != 4)
      fail($sformatf("upstream entry at x%s: up_exit_req first sampled high %0d edges after port %0d left L1, expected 4",
                     edge_text(offset), rise - step_out, port));
    wake_all("upstream entry sweep");
    up_sleep_enable = 1;
  endtask

  function automatic int max_exit_latency();
    int worst;
    worst = 0;
    for (int p = 0; p < 4; p++)
      if (exit_worst[p] > worst)
        worst = exit_worst[p];
    return worst;
  endfunction

  // ==========================================================================
  // pair: L1.2 permission and LTR
  // ==========================================================================

  task automatic set_ltr(input int port, input logic valid, input int value, input int scale);
    dl_ltr_valid[port] = valid;
    dl_ltr_value[port] = 10'(value);
    dl_ltr_scale[port] = 3'(scale);
  endtask

  task automatic expect_allow(input int pair, input logic expected, input string what);
    if (dl_l12_allow[2 * pair] !== expected || dl_l12_allow[2 * pair + 1] !== expected)
      fail($sformatf("%s: l12_allow of pair %0d is %b %b, expected %b", what, pair,
                     dl_l12_allow[2 * pair], dl_l12_allow[2 * pair + 1], expected));
  endtask

  task automatic test_pair();
    bring_up();
    for (int p = 0; p < 4; p++)
      reg_write(port_reg(p, REG_PCTRL), 32'h7);
    reg_write(port_reg(0, REG_LTRTH), {19'd0, 3'd2, 10'd100});
    reg_write(port_reg(1, REG_LTRTH), 32'd0);
    reg_write(port_reg(2, REG_LTRTH), {19'd0, 3'd1, 10'd500});
    reg_write(port_reg(3, REG_LTRTH), {19'd0, 3'd5, 10'd1023});
    set_ltr(0, 1, 200, 2);
    set_ltr(1, 0, 0, 0);
    set_ltr(2, 1, 500, 1);
    set_ltr(3, 1, 10, 7);
    wait_settled();

    // one port of the pair ready first, then both
    request_l1(0);
    wait_l1(0, "pair 0");
    wait_cycles(40);
    expect_allow(0, 0, "one port in L1");
    request_l1(1);
    wait_l1(1, "pair 0");
    wait_cycles(20);
    expect_allow(0, 1, "both ports in L1");
    if (dl_pm_state[0] != 3'd4 || dl_pm_state[1] != 3'd4)
      fail("pair 0 not in L1.2");

    // either one exits
    send(1, K_MRD, 0);
    wait_cycles(8);
    expect_allow(0, 0, "port 1 exit");
    drain("port 1 exit");
    request_l1(1);
    wait_l1(1, "pair 0 again");
    wait_cycles(20);
    expect_allow(0, 1, "both in L1 again");
    partner_wake(0);
    wait_cycles(10);
    expect_allow(0, 0, "endpoint exit of port 0");
    wake_all("pair 0");

    // exit request and allow high together for one cycle at most, the allow
    // low from the next edge on
    request_l1(0);
    request_l1(1);
    wait_l1(0, "exit against the allow");
    wait_l1(1, "exit against the allow");
    wait_cycles(20);
    expect_allow(0, 1, "before the exit against the allow");
    send(0, K_MRD, 0);
    begin
      int rise;
      int overlap;
      rise = -1;
      overlap = 0;
      for (int step = 0; step < 60; step++) begin
        @(negedge core_clk);
        if (rise < 0 && dl_exit_req[0] === 1'b1)
          rise = step;
        if (rise < 0)
          continue;
        if (dl_l12_allow[0] !== 1'b0 || dl_l12_allow[1] !== 1'b0) begin
          if (step == rise && dl_l12_allow[0] === 1'b1 && dl_l12_allow[1] === 1'b1)
            overlap = 1;
          else
            fail($sformatf("exit against the allow: l12_allow %b %b %0d cycles after dl0_exit_req rose",
                           dl_l12_allow[0], dl_l12_allow[1], step - rise));
        end
      end
      if (rise < 0)
        fail("exit against the allow: dl0_exit_req never rose");
      $display("exit against the allow: exit request and l12_allow high together for %0d cycle",
               overlap);
    end
    drain("exit against the allow");
    wake_all("exit against the allow");

    // tolerance equal to the threshold, and scales 6 and 7
    request_l1(2);
    request_l1(3);
    wait_l1(2, "pair 1");
    wait_l1(3, "pair 1");
    wait_cycles(30);
    expect_allow(1, 0, "tolerance equal to the threshold");
    set_ltr(2, 1, 501, 1);
    wait_cycles(30);
    expect_allow(1, 0, "port 3 below its threshold");
    set_ltr(3, 1, 1023, 6);
    wait_cycles(30);
    expect_allow(1, 0, "scale 6 taken as 5");
    set_ltr(3, 0, 1023, 6);
    wait_cycles(30);
    expect_allow(1, 1, "no requirement on port 3");
    set_ltr(2, 1, 0, 0);
    wait_cycles(30);
    expect_allow(1, 0, "port 2 below its threshold");
    set_ltr(2, 0, 0, 0);
    wait_cycles(30);
    expect_allow(1, 1, "pair 1 ready again");
    reg_write(port_reg(3, REG_PCTRL), 32'h3);
    wait_settled();
    expect_allow(1, 0, "L12_EN clear on port 3");
    reg_write(port_reg(3, REG_PCTRL), 32'h7);
    wait_settled();
    expect_allow(1, 1, "L12_EN set again");
    send(2, K_CPL, 0);
    send(3, K_MWR, 1);
    drain("pair 1 exit");
    wake_all("pair 1");

    // an exit on the edge at which both become ready
    set_ltr(0, 0, 0, 0);
    for (int offset = -8; offset <= 4; offset++) begin
      request_l1(0);
      wait_l1(0, "exit on the edge");
      l1_entry_delay[1] = 10;
      request_l1(1);
      for (int step = 0; step < 30; step++) begin
        if (step == 13 + offset)
          send(0, K_MRD, 0);
        wait_cycles(1);
      end
      wait_cycles(30);
      if (in_l1(1))
        send(1, K_MRD, 0);
      drain($sformatf("exit on the edge, offset %0d", offset), 600);
      wake_all("exit on the edge");
    end
    l1_entry_delay[1] = 6;

    // smallest LTR upstream, ties and links down
    set_ltr(0, 1, 32, 0);
    set_ltr(1, 1, 1, 1);
    set_ltr(2, 1, 5, 1);
    set_ltr(3, 0, 0, 0);
    wait_cycles(20);
    set_ltr(3, 1, 1, 1);
    wait_cycles(20);
    set_ltr(0, 1, 33, 0);
    wait_cycles(20);
    link_enable[1] = 0;
    wait_cycles(20);
    set_ltr(2, 1, 1023, 7);
    set_ltr(3, 1, 1023, 5);
    wait_cycles(20);
    set_ltr(0, 0, 0, 0);
    wait_cycles(20);
    set_ltr(3, 0, 0, 0);
    set_ltr(2, 0, 0, 0);
    wait_cycles(20);
    if (up_ltr_valid !== 1'b0)
      fail("up_ltr_valid high with no port reporting");
    link_enable[1] = 1;
    wait_links("LTR");
    wait_cycles(20);
    if (up_ltr_valid !== 1'b1 || up_ltr_value != 10'd1 || up_ltr_scale != 3'd1)
      fail("up_ltr not port 1 after its link came up");
    for (int k = 0; k < 40; k++) begin
      set_ltr(urand(4), 1'(urand(2)), urand(1024), urand(8));
      wait_cycles(1 + urand(12));
    end
    for (int p = 0; p < 4; p++)
      set_ltr(p, 0, 0, 0);
    wait_cycles(20);

    // random tolerances against random thresholds, every port in L1
    for (int setting = 0; setting < 3; setting++) begin
      for (int p = 0; p < 4; p++)
        reg_write(port_reg(p, REG_LTRTH), {19'd0, 3'(urand(6)), 10'(1 + urand(1022))});
      wait_settled();
      all_to_l1("random tolerance");
      for (int k = 0; k < 40; k++) begin
        int p;
        p = urand(4);
        if (urand(2) == 0)
          set_ltr(p, 1, int'(cfg_th_value[p]) + urand(3) - 1, int'(cfg_th_scale[p]) + urand(2));
        else
          set_ltr(p, 1'(urand(4) != 0), urand(1024), urand(8));
        wait_cycles(12 + urand(10));
      end
      wake_all("random tolerance");
    end
    if (l12_rises == 0)
      fail("l12_allow never rose");
  endtask

  // ==========================================================================
  // registers: reset values, access rules, counters
  // ==========================================================================

  task automatic check_all_registers(input string what);
    for (int address = 0; address < 'h1000; address += 4) begin
      int kind;
      kind = reg_kind(12'(address));
      if (kind == REG_CONTROL || address == REG_ID)
        reg_check(12'(address), shadow[address >> 2]);
      else if (kind == REG_UNUSED && (address < 'h200 || address % 'h100 == 'h40 ||
                                      address >= 'hFF0))
        reg_check(12'(address), 32'h0);
    end
  endtask

  task automatic check_status(input string what);
    for (int p = 0; p < 4; p++) begin
      logic [31:0] expected;
      expected = {24'd0, (queued[p] == 0), dl_l12_allow[p], dl_exit_req[p], dl_l0s_req[p],
                  dl_link_up[p], dl_pm_state[p]};
      reg_check(port_reg(p, REG_PSTAT), expected);
    end
    reg_check(REG_STATUS, {13'd0, (up_ltr_valid ? up_ltr_scale : 3'd0),
                           (up_ltr_valid ? up_ltr_value : 10'd0), up_ltr_valid, up_exit_req,
                           up_l1_req, up_link_state},
              up_ltr_valid ? 32'h7FFFF : 32'h3F);
  endtask

  task automatic check_counters(input int tlp_in_base [4], input int tlp_out_base [4],
                                input int accept_base [4], input int reject_base [4],
                                input int l0s_base [4]);
    for (int p = 0; p < 4; p++) begin
      reg_check(port_reg(p, REG_TLPCNT), {16'(tlp_out[p] - tlp_out_base[p]),
                                          16'(tlp_in[p] - tlp_in_base[p])});
      reg_check(port_reg(p, REG_L1CNT), {16'(l1_rejects[p] - reject_base[p]),
                                         16'(l1_accepts[p] - accept_base[p])});
      reg_check(port_reg(p, REG_L0SCNT), 32'(16'(l0s_entries[p] - l0s_base[p])));
    end
  endtask

  // A counter read returns a count that held within the last 2 us
  function automatic bit count_in_window(input logic [15:0] value, input int history [4096],
                                         input int lookback);
    int newest;
    int oldest;
    newest = history[history_cycle % 4096];
    oldest = history[(history_cycle - lookback) % 4096];
    return 16'(value - 16'(oldest)) <= 16'(newest + 1 - oldest);
  endfunction

  task automatic check_counters_live(input int reads, input int depth = 0);
    logic [31:0] data;
    int          lookback;
    lookback = int'(2000.0 / period_ns) + 8;
    for (int k = 0; k < reads; k++) begin
      int p;
      p = k % 4;
      keep_fed(depth);
      ahb.read(port_reg(p, REG_TLPCNT), data);
      if (!count_in_window(data[15:0], history_in[p], lookback) ||
          !count_in_window(data[31:16], history_out[p], lookback))
        fail($sformatf("port %0d TLPCNT %08h outside the counts of the last 2 us (in %0d, out %0d)",
                       p, data, tlp_in[p], tlp_out[p]));
      ahb.read(port_reg(p, REG_L0SCNT), data);
      if (!count_in_window(data[15:0], history_l0s[p], lookback))
        fail($sformatf("port %0d L0SCNT %08h outside the counts of the last 2 us (now %0d)",
                       p, data, l0s_entries[p]));
      wait_cycles(urand(120));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] previous [4];
    bit          error_response;
    int          zero [4];

    bring_up();
    for (int p = 0; p < 4; p++)
      zero[p] = 0;

    // reset values, unused addresses
    check_all_registers("reset values");

    // control registers: every writable bit, then a pattern
    for (int pass = 0; pass < 3; pass++) begin
      logic [31:0] pattern;
      pattern = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0000_0000 : 32'hA5C3_9E17;
      reg_write(REG_CTRL, pattern);
      for (int p = 0; p < 4; p++) begin
        reg_write(port_reg(p, REG_PCTRL), pattern ^ p);
        reg_write(port_reg(p, REG_L0S), pattern ^ (p << 4));
        reg_write(port_reg(p, REG_LTRTH), pattern ^ (p << 8));
      end
      check_all_registers("written values");
    end

    // read-only and unused addresses ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_write(12'h0FC, 32'hFFFF_FFFF);
    reg_write(12'h200, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, REG_PSTAT), 32'hFFFF_FFFF);
      reg_write(port_reg(p, REG_TLPCNT), 32'hFFFF_FFFF);
      reg_write(port_reg(p, REG_L1CNT), 32'hFFFF_FFFF);
      reg_write(port_reg(p, REG_L0SCNT), 32'hFFFF_FFFF);
      reg_write(port_reg(p, 12'h11C), 32'hFFFF_FFFF);
      reg_write(port_reg(p, 12'h13C), 32'hFFFF_FFFF);
    end
    check_all_registers("after writes to read-only addresses");
    reg_check(12'h200, 32'h0);
    reg_check(12'hFFC, 32'h0);
    for (int p = 0; p < 4; p++)
      reg_check(port_reg(p, REG_TLPCNT), 32'h0);

    // ERROR on other sizes and on unaligned addresses, with no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb.transfer(port_reg(1, REG_L0S), 1'b1, 3'(size), 32'h0000_1234, data, error_response);
      if (!error_response)
        fail($sformatf("no ERROR on a write of size %0d", size));
      ahb.transfer(REG_ID, 1'b0, 3'(size), 32'h0, data, error_response);
      if (!error_response)
        fail($sformatf("no ERROR on a read of size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb.transfer(12'(REG_CTRL + offset), 1'b1, 3'd2, 32'h0, data, error_response);
      if (!error_response)
        fail($sformatf("no ERROR on a write to %03h", REG_CTRL + offset));
      ahb.transfer(12'(port_reg(2, REG_LTRTH) + offset), 1'b0, 3'd2, 32'h0, data, error_response);
      if (!error_response)
        fail($sformatf("no ERROR on a read of %03h", port_reg(2, REG_LTRTH) + offset));
    end
    check_all_registers("after ERROR responses");

    // writes in consecutive cycles, and a read right after a write
    unsettle();
    ahb.transfer_pair(port_reg(0, REG_L0S), 1'b1, 32'h0000_0011, port_reg(0, REG_L0S), 1'b1,
                      32'h0000_0022, data);
    ahb.transfer_pair(port_reg(3, REG_LTRTH), 1'b1, 32'h0000_0ABC, port_reg(3, REG_LTRTH), 1'b0,
                      32'h0, data);
    if (data !== 32'h0000_0ABC)
      fail($sformatf("read right after a write returned %08h", data));
    shadow[port_reg(0, REG_L0S) >> 2] = 32'h22;
    shadow[port_reg(3, REG_LTRTH) >> 2] = 32'hABC;
    apply_shadow();
    unsettle();
    check_all_registers("consecutive writes");

    // back to reset values, then traffic and the counters
    for (int address = 0; address < 'h200; address += 4)
      if (reg_kind(12'(address)) == REG_CONTROL)
        reg_write(12'(address), reg_reset(12'(address)));
    shadow_reset();
    for (int p = 0; p < 4; p++)
      reg_write(port_reg(p, REG_L0S), 32'd20 + 10 * p);
    wait_settled();
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 5 + p; k++)
          send_random(p);
      drain("counter traffic");
      wait_cycles(60 + 10 * round);
      request_l1(round);
      wait_cycles(30);
      if (in_l1(round))
        send(round, K_MRD, 0);
      drain("counter traffic");
    end

    // counters in mid-traffic
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 60 + 10 * p;
      gap_percent[p] = 20;
      for (int k = 0; k < 150; k++)
        send_random(p);
    end
    wait_cycles(2100);
    check_counters_live(360, 16);
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 100;
      gap_percent[p] = 0;
    end
    drain("counters in mid-traffic", 20000);

    // counters only move forward during traffic
    for (int p = 0; p < 4; p++) begin
      previous[p] = 0;
      for (int k = 0; k < 20; k++)
        send_random(p);
    end
    for (int k = 0; k < 12; k++) begin
      int p;
      p = k % 4;
      ahb.read(port_reg(p, REG_TLPCNT), data);
      if (data[15:0] < previous[p][15:0] || data[31:16] < previous[p][31:16])
        fail($sformatf("port %0d TLP counters went back from %08h to %08h", p, previous[p], data));
      previous[p] = data;
    end
    drain("counter traffic");
    wait_cycles(200);
    #(2100ns);
    check_counters(zero, zero, zero, zero, zero);
    check_status("idle");

    // status with every port in L1 and one with traffic waiting
    all_to_l1("status");
    ready_percent[2] = 0;
    wait_cycles(60);
    #(2100ns);
    check_status("in L1");
    send(2, K_MRD, 0);
    wait_cycles(300);
    #(2100ns);
    check_status("held in egress");
    ready_percent[2] = 100;
    drain("status");
    for (int p = 0; p < 4; p++)
      if (in_l1(p))
        send(p, K_CPL, 0);
    drain("status");
    test_config_stream();
    test_single_writes();
    print_counts();
  endtask

  // --------------------------------------------------------------------------
  // Configuration words under a CTRL write in every fabric cycle
  // --------------------------------------------------------------------------

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    shadow[address >> 2] = data & reg_write_mask(address);
    apply_shadow();
    unsettle();
  endtask

  task automatic wait_inserted();
    while (ahb.insert_address.size() > 0)
      @(negedge fabric_clk);
    repeat (2) @(negedge fabric_clk);
  endtask

  task automatic test_config_stream();
    realtime written;
    realtime in_effect;
    realtime stopped;
    int      idle_start [4];
    int      l0s_rise [4];
    bit      l0s_low [4];
    int      errors_before;

    for (int address = 0; address < 'h200; address += 4)
      if (reg_kind(12'(address)) == REG_CONTROL)
        reg_write(12'(address), reg_reset(12'(address)));
    shadow_reset();
    wait_settled();
    wait_cycles(300);

    // This phase checks the written values itself, so the general checks of
    // the configuration are held off while the writes go on.
    cfg_held = 1;
    unsettle();

    // PCTRL0 written once, 2 us into the CTRL writes: L0S_EN cleared on an
    // idle port 0 must drop dl0_l0s_req within 2 us
    if (dl_l0s_req[0] !== 1'b1)
      fail("config stream: port 0 not in L0s before the writes");
    in_effect = 0;
    fork
      ahb.write_stream(REG_CTRL, 32'h1);
      begin
        #(2000ns);
        ahb.insert(port_reg(0, REG_PCTRL), 32'h2);
        wait_inserted();
        written = ahb.inserted_at;
        shadow_write(port_reg(0, REG_PCTRL), 32'h2);
        while ($realtime < written + 4000.0) begin
          @(negedge core_clk);
          if (in_effect == 0 && dl_l0s_req[0] === 1'b0)
            in_effect = $realtime;
        end
        ahb.stream_stop = 1;
      end
    join
    stopped = $realtime;
    while (in_effect == 0 && $realtime < stopped + 4000.0) begin
      @(negedge core_clk);
      if (dl_l0s_req[0] === 1'b0)
        in_effect = $realtime;
    end
    if (in_effect == 0 || in_effect > written + 2000.0 + 5.0 * period_ns)
      fail($sformatf("config stream: PCTRL0 written at %0t not in effect within 2 us (dl0_l0s_req fell %0.0f ns after the write, %0.0f ns after the CTRL writes stopped)",
                     written, in_effect - written, in_effect - stopped));
    else
      $display("config stream: PCTRL0 in effect %0.0f ns after its write, under a CTRL write in every fabric cycle",
               in_effect - written);
    reg_write(port_reg(0, REG_PCTRL), 32'h3);
    wait_cycles(2100);

    // the other twelve words and CTRL itself while CTRL is written in every
    // cycle: L0S_IDLE by the idle time before L0s, CTRL by up_l1_req, PCTRL
    // by L1.2 and LTRTH by the tolerance of one port of each pair
    errors_before = bench_errors;
    for (int p = 0; p < 4; p++)
      set_ltr(p, 1, 200, 2);
    wait_cycles(300);
    fork
      ahb.write_stream(REG_CTRL, 32'h0);
      begin
        shadow_write(REG_CTRL, 32'h0);
        for (int p = 0; p < 4; p++) begin
          ahb.insert(port_reg(p, REG_PCTRL), 32'h7);
          ahb.insert(port_reg(p, REG_L0S), 32'(40 + 8 * p));
          ahb.insert(port_reg(p, REG_LTRTH), {19'd0, 3'd2, 10'd100});
        end
        wait_inserted();
        written = ahb.inserted_at;
        for (int p = 0; p < 4; p++) begin
          shadow_write(port_reg(p, REG_PCTRL), 32'h7);
          shadow_write(port_reg(p, REG_L0S), 32'(40 + 8 * p));
          shadow_write(port_reg(p, REG_LTRTH), {19'd0, 3'd2, 10'd100});
        end
        while ($realtime < written + 2000.0)
          @(negedge core_clk);

        // L0S_IDLE
        for (int p = 0; p < 4; p++) begin
          idle_start[p] = -1;
          l0s_rise[p] = -1;
          l0s_low[p] = 0;
          send(p, K_MSG, 0);
        end
        wait_cycles(4);
        for (int step = 0; step < 400; step++) begin
          @(negedge core_clk);
          for (int p = 0; p < 4; p++) begin
            if (idle_start[p] < 0 && queued[p] == 0 && pending[p] == 0)
              idle_start[p] = step;
            if (idle_start[p] >= 0 && l0s_rise[p] < 0 && l0s_low[p] && dl_l0s_req[p] === 1'b1)
              l0s_rise[p] = step;
            l0s_low[p] = l0s_low[p] || (dl_l0s_req[p] === 1'b0);
          end
        end
        for (int p = 0; p < 4; p++) begin
          int idle;
          idle = l0s_rise[p] - idle_start[p];
          if (l0s_rise[p] < 0 || idle < 40 + 8 * p - 1 || idle > 40 + 8 * p + 6)
            fail($sformatf("config stream: port %0d L0s after %0d idle cycles, L0S_IDLE written %0d",
                           p, (l0s_rise[p] < 0) ? -1 : idle, 40 + 8 * p));
          else
            $display("config stream: port %0d L0s after %0d idle cycles (L0S_IDLE %0d)", p, idle,
                     40 + 8 * p);
        end

        // CTRL and PCTRL
        all_to_l1("config stream");
        wait_cycles(30);
        if (up_l1_req !== 1'b0)
          fail("config stream: up_l1_req high with UP_L1_EN written clear");
        expect_allow(0, 1, "config stream, L12_EN written on ports 0 and 1");
        expect_allow(1, 1, "config stream, L12_EN written on ports 2 and 3");

        // LTRTH, one port of each pair below the written threshold
        set_ltr(0, 1, 50, 2);
        set_ltr(2, 1, 50, 2);
        wait_cycles(20);
        expect_allow(0, 0, "config stream, LTRTH written on port 0");
        expect_allow(1, 0, "config stream, LTRTH written on port 2");
        set_ltr(0, 1, 200, 2);
        set_ltr(2, 1, 200, 2);
        set_ltr(1, 1, 50, 2);
        set_ltr(3, 1, 50, 2);
        wait_cycles(20);
        expect_allow(0, 0, "config stream, LTRTH written on port 1");
        expect_allow(1, 0, "config stream, LTRTH written on port 3");
        set_ltr(1, 1, 200, 2);
        set_ltr(3, 1, 200, 2);
        wait_cycles(20);
        expect_allow(0, 1, "config stream, every tolerance above the threshold");
        expect_allow(1, 1, "config stream, every tolerance above the threshold");
        if (bench_errors == errors_before)
          $display("config stream: all 13 words in effect while CTRL is written in every cycle");
        ahb.stream_stop = 1;
      end
    join

    cfg_held = 0;
    unsettle();
    wake_all("config stream");
    for (int p = 0; p < 4; p++)
      set_ltr(p, 0, 0, 0);
    for (int address = 0; address < 'h200; address += 4)
      if (reg_kind(12'(address)) == REG_CONTROL)
        reg_write(12'(address), reg_reset(12'(address)));
    shadow_reset();
    wait_settled();
  endtask

  // --------------------------------------------------------------------------
  // One control register written on an idle register file
  // --------------------------------------------------------------------------

  // up_l1_req for CTRL, dl<n>_l0s_req for PCTRL of port n
  function automatic logic written_pin(input int port);
    return (port < 0) ? up_l1_req : dl_l0s_req[port];
  endfunction

  function automatic string word_name(input int port);
    return (port < 0) ? "CTRL" : $sformatf("PCTRL%0d", port);
  endfunction

  // With no other word waiting, the written word waits at most for the word
  // already in flight (8 fabric cycles, request to request). Its core copy is
  // then updated within 1 ns and three core cycles of its own request. The
  // pins add the port's PCTRL cycle and 4 cycles for dl<n>_l0s_req, or 5
  // cycles for up_l1_req, and the bench samples half a cycle later. At
  // 250 MHz and 1.0 GHz this is 32 + 4 + 5.5 = 41.5 ns, against 420 ns with
  // every word waiting.
  function automatic real single_write_bound();
    return 8.0 * 2.0 * fabric_half_ns + 4.0 * period_ns + 5.5 * period_ns;
  endfunction

  task automatic single_write(input int port, output real latency);
    logic [11:0] address;
    realtime     written;
    realtime     seen;
    real         timeout;

    latency = 0;
    address = (port < 0) ? REG_CTRL : port_reg(port, REG_PCTRL);
    if (written_pin(port) !== 1'b1) begin
      fail($sformatf("single write: %s pin not high before the write", word_name(port)));
      return;
    end

    // enable bit cleared
    reg_write(address, (port < 0) ? 32'h0 : 32'h2);
    written = $realtime;
    seen = 0;
    while (seen == 0 && $realtime < written + 600.0) begin
      @(negedge core_clk);
      if (written_pin(port) === 1'b0)
        seen = $realtime;
    end
    if (seen == 0) begin
      fail($sformatf("single write: %s written at %0t not in effect after 600 ns",
                     word_name(port), written));
      return;
    end
    if (seen - written > single_write_bound())
      fail($sformatf("single write: %s written at %0t in effect %0.1f ns later, bound %0.1f ns on an idle register file",
                     word_name(port), written, seen - written, single_write_bound()));
    latency = seen - written;

    // enable bit set again, within the general bound
    reg_write(address, reg_reset(address));
    written = $realtime;
    timeout = 420.0 + ((port < 0) ? 10.0 : real'(cfg_l0s_idle[port] + 10)) * period_ns;
    while (written_pin(port) !== 1'b1) begin
      @(negedge core_clk);
      if ($realtime > written + timeout) begin
        fail($sformatf("single write: %s pin not high again %0.0f ns after the enable was written",
                       word_name(port), timeout));
        return;
      end
    end
  endtask

  task automatic test_single_writes();
    real worst [5];
    real latency;
    int  gap;

    cfg_held = 1;
    unsettle();
    for (int k = 0; k < 5; k++)
      worst[k] = 0;
    gap = 0;

    // PCTRL of each port, twice, with the port idle in L0s
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < 4; p++) begin
        wait_cycles(60 + 23 * (gap % 7));
        gap++;
        single_write(p, latency);
        if (latency > worst[p + 1])
          worst[p + 1] = latency;
      end

    // CTRL, three times, with every port in L1
    all_to_l1("single writes");
    wait_cycles(20);
    for (int k = 0; k < 3; k++) begin
      wait_cycles(60 + 23 * (gap % 7));
      gap++;
      single_write(-1, latency);
      if (latency > worst[0])
        worst[0] = latency;
    end
    wake_all("single writes");

    $display("single writes: worst %0.1f ns CTRL, %0.1f %0.1f %0.1f %0.1f ns PCTRL0 to 3 (bound %0.1f ns)",
             worst[0], worst[1], worst[2], worst[3], worst[4], single_write_bound());
    cfg_held = 0;
    unsettle();
    wait_settled();
  endtask

  // ==========================================================================
  // core_reset: core domain reset alone in mid-traffic
  // ==========================================================================

  task automatic core_reset_round(input int round, input int l1_ports [4], input int traffic_ports [4]);
    int tlp_in_base [4];
    int tlp_out_base [4];
    int accept_base [4];
    int reject_base [4];
    int l0s_base [4];

    // ports in L1, others busy or idle
    for (int p = 0; p < 4; p++)
      if (traffic_ports[p]) begin
        partner_window(p, 6, 40, 3);
        retrain(p);
      end
    for (int p = 0; p < 4; p++)
      if (l1_ports[p]) begin
        request_l1(p);
        wait_cycles(3);
      end
    for (int p = 0; p < 4; p++)
      if (l1_ports[p])
        wait_l1(p, "before core reset");
    for (int p = 0; p < 4; p++)
      if (traffic_ports[p]) begin
        ready_percent[p] = 70;
        for (int k = 0; k < 50; k++)
          send_random(p);
      end
    wait_cycles(120 + 37 * round);

    // reset with TLPs queued and credits partly used
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 0;
    wait_cycles(6);
    for (int p = 0; p < 4; p++) begin
      tlp_in_base[p] = tlp_in[p];
      tlp_out_base[p] = tlp_out[p];
      accept_base[p] = l1_accepts[p];
      reject_base[p] = l1_rejects[p];
      l0s_base[p] = l0s_entries[p];
    end
    reg_check(REG_ID, ID_VALUE);
    wait_cycles(4);

    // TLPs waiting for the first cycle of sw_tlp_ready
    for (int p = 0; p < 4; p++) begin
      partner_defaults(p);
      for (int k = 0; k < 6; k++)
        send_random(p);
    end
    unsettle();
    #(period_ns / 4.0);
    core_rst_n = 1;
    wait_cycles(12);
    for (int p = 0; p < 4; p++)
      if (tlp_in[p] == tlp_in_base[p])
        fail($sformatf("port %0d took no TLP right after the core reset", p));
    drain($sformatf("core reset round %0d", round), 6000);
    wait_links("after core reset");
    all_awake("after core reset");

    // counters restarted, registers kept (R10)
    wait_settled();
    wait_cycles(300);
    #(2100ns);
    check_counters(tlp_in_base, tlp_out_base, accept_base, reject_base, l0s_base);
    for (int address = 0; address < 'h200; address += 4)
      if (reg_kind(12'(address)) == REG_CONTROL)
        reg_check(12'(address), shadow[address >> 2]);
  endtask

  task automatic test_core_reset();
    int l1_ports [4];
    int traffic_ports [4];

    bring_up();
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, REG_PCTRL), 32'h7);
      reg_write(port_reg(p, REG_L0S), 32'd30 + p);
    end
    reg_write(port_reg(2, REG_LTRTH), {19'd0, 3'd2, 10'd50});
    wait_settled();

    // L0 with traffic, L0s, and a pair in L1.2
    l1_ports = '{0, 0, 1, 1};
    traffic_ports = '{1, 0, 0, 0};
    core_reset_round(0, l1_ports, traffic_ports);

    // a programmed threshold and L12_EN govern after the reset (R10)
    request_l1(2);
    request_l1(3);
    wait_l1(2, "L1.2 after core reset");
    wait_l1(3, "L1.2 after core reset");
    wait_cycles(30);
    expect_allow(1, 1, "L12_EN after core reset");
    set_ltr(2, 1, 50, 2);
    wait_cycles(30);
    expect_allow(1, 0, "LTRTH after core reset");
    set_ltr(2, 0, 0, 0);
    send(2, K_MRD, 0);
    send(3, K_MRD, 0);
    drain("after L1.2 check");
    wake_all("after L1.2 check");

    // L1 without L1.2, L0s and busy L0
    l1_ports = '{0, 1, 0, 0};
    traffic_ports = '{1, 0, 0, 1};
    core_reset_round(1, l1_ports, traffic_ports);

    // the same, with a short reset in the middle of the first configuration transfer
    pulse_core_reset(6);
    wait_cycles(40);
    pulse_core_reset(5);
    wait_links("short resets");
    wait_settled();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 10; k++)
        send_random(p);
    drain("short resets");
    wait_cycles(300);
    for (int p = 0; p < 4; p++)
      if (dl_l0s_req[p] !== 1'b1)
        fail($sformatf("port %0d: programmed L0S_IDLE not run after short core resets", p));
  endtask

  // ==========================================================================
  // fabric_reset: fabric domain reset alone in mid-traffic
  // ==========================================================================

  task automatic test_fabric_reset();
    logic [31:0] data;
    bit          error_response;

    bring_up();
    reg_write(REG_CTRL, 32'h0);
    reg_write(port_reg(0, REG_PCTRL), 32'h2);
    reg_write(port_reg(1, REG_L0S), 32'd20);
    reg_write(port_reg(3, REG_LTRTH), 32'h1FFF);
    wait_settled();

    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++) begin
        ready_percent[p] = 80;
        for (int k = 0; k < 40; k++)
          send_random(p);
      end
      wait_cycles(200);

      // reset, with a read waiting for the first cycle of hreadyout
      @(negedge fabric_clk);
      fabric_rst_n = 0;
      unsettle();
      fork
        begin
          repeat (5) @(negedge fabric_clk);
          #1.0;
          fabric_rst_n = 1;
        end
        begin
          do
            @(posedge fabric_clk);
          while (ahb_hreadyout !== 1'b0);
          ahb.transfer(port_reg(0, REG_PCTRL), 1'b0, 3'd2, 32'h0, data, error_response);
        end
      join
      if (data !== 32'h3 || error_response)
        fail($sformatf("first read after fabric reset returned %08h", data));
      shadow_reset();
      unsettle();
      if (round == 0) begin
        reg_write(port_reg(2, REG_L0S), 32'd25);
        @(negedge fabric_clk);
        fabric_rst_n = 0;
        repeat (3) @(negedge fabric_clk);
        fabric_rst_n = 1;
        shadow_reset();
        unsettle();
      end
      check_all_registers("after fabric reset");
      drain($sformatf("fabric reset round %0d", round), 8000);
      for (int p = 0; p < 4; p++)
        ready_percent[p] = 100;
      wait_settled();
      wait_cycles(400);
      #(2100ns);
      check_status("after fabric reset");
      for (int p = 0; p < 4; p++)
        reg_check(port_reg(p, REG_TLPCNT), {16'(tlp_out[p]), 16'(tlp_in[p])});
      reg_write(REG_CTRL, 32'h0);
      reg_write(port_reg(0, REG_PCTRL), 32'h2);
      wait_settled();
    end
  endtask

  // --------------------------------------------------------------------------
  // Fabric reset at phases of the clock, with a transfer at E0
  // --------------------------------------------------------------------------

  // fabric_rst_n falls at six phases of the fabric_clk period while the
  // ports carry traffic. A transfer's address phase is taken at the second
  // edge that samples the pin low (E0), before the synchronized reset
  // reaches the register file. Its data phase is stretched through the
  // reset and ends OKAY in the first cycle of ahb_hreadyout: a write is
  // lost, and a read returns the register's reset value.
  task automatic test_fabric_reset_phases();
    real lead [6];
    real fabric_period;

    lead = '{0.1, 0.2, 0.45, 1.0, 2.0, 3.5};
    fabric_period = 2.0 * fabric_half_ns;
    for (int phase = 0; phase < 6; phase++) begin
      logic [11:0] address;
      logic [31:0] data;
      bit          write;
      bit          error_response;
      bit          taken;

      write = (phase % 2 == 0);
      address = port_reg(phase % 4, write ? REG_L0S : REG_LTRTH);
      reg_write(address, 32'h0000_0123 + phase);
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 12; k++)
          send_random(p);
      wait_cycles(40);

      @(posedge fabric_clk);
      #(fabric_period - lead[phase]);
      fabric_rst_n = 0;
      unsettle();
      taken = 0;
      fork
        begin
          @(posedge fabric_clk);
          ahb.transfer(address, write, 3'd2, 32'h0000_0ABC, data, error_response);
        end
        begin
          repeat (2) @(posedge fabric_clk);
          taken = (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1);
          repeat (3) @(posedge fabric_clk);
          @(negedge fabric_clk);
          fabric_rst_n = 1;
        end
      join
      shadow_reset();
      unsettle();

      if (!taken) begin
        fail($sformatf("fabric reset %0.2f ns before an edge: address phase not taken at E0",
                       lead[phase]));
        continue;
      end
      if (error_response)
        fail($sformatf("fabric reset %0.2f ns before an edge: ERROR on the transfer at E0",
                       lead[phase]));
      else if (ahb.wait_states == 0)
        fail($sformatf("fabric reset %0.2f ns before an edge: transfer at E0 ended with no wait state",
                       lead[phase]));
      if (write)
        reg_check(address, reg_reset(address));
      else if (data !== reg_reset(address))
        fail($sformatf("fabric reset %0.2f ns before an edge: read at E0 returned %08h, expected the reset value %08h",
                       lead[phase], data, reg_reset(address)));
    end
    wait_settled();
    drain("fabric reset phases", 8000);
  endtask

  // ==========================================================================
  // link_down: link lost and retrained in mid-traffic
  // ==========================================================================

  task automatic test_link_down();
    bring_up();
    for (int round = 0; round < 4; round++) begin
      int port;
      int discard_base;
      int out_base;
      port = round;

      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 40 + 9 * round; k++)
          send_random(p);
      wait_cycles(150 + 50 * round);

      // drop the link in mid-traffic, and send into the dead link
      discard_base = discarded[port];
      ready_percent[port] = 60;
      wait_cycles(7 * round);
      link_enable[port] = 0;
      wait_cycles(2);
      out_base = tlp_out[port];
      for (int k = 0; k < 20; k++)
        send_random(port);
      wait_cycles(1000);
      if (tlp_out[port] != out_base)
        fail($sformatf("link down on port %0d: %0d TLPs sent while the link was down", port,
                       tlp_out[port] - out_base));
      if (queued[port] != 0 || credits_out[port] != 0)
        fail($sformatf("link down on port %0d: %0d TLPs and %0d credits still held after 1,000 cycles",
                       port, queued[port], credits_out[port]));
      if (discarded[port] - discard_base < 20)
        fail($sformatf("link down on port %0d: only %0d TLPs discarded", port,
                       discarded[port] - discard_base));

      // retrain with small windows that open slowly
      ready_percent[port] = 100;
      for (int t = 0; t < 6; t++) begin
        credit_start[port][t] = (t % 2 == 0) ? 2 : 9;
        credit_window[port][t] = (t % 2 == 0) ? 3 : 40;
        credit_step[port][t] = 4;
      end
      credit_infinite[port] = (round == 3) ? 6'b100010 : 6'b000000;
      link_enable[port] = 1;
      wait_links("retrain");
      for (int k = 0; k < 12; k++)
        send_random(port);
      drain($sformatf("link down on port %0d", port), 20000);
      partner_defaults(port);
    end

    // link lost while every port is asleep: what waits for it is discarded
    all_to_l1("link down in L1");
    link_enable[1] = 0;
    wait_cycles(30);
    send(1, K_MWR, 3);
    send(0, K_MRD, 0);
    wait_cycles(30);
    link_enable[1] = 1;
    drain("link down in L1");
    wake_all("link down in L1");
  endtask

  // ==========================================================================
  // long_idle: L0s idle counts up to the largest L0S_IDLE
  // ==========================================================================

  task automatic test_long_idle();
    bring_up();
    reg_write(port_reg(0, REG_L0S), 32'hFFFF);
    reg_write(port_reg(1, REG_L0S), 32'hFFFE);
    reg_write(port_reg(2, REG_L0S), 32'h8000);
    reg_write(port_reg(3, REG_L0S), 32'h0);
    wait_settled();
    for (int p = 0; p < 4; p++)
      send(p, K_MRD, 0);
    drain("long idle");

    // Idle for more than 65,536 cycles, so that a count that wraps instead of
    // holding drops the request.
    wait_cycles(65535 + 300);
    for (int p = 0; p < 4; p++)
      if (dl_l0s_req[p] !== 1'b1 || dl_pm_state[p] != 3'd1)
        fail($sformatf("port %0d not in L0s after a long idle time", p));
    #(2100ns);
    for (int p = 0; p < 4; p++) begin
      reg_check(port_reg(p, REG_L0SCNT), 32'(16'(l0s_entries[p])));
      send(p, K_CPL, 0);
    end
    drain("after the long idle time");
    print_counts();
  endtask

  // ==========================================================================
  // random: mixed traffic, back-pressure, credits and L1 requests
  // ==========================================================================

  task automatic test_random();
    bring_up();
    for (int p = 0; p < 4; p++)
      reg_write(port_reg(p, REG_L0S), 32'(urand(60)));
    reg_write(port_reg(0, REG_PCTRL), 32'h7);
    reg_write(port_reg(1, REG_PCTRL), 32'h7);
    wait_settled();
    for (int round = 0; round < 24; round++) begin
      for (int p = 0; p < 4; p++)
        partner_window(p, 1 + urand(30), 32 + urand(200), urand(4));
      retrain_all();
      for (int p = 0; p < 4; p++) begin
        ready_percent[p] = 40 + urand(61);
        gap_percent[p] = urand(30);
        l1_entry_delay[p] = urand(10);
        l1_exit_delay[p] = urand(20);
        for (int k = urand(30); k >= 0; k--)
          send_random(p);
      end
      for (int k = 0; k < 20; k++) begin
        wait_cycles(10 + urand(40));
        if (urand(3) == 0)
          request_l1(urand(4));
        if (urand(8) == 0)
          set_ltr(urand(4), 1'(urand(2)), urand(1024), urand(6));
      end
      drain($sformatf("random round %0d", round), 20000);
      wake_all("random");
    end
    print_counts();
  endtask

  // ==========================================================================
  // credit_init: credit reload after a core reset, TLPs into a training link
  // ==========================================================================

  // TLPs picked while the link is down are discarded, so a switch core that
  // spends its whole reloaded count on a link held in training gets every
  // credit back and none of those TLPs is sent. A second batch after link up
  // must then come out whole and in order, so no row was left stale.
  task automatic test_credit_init();
    int out_base [4];
    int discard_base [4];
    int pulse_base [4];
    int offered [4];
    int first_taken [4];
    int taken [4];
    int sent;
    int gone;

    bring_up();
    for (int p = 0; p < 2; p++)
      link_enable[p] = 0;

    // posted headers waiting on every port from the end of reset
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 0;
    wait_cycles(6);
    for (int p = 0; p < 4; p++) begin
      out_base[p] = tlp_out[p];
      discard_base[p] = discarded[p];
      pulse_base[p] = np_pulses[p];
      offered[p] = 0;
      first_taken[p] = -1;
      taken[p] = 0;
      for (int k = 0; k < 64; k++)
        send(p, K_MSG, 0);
    end
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 16; k++) begin
        send(p, K_MRD, 0);
        send(p, K_CPL, 0);
      end
    unsettle();
    #(period_ns / 4.0);
    core_rst_n = 1;

    // pins as the next edge samples them
    for (int step = 0; step < 120; step++) begin
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) begin
        if (sw_credit_init[p] === 1'b1) begin
          if (sw_tlp_valid[p] === 1'b1)
            offered[p]++;
          if (sw_tlp_ready[p] !== 1'b0)
            fail($sformatf("credit_init: port %0d sw_tlp_ready %b with sw_credit_init high", p,
                           sw_tlp_ready[p]));
        end
        if (sw_tlp_valid[p] === 1'b1 && sw_tlp_ready[p] === 1'b1) begin
          if (sw_credit_init[p] !== 1'b0)
            fail($sformatf("credit_init: port %0d beat taken with sw_credit_init high", p));
          if (first_taken[p] < 0)
            first_taken[p] = step;
          taken[p]++;
          if (taken[p] == 64 && step != first_taken[p] + 63)
            fail($sformatf("credit_init: port %0d took 64 posted headers in %0d cycles", p,
                           step - first_taken[p] + 1));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (offered[p] == 0)
        fail($sformatf("credit_init: port %0d offered no beat while sw_credit_init was high", p));
      if (first_taken[p] < 0)
        fail($sformatf("credit_init: port %0d took no beat after the reset", p));
    end

    // a link held in training: everything discarded, every credit back
    wait_cycles(1000);
    for (int p = 0; p < 2; p++) begin
      if (dl_link_up[p] !== 1'b0 || dl_pm_state[p] != 3'd6)
        fail($sformatf("credit_init: port %0d link left training", p));
      if (tlp_out[p] != out_base[p])
        fail($sformatf("credit_init: port %0d sent %0d TLPs into a training link", p,
                       tlp_out[p] - out_base[p]));
      if (discarded[p] - discard_base[p] != 96 || queued[p] != 0)
        fail($sformatf("credit_init: port %0d discarded %0d of 96 TLPs, %0d still queued", p,
                       discarded[p] - discard_base[p], queued[p]));
      if (hdr_returns[p] != 96 || data_returns[p] != 0 || credits_out[p] != 0)
        fail($sformatf("credit_init: port %0d returned %0d header and %0d data credits, %0d owed",
                       p, hdr_returns[p], data_returns[p], credits_out[p]));
      if (np_pulses[p] - pulse_base[p] != 16)
        fail($sformatf("credit_init: port %0d gave %0d np_discard pulses for 16 requests", p,
                       np_pulses[p] - pulse_base[p]));
    end

    // links that trained during the burst: each TLP sent whole or discarded
    drain("credit_init, training links");
    for (int p = 2; p < 4; p++) begin
      sent = tlp_out[p] - out_base[p];
      gone = discarded[p] - discard_base[p];
      if (sent + gone != 64)
        fail($sformatf("credit_init: port %0d sent %0d and discarded %0d of 64", p, sent, gone));
      $display("credit_init: port %0d sent %0d, discarded %0d", p, sent, gone);
    end

    // the reloaded counts again, into a live link
    for (int p = 0; p < 2; p++)
      link_enable[p] = 1;
    wait_links("credit_init");
    for (int p = 0; p < 4; p++) begin
      out_base[p] = tlp_out[p];
      discard_base[p] = discarded[p];
      for (int k = 0; k < 16; k++)
        send(p, K_MWR, 8, 0, 0, ID_B);
      for (int k = 0; k < 48; k++)
        send(p, K_MSG, 0);
      for (int k = 0; k < 16; k++) begin
        send(p, K_MRD, 0);
        send(p, K_CPLD, 24, 0, 0, ID_C);
      end
    end
    drain("credit_init, live links");
    for (int p = 0; p < 4; p++)
      if (tlp_out[p] - out_base[p] != 96 || discarded[p] != discard_base[p])
        fail($sformatf("credit_init: port %0d sent %0d of 96 after link up, discarded %0d", p,
                       tlp_out[p] - out_base[p], discarded[p] - discard_base[p]));
  endtask

  // ==========================================================================
  // short_resets: resets of one or two cycles in a handshake transfer
  // ==========================================================================

  task automatic core_pulse(input int width);
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 0;
    wait_cycles(width);
    #(period_ns / 4.0);
    core_rst_n = 1;
    unsettle();
  endtask

  task automatic test_short_resets();
    int in_base [4];
    int out_base [4];
    int accept_base [4];
    int reject_base [4];
    int l0s_base [4];

    bring_up();
    for (int p = 0; p < 4; p++)
      reg_write(port_reg(p, REG_PCTRL), 32'h2);
    wait_settled();

    // Core side. A reset of six cycles, started on a fabric edge, fixes the
    // handshake's timing. The status sender's first request then rises 18
    // or more cycles after the release and is held until the acknowledge
    // has crossed back, about 12 cycles later, so delays of 18 to 33 place
    // the short reset over that request at each of the four core edges in a
    // fabric period. L0S_EN is clear, so a lost resynchronization word shows
    // as an L0s request once the 2 us have passed.
    for (int width = 1; width <= 2; width++)
      for (int delay = 18; delay <= 33; delay++) begin
        @(posedge fabric_clk);
        pulse_core_reset(6);
        wait_cycles(delay - 1);
        core_pulse(width);
        for (int p = 0; p < 4; p++) begin
          in_base[p] = tlp_in[p];
          out_base[p] = tlp_out[p];
          accept_base[p] = l1_accepts[p];
          reject_base[p] = l1_rejects[p];
          l0s_base[p] = l0s_entries[p];
          send_random(p);
          send_random(p);
        end
        drain($sformatf("core reset of %0d at %0d", width, delay), 2000);
        wait_settled();
        check_counters(in_base, out_base, accept_base, reject_base, l0s_base);
        check_status($sformatf("core reset of %0d at %0d", width, delay));
        for (int p = 0; p < 4; p++)
          if (dl_l0s_req[p] !== 1'b0)
            fail($sformatf("core reset of %0d at %0d: port %0d runs L0S_EN set", width, delay, p));
      end

    // Fabric side. The written word's request rises within two fabric edges
    // of the data phase and the core samples it within two core edges, so
    // resets 0 to 3 fabric cycles after the write meet it held and sampled.
    for (int width = 1; width <= 2; width++)
      for (int delay = 0; delay <= 3; delay++) begin
        int port;
        port = (4 * width + delay) % 4;
        reg_write(port_reg(port, REG_PCTRL), 32'h0);
        repeat (delay) @(negedge fabric_clk);
        fabric_rst_n = 0;
        repeat (width) @(negedge fabric_clk);
        fabric_rst_n = 1;
        shadow_reset();
        unsettle();

        // reset values arrive: L0S_EN set again on every port
        wait_settled();
        wait_cycles(300);
        for (int p = 0; p < 4; p++)
          if (dl_l0s_req[p] !== 1'b1)
            fail($sformatf("fabric reset of %0d at %0d: port %0d not in L0s with the reset values",
                           width, delay, p));
        check_all_registers("after a short fabric reset");

        // and a later write arrives
        for (int p = 0; p < 4; p++)
          reg_write(port_reg(p, REG_PCTRL), 32'h2);
        wait_settled();
        for (int p = 0; p < 4; p++)
          if (dl_l0s_req[p] !== 1'b0)
            fail($sformatf("fabric reset of %0d at %0d: port %0d write after the reset not run",
                           width, delay, p));
        for (int p = 0; p < 4; p++)
          reg_check(port_reg(p, REG_TLPCNT), {16'(tlp_out[p] - out_base[p]),
                                              16'(tlp_in[p] - in_base[p])});
      end
  endtask

  // ==========================================================================
  // link_drop: link lost inside a TLP, during a drain, and at its end
  // ==========================================================================

  // Port 3 drops its link with 32 one-beat TLPs queued and enables it again
  // raise steps later.
  task automatic drop_and_raise(input int raise, output int gone, output int rise_cycle);
    int out_base;
    int discard_base;

    ready_percent[3] = 0;
    for (int k = 0; k < 32; k++)
      send(3, (k % 3 == 0) ? K_MRD : K_MSG, 0, 0, 0, ID_A);
    wait_accepted("link up at the last discard");
    out_base = tlp_out[3];
    discard_base = discarded[3];
    link_enable[3] = 0;
    wait_cycles(1);
    ready_percent[3] = 100;
    rise_cycle = -1;
    for (int step = 0; step < 100; step++) begin
      if (step == raise)
        link_enable[3] = 1;
      @(negedge core_clk);
      if (rise_cycle < 0 && dl_link_up[3] === 1'b1)
        rise_cycle = step;
    end
    link_enable[3] = 1;
    drain($sformatf("link raised at step %0d", raise));
    gone = discarded[3] - discard_base;
    if (tlp_out[3] - out_base + gone != 32)
      fail($sformatf("link raised at step %0d: %0d sent and %0d discarded of 32", raise,
                     tlp_out[3] - out_base, discarded[3] - discard_base));
  endtask

  task automatic test_link_drop();
    int out_base;
    int discard_base;
    int pulse_base;
    int beat_base;
    int gone;
    int rise_cycle;
    bit split_seen;
    bit all_seen;
    int waited;

    bring_up();

    // Port 2 has sent 10 beats of a 33-beat write when its link drops
    ready_percent[2] = 0;
    send(2, K_MWR, 128, 0, 0, ID_A);
    for (int k = 0; k < 6; k++) begin
      send(2, K_MRD, 0, 0, 0, ID_B);
      send(2, (k % 2 == 0) ? K_CPLD : K_MSG, 8, 0, 0, ID_C);
    end
    send(2, K_MWR, 16, 0, 0, ID_D);
    wait_accepted("link drop");
    out_base = tlp_out[2];
    discard_base = discarded[2];
    pulse_base = np_pulses[2];
    beat_base = egress_beats[2];
    ready_percent[2] = 100;
    waited = 0;
    while (egress_beats[2] - beat_base < 9 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    link_enable[2] = 0;
    wait_cycles(1000);
    if (egress_beats[2] - beat_base != 10)
      fail($sformatf("link drop: %0d beats sent, expected 10", egress_beats[2] - beat_base));
    if (tlp_out[2] != out_base)
      fail("link drop: a TLP was sent whole");
    if (discarded[2] - discard_base != 14 || queued[2] != 0 || credits_out[2] != 0)
      fail($sformatf("link drop: %0d of 14 discarded, %0d queued, %0d credits owed",
                     discarded[2] - discard_base, queued[2], credits_out[2]));
    if (np_pulses[2] - pulse_base != 6)
      fail($sformatf("link drop: %0d np_discard pulses for 6 requests", np_pulses[2] - pulse_base));

    // the first TLP after link up starts with sop and is whole
    link_enable[2] = 1;
    wait_links("link drop");
    out_base = tlp_out[2];
    send(2, K_MWR, 128, 0, 0, ID_A);
    send(2, K_MRD, 0, 0, 0, ID_B);
    send(2, K_CPLD, 5, 0, 0, ID_C);
    drain("after link drop");
    if (tlp_out[2] - out_base != 3)
      fail($sformatf("link drop: %0d of 3 TLPs sent after link up", tlp_out[2] - out_base));

    // Link down again during the drain, with TLPs arriving while it drains
    for (int round = 0; round < 3; round++) begin
      ready_percent[1] = 0;
      for (int k = 0; k < 40; k++)
        case (k % 4)
          0:       send(1, K_MRD, 0);
          1:       send(1, K_MSG, 0);
          2:       send(1, K_MWR, 4 + round);
          default: send(1, K_CPLD, 3);
        endcase
      wait_accepted("drain");
      ready_percent[1] = 100;
      wait_cycles(3 + 5 * round);
      link_enable[1] = 0;
      for (int k = 0; k < 10; k++)
        send(1, (k % 2 == 0) ? K_MRD : K_MWR, 2);
      wait_cycles(12 + 4 * round);
      if (round < 2) begin
        link_enable[1] = 1;
        wait_cycles(22 + 3 * round);
        link_enable[1] = 0;
        for (int k = 0; k < 6; k++)
          send(1, (k % 2 == 0) ? K_CPL : K_MRD, 0);
      end
      wait_cycles(40);
      link_enable[1] = 1;
      drain($sformatf("link down during a drain, round %0d", round), 6000);
    end

    // Link up in the cycle that the last queued TLP is discarded. The rise
    // is moved one cycle at a time from inside the drain to past its end,
    // so one pass has it on the cycle of the last discard: the sweep must
    // contain both a pass that sends some of the 32 and one that discards
    // them all.
    split_seen = 0;
    all_seen = 0;
    for (int raise = 0; raise <= 30; raise++) begin
      drop_and_raise(raise, gone, rise_cycle);
      $display("link raised at step %0d: up at %0d, %0d of 32 discarded", raise, rise_cycle, gone);
      if (gone > 0 && gone < 32)
        split_seen = 1;
      if (gone == 32 && rise_cycle >= 0)
        all_seen = 1;
    end
    if (!split_seen || !all_seen)
      fail("link up never met the end of the drain");
  endtask

  // ==========================================================================
  // reset_mid_tlp: core reset inside a TLP, the switch core goes on with it
  // ==========================================================================

  task automatic test_reset_mid_tlp();
    int beat_base [4];
    int stray_base [4];
    int out_base [4];
    int waited;

    bring_up();

    // a 33-beat write stopped after 10 beats
    for (int p = 0; p < 4; p++) begin
      pause_at_beat[p] = 10;
      resume_cut_tlp[p] = 1;
      beat_base[p] = beats_taken[p];
      send(p, K_MWR, 128, 0, 0, ID_A);
    end
    waited = 0;
    while ((beats_taken[0] - beat_base[0] < 10 || beats_taken[1] - beat_base[1] < 10 ||
            beats_taken[2] - beat_base[2] < 10 || beats_taken[3] - beat_base[3] < 10) &&
           waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(3);
    for (int p = 0; p < 4; p++)
      stray_base[p] = strays_taken[p];

    // the reset, then beats 11 to 33 without sop
    pulse_core_reset(4);
    for (int p = 0; p < 4; p++)
      pause_at_beat[p] = -1;
    wait_links("reset inside a TLP");
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      resume_cut_tlp[p] = 0;
      if (strays_taken[p] - stray_base[p] != 23)
        fail($sformatf("reset inside a TLP: port %0d took %0d of the 23 remaining beats", p,
                       strays_taken[p] - stray_base[p]));
      if (queued[p] != 0 || hdr_returns[p] != 0 || data_returns[p] != 0 || dl_tlp_valid[p] !== 1'b0)
        fail($sformatf("reset inside a TLP: port %0d made a TLP of the remainder", p));
      out_base[p] = tlp_out[p];
    end

    // normal traffic, with stray beats between TLPs
    for (int p = 0; p < 4; p++) begin
      send(p, K_MWR, 16, 0, 0, ID_A);
      send(p, K_MRD, 0, 0, 0, ID_B);
      send(p, K_CPLD, 8, 0, 0, ID_C);
      send(p, K_MSG, 0, 0, 0, ID_D);
      send(p, K_MWR, 1, 0, 0, ID_A);
    end
    drain("after the remainder");
    for (int p = 0; p < 4; p++) begin
      stray_base[p] = strays_taken[p];
      stray_total[p] += 3 + p;
    end
    wait_cycles(20);
    for (int p = 0; p < 4; p++)
      send(p, K_CPL, 0, 0, 0, ID_C);
    drain("after stray beats");
    for (int p = 0; p < 4; p++) begin
      if (strays_taken[p] - stray_base[p] != 3 + p)
        fail($sformatf("stray beats: port %0d took %0d of %0d", p, strays_taken[p] - stray_base[p],
                       3 + p));
      if (tlp_out[p] - out_base[p] != 6)
        fail($sformatf("reset inside a TLP: port %0d sent %0d of 6 TLPs", p, tlp_out[p] - out_base[p]));
      if (hdr_returns[p] != 6 || data_returns[p] != 7)
        fail($sformatf("reset inside a TLP: port %0d returned %0d header and %0d data credits, expected 6 and 7",
                       p, hdr_returns[p], data_returns[p]));
    end
  endtask

  // ==========================================================================
  // reset_at_edge: core reset at phases of the clock, beats offered throughout
  // ==========================================================================

  // The switch core offers one-beat TLPs back to back and is not reset, so
  // every sw<n>_tlp_valid is high across the reset. core_rst_n falls at
  // eight phases of the core_clk period, in mid-traffic with TLPs queued and
  // partner credits partly used. The agents check sw<n>_tlp_ready at every
  // edge of each reset and that no TLP handed over at edges 1 and 2 is ever
  // sent. Here every port must hand a beat over at edge 2 (E0), and after
  // each reset the header credits returned must be those of the TLPs taken
  // after it.
  task automatic test_reset_at_edge();
    real lead [8];
    int  in_base [4];
    int  e0_beats [4];

    lead = '{0.1, 0.2, 0.45, 0.05, 0.3, 0.6, 0.8, 0.95};
    bring_up();
    for (int p = 0; p < 4; p++)
      e0_beats[p] = 0;

    for (int phase = 0; phase < 8; phase++) begin
      for (int p = 0; p < 4; p++) begin
        hold_offered[p] = 1;
        partner_window(p, 6, 40, 3);
        ready_percent[p] = 60;
        for (int k = 0; k < 24; k++)
          send(p, (k % 3 == 0) ? K_MSG : (k % 3 == 1) ? K_MRD : K_CPL, 0);
      end
      wait_cycles(12);

      @(posedge core_clk);
      #((1.0 - lead[phase]) * period_ns);
      core_rst_n = 0;
      for (int edge_index = 1; edge_index <= 6; edge_index++) begin
        @(posedge core_clk);
        for (int p = 0; p < 4; p++) begin
          if (edge_index <= 2 && sw_tlp_valid[p] !== 1'b1)
            fail($sformatf("reset %0.2f ns before an edge: sw%0d_tlp_valid low at edge %0d",
                           lead[phase] * period_ns, p, edge_index));
          if (edge_index == 2 && sw_tlp_valid[p] === 1'b1 && sw_tlp_ready[p] === 1'b1)
            e0_beats[p]++;
        end
      end
      @(negedge core_clk);
      for (int p = 0; p < 4; p++)
        in_base[p] = tlp_in[p];
      unsettle();
      #(period_ns / 4.0);
      core_rst_n = 1;

      drain($sformatf("reset %0.2f ns before an edge", lead[phase] * period_ns));
      for (int p = 0; p < 4; p++)
        if (hdr_returns[p] != tlp_in[p] - in_base[p] || data_returns[p] != 0)
          fail($sformatf("reset %0.2f ns before an edge: port %0d returned %0d header and %0d data credits for %0d TLPs taken after it",
                         lead[phase] * period_ns, p, hdr_returns[p], data_returns[p],
                         tlp_in[p] - in_base[p]));
    end

    for (int p = 0; p < 4; p++) begin
      hold_offered[p] = 0;
      partner_defaults(p);
      if (e0_beats[p] == 0)
        fail($sformatf("reset at an edge: port %0d took no beat at E0 in any phase", p));
    end
    $display("reset at an edge: %0d %0d %0d %0d beats taken at E0 in 8 phases, none sent",
             e0_beats[0], e0_beats[1], e0_beats[2], e0_beats[3]);
    wait_links("reset at an edge");
  endtask

  // ==========================================================================
  // beats_through_reset: the data-link layer takes beats up to E2
  // ==========================================================================

  // A data-link layer sees dl<n>_tl_reset and not core_rst_n, so here the
  // partner keeps the link up and dl<n>_tlp_ready high until it samples
  // dl<n>_tl_reset high at E3. Every port is sending a backlog of
  // multi-beat TLPs when core_rst_n falls. The fall moves one cycle further
  // into the stream in each round and takes four phases of the period, and
  // each port has its own TLP sizes, so that beats, TLP ends and open TLPs
  // meet each of E0, E1 and E2.
  task automatic test_beats_through_reset();
    real lead [4];
    int  beat_base [4][3];
    int  finished_base [4];
    int  cut_base [4];
    int  out_base [4];
    int  beats [3];
    int  finished;
    int  cut;

    lead = '{0.1, 0.35, 0.6, 0.85};
    bring_up();
    for (int p = 0; p < 4; p++) begin
      link_through_reset[p] = 1;
      for (int k = 0; k < 3; k++)
        beat_base[p][k] = reset_beats[p][k];
      finished_base[p] = reset_finished[p];
      cut_base[p] = reset_cut[p];
    end

    for (int round = 0; round < 12; round++) begin
      // backlog of 2 to 8 beats a TLP
      for (int p = 0; p < 4; p++) begin
        ready_percent[p] = 0;
        for (int k = 0; k < 10; k++) begin
          int payload;
          payload = 4 * (1 + (3 * k + 2 * p + round) % 7);
          if (k % 3 == 2)
            send(p, K_CPLD, payload, 0, 0, ID_C);
          else
            send(p, K_MWR, payload, 0, 0, ID_A);
        end
      end
      wait_accepted($sformatf("beats through reset, round %0d", round));

      // reset in mid-stream
      for (int p = 0; p < 4; p++)
        ready_percent[p] = 100;
      wait_cycles(6 + round);
      @(posedge core_clk);
      #((1.0 - lead[round % 4]) * period_ns);
      unsettle();
      core_rst_n = 0;
      wait_cycles(10);
      #(period_ns / 4.0);
      core_rst_n = 1;
      unsettle();
      wait_links("beats through reset");

      // a new link takes whole TLPs from sop on
      for (int p = 0; p < 4; p++) begin
        out_base[p] = tlp_out[p];
        send(p, K_MWR, 20, 0, 0, ID_B);
        send(p, K_CPLD, 7, 0, 0, ID_C);
        send(p, K_MRD, 0, 0, 0, ID_D);
      end
      drain($sformatf("beats through reset, round %0d", round));
      for (int p = 0; p < 4; p++)
        if (tlp_out[p] - out_base[p] != 3)
          fail($sformatf("beats through reset, round %0d: port %0d sent %0d of 3 TLPs after the link came up",
                         round, p, tlp_out[p] - out_base[p]));
    end

    // every edge of the window reached on every port
    for (int k = 0; k < 3; k++)
      beats[k] = 0;
    finished = 0;
    cut = 0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 3; k++) begin
        if (reset_beats[p][k] == beat_base[p][k])
          fail($sformatf("beats through reset: port %0d took no beat at E%0d in 12 resets", p, k));
        beats[k] += reset_beats[p][k] - beat_base[p][k];
      end
      finished += reset_finished[p] - finished_base[p];
      cut += reset_cut[p] - cut_base[p];
      $display("beats through reset: port %0d took %0d, %0d and %0d beats at E0, E1 and E2, finished %0d TLPs and left %0d open",
               p, reset_beats[p][0] - beat_base[p][0], reset_beats[p][1] - beat_base[p][1],
               reset_beats[p][2] - beat_base[p][2], reset_finished[p] - finished_base[p],
               reset_cut[p] - cut_base[p]);
      link_through_reset[p] = 0;
    end
    if (finished == 0)
      fail("beats through reset: no TLP finished between E0 and E2");
    if (cut == 0)
      fail("beats through reset: no TLP left open after E2");
    $display("beats through reset: %0d, %0d and %0d beats taken at E0, E1 and E2, %0d TLPs finished, %0d left open",
             beats[0], beats[1], beats[2], finished, cut);
  endtask

  // ==========================================================================
  // l1_request_at_reset: L1 requests cut off by a core reset
  // ==========================================================================

  // The partitions sample dl<n>_l1_req up to E1 and take the reset at E2, so
  // the answer to a request sampled at E-1 is sampled at E2, and a request
  // sampled from E0 on is never answered. In each round the four ports take
  // their requests at E-1, E0, E1 and E2, rotated by one port a round, and
  // no answer may follow the reset until the next request.
  task automatic test_l1_request_at_reset();
    int offset [4];
    int answers [4];
    int in_reset [4];
    int after_reset;
    int waited;
    int cycles;

    in_reset = '{0, 0, 0, 0};
    after_reset = 0;
    bring_up();
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++)
        offset[p] = (p + round) % 4 - 1;
      wait_cycles(20);

      // requests driven one edge ahead of their sampling edge; the pin
      // falls a quarter period before edge 1, so E0 is edge 2
      @(posedge core_clk);
      #(period_ns / 2.0);
      for (int p = 0; p < 4; p++)
        if (offset[p] == -1)
          request_l1(p);
      @(posedge core_clk);
      #(period_ns / 2.0);
      for (int p = 0; p < 4; p++)
        if (offset[p] == 0)
          request_l1(p);
      #(period_ns / 4.0);
      unsettle();
      core_rst_n = 0;
      for (int k = 1; k <= 8; k++) begin
        @(posedge core_clk);
        #(period_ns / 2.0);
        for (int p = 0; p < 4; p++) begin
          if (dl_l1_accept[p] === 1'b1 || dl_l1_reject[p] === 1'b1)
            in_reset[offset[p] + 1]++;
          if (offset[p] == k)
            request_l1(p);
        end
      end
      #(period_ns / 4.0);
      core_rst_n = 1;
      unsettle();

      // no answer until 40 cycles after the links are back
      for (int p = 0; p < 4; p++)
        answers[p] = 0;
      waited = 0;
      cycles = 0;
      while (!links_up() || waited < 40) begin
        @(negedge core_clk);
        waited = links_up() ? waited + 1 : 0;
        for (int p = 0; p < 4; p++)
          if (dl_l1_accept[p] === 1'b1 || dl_l1_reject[p] === 1'b1)
            answers[p]++;
        if (++cycles > 2000) begin
          fail($sformatf("L1 request at reset, round %0d: links not up", round));
          break;
        end
      end
      for (int p = 0; p < 4; p++) begin
        after_reset += answers[p];
        if (answers[p] != 0)
          fail($sformatf("L1 request at E%0d, round %0d: port %0d gave %0d answers after the reset with no request",
                         offset[p], round, p, answers[p]));
      end

      // a request after the reset is answered and taken into L1
      wait_settled();
      all_to_l1($sformatf("L1 request at reset, round %0d", round));
      wake_all($sformatf("L1 request at reset, round %0d", round));
    end

    // only the requests sampled at E-1 are answered
    if (in_reset[0] != 4 || in_reset[1] + in_reset[2] + in_reset[3] != 0)
      fail($sformatf("L1 request at reset: %0d, %0d, %0d and %0d answers in reset to 4 requests each at E-1, E0, E1 and E2",
                     in_reset[0], in_reset[1], in_reset[2], in_reset[3]));
    $display("L1 request at reset: %0d, %0d, %0d and %0d answers in reset to 4 requests each at E-1, E0, E1 and E2, %0d after",
             in_reset[0], in_reset[1], in_reset[2], in_reset[3], after_reset);
  endtask

  // ==========================================================================
  // reset_overlap: fabric reset inside a long core reset
  // ==========================================================================

  // The core domain sends no status word while in reset and restarts its
  // counters at zero, so no count may survive a fabric reset made inside a
  // core reset. The rounds start the core reset at different words of the
  // status round robin.
  task automatic test_reset_overlap();
    logic [31:0] data;
    logic [11:0] counters [3];

    counters = '{REG_TLPCNT, REG_L1CNT, REG_L0SCNT};

    bring_up();
    for (int round = 0; round < 6; round++) begin
      // every counter of every port above zero
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 8; k++)
          send_random(p);
      drain($sformatf("reset overlap round %0d", round));
      all_to_l1("reset overlap");
      wake_all("reset overlap");
      wait_cycles(400 + 41 * round);

      // core reset held past 2 us, fabric reset inside it
      @(negedge core_clk);
      #(period_ns / 4.0);
      core_rst_n = 0;
      #(2100ns);
      @(negedge fabric_clk);
      fabric_rst_n = 0;
      repeat (3) @(negedge fabric_clk);
      fabric_rst_n = 1;
      shadow_reset();
      repeat (3) @(negedge fabric_clk);
      for (int p = 0; p < 4; p++)
        for (int r = 0; r < 3; r++) begin
          ahb.read(port_reg(p, counters[r]), data);
          if (data !== 32'h0)
            fail($sformatf("fabric reset inside a core reset, round %0d: register %03h reads %08h",
                           round, port_reg(p, counters[r]), data));
        end

      @(negedge core_clk);
      #(period_ns / 4.0);
      core_rst_n = 1;
      unsettle();
      wait_links("after overlapping resets");
      wait_settled();
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    for (int p = 0; p < 4; p++) begin
      stray_total[p] = 0;
      partner_defaults(p);
    end
    shadow_reset();
    wait_cycles(1);
    case (test_name)
      "workload":     test_workload();
      "ordering":     test_ordering();
      "credits":      test_credits();
      "power":        test_power();
      "pair":         test_pair();
      "registers":    test_registers();
      "core_reset": begin
        test_core_reset();
        test_credit_init();
        test_reset_mid_tlp();
        test_reset_overlap();
        test_reset_at_edge();
        test_beats_through_reset();
        test_l1_request_at_reset();
      end
      "fabric_reset": begin
        test_fabric_reset();
        test_fabric_reset_phases();
        test_short_resets();
      end
      "link_down": begin
        test_link_down();
        test_link_drop();
      end
      "long_idle":    test_long_idle();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
