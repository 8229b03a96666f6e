// ============================================================================
// lpm_port_agent.sv
// Switch core, link partner and checks of one port
// ============================================================================

`timescale 1ns/1ps

module lpm_port_agent
  import lpm_ref_model::*;
#(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         checks_on,
  input  logic [31:0]  seed,

  // switch-core stream and credits
  output logic         sw_tlp_valid,
  input  logic         sw_tlp_ready,
  output logic         sw_tlp_sop,
  output logic         sw_tlp_eop,
  output logic [1:0]   sw_tlp_last_dw,
  output logic [127:0] sw_tlp_data,
  input  logic         sw_credit_init,
  input  logic [2:0]   sw_cr_hdr,
  input  logic [2:0]   sw_cr_data,
  input  logic         sw_np_discard,

  // data-link stream, credits and power management
  input  logic         dl_tlp_valid,
  output logic         dl_tlp_ready,
  input  logic         dl_tlp_sop,
  input  logic         dl_tlp_eop,
  input  logic [1:0]   dl_tlp_last_dw,
  input  logic [127:0] dl_tlp_data,
  output logic         dl_link_up,
  output logic [7:0]   dl_fc_ph,
  output logic [11:0]  dl_fc_pd,
  output logic [7:0]   dl_fc_nph,
  output logic [11:0]  dl_fc_npd,
  output logic [7:0]   dl_fc_cplh,
  output logic [11:0]  dl_fc_cpld,
  output logic [5:0]   dl_fc_infinite,
  input  logic         dl_tl_reset,
  output logic [2:0]   dl_pm_state,
  input  logic         dl_l0s_req,
  output logic         dl_l1_req,
  input  logic         dl_l1_accept,
  input  logic         dl_l1_reject,
  input  logic         dl_exit_req,
  input  logic         dl_l12_allow,

  // link partner settings
  input  int           credit_window  [6],
  input  int           credit_start   [6],
  input  int           credit_step    [6],
  input  logic [5:0]   credit_infinite,
  input  logic [5:0]   credit_freeze,
  input  int           ready_percent,
  input  logic         link_enable,
  input  int           l1_entry_delay,
  input  int           l1_exit_delay,
  input  int           gap_percent,
  input  logic         ingress_hold,
  input  int           pause_at_beat,
  input  logic         resume_cut_tlp,
  input  logic         hold_offered,
  input  int           stray_total,
  input  logic         link_through_reset,

  // configuration that the core domain runs
  input  logic         cfg_settled,
  input  logic         cfg_l0s_en,
  input  int           cfg_l0s_idle,
  input  logic         cfg_l1_en,

  // status
  output int           queued,
  output int           pending,
  output int           credits_out,
  output int           tlp_in,
  output int           tlp_out,
  output int           egress_beats,
  output int           l1_accepts,
  output int           l1_rejects,
  output int           l0s_entries,
  output int           exit_worst,
  output int           discarded,
  output int           np_pulses,
  output int           strays_taken,
  output int           beats_taken,
  output int           hdr_returns,
  output int           data_returns,
  output int           reset_beats [3],
  output int           reset_finished,
  output int           reset_cut,
  output int           errors
);

  // ==========================================================================
  // State
  // ==========================================================================

  localparam int SLOTS = 4096;
  localparam int DEPTH = 1024;

  localparam int ST_FREE       = 0;
  localparam int ST_PRESENTING = 1;
  localparam int ST_RECEIVING  = 2;
  localparam int ST_QUEUED     = 3;
  localparam int ST_SENDING    = 4;
  localparam int ST_DONE       = 5;
  localparam int ST_DISCARDED  = 6;

  // A TLP's header credit reaches the pins within PICK_SLACK cycles of its
  // pick, which is not at the pins. It bounds which picks fall in a
  // link-down window.
  localparam int PICK_SLACK   = 8;
  localparam int PULSE_SLACK  = 24;
  localparam int IDLE_RESOLVE = 16;

  localparam int LT_DOWN     = 0;
  localparam int LT_L0       = 1;
  localparam int LT_L0S      = 2;
  localparam int LT_L1       = 3;
  localparam int LT_RECOVERY = 4;

  longint      cycle = 0;
  logic [31:0] random_state = 32'h1;

  // descriptors waiting in the switch core
  logic [31:0] desc_dw0 [DEPTH];
  logic [15:0] desc_id  [DEPTH];
  int          desc_len [DEPTH];
  int          desc_head = 0;
  int          desc_tail = 0;

  // scoreboard, indexed by serial modulo SLOTS
  int          tlp_state    [SLOTS];
  logic [15:0] tlp_serial   [SLOTS];
  logic [31:0] tlp_dw0      [SLOTS];
  logic [15:0] tlp_id       [SLOTS];
  int          tlp_beats    [SLOTS];
  int          tlp_class    [SLOTS];
  logic [1:0]  tlp_last_dw  [SLOTS];
  longint      tlp_complete [SLOTS];
  longint      tlp_accepted [SLOTS];
  longint      tlp_hdr_back [SLOTS];
  int          tlp_data_back [SLOTS];
  longint      tlp_all_back [SLOTS];
  int          tlp_shown    [SLOTS];
  bit          tlp_pulsed   [SLOTS];
  longint      tlp_pulse_due [SLOTS];
  int          order_list   [SLOTS];
  int          order_head = 0;
  int          order_tail = 0;
  logic [15:0] serial_next = 16'd0;
  int          queued_count = 0;
  int          queued_now = 0;
  int          queued_prev = 0;
  longint      busy_since = 0;

  // per-class lists in acceptance order: header credit, data credit,
  // resolution (sent or discarded) and np_discard pointers
  int          class_list [3][SLOTS];
  int          class_tail     [3];
  int          class_hdr_ptr  [3];
  int          class_data_ptr [3];
  int          class_res_ptr  [3];
  int          np_pulse_ptr = 0;

  // link as sampled by the port
  bit          link_now = 0;
  bit          link_hist [4096];
  longint      last_low_edge = -100000;
  longint      late_discard_cycle = -100000;
  int          valid_low_run = 0;

  // ingress driver
  bit          drive_active = 0;
  bit          drive_uncommitted = 0;
  int          drive_slot = 0;
  int          drive_beat = 0;
  bit          sw_beat_taken = 0;
  bit          bus_stray = 0;
  bit          orphan_active = 0;
  int          orphan_slot = 0;
  int          orphan_beat = 0;
  int          strays_offered = 0;

  // switch-core credit counts per class
  int          hdr_out        [3];
  int          data_out       [3];
  int          hdr_returned   [3];
  int          data_returned  [3];
  int          hdr_presented  [3];
  int          data_presented [3];

  // egress tracking
  bit          eg_active = 0;
  int          eg_slot = 0;
  int          eg_beat = 0;
  int          eg_counted_beat = -1;
  longint      eg_first = 0;
  bit          hold_pending = 0;
  logic [127:0] hold_data;
  logic        hold_sop;
  logic        hold_eop;
  logic [1:0]  hold_last_dw;

  // link partner
  int          lt_state = LT_DOWN;
  logic [2:0]  l1_code = 3'd2;
  longint      lim [6];
  longint      rcv [6];
  int          step_timer [6];
  logic [5:0]  infinite_q = 6'd0;
  int          train_timer = 0;
  int          entry_timer = 0;
  bit          entry_pending = 0;
  bit          entry_to_recovery = 0;
  bit          exit_armed = 0;
  int          exit_timer = 0;
  int          recovery_timer = 0;
  int          l0s_timer = 0;
  int          l12_timer = 0;
  bit          reinit_pending = 0;
  longint      link_rise_sample = 0;
  longint      link_fall_sample = 0;
  bit          wake_request = 0;
  bit          script_on = 0;
  int          drop_cycles = 0;
  logic [2:0]  script_code = 3'd0;
  bit          script_ready = 0;

  // L1 request and answer
  bit          l1_request_flag = 0;
  bit          answer_outstanding = 0;
  longint      request_sample = 0;
  bit          cond_true  [8];
  bit          cond_false [8][4];
  bit          no_new_tlp = 0;
  bit          left_l0_after_accept = 0;

  // reset tracking
  int          reset_low_run = 0;
  int          reset_high_run = 1000;
  int          last_low_run = 0;
  longint      release_sample = 0;
  bit          reset_window = 0;
  bit          spine_window = 0;
  bit          tl_reset_fell = 0;
  int          reset_edge = 1000;
  bit          ready_steady = 0;
  bit          ready_span = 0;
  bit          init_seen = 0;
  bit          init_prev = 0;
  logic [15:0] lost_serial [$];
  realtime     last_edge = 0;

  // power checks
  int          idle_run = 0;
  int          l0_idle_run = 0;
  int          idle_history [6];
  bit          l0s_prev = 0;
  bit          l0s_fall_pending = 0;
  longint      l0s_fall_deadline = 0;
  bit          link_prev = 0;
  bit          in_l1_prev = 0;
  longint      l1_since = 0;
  bit          exit_prev = 0;
  bit          exit_measured = 0;
  int          out_of_l1_run = 100;
  int          in_l1_run = 0;
  int          credit_init_low_run = 0;

  int          egress_idle_run = 0;
  longint      rows_read_cycle = -100000;
  int          l0_run = 0;
  longint      last_limit_change = 0;
  bit          idle_reported = 0;
  int          ready_run = 0;
  longint      class_started [3];

  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      tlp_state[i] = ST_FREE;
      tlp_serial[i] = 16'hFFFF;
    end
    for (int c = 0; c < 3; c++) begin
      class_tail[c] = 0;
      class_hdr_ptr[c] = 0;
      class_data_ptr[c] = 0;
      class_res_ptr[c] = 0;
      class_started[c] = 0;
      hdr_out[c] = 0;
      data_out[c] = 0;
      hdr_returned[c] = 0;
      data_returned[c] = 0;
      hdr_presented[c] = 0;
      data_presented[c] = 0;
    end
    for (int t = 0; t < 6; t++) begin
      lim[t] = 0;
      rcv[t] = 0;
      step_timer[t] = 0;
    end
    for (int k = 0; k < 6; k++)
      idle_history[k] = 0;
    for (int k = 0; k < 8; k++) begin
      cond_true[k] = 0;
      for (int j = 0; j < 4; j++)
        cond_false[k][j] = 0;
    end
    queued = 0;
    pending = 0;
    credits_out = 0;
    tlp_in = 0;
    tlp_out = 0;
    egress_beats = 0;
    l1_accepts = 0;
    l1_rejects = 0;
    l0s_entries = 0;
    exit_worst = 0;
    discarded = 0;
    np_pulses = 0;
    strays_taken = 0;
    beats_taken = 0;
    hdr_returns = 0;
    data_returns = 0;
    for (int k = 0; k < 3; k++)
      reset_beats[k] = 0;
    reset_finished = 0;
    reset_cut = 0;
    errors = 0;
    for (int k = 0; k < 4096; k++)
      link_hist[k] = 0;
    sw_tlp_valid = 0;
    sw_tlp_sop = 0;
    sw_tlp_eop = 0;
    sw_tlp_last_dw = 0;
    sw_tlp_data = '0;
    dl_tlp_ready = 0;
    dl_link_up = 0;
    dl_fc_ph = 0;
    dl_fc_pd = 0;
    dl_fc_nph = 0;
    dl_fc_npd = 0;
    dl_fc_cplh = 0;
    dl_fc_cpld = 0;
    dl_fc_infinite = 0;
    dl_pm_state = 3'd6;
    dl_l1_req = 0;
  end

  // ==========================================================================
  // Test interface
  // ==========================================================================

  function automatic void push_tlp(input logic [31:0] dw0, input logic [15:0] id,
                                   input int payload_dw);
    desc_dw0[desc_tail % DEPTH] = dw0;
    desc_id[desc_tail % DEPTH] = id;
    desc_len[desc_tail % DEPTH] = payload_dw;
    desc_tail++;
  endfunction

  function automatic void request_l1();
    l1_request_flag = 1;
  endfunction

  function automatic void partner_wake();
    wake_request = 1;
  endfunction

  // The next L1 entry after an accept goes to Recovery and back to L0
  function automatic void recover_entry();
    entry_to_recovery = 1;
  endfunction

  // The test drives dl_pm_state and dl_tlp_ready itself, for transitions
  // that the partner model never makes, such as L1 straight back to L0.
  function automatic void script_link(input logic [2:0] code, input bit ready);
    script_on = 1;
    script_code = code;
    script_ready = ready;
  endfunction

  function automatic void script_end();
    script_on = 0;
  endfunction

  // dl_link_up low for the given number of edges, then up in L0 again
  function automatic void drop_link(input int cycles);
    drop_cycles = cycles;
  endfunction

  function automatic void grant(input int credit_type, input int amount);
    lim[credit_type] += amount;
    last_limit_change = cycle;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int random_below(input int limit);
    logic [31:0] value;
    random_state = next_random(random_state);
    value = random_state;
    return (limit <= 1) ? 0 : int'(value % limit);
  endfunction

  function automatic void fail(input string what);
    errors++;
    if (errors <= 12)
      $display("ERROR port %0d cycle %0d: %s", PORT, cycle, what);
  endfunction

  function automatic bit pm_in_l1(input logic [2:0] code);
    return code == 3'd2 || code == 3'd3 || code == 3'd4;
  endfunction

  task automatic expected_beat(input int slot, input int beat,
                               output logic [127:0] data, output logic sop,
                               output logic eop, output logic [1:0] last_dw);
    if (beat == 0)
      data = header_beat(PORT, tlp_serial[slot], tlp_dw0[slot], tlp_id[slot]);
    else
      data = data_beat(PORT, tlp_serial[slot], beat);
    sop = (beat == 0);
    eop = (beat == tlp_beats[slot] - 1);
    last_dw = tlp_last_dw[slot];
  endtask

  function automatic int payload_rows(input int slot);
    return tlp_beats[slot] - 1;
  endfunction

  function automatic bit resolved(input int slot);
    return tlp_state[slot] == ST_DONE || tlp_state[slot] == ST_DISCARDED;
  endfunction

  function automatic void advance_heads(input int class_code);
    while (order_head < order_tail && resolved(order_list[order_head % SLOTS]))
      order_head++;
    while (class_res_ptr[class_code] < class_tail[class_code] &&
           resolved(class_list[class_code][class_res_ptr[class_code] % SLOTS]))
      class_res_ptr[class_code]++;
  endfunction

  // Link sampled low at every edge from first to last
  function automatic bit link_low_over(input longint first, input longint last);
    if (last - first >= 4000 || first < 1)
      return 0;
    for (longint t = first; t <= last; t++)
      if (link_hist[t % 4096])
        return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Link-down discard
  // ==========================================================================

  // A TLP may be discarded only when the link has been down since it was
  // accepted and since shortly before its pick.
  function automatic void discard(input int slot, input string why);
    int class_code;
    if (resolved(slot))
      return;
    class_code = tlp_class[slot];
    if (last_low_edge < tlp_accepted[slot])
      fail($sformatf("TLP %0h discarded (%s) with the link up since it was accepted",
                     tlp_serial[slot], why));
    else if (tlp_hdr_back[slot] >= 0 && last_low_edge < tlp_hdr_back[slot] - PICK_SLACK)
      fail($sformatf("TLP %0h discarded (%s), picked with the link up at cycle %0d",
                     tlp_serial[slot], why, tlp_hdr_back[slot]));
    tlp_state[slot] = ST_DISCARDED;
    queued_count--;
    discarded++;
    if (tlp_shown[slot] == 0)
      hdr_presented[class_code]++;
    if (tlp_shown[slot] < tlp_beats[slot])
      data_presented[class_code] += tlp_beats[slot] - ((tlp_shown[slot] == 0) ? 1 : tlp_shown[slot]);
    if (class_code == CLASS_NP && !tlp_pulsed[slot])
      tlp_pulse_due[slot] = cycle + PULSE_SLACK + payload_rows(slot) - tlp_data_back[slot];
    advance_heads(class_code);
  endfunction

  // The oldest TLP of each class leaves once its rows are read while the
  // link is down, or once they are read and the egress has stayed idle.
  task automatic resolve_fronts();
    if (!checks_on || reset_low_run > 0 || reset_high_run <= 4)
      return;
    for (int c = 0; c < 3; c++) begin
      while (class_res_ptr[c] < class_tail[c]) begin
        int slot;
        slot = class_list[c][class_res_ptr[c] % SLOTS];
        if (tlp_state[slot] != ST_QUEUED || tlp_all_back[slot] < 0)
          break;
        if (!link_now)
          discard(slot, "read while the link is down");
        else if (valid_low_run >= IDLE_RESOLVE && cycle - tlp_all_back[slot] >= IDLE_RESOLVE) begin
          discard(slot, "read and never sent");
          late_discard_cycle = cycle;
        end
        else
          break;
      end
    end
  endtask

  // Every earlier TLP whose header row was read before this one's cannot
  // follow it any more, so it was dropped.
  task automatic resolve_before_start(input int slot);
    int class_code;
    class_code = tlp_class[slot];
    for (int c = 0; c < 3; c++) begin
      while (class_res_ptr[c] < class_tail[c]) begin
        int front;
        front = class_list[c][class_res_ptr[c] % SLOTS];
        if (front == slot || tlp_state[front] != ST_QUEUED)
          break;
        if (c != class_code && (tlp_hdr_back[front] < 0 ||
            (tlp_hdr_back[slot] >= 0 && tlp_hdr_back[front] > tlp_hdr_back[slot])))
          break;
        discard(front, "passed by a later TLP");
      end
    end
  endtask

  task automatic sample_link();
    link_now = (dl_link_up === 1'b1);
    link_hist[cycle % 4096] = link_now;
    if (!link_now)
      last_low_edge = cycle;
    valid_low_run = (dl_tlp_valid === 1'b1) ? 0 : valid_low_run + 1;
    if (!checks_on || reset_low_run > 0 || reset_high_run <= 4 || reset_window)
      return;

    // edge d: the TLP being sent is abandoned
    if (!link_now && link_prev && eg_active) begin
      discard(eg_slot, "abandoned at link down");
      eg_active = 0;
      hold_pending = 0;
    end
    if (!link_prev && dl_tlp_valid === 1'b1)
      fail("dl_tlp_valid high after an edge that sampled dl_link_up low");
  endtask

  task automatic sample_np_discard();
    if (!checks_on)
      return;
    if ($isunknown(sw_np_discard)) begin
      if (reset_low_run == 0 && core_rst_n === 1'b1)
        fail("sw_np_discard unknown");
      return;
    end
    // Not specified around a core reset, which discards every TLP itself
    if (reset_low_run > 0 || reset_high_run <= 4 || sw_credit_init === 1'b1)
      return;

    while (np_pulse_ptr < class_tail[CLASS_NP] &&
           tlp_state[class_list[CLASS_NP][np_pulse_ptr % SLOTS]] == ST_DONE)
      np_pulse_ptr++;

    if (sw_np_discard === 1'b1) begin
      int slot;
      np_pulses++;
      if (np_pulse_ptr >= class_tail[CLASS_NP]) begin
        fail("sw_np_discard pulse with no non-posted request to discard");
        return;
      end
      slot = class_list[CLASS_NP][np_pulse_ptr % SLOTS];
      if (tlp_state[slot] == ST_QUEUED)
        discard(slot, "np_discard pulse");
      if (tlp_state[slot] != ST_DISCARDED) begin
        fail($sformatf("sw_np_discard pulse while the oldest request %0h is not discarded (state %0d)",
                       tlp_serial[slot], tlp_state[slot]));
        return;
      end
      tlp_pulsed[slot] = 1;
      np_pulse_ptr++;
      return;
    end

    // a discarded request owes its pulse
    if (np_pulse_ptr < class_tail[CLASS_NP]) begin
      int slot;
      slot = class_list[CLASS_NP][np_pulse_ptr % SLOTS];
      if (tlp_state[slot] == ST_DISCARDED && !tlp_pulsed[slot] && cycle > tlp_pulse_due[slot]) begin
        fail($sformatf("no sw_np_discard pulse for discarded request %0h", tlp_serial[slot]));
        tlp_pulsed[slot] = 1;
        np_pulse_ptr++;
      end
    end
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // With hold_offered the switch core goes on offering through a core reset,
  // as one that is not reset with the block does. The model then follows
  // one-beat TLPs only.
  function automatic bit holding();
    return hold_offered && drive_active && drive_beat == 0;
  endfunction

  task automatic sample_reset();
    if (core_rst_n !== 1'b1) begin
      reset_low_run++;
      reset_high_run = 0;
    end else begin
      if (reset_low_run > 0)
        last_low_run = reset_low_run;
      reset_low_run = 0;
      reset_high_run++;
      if (reset_high_run == 2)
        release_sample = cycle;
    end
    if (reset_low_run == 1)
      reset_edge = 1;
    else if (reset_edge < 1000)
      reset_edge++;

    // Assertion goes through both synchronizer stages. Counting the first
    // edge that samples the pin low as edge 1, ready is low from edge 3, the
    // spine's outputs are at their reset values from edge 4 and the
    // partition's from edge 5.
    reset_window = checks_on && (reset_low_run >= 5 ||
                   (reset_high_run >= 1 && reset_high_run <= 3 && last_low_run >= 4));
    spine_window = checks_on && (reset_low_run >= 4 || reset_window);

    // Every queued TLP is discarded. A reset of one cycle resets the
    // partition too, so the model drops them at the first low sample. A
    // partner that keeps the link up can still take beats up to E2, so
    // there only the TLPs that are still arriving go now, and the rest at E2.
    if (reset_low_run == 1) begin
      for (int i = order_head; i < order_tail; i++) begin
        int slot;
        slot = order_list[i % SLOTS];
        if (tlp_state[slot] != ST_DONE && !(link_through_reset &&
            (tlp_state[slot] == ST_QUEUED || tlp_state[slot] == ST_SENDING)))
          tlp_state[slot] = ST_DISCARDED;
      end
      if (!holding() && (drive_active || tlp_state[drive_slot] == ST_PRESENTING))
        tlp_state[drive_slot] = ST_DISCARDED;
      if (orphan_active)
        tlp_state[orphan_slot] = ST_DISCARDED;
      if (!link_through_reset) begin
        order_head = order_tail;
        queued_count = 0;
        eg_active = 0;
        hold_pending = 0;
      end
      no_new_tlp = 0;
      answer_outstanding = 0;
      entry_pending = 0;
    end
  endtask

  task automatic check_reset_outputs();
    if (!checks_on)
      return;

    if (spine_window && sw_credit_init !== 1'b1)
      fail("sw_credit_init not high in reset");
    if (reset_window) begin
      if (dl_tl_reset !== 1'b1)
        fail("dl_tl_reset not high in reset");
      if (dl_tlp_valid !== 1'b0)
        fail("dl_tlp_valid not low in reset");
      if (dl_l0s_req !== 1'b0 || dl_exit_req !== 1'b0 || dl_l12_allow !== 1'b0 ||
          dl_l1_accept !== 1'b0 || dl_l1_reject !== 1'b0)
        fail("power request or answer driven in reset");
      tl_reset_fell = 0;
      return;
    end

    // A reset of one or two cycles shows at the outputs after the pin has
    // risen, so dl_tl_reset may rise in the first cycles after it.
    if (core_rst_n !== 1'b1 || reset_low_run > 0 || reset_high_run <= 4) begin
      tl_reset_fell = 0;
      return;
    end

    // control outputs known
    if ($isunknown({sw_tlp_ready, sw_credit_init, sw_cr_hdr, sw_cr_data, sw_np_discard, dl_tlp_valid,
                    dl_tl_reset, dl_l0s_req, dl_l1_accept, dl_l1_reject, dl_exit_req,
                    dl_l12_allow}))
      fail("control output unknown");
    if (dl_tlp_valid === 1'b1 && $isunknown({dl_tlp_sop, dl_tlp_eop, dl_tlp_last_dw}))
      fail("framing unknown on a valid beat");

    // credit_init and ready
    if (sw_credit_init === 1'b1 && sw_tlp_ready === 1'b1)
      fail("sw_tlp_ready high while sw_credit_init is high");
    if (reset_high_run >= 9 && sw_credit_init !== 1'b0)
      fail("sw_credit_init still high 8 cycles after reset");
    credit_init_low_run = (sw_credit_init === 1'b0) ? credit_init_low_run + 1 : 0;
    if (credit_init_low_run >= 3 && sw_tlp_ready !== 1'b1)
      fail("sw_tlp_ready low out of reset with sw_credit_init low");

    // tl_reset only around a reset
    if (dl_tl_reset === 1'b0)
      tl_reset_fell = 1;
    else if (tl_reset_fell)
      fail("dl_tl_reset rose outside a reset");
    if (dl_tl_reset === 1'b1 && dl_tlp_valid === 1'b1)
      fail("beat on the data-link stream while dl_tl_reset is high");
  endtask

  // Ready keeps its value at edges 1 and 2 of a core reset, and is low from
  // edge 3 until sw_credit_init has risen and fallen again
  task automatic check_ready_in_reset();
    bit ready;
    ready = (sw_tlp_ready === 1'b1);
    if (reset_edge == 3) begin
      ready_span = 1;
      init_seen = 0;
    end
    if (ready_span) begin
      if (sw_credit_init === 1'b1)
        init_seen = 1;
      else if (init_seen)
        ready_span = 0;
    end

    if (checks_on && (reset_edge == 1 || reset_edge == 2) && ready_steady && !ready)
      fail($sformatf("sw_tlp_ready low at edge %0d of a core reset, ahead of the synchronized reset",
                     reset_edge));
    if (checks_on && ready_span && sw_tlp_ready !== 1'b0)
      fail($sformatf("sw_tlp_ready %b at edge %0d of a core reset, before sw_credit_init fell",
                     sw_tlp_ready, reset_edge));

    // one reload for each reset
    if (checks_on && sw_credit_init === 1'b1 && !init_prev && reset_edge > 4 && !ready_span)
      fail($sformatf("sw_credit_init rose again %0d edges into a core reset, after it had fallen",
                     reset_edge));
    init_prev = (sw_credit_init === 1'b1);
    if (reset_low_run == 0 && reset_edge > 2)
      ready_steady = checks_on && !ready_span && reset_high_run >= 12 && ready;
  endtask

  // A TLP handed over at edge 1 or 2 of a core reset is discarded and never
  // reaches the data-link stream, not even while the partition is going
  // into reset
  task automatic check_lost_tlps();
    while (lost_serial.size() > 0 && 16'(serial_next - lost_serial[0]) > 16'd2048)
      void'(lost_serial.pop_front());
    if (!checks_on || dl_tlp_valid !== 1'b1 || dl_tlp_sop !== 1'b1)
      return;
    foreach (lost_serial[k])
      if (dl_tlp_data[47:32] === lost_serial[k])
        fail($sformatf("TLP %0h, handed over at the start of a core reset, sent on the data-link stream",
                       lost_serial[k]));
  endtask

  always @(sw_tlp_ready)
    if (checks_on && $realtime != last_edge)
      fail($sformatf("sw_tlp_ready changed to %b at %0.3f ns, between core_clk edges (last edge %0.3f ns)",
                     sw_tlp_ready, $realtime, last_edge));

  // ==========================================================================
  // Ingress and switch-core credits
  // ==========================================================================

  task automatic sample_ingress();
    sw_beat_taken = 0;
    if (sw_tlp_valid !== 1'b1 || sw_tlp_ready !== 1'b1)
      return;

    // taken by logic that the reset reaches on the next edges
    if (reset_low_run > 0 || reset_edge <= 2) begin
      if (drive_active && !bus_stray) begin
        if (drive_beat == 0)
          lost_serial.push_back(tlp_serial[drive_slot]);
        tlp_state[drive_slot] = ST_DISCARDED;
        drive_beat++;
        if (drive_beat == tlp_beats[drive_slot])
          drive_active = 0;
      end
      return;
    end
    beats_taken++;

    // a beat without sop outside a TLP: no row, no credit, no TLP
    if (bus_stray) begin
      sw_beat_taken = 1;
      strays_taken++;
      if (orphan_active) begin
        orphan_beat++;
        if (orphan_beat >= tlp_beats[orphan_slot])
          orphan_active = 0;
      end else begin
        strays_offered++;
      end
      return;
    end
    if (!drive_active) begin
      fail("beat accepted with no TLP in the driver");
      return;
    end
    sw_beat_taken = 1;

    if (drive_beat == 0) begin
      int class_code;
      class_code = tlp_class[drive_slot];
      tlp_state[drive_slot] = ST_RECEIVING;
      order_list[order_tail % SLOTS] = drive_slot;
      order_tail++;
      class_list[class_code][class_tail[class_code] % SLOTS] = drive_slot;
      class_tail[class_code]++;
      tlp_accepted[drive_slot] = cycle;
      tlp_hdr_back[drive_slot] = -1;
      tlp_data_back[drive_slot] = 0;
      tlp_all_back[drive_slot] = -1;
      tlp_shown[drive_slot] = 0;
      tlp_pulsed[drive_slot] = 0;
      tlp_pulse_due[drive_slot] = 0;
      if (queued_count == 0)
        busy_since = cycle;
      queued_count++;
      tlp_in++;
    end

    if (drive_beat == tlp_beats[drive_slot] - 1) begin
      tlp_state[drive_slot] = ST_QUEUED;
      tlp_complete[drive_slot] = cycle;
      drive_active = 0;
    end
    drive_beat++;
  endtask

  // Rows of one class are read in acceptance order, so each credit names
  // its TLP.
  task automatic attribute_header(input int class_code);
    int slot;
    if (class_hdr_ptr[class_code] >= class_tail[class_code])
      return;
    slot = class_list[class_code][class_hdr_ptr[class_code] % SLOTS];
    class_hdr_ptr[class_code]++;
    if (tlp_state[slot] == ST_RECEIVING)
      fail($sformatf("header credit of TLP %0h returned before its last beat was accepted",
                     tlp_serial[slot]));
    tlp_hdr_back[slot] = cycle;
    if (tlp_data_back[slot] == payload_rows(slot))
      tlp_all_back[slot] = cycle;
  endtask

  task automatic attribute_data(input int class_code);
    int slot;
    while (class_data_ptr[class_code] < class_tail[class_code] &&
           payload_rows(class_list[class_code][class_data_ptr[class_code] % SLOTS]) == 0)
      class_data_ptr[class_code]++;
    if (class_data_ptr[class_code] >= class_tail[class_code])
      return;
    slot = class_list[class_code][class_data_ptr[class_code] % SLOTS];
    if (tlp_state[slot] == ST_RECEIVING)
      fail($sformatf("data credit of TLP %0h returned before its last beat was accepted",
                     tlp_serial[slot]));
    tlp_data_back[slot]++;
    if (tlp_data_back[slot] == payload_rows(slot)) begin
      class_data_ptr[class_code]++;
      if (tlp_hdr_back[slot] >= 0)
        tlp_all_back[slot] = cycle;
    end
  endtask

  task automatic sample_credits();
    if (!checks_on)
      return;

    if (sw_credit_init === 1'b1) begin
      if (sw_cr_hdr !== 3'd0 || sw_cr_data !== 3'd0)
        fail("credit returned while sw_credit_init is high");
      hdr_returns = 0;
      data_returns = 0;
      drive_uncommitted = drive_uncommitted || (drive_active && drive_beat == 0);
      np_pulse_ptr = class_tail[CLASS_NP];
      for (int c = 0; c < 3; c++) begin
        class_hdr_ptr[c] = class_tail[c];
        class_data_ptr[c] = class_tail[c];
        class_res_ptr[c] = class_tail[c];
        hdr_out[c] = 0;
        data_out[c] = 0;
        hdr_returned[c] = 0;
        data_returned[c] = 0;
        hdr_presented[c] = 0;
        data_presented[c] = 0;
      end
      return;
    end

    // a TLP presented during the reload takes its credits now
    if (drive_uncommitted && sw_credit_init === 1'b0) begin
      hdr_out[tlp_class[drive_slot]] += 1;
      data_out[tlp_class[drive_slot]] += tlp_beats[drive_slot] - 1;
      drive_uncommitted = 0;
    end

    if (reset_low_run > 0 || $isunknown({sw_cr_hdr, sw_cr_data}))
      return;
    if (!$onehot0(sw_cr_hdr))
      fail($sformatf("more than one header credit in a cycle (%b)", sw_cr_hdr));
    if (!$onehot0(sw_cr_data))
      fail($sformatf("more than one data credit in a cycle (%b)", sw_cr_data));
    // Rows read ahead into the egress pipeline return their credits before
    // their beats are presented, so four headers and eight data rows of
    // lead are allowed.
    for (int c = 0; c < 3; c++) begin
      if (sw_cr_hdr[c]) begin
        hdr_returns++;
        attribute_header(c);
      end
      if (sw_cr_data[c]) begin
        data_returns++;
        attribute_data(c);
      end
    end
    for (int c = 0; c < 3; c++) begin
      bit steady;
      steady = (class_res_ptr[c] >= class_tail[c]) ||
               (last_low_edge < tlp_accepted[class_list[c][class_res_ptr[c] % SLOTS]]);
      if (sw_cr_hdr[c]) begin
        hdr_out[c]--;
        hdr_returned[c]++;
        if (hdr_out[c] < 0) begin
          fail($sformatf("class %0d header credit returned that was never taken", c));
          hdr_out[c] = 0;
        end
        if (steady && hdr_returned[c] > hdr_presented[c] + 4)
          fail($sformatf("class %0d header credit returned before its row was read", c));
      end
      if (sw_cr_data[c]) begin
        data_out[c]--;
        data_returned[c]++;
        if (data_out[c] < 0) begin
          fail($sformatf("class %0d data credit returned that was never taken", c));
          data_out[c] = 0;
        end
        if (steady && data_returned[c] > data_presented[c] + 8)
          fail($sformatf("class %0d data credit returned before its row was read", c));
      end
    end
  endtask

  // ==========================================================================
  // Egress, ordering and partner credits
  // ==========================================================================

  task automatic check_order(input int slot);
    int later_class;
    later_class = tlp_class[slot];
    for (int i = order_head; i < order_tail; i++) begin
      int earlier;
      earlier = order_list[i % SLOTS];
      if (earlier == slot)
        break;
      if (tlp_state[earlier] == ST_RECEIVING || tlp_state[earlier] == ST_QUEUED) begin
        if (!may_pass(later_class, attr_ro(tlp_dw0[slot]), attr_ido(tlp_dw0[slot]), tlp_id[slot],
                      tlp_class[earlier], tlp_id[earlier]))
          fail($sformatf("TLP %0h (class %0d) passed TLP %0h (class %0d)", tlp_serial[slot],
                         later_class, tlp_serial[earlier], tlp_class[earlier]));
      end
    end
  endtask

  task automatic take_partner_credits(input int slot);
    int header_type;
    int data_type;
    int payload;
    header_type = 2 * tlp_class[slot];
    data_type = header_type + 1;
    payload = tlp_beats[slot] - 1;

    // picked before the latest link-up, so counted against the old credits
    if (eg_first < link_rise_sample)
      return;
    if (!infinite_q[header_type] && rcv[header_type] + 1 > lim[header_type])
      fail($sformatf("TLP %0h sent beyond the partner's header credits (limit %0d, used %0d)",
                     tlp_serial[slot], lim[header_type], rcv[header_type]));
    if (payload > 0 && !infinite_q[data_type] && rcv[data_type] + payload > lim[data_type])
      fail($sformatf("TLP %0h sent beyond the partner's data credits (limit %0d, used %0d)",
                     tlp_serial[slot], lim[data_type], rcv[data_type]));
    rcv[header_type] += 1;
    rcv[data_type] += payload;
  endtask

  task automatic sample_egress();
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [1:0]   last_dw;
    bit           early_edge;

    // edges 1 to 4 of a core reset, up to E2
    early_edge = link_through_reset && reset_edge <= 4;
    if (!checks_on || (!early_edge && (reset_window || reset_low_run > 0 || reset_high_run <= 4))) begin
      hold_pending = 0;
      return;
    end

    // The data-link layer takes no beat at an edge that samples the link
    // down, and sample_link has dropped the TLP that was being sent.
    if (!link_now) begin
      hold_pending = 0;
      return;
    end

    if (dl_tlp_valid !== 1'b1) begin
      if (hold_pending)
        fail("dl_tlp_valid dropped before the beat was accepted");
      else if (eg_active && eg_beat > 0 && (reset_low_run == 0 || early_edge))
        fail("gap inside a TLP on the data-link stream");
      hold_pending = 0;
      return;
    end

    if (hold_pending && (dl_tlp_data !== hold_data || dl_tlp_sop !== hold_sop ||
                         dl_tlp_eop !== hold_eop ||
                         (hold_eop && dl_tlp_last_dw !== hold_last_dw)))
      fail("beat changed before it was accepted");

    // start of a TLP
    if (!eg_active) begin
      logic [15:0] serial;
      int          slot;
      serial = dl_tlp_data[47:32];
      slot = serial % SLOTS;
      if (dl_tlp_sop !== 1'b1) begin
        fail("beat outside a TLP on the data-link stream");
        hold_pending = 0;
        return;
      end
      if (tlp_serial[slot] == serial && tlp_state[slot] == ST_DISCARDED) begin
        fail($sformatf("TLP %0h sent after it was discarded", serial));
        hold_pending = 0;
        return;
      end
      if (tlp_serial[slot] != serial || tlp_state[slot] != ST_QUEUED) begin
        fail($sformatf("TLP %0h sent that is not complete in the queue (state %0d)",
                       serial, (tlp_serial[slot] == serial) ? tlp_state[slot] : -1));
        hold_pending = 0;
        return;
      end
      if (tlp_hdr_back[slot] >= 0 && tlp_hdr_back[slot] + PICK_SLACK < cycle &&
          link_low_over(tlp_hdr_back[slot] - PICK_SLACK, tlp_hdr_back[slot] + PICK_SLACK))
        fail($sformatf("TLP %0h picked while the link was down was sent", serial));
      resolve_before_start(slot);
      if (tlp_complete[slot] >= cycle)
        fail($sformatf("TLP %0h released before its last beat was accepted", serial));
      check_order(slot);
      // no_new_tlp is set after this check at the edge that samples the
      // accept, so a sop sampled with the accept is a TLP already started
      if (no_new_tlp)
        fail($sformatf("TLP %0h started after an L1 accept, before the link left L0 and returned",
                       serial));
      if (dl_link_up !== 1'b1 && cycle > link_fall_sample + 4)
        fail($sformatf("TLP %0h started while the link is down", serial));
      eg_active = 1;
      eg_slot = slot;
      eg_beat = 0;
      eg_counted_beat = -1;
      eg_first = cycle;
      class_started[tlp_class[slot]] = cycle;
      tlp_state[slot] = ST_SENDING;
    end

    // beat content
    expected_beat(eg_slot, eg_beat, data, sop, eop, last_dw);
    if (dl_tlp_data !== data || dl_tlp_sop !== sop || dl_tlp_eop !== eop ||
        (eop && dl_tlp_last_dw !== last_dw))
      fail($sformatf("TLP %0h beat %0d differs: data %h sop %b eop %b last_dw %0d, expected %h %b %b %0d",
                     tlp_serial[eg_slot], eg_beat, dl_tlp_data, dl_tlp_sop, dl_tlp_eop,
                     dl_tlp_last_dw, data, sop, eop, last_dw));
    if (eg_counted_beat != eg_beat) begin
      tlp_shown[eg_slot] = eg_beat + 1;
      if (eg_beat == 0)
        hdr_presented[tlp_class[eg_slot]]++;
      else
        data_presented[tlp_class[eg_slot]]++;
      eg_counted_beat = eg_beat;
    end

    hold_pending = (dl_tlp_ready !== 1'b1);
    hold_data = dl_tlp_data;
    hold_sop = dl_tlp_sop;
    hold_eop = dl_tlp_eop;
    hold_last_dw = dl_tlp_last_dw;
    if (hold_pending)
      return;

    // beat accepted
    if (eg_beat == 0)
      take_partner_credits(eg_slot);
    egress_beats++;
    eg_beat++;
    if (early_edge && reset_edge >= 2)
      reset_beats[reset_edge - 2]++;
    if (eg_beat == tlp_beats[eg_slot]) begin
      tlp_state[eg_slot] = ST_DONE;
      eg_active = 0;
      queued_count--;
      tlp_out++;
      advance_heads(tlp_class[eg_slot]);
      if (early_edge && reset_edge >= 2)
        reset_finished++;
    end
  endtask

  // With the link kept up through a core reset, the TLP still open after E2
  // is never finished and every other queued TLP is discarded. From E3 no
  // beat is offered until dl_tl_reset has fallen. In simulation the first
  // synchronizer stage takes any fall before an edge, so E0 is always the
  // second edge that samples core_rst_n low.
  task automatic close_reset_window();
    if (!link_through_reset || reset_edge < 4)
      return;

    if (reset_edge == 4) begin
      if (eg_active) begin
        reset_cut++;
        tlp_state[eg_slot] = ST_DISCARDED;
      end
      for (int i = order_head; i < order_tail; i++) begin
        int slot;
        slot = order_list[i % SLOTS];
        if (tlp_state[slot] != ST_DONE)
          tlp_state[slot] = ST_DISCARDED;
      end
      order_head = order_tail;
      queued_count = 0;
      eg_active = 0;
      hold_pending = 0;
      return;
    end

    if (checks_on && (reset_low_run > 0 || reset_high_run <= 4 || dl_tl_reset !== 1'b0) &&
        dl_tlp_valid !== 1'b0)
      fail($sformatf("dl_tlp_valid %b (ready %b, sop %b) at E%0d of a core reset, after E2",
                     dl_tlp_valid, dl_tlp_ready, dl_tlp_sop, reset_edge - 2));
  endtask

  // The egress must not sit idle while a queue head may go (round robin
  // among eligible heads). Ten idle cycles, and ten since the last credit
  // grant, leave room for the pick pipeline. With the stream running and
  // credits well ahead, a head that has been free to go for twelve cycles
  // must fill the very next cycle.
  //
  // A TLP picked while the link was down has its rows read and dropped at
  // one row a cycle (interface, section 4.11), and that reading may go on
  // after the link has come up. The egress is busy until the last row of a
  // picked TLP has been read, and the ten cycles count from then.
  task automatic check_egress_busy();
    bit found [3];
    bit waited;
    bit steady;

    for (int i = order_head; i < order_tail; i++) begin
      int slot;
      slot = order_list[i % SLOTS];
      if (tlp_state[slot] == ST_QUEUED && tlp_hdr_back[slot] >= 0 && tlp_all_back[slot] < 0)
        rows_read_cycle = cycle;
    end
    egress_idle_run = (dl_tlp_valid === 1'b1) ? 0 : egress_idle_run + 1;
    l0_run = (dl_link_up === 1'b1 && dl_pm_state == 3'd0) ? l0_run + 1 : 0;
    waited = (egress_idle_run >= 10 && cycle >= last_limit_change + 10);
    steady = (egress_idle_run >= 1 && ready_run >= 8);
    ready_run = (dl_tlp_ready === 1'b1) ? ready_run + 1 : 0;
    if (!checks_on || reset_window || reset_low_run > 0 || reset_high_run < 40 ||
        eg_active || l0_run < 10 || no_new_tlp || cycle < link_rise_sample + 10 ||
        cycle < rows_read_cycle + 10 || !(waited || steady)) begin
      idle_reported = idle_reported && egress_idle_run >= 1;
      return;
    end

    for (int c = 0; c < 3; c++)
      found[c] = 0;
    for (int i = order_head; i < order_tail; i++) begin
      int  slot;
      int  class_code;
      bit  eligible;
      bit  settled;
      int  payload;
      int  margin;
      slot = order_list[i % SLOTS];
      if (tlp_state[slot] != ST_RECEIVING && tlp_state[slot] != ST_QUEUED)
        continue;
      // already picked, in the egress pipeline or dropped
      if (tlp_state[slot] == ST_QUEUED && tlp_hdr_back[slot] >= 0)
        continue;
      class_code = tlp_class[slot];
      if (found[class_code])
        continue;
      found[class_code] = 1;
      if (tlp_state[slot] != ST_QUEUED || tlp_complete[slot] > cycle - 12)
        continue;
      eligible = 1;
      settled = (class_started[class_code] <= cycle - 12) &&
                (class_started[CLASS_P] <= cycle - 12 ||
                 (class_code == CLASS_CPL && attr_ro(tlp_dw0[slot])));
      for (int j = order_head; j < i; j++) begin
        int earlier;
        earlier = order_list[j % SLOTS];
        if (tlp_class[earlier] != CLASS_P ||
            may_pass(class_code, attr_ro(tlp_dw0[slot]), attr_ido(tlp_dw0[slot]), tlp_id[slot],
                     CLASS_P, tlp_id[earlier]))
          continue;
        if (tlp_state[earlier] == ST_RECEIVING || tlp_state[earlier] == ST_QUEUED)
          eligible = 0;
      end
      payload = tlp_beats[slot] - 1;
      margin = (steady && !waited) ? 16 : 0;
      if (!infinite_q[2 * class_code] && lim[2 * class_code] - rcv[2 * class_code] < 1 + margin)
        eligible = 0;
      if (payload > 0 && !infinite_q[2 * class_code + 1] &&
          lim[2 * class_code + 1] - rcv[2 * class_code + 1] < payload + margin)
        eligible = 0;
      if (!waited && !settled)
        eligible = 0;
      if (eligible && !idle_reported) begin
        fail($sformatf("egress idle for %0d cycles with TLP %0h (class %0d, RO %b, IDO %b, ID %h) free to go",
                       egress_idle_run, tlp_serial[slot], class_code, attr_ro(tlp_dw0[slot]),
                       attr_ido(tlp_dw0[slot]), tlp_id[slot]));
        idle_reported = 1;
      end
    end
  endtask

  // ==========================================================================
  // Power checks
  // ==========================================================================

  task automatic check_l0s();
    int  threshold;
    bit  idle;
    bit  allowed;
    bit  l0s;

    idle = (queued_now == 0) && (dl_link_up === 1'b1) && (reset_high_run >= 3);
    idle_run = idle ? idle_run + 1 : 0;
    l0_idle_run = (idle && dl_pm_state <= 3'd1) ? l0_idle_run + 1 : 0;
    for (int k = 5; k > 0; k--)
      idle_history[k] = idle_history[k - 1];
    idle_history[0] = idle_run;
    l0s = (dl_l0s_req === 1'b1);

    if (!checks_on || reset_window || reset_high_run < 4) begin
      l0s_prev = l0s;
      l0s_fall_pending = 0;
      return;
    end

    threshold = (cfg_l0s_idle == 0) ? 1 : cfg_l0s_idle;

    // rise
    if (l0s && !l0s_prev) begin
      l0s_entries++;
      allowed = 0;
      // a discard that the model resolved late leaves the port idle earlier
      // than the model counts
      for (int k = 0; k < 6; k++)
        if (idle_history[k] >= 1 && (idle_history[k] >= threshold - 1 ||
            (cycle - late_discard_cycle < threshold + 8 &&
             idle_history[k] >= threshold - 1 - IDLE_RESOLVE - PICK_SLACK)))
          allowed = 1;
      if (cfg_settled && !allowed)
        fail($sformatf("dl_l0s_req rose after %0d idle cycles (L0S_IDLE %0d)", idle_history[1], threshold));
      if (cfg_settled && !cfg_l0s_en)
        fail("dl_l0s_req rose with L0S_EN clear");
      if (!allowed && queued_now > 0 && queued_prev > 0)
        fail("dl_l0s_req rose with a TLP queued");
    end

    // rise in time
    if (cfg_settled && cfg_l0s_en && l0_idle_run >= threshold + 6 && !l0s)
      fail($sformatf("dl_l0s_req not high after %0d idle cycles (L0S_IDLE %0d)", l0_idle_run, threshold));
    if (cfg_settled && !cfg_l0s_en && l0s)
      fail("dl_l0s_req high with L0S_EN clear");

    // fall in time
    if (!l0s)
      l0s_fall_pending = 0;
    else if (l0s_fall_pending && cycle >= l0s_fall_deadline)
      fail("dl_l0s_req still high 4 cycles after traffic or link down");
    if (l0s && !l0s_fall_pending && (sw_beat_taken || (link_prev && dl_link_up !== 1'b1))) begin
      l0s_fall_pending = 1;
      l0s_fall_deadline = cycle + 5;
    end
    l0s_prev = l0s;
  endtask

  task automatic check_l1_answer();
    int  slot;
    bit  accept;
    bit  reject;
    bit  accept_required;
    bit  reject_required;
    bit  link_ok;

    // conditions at this edge
    slot = cycle % 8;
    link_ok = (dl_link_up === 1'b1) && (dl_pm_state == 3'd0 || dl_pm_state == 3'd1);
    cond_true[slot] = cfg_settled && cfg_l1_en && link_ok && (queued_now == 0) &&
                      (dl_exit_req !== 1'b1);
    cond_false[slot][0] = cfg_settled && !cfg_l1_en;
    cond_false[slot][1] = !link_ok;
    cond_false[slot][2] = (queued_now != 0);
    cond_false[slot][3] = (dl_exit_req === 1'b1);

    accept = (dl_l1_accept === 1'b1);
    reject = (dl_l1_reject === 1'b1);

    // A request whose answer is due in a core reset is cut off or answered
    // unseen, and none is owed after it.
    if (!checks_on || reset_window || reset_low_run > 0) begin
      if (answer_outstanding && cycle >= request_sample + 3)
        answer_outstanding = 0;
      return;
    end

    if (answer_outstanding && cycle == request_sample + 3) begin
      answer_outstanding = 0;
      accept_required = 1;
      for (int k = -2; k <= 2; k++)
        accept_required &= cond_true[(request_sample + k) % 8];
      reject_required = 0;
      for (int j = 0; j < 4; j++) begin
        bit all_false;
        all_false = 1;
        for (int k = -2; k <= 2; k++)
          all_false &= cond_false[(request_sample + k) % 8][j];
        reject_required |= all_false;
      end
      if (request_sample - 2 <= release_sample)
        accept_required = 0;
      if (accept == reject)
        fail($sformatf("L1 request answered with accept %b and reject %b", accept, reject));
      else if (accept_required && !accept)
        fail("L1 request rejected with every condition met");
      else if (reject_required && !reject)
        fail("L1 request accepted with a condition failing");
      if (accept && !reject) begin
        l1_accepts++;
        // An accept sampled out of L0 and L0s starts no entry
        entry_pending = (lt_state == LT_L0 || lt_state == LT_L0S) && dl_link_up === 1'b1 &&
                        (dl_pm_state == 3'd0 || dl_pm_state == 3'd1);
        entry_timer = l1_entry_delay;
        no_new_tlp = 1;
        left_l0_after_accept = 0;
      end
      if (reject && !accept)
        l1_rejects++;
    end else if (accept || reject) begin
      fail("L1 accept or reject with no request");
    end
  endtask

  task automatic check_exit();
    bit in_l1;
    bit exit;
    longint origin;

    in_l1 = (dl_link_up === 1'b1) && pm_in_l1(dl_pm_state);
    exit = (dl_exit_req === 1'b1);
    if (in_l1 && !in_l1_prev)
      l1_since = cycle;
    out_of_l1_run = in_l1 ? 0 : out_of_l1_run + 1;
    in_l1_run = in_l1 ? in_l1_run + 1 : 0;

    // release of the L1 block on new TLPs: any state but L0 and L0s is a
    // leave, so an entry that ends in Recovery releases it as L1 does
    if (no_new_tlp) begin
      if (dl_link_up === 1'b1 && dl_pm_state != 3'd0 && dl_pm_state != 3'd1)
        left_l0_after_accept = 1;
      if ((left_l0_after_accept && dl_pm_state == 3'd0) || dl_link_up !== 1'b1)
        no_new_tlp = 0;
    end

    if (checks_on && !reset_window && reset_low_run == 0 && reset_high_run >= 4) begin
      if (exit && out_of_l1_run >= 4)
        fail("dl_exit_req high out of L1");
      if (exit && !exit_prev && queued_now == 0 && queued_prev == 0)
        fail("dl_exit_req rose with no TLP queued");
      if (!exit && exit_prev && in_l1_run >= 4 && queued_now > 0)
        fail("dl_exit_req fell in L1 with a TLP queued");

      // wake latency
      if (in_l1 && queued_now > 0 && !exit_measured) begin
        origin = (l1_since > busy_since) ? l1_since : busy_since;
        if (origin < release_sample + 1)
          origin = release_sample + 1;
        if (exit) begin
          if (cycle - 1 - origin > exit_worst)
            exit_worst = int'(cycle - 1 - origin);
          exit_measured = 1;
        end else if (cycle >= origin + 7) begin
          fail($sformatf("dl_exit_req not high 6 cycles after edge %0d", origin));
          exit_measured = 1;
        end
      end
    end
    if (!in_l1 || queued_now == 0)
      exit_measured = exit && in_l1;
    in_l1_prev = in_l1;
    exit_prev = exit;
  endtask

  // ==========================================================================
  // Link partner
  // ==========================================================================

  task automatic link_down();
    lt_state = LT_DOWN;
    train_timer = 20;
    entry_pending = 0;
    exit_armed = 0;
    reinit_pending = 0;
  endtask

  task automatic run_partner();
    bit tl_reset;
    bit ready;
    bit egress_mid;
    logic [2:0] code;

    tl_reset = (dl_tl_reset === 1'b1) || (!link_through_reset && core_rst_n !== 1'b1);
    egress_mid = eg_active && eg_beat > 0;

    case (lt_state)
      LT_DOWN: begin
        if (!tl_reset && dl_tl_reset === 1'b0 && link_enable && checks_on) begin
          if (train_timer > 0) begin
            train_timer--;
          end else begin
            lt_state = LT_L0;
            for (int t = 0; t < 6; t++) begin
              rcv[t] = 0;
              lim[t] = credit_start[t];
              step_timer[t] = 0;
            end
            infinite_q = credit_infinite;
            link_rise_sample = cycle + 1;
          end
        end
      end

      LT_L0, LT_L0S: begin
        if (tl_reset || !link_enable) begin
          link_down();
        end else begin
          if (lt_state == LT_L0 && dl_l0s_req === 1'b1) begin
            l0s_timer++;
            if (l0s_timer >= 2) begin
              lt_state = LT_L0S;
              l0s_timer = 0;
            end
          end else if (lt_state == LT_L0S && dl_l0s_req !== 1'b1) begin
            l0s_timer++;
            if (l0s_timer >= 2) begin
              lt_state = LT_L0;
              l0s_timer = 0;
            end
          end else begin
            l0s_timer = 0;
          end
          if (entry_pending && !egress_mid) begin
            if (entry_timer > 0) begin
              entry_timer--;
            end else if (entry_to_recovery) begin
              lt_state = LT_RECOVERY;
              recovery_timer = 3;
              entry_pending = 0;
              entry_to_recovery = 0;
            end else begin
              lt_state = LT_L1;
              l1_code = random_below(2) ? 3'd3 : 3'd2;
              entry_pending = 0;
              exit_armed = 0;
              l12_timer = 0;
            end
          end
        end
      end

      LT_L1: begin
        if (!link_enable) begin
          link_down();
        end else begin
          if (tl_reset)
            reinit_pending = 1;
          if (dl_exit_req === 1'b1 && !exit_armed) begin
            exit_armed = 1;
            exit_timer = l1_exit_delay;
          end
          if (wake_request && !exit_armed) begin
            exit_armed = 1;
            exit_timer = 0;
          end
          wake_request = 0;
          if (exit_armed) begin
            if (exit_timer > 0) begin
              exit_timer--;
            end else begin
              lt_state = LT_RECOVERY;
              recovery_timer = 4;
              exit_armed = 0;
            end
          end else if (l1_code != 3'd4 && dl_l12_allow === 1'b1) begin
            l12_timer++;
            if (l12_timer >= 3)
              l1_code = 3'd4;
          end else if (l1_code == 3'd4 && dl_l12_allow !== 1'b1) begin
            l1_code = 3'd2;
            l12_timer = 0;
          end else begin
            l12_timer = 0;
          end
        end
      end

      default: begin
        if (!link_enable) begin
          link_down();
        end else begin
          if (tl_reset)
            reinit_pending = 1;
          if (recovery_timer > 0)
            recovery_timer--;
          else if (reinit_pending)
            link_down();
          else
            lt_state = LT_L0;
        end
      end
    endcase
    wake_request = 0;

    if (drop_cycles > 0) begin
      link_down();
      train_timer = drop_cycles - 1;
      drop_cycles = 0;
    end

    // credit grants
    if (lt_state != LT_DOWN) begin
      for (int t = 0; t < 6; t++) begin
        if (!credit_freeze[t] && lim[t] < rcv[t] + credit_window[t]) begin
          last_limit_change = cycle;
          if (credit_step[t] == 0) begin
            lim[t] = rcv[t] + credit_window[t];
          end else if (step_timer[t] >= credit_step[t]) begin
            lim[t] += 1;
            step_timer[t] = 0;
          end else begin
            step_timer[t]++;
          end
        end
      end
    end

    // L1 request from the endpoint
    if (l1_request_flag && !answer_outstanding) begin
      dl_l1_req <= 1'b1;
      request_sample = cycle + 1;
      answer_outstanding = 1;
      l1_request_flag = 0;
    end else begin
      dl_l1_req <= 1'b0;
    end

    case (lt_state)
      LT_DOWN:     code = 3'd6;
      LT_L0:       code = 3'd0;
      LT_L0S:      code = 3'd1;
      LT_L1:       code = l1_code;
      default:     code = 3'd5;
    endcase
    if (lt_state == LT_DOWN && dl_link_up)
      link_fall_sample = cycle + 1;
    ready = (lt_state == LT_L0) && !reinit_pending &&
            (ready_percent >= 100 || random_below(100) < ready_percent);

    dl_link_up     <= (lt_state != LT_DOWN);
    dl_pm_state    <= script_on ? script_code : code;
    dl_tlp_ready   <= script_on ? script_ready : ready;
    dl_fc_ph       <= lim[FC_PH][7:0];
    dl_fc_pd       <= lim[FC_PD][11:0];
    dl_fc_nph      <= lim[FC_NPH][7:0];
    dl_fc_npd      <= lim[FC_NPD][11:0];
    dl_fc_cplh     <= lim[FC_CPLH][7:0];
    dl_fc_cpld     <= lim[FC_CPLD][11:0];
    dl_fc_infinite <= infinite_q;
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  task automatic start_tlp();
    logic [31:0] dw0;
    int          payload;
    int          class_code;
    int          beats;
    int          slot;

    dw0 = desc_dw0[desc_head % DEPTH];
    payload = desc_len[desc_head % DEPTH];
    class_code = classify(dw0);
    beats = beat_count(payload);

    if (sw_credit_init === 1'b0 &&
        (hdr_out[class_code] + 1 > header_credits(class_code) ||
         data_out[class_code] + beats - 1 > data_credits(class_code)))
      return;
    slot = serial_next % SLOTS;
    if (tlp_state[slot] != ST_FREE && tlp_state[slot] != ST_DONE &&
        tlp_state[slot] != ST_DISCARDED) begin
      fail("scoreboard full");
      return;
    end

    tlp_state[slot] = ST_PRESENTING;
    tlp_serial[slot] = serial_next;
    tlp_dw0[slot] = dw0;
    tlp_id[slot] = desc_id[desc_head % DEPTH];
    tlp_beats[slot] = beats;
    tlp_class[slot] = class_code;
    if (beats == 1)
      tlp_last_dw[slot] = dw0[29] ? 2'd3 : 2'd2;
    else
      tlp_last_dw[slot] = 2'(payload - 1);
    serial_next++;
    desc_head++;

    if (sw_credit_init === 1'b0) begin
      hdr_out[class_code] += 1;
      data_out[class_code] += beats - 1;
    end else begin
      drive_uncommitted = 1;
    end
    drive_active = 1;
    drive_slot = slot;
    drive_beat = 0;
  endtask

  task automatic drive_ingress();
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [1:0]   last_dw;

    if (!checks_on || (!hold_offered && (core_rst_n !== 1'b1 || reset_low_run > 0))) begin
      // The switch core is not reset with the block, so it may go on with
      // the TLP that the reset cut off, from the beat it had reached.
      if (resume_cut_tlp && drive_active && drive_beat > 0 && !orphan_active) begin
        orphan_active = 1;
        orphan_slot = drive_slot;
        orphan_beat = drive_beat;
      end
      if (drive_active && tlp_state[drive_slot] == ST_PRESENTING)
        tlp_state[drive_slot] = ST_DISCARDED;
      drive_active = 0;
      drive_uncommitted = 0;
      bus_stray = 0;
      sw_tlp_valid <= 1'b0;
      return;
    end

    // beat still waiting
    if (sw_tlp_valid && sw_tlp_ready !== 1'b1)
      return;

    // remainder of a cut TLP, or a stray beat between TLPs
    if (orphan_active || (!drive_active && strays_offered < stray_total)) begin
      if (orphan_active) begin
        expected_beat(orphan_slot, orphan_beat, data, sop, eop, last_dw);
      end else begin
        random_state = next_random(random_state);
        data = {4{random_state}};
        sop = 1'b0;
        eop = random_state[7];
        last_dw = random_state[9:8];
      end
      bus_stray = 1;
      sw_tlp_valid   <= 1'b1;
      sw_tlp_sop     <= 1'b0;
      sw_tlp_eop     <= eop;
      sw_tlp_last_dw <= last_dw;
      sw_tlp_data    <= data;
      return;
    end
    bus_stray = 0;

    if (!drive_active && desc_head != desc_tail && !ingress_hold)
      start_tlp();

    if (drive_active && drive_beat != pause_at_beat &&
        (gap_percent == 0 || random_below(100) >= gap_percent)) begin
      expected_beat(drive_slot, drive_beat, data, sop, eop, last_dw);
      sw_tlp_valid   <= 1'b1;
      sw_tlp_sop     <= sop;
      sw_tlp_eop     <= eop;
      sw_tlp_last_dw <= eop ? last_dw : 2'(random_below(4));
      sw_tlp_data    <= data;
    end else begin
      sw_tlp_valid   <= 1'b0;
      sw_tlp_sop     <= 1'(random_below(2));
      sw_tlp_eop     <= 1'(random_below(2));
      random_state = next_random(random_state);
      sw_tlp_data    <= {4{random_state}};
    end
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================

  always @(posedge core_clk) begin
    cycle++;
    last_edge = $realtime;
    if (cycle == 1)
      random_state = 32'h2545_F491 ^ (32'(PORT) << 24) ^ seed;

    sample_reset();
    check_ready_in_reset();
    check_lost_tlps();
    sample_link();
    sample_ingress();
    sample_credits();
    sample_np_discard();
    queued_now = queued_count;
    sample_egress();
    close_reset_window();
    resolve_fronts();
    check_egress_busy();
    check_reset_outputs();
    check_l0s();
    check_l1_answer();
    check_exit();
    run_partner();
    drive_ingress();

    queued_prev = queued_now;
    link_prev = (dl_link_up === 1'b1);
    queued <= queued_now;
    pending <= (desc_tail - desc_head) + (drive_active ? 1 : 0);
    credits_out <= hdr_out[0] + hdr_out[1] + hdr_out[2] + data_out[0] + data_out[1] + data_out[2];
  end

endmodule
