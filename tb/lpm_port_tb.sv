// ============================================================================
// lpm_port_tb.sv
// Self-checking testbench of lpm_port at its own ports
// ============================================================================

`timescale 1ns/1ps

module lpm_port_tb;

  // ==========================================================================
  // Clock and run control
  // ==========================================================================

  real  period_ns = 1.0;
  logic core_clk = 0;
  logic core_rst_n = 0;
  int   cycle = 0;
  int   errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  initial begin
    #0.1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  always @(negedge core_clk) begin
    if (errors > 60) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #1;
    #(period_ns * 100000.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  // Switch-core stream and credits
  logic         sw_tlp_valid = 0;
  wire          sw_tlp_ready;
  logic         sw_tlp_sop = 0;
  logic         sw_tlp_eop = 0;
  logic [1:0]   sw_tlp_last_dw = 0;
  logic [127:0] sw_tlp_data = 0;
  wire          sw_credit_init;
  wire  [2:0]   sw_cr_hdr;
  wire  [2:0]   sw_cr_data;
  wire          sw_np_discard;

  // Power management to the spine
  logic         pm_wake = 0;
  wire  [2:0]   pm_state;
  wire          pm_link_up;
  wire          pm_exit_req;
  wire          pm_exit_begin;
  wire          pm_sleep;
  wire          pm_l0s_req;
  wire          pm_l12_allow;
  wire          pm_empty;
  wire          pm_ltr_valid;
  wire  [9:0]   pm_ltr_value;
  wire  [2:0]   pm_ltr_scale;

  // Event pulses
  wire          stat_tlp_in;
  wire          stat_tlp_out;
  wire          stat_l1_accept;
  wire          stat_l1_reject;
  wire          stat_l0s_entry;

  // Data-link layer
  wire          dl_tlp_valid;
  logic         dl_tlp_ready = 0;
  wire          dl_tlp_sop;
  wire          dl_tlp_eop;
  wire  [1:0]   dl_tlp_last_dw;
  wire  [127:0] dl_tlp_data;
  logic         dl_link_up = 0;
  logic [5:0]   dl_fc_infinite = 6'h00;
  wire          dl_tl_reset;
  logic [2:0]   dl_pm_state = 3'd6;
  wire          dl_l0s_req;
  logic         dl_l1_req = 0;
  wire          dl_l1_accept;
  wire          dl_l1_reject;
  wire          dl_exit_req;
  wire          dl_l12_allow;

  wire          pair_l12_ready_out;
  wire  [7:0]   scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  lpm_port dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .sw_tlp_valid       (sw_tlp_valid),
    .sw_tlp_ready       (sw_tlp_ready),
    .sw_tlp_sop         (sw_tlp_sop),
    .sw_tlp_eop         (sw_tlp_eop),
    .sw_tlp_last_dw     (sw_tlp_last_dw),
    .sw_tlp_data        (sw_tlp_data),
    .sw_credit_init     (sw_credit_init),
    .sw_cr_hdr          (sw_cr_hdr),
    .sw_cr_data         (sw_cr_data),
    .sw_np_discard      (sw_np_discard),
    .pm_wake            (pm_wake),
    .pm_state           (pm_state),
    .pm_link_up         (pm_link_up),
    .pm_exit_req        (pm_exit_req),
    .pm_exit_begin      (pm_exit_begin),
    .pm_sleep           (pm_sleep),
    .pm_l0s_req         (pm_l0s_req),
    .pm_l12_allow       (pm_l12_allow),
    .pm_empty           (pm_empty),
    .pm_ltr_valid       (pm_ltr_valid),
    .pm_ltr_value       (pm_ltr_value),
    .pm_ltr_scale       (pm_ltr_scale),
    .cfg_l0s_en         (1'b0),
    .cfg_l1_en          (1'b1),
    .cfg_l12_en         (1'b0),
    .cfg_l0s_idle       (16'd64),
    .cfg_ltr_th_value   (10'd100),
    .cfg_ltr_th_scale   (3'd2),
    .stat_tlp_in        (stat_tlp_in),
    .stat_tlp_out       (stat_tlp_out),
    .stat_l1_accept     (stat_l1_accept),
    .stat_l1_reject     (stat_l1_reject),
    .stat_l0s_entry     (stat_l0s_entry),
    .dl_tlp_valid       (dl_tlp_valid),
    .dl_tlp_ready       (dl_tlp_ready),
    .dl_tlp_sop         (dl_tlp_sop),
    .dl_tlp_eop         (dl_tlp_eop),
    .dl_tlp_last_dw     (dl_tlp_last_dw),
    .dl_tlp_data        (dl_tlp_data),
    .dl_link_up         (dl_link_up),
    .dl_fc_ph           (8'd0),
    .dl_fc_pd           (12'd0),
    .dl_fc_nph          (8'd0),
    .dl_fc_npd          (12'd0),
    .dl_fc_cplh         (8'd0),
    .dl_fc_cpld         (12'd0),
    .dl_fc_infinite     (dl_fc_infinite),
    .dl_tl_reset        (dl_tl_reset),
    .dl_pm_state        (dl_pm_state),
    .dl_l0s_req         (dl_l0s_req),
    .dl_l1_req          (dl_l1_req),
    .dl_l1_accept       (dl_l1_accept),
    .dl_l1_reject       (dl_l1_reject),
    .dl_exit_req        (dl_exit_req),
    .dl_l12_allow       (dl_l12_allow),
    .dl_ltr_valid       (1'b0),
    .dl_ltr_value       (10'd0),
    .dl_ltr_scale       (3'd0),
    .pair_l12_ready_in  (1'b0),
    .pair_l12_ready_out (pair_l12_ready_out)
  );

  // ==========================================================================
  // TLPs
  // ==========================================================================

  localparam int POSTED     = 0;
  localparam int NON_POSTED = 1;
  localparam int COMPLETION = 2;

  typedef enum int {
    MEMORY_READ,
    MEMORY_WRITE,
    CONFIG_WRITE,
    MESSAGE,
    COMPLETION_EMPTY,
    COMPLETION_DATA
  } tlp_kind_t;

  typedef struct {
    logic [31:0] id;
    int          class_index;
    int          beats;
    logic [1:0]  last_dw;
    logic [31:0] dw0;
    logic        droppable;
    int          order;
  } tlp_t;

  // Credits advertised by the port. The non-posted and completion headers
  // are taken as 16, the smallest ORDER_ENTRIES/2, so that one bench fits
  // every size.
  function automatic int header_limit(input int class_index);
    return (class_index == POSTED) ? 64 : 16;
  endfunction

  function automatic int data_limit(input int class_index);
    case (class_index)
      POSTED:     return 128;
      NON_POSTED: return 32;
      default:    return 96;
    endcase
  endfunction

  function automatic string class_name(input int class_index);
    case (class_index)
      POSTED:     return "posted";
      NON_POSTED: return "non-posted";
      default:    return "completion";
    endcase
  endfunction

  // Class from Fmt and Type, as the port classifies a header
  function automatic int class_of(input logic [31:0] dw0);
    if ((dw0[28:24] == 5'b00000 && dw0[30]) || dw0[28:27] == 2'b10)
      return POSTED;
    if (dw0[28:25] == 4'b0101)
      return COMPLETION;
    return NON_POSTED;
  endfunction

  logic [31:0] next_id = 32'hA000_0000;

  function automatic tlp_t make_tlp(input tlp_kind_t kind, input int length_dw, input bit four_dw);
    tlp_t        tlp;
    logic [2:0]  fmt;
    logic [4:0]  kind_code;
    int          payload_dw;

    payload_dw = 0;
    case (kind)
      MEMORY_READ: begin
        fmt       = four_dw ? 3'b001 : 3'b000;
        kind_code = 5'b00000;
      end
      MEMORY_WRITE: begin
        fmt        = four_dw ? 3'b011 : 3'b010;
        kind_code  = 5'b00000;
        payload_dw = length_dw;
      end
      CONFIG_WRITE: begin
        fmt        = 3'b010;
        kind_code  = 5'b00100;
        length_dw  = 1;
        payload_dw = 1;
      end
      MESSAGE: begin
        fmt       = 3'b001;
        kind_code = 5'b10100;
        length_dw = 0;
        four_dw   = 1;
      end
      COMPLETION_EMPTY: begin
        fmt       = 3'b000;
        kind_code = 5'b01010;
        length_dw = 0;
        four_dw   = 0;
      end
      default: begin
        fmt        = 3'b010;
        kind_code  = 5'b01010;
        payload_dw = length_dw;
        four_dw    = 0;
      end
    endcase

    tlp.id          = next_id;
    next_id         = next_id + 32'd1;
    tlp.dw0         = {fmt, kind_code, 14'd0, length_dw[9:0]};
    tlp.class_index = class_of(tlp.dw0);
    tlp.droppable   = 0;
    tlp.order       = 0;
    if (payload_dw == 0) begin
      tlp.beats   = 1;
      tlp.last_dw = four_dw ? 2'd3 : 2'd2;
    end else begin
      tlp.beats   = 1 + (payload_dw + 3) / 4;
      tlp.last_dw = 2'((payload_dw - 1) % 4);
    end
    return tlp;
  endfunction

  // Header DW2 carries the id, so a beat on dl_ names its TLP.
  function automatic logic [127:0] beat_data(input tlp_t tlp, input int index);
    logic [127:0] data;

    if (index == 0)
      return {~tlp.id, tlp.id, 16'h0100, tlp.id[7:0], 8'h0f, tlp.dw0};
    for (int word = 0; word < 4; word++)
      data[32*word +: 32] = {tlp.id[15:0], 8'(index), 8'(word)};
    return data;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Switch-core side
  tlp_t send_queue [$];
  tlp_t current;
  bit   sending = 0;
  int   beat_index = 0;
  bit   beat_taken = 0;
  bit   sop_offered = 0;
  int   header_credits [3] = '{64, 16, 16};
  int   data_credits [3] = '{128, 32, 96};

  // Data-link side
  bit   link_request = 0;
  bit   sleeping = 0;
  bit   tl_reset_seen = 1;

  // Scoreboard: TLPs accepted and not yet sent or discarded, oldest first
  tlp_t queued [$];
  int   accept_order = 0;
  logic [127:0] out_beats [$];
  bit   out_open = 0;

  // Counts since the last core reset
  int   epoch_accepted [3];
  int   epoch_payload [3];
  int   epoch_header_returns [3];
  int   epoch_data_returns [3];
  int   epoch_sent [3];
  int   epoch_stat_in = 0;
  int   epoch_stat_out = 0;

  // Counts over the run
  int   total_accepted = 0;
  int   total_sent = 0;
  int   total_discarded = 0;
  int   total_np_discard = 0;
  int   total_lost = 0;
  int   total_resets = 0;
  int   total_accepts = 0;
  int   total_rejects = 0;
  int   requests_cut = 0;

  // L1 answers
  int   answer_due [$];
  bit   last_answer_accept = 0;

  // Edge tracking
  bit   reset_at_edge = 1;
  bit   reset_seen = 0;
  int   release_edge = -1;
  bit   init_pending = 0;
  bit   link_at_edge = 0;
  bit   stalled = 0;
  logic [131:0] stalled_beat;

  // ==========================================================================
  // Checks at the falling edge
  // ==========================================================================
  // At the falling edge after edge n the outputs hold what edge n registered,
  // and the inputs are those that edge n+1 will sample.

  task automatic check_reset_values();
    if (sw_tlp_ready   !== 1'b0)  fail("sw_tlp_ready is not 0 in reset");
    if (sw_credit_init !== 1'b1)  fail("sw_credit_init is not 1 in reset");
    if (sw_cr_hdr      !== 3'd0)  fail("sw_cr_hdr is not 0 in reset");
    if (sw_cr_data     !== 3'd0)  fail("sw_cr_data is not 0 in reset");
    if (sw_np_discard  !== 1'b0)  fail("sw_np_discard is not 0 in reset");
    if (dl_tlp_valid   !== 1'b0)  fail("dl_tlp_valid is not 0 in reset");
    if (dl_tl_reset    !== 1'b1)  fail("dl_tl_reset is not 1 in reset");
    if (dl_l0s_req     !== 1'b0)  fail("dl_l0s_req is not 0 in reset");
    if (dl_l1_accept   !== 1'b0)  fail("dl_l1_accept is not 0 in reset");
    if (dl_l1_reject   !== 1'b0)  fail("dl_l1_reject is not 0 in reset");
    if (dl_exit_req    !== 1'b0)  fail("dl_exit_req is not 0 in reset");
    if (dl_l12_allow   !== 1'b0)  fail("dl_l12_allow is not 0 in reset");
    if (stat_tlp_in    !== 1'b0)  fail("stat_tlp_in is not 0 in reset");
    if (stat_tlp_out   !== 1'b0)  fail("stat_tlp_out is not 0 in reset");
    if (stat_l1_accept !== 1'b0)  fail("stat_l1_accept is not 0 in reset");
    if (stat_l1_reject !== 1'b0)  fail("stat_l1_reject is not 0 in reset");
    if (stat_l0s_entry !== 1'b0)  fail("stat_l0s_entry is not 0 in reset");
  endtask

  task automatic check_known();
    if ($isunknown({sw_tlp_ready, sw_credit_init, sw_cr_hdr, sw_cr_data, sw_np_discard,
                    dl_tlp_valid, dl_tl_reset, dl_l0s_req, dl_l1_accept, dl_l1_reject,
                    dl_exit_req, dl_l12_allow, stat_tlp_in, stat_tlp_out, stat_l1_accept,
                    stat_l1_reject, stat_l0s_entry}))
      fail("control output unknown after reset");
  endtask

  // Credit init after release
  task automatic check_credit_init();
    if (reset_at_edge) begin
      init_pending = 1;
      release_edge = -1;
    end else if (init_pending) begin
      if (release_edge < 0)
        release_edge = cycle;
      if (!sw_credit_init)
        init_pending = 0;
      else if (cycle - release_edge >= 8) begin
        fail($sformatf("sw_credit_init still high 8 cycles after the release at edge %0d", release_edge));
        init_pending = 0;
      end
    end
    if (sw_credit_init && sw_tlp_ready)
      fail("sw_tlp_ready high while sw_credit_init is high");
    if (sw_credit_init && (sw_cr_hdr != 3'd0 || sw_cr_data != 3'd0))
      fail("credit returned while sw_credit_init is high");
  endtask

  task automatic count_credit_returns();
    for (int c = 0; c < 3; c++) begin
      if (sw_cr_hdr[c]) begin
        epoch_header_returns[c]++;
        header_credits[c]++;
        if (header_credits[c] > header_limit(c))
          fail($sformatf("%s header credit returned beyond the %0d taken", class_name(c), header_limit(c)));
      end
      if (sw_cr_data[c]) begin
        epoch_data_returns[c]++;
        data_credits[c]++;
        if (data_credits[c] > data_limit(c))
          fail($sformatf("%s data credit returned beyond the %0d taken", class_name(c), data_limit(c)));
      end
    end
  endtask

  // L1 answers: one pulse on accept or reject, first sampled three edges
  // after the request, unless one of the three edges samples the reset.
  task automatic check_l1_answers(input bit reset_next);
    bit answered;
    bit owed;

    answered = dl_l1_accept | dl_l1_reject;
    owed = 0;
    foreach (answer_due[i])
      if (answer_due[i] == cycle)
        owed = 1;
    answer_due = answer_due.find with (item > cycle);

    if (stat_l1_accept !== dl_l1_accept || stat_l1_reject !== dl_l1_reject)
      fail("stat_l1_accept or stat_l1_reject differs from its dl_ answer");
    if (dl_l1_accept && dl_l1_reject)
      fail("dl_l1_accept and dl_l1_reject high together");
    if (answered && !owed)
      fail($sformatf("L1 answer with no request (%s)", dl_l1_accept ? "accept" : "reject"));
    if (owed && !answered)
      fail($sformatf("no L1 answer to the request sampled at edge %0d", cycle - 2));
    if (answered) begin
      last_answer_accept = dl_l1_accept;
      if (dl_l1_accept)
        total_accepts++;
      else
        total_rejects++;
    end

    if (dl_l1_req)
      answer_due.push_back(cycle + 3);
    if (reset_next) begin
      foreach (answer_due[i])
        if (answer_due[i] <= cycle + 3)
          requests_cut++;
      answer_due = answer_due.find with (item > cycle + 3);
    end
  endtask

  task automatic count_events();
    if (stat_tlp_in)
      epoch_stat_in++;
    if (stat_tlp_out)
      epoch_stat_out++;
  endtask

  task automatic take_np_discard();
    int place;

    if (!sw_np_discard)
      return;
    total_np_discard++;
    place = oldest_of_class(NON_POSTED);
    if (place < 0) begin
      fail("sw_np_discard with no non-posted request queued");
      return;
    end
    if (!queued[place].droppable)
      fail($sformatf("sw_np_discard for request %08h, accepted with the link up and never taken down",
                     queued[place].id));
    queued.delete(place);
    total_discarded++;
  endtask

  function automatic int oldest_of_class(input int class_index);
    foreach (queued[i])
      if (queued[i].class_index == class_index)
        return i;
    return -1;
  endfunction

  function automatic int find_queued(input logic [31:0] id);
    foreach (queued[i])
      if (queued[i].id == id)
        return i;
    return -1;
  endfunction

  // A TLP leaving on dl_ must be queued in its class, behind only TLPs that
  // the link going down allowed to be dropped, and whole.
  task automatic finish_output();
    tlp_t tlp;
    int   class_index;
    int   place;
    logic [31:0] id;

    class_index = class_of(out_beats[0][31:0]);
    id = out_beats[0][95:64];
    place = find_queued(id);
    if (place < 0 || queued[place].class_index != class_index) begin
      fail($sformatf("TLP %08h sent on dl_ was never queued as %s", id, class_name(class_index)));
      return;
    end
    tlp = queued[place];
    queued.delete(place);

    // Earlier TLPs of the class are gone by now, discarded after a link down
    for (int i = place - 1; i >= 0; i--) begin
      if (queued[i].class_index != class_index)
        continue;
      if (class_index == NON_POSTED || !queued[i].droppable)
        fail($sformatf("%s TLP %08h passed TLP %08h, which was neither sent nor discarded",
                       class_name(class_index), id, queued[i].id));
      queued.delete(i);
      total_discarded++;
    end

    if (out_beats.size() != tlp.beats)
      fail($sformatf("TLP %08h sent with %0d beats, %0d taken in", id, out_beats.size(), tlp.beats));
    foreach (out_beats[i])
      if (i < tlp.beats && out_beats[i] !== beat_data(tlp, i))
        fail($sformatf("TLP %08h beat %0d data differs", id, i));

    if (class_index != POSTED)
      foreach (queued[i])
        if (queued[i].class_index == POSTED && !queued[i].droppable && queued[i].order < tlp.order)
          fail($sformatf("%s TLP %08h passed posted TLP %08h", class_name(class_index), id, queued[i].id));

    epoch_sent[class_index]++;
    total_sent++;
  endtask

  task automatic watch_dl_stream();
    if (!link_at_edge && dl_tlp_valid)
      fail("dl_tlp_valid high after an edge that sampled dl_link_up low");
    if (stalled && !reset_at_edge && link_at_edge &&
        (!dl_tlp_valid || {dl_tlp_sop, dl_tlp_eop, dl_tlp_last_dw, dl_tlp_data} !== stalled_beat))
      fail("dl_ beat withdrawn or changed before the data-link layer took it");

    stalled = dl_tlp_valid && !dl_tlp_ready;
    stalled_beat = {dl_tlp_sop, dl_tlp_eop, dl_tlp_last_dw, dl_tlp_data};
    if (!(dl_tlp_valid && dl_tlp_ready))
      return;

    if (dl_tlp_sop && out_open)
      fail("dl_ beat with sop inside an open TLP");
    if (!dl_tlp_sop && !out_open)
      fail("dl_ beat without sop outside a TLP");
    if (dl_tlp_sop) begin
      out_beats.delete();
      out_open = 1;
    end
    if (!out_open)
      return;
    out_beats.push_back(dl_tlp_data);
    if (dl_tlp_eop) begin
      if (dl_tlp_last_dw !== beat_last_dw_expected())
        fail($sformatf("TLP %08h sent with last_dw %0d", out_beats[0][95:64], dl_tlp_last_dw));
      finish_output();
      out_open = 0;
    end
  endtask

  function automatic logic [1:0] beat_last_dw_expected();
    int place;

    place = find_queued(out_beats[0][95:64]);
    return (place < 0) ? dl_tlp_last_dw : queued[place].last_dw;
  endfunction

  // Beat handed over on sw_ at the coming edge
  task automatic take_sw_beat(input bit reset_next);
    tlp_t tlp;

    if (!(sw_tlp_valid && sw_tlp_ready))
      return;
    beat_taken = 1;

    // A header beat handed over at an edge that samples the reset is lost
    // with the rest of the port's state.
    if (beat_index == 0 && !reset_next) begin
      tlp = current;
      tlp.droppable = !dl_link_up;
      tlp.order = accept_order++;
      queued.push_back(tlp);
      epoch_accepted[tlp.class_index]++;
      epoch_payload[tlp.class_index] += tlp.beats - 1;
      total_accepted++;
    end

    beat_index++;
    if (beat_index == current.beats)
      sending = 0;
  endtask

  // The switch core reloads its counts while sw_credit_init is high. A TLP
  // whose header beat is still waiting keeps the credits that it took.
  task automatic reload_credits();
    if (!sw_credit_init)
      return;
    for (int c = 0; c < 3; c++) begin
      header_credits[c] = header_limit(c);
      data_credits[c] = data_limit(c);
    end
    if (sending && beat_index == 0) begin
      header_credits[current.class_index]--;
      data_credits[current.class_index] -= current.beats - 1;
    end
  endtask

  // Everything queued at the reset edge is lost, without np_discard pulses.
  task automatic cut_by_reset();
    total_lost += queued.size();
    queued.delete();
    for (int c = 0; c < 3; c++) begin
      epoch_accepted[c] = 0;
      epoch_payload[c] = 0;
      epoch_header_returns[c] = 0;
      epoch_data_returns[c] = 0;
      epoch_sent[c] = 0;
    end
    epoch_stat_in = 0;
    epoch_stat_out = 0;
    out_open = 0;
    out_beats.delete();
  endtask

  always @(negedge core_clk) begin
    bit reset_next;

    reset_next = !core_rst_n;

    if (reset_at_edge) begin
      check_reset_values();
      reset_seen = 1;
    end
    if (reset_seen)
      check_known();
    check_credit_init();
    count_credit_returns();
    check_l1_answers(reset_next);
    count_events();
    take_np_discard();
    watch_dl_stream();
    take_sw_beat(reset_next);
    reload_credits();

    // Link down at the coming edge
    if (!dl_link_up) begin
      foreach (queued[i])
        queued[i].droppable = 1;
      out_open = 0;
    end
    if (reset_next && !reset_at_edge)
      total_resets++;
    if (reset_next)
      cut_by_reset();

    tl_reset_seen = dl_tl_reset;
    reset_at_edge = reset_next;
    link_at_edge = dl_link_up;
  end

  // ==========================================================================
  // Switch-core driver
  // ==========================================================================
  // Inputs change a quarter period after the rising edge. A beat once offered
  // stays until it is taken, and gaps fall only between beats.

  always begin
    @(posedge core_clk);
    #(period_ns / 4.0);

    if (!sending && send_queue.size() != 0 && $urandom_range(3) != 0) begin
      tlp_t waiting;

      waiting = send_queue[0];
      if (header_credits[waiting.class_index] >= 1 && data_credits[waiting.class_index] >= waiting.beats - 1) begin
        void'(send_queue.pop_front());
        current = waiting;
        sending = 1;
        beat_index = 0;
        header_credits[waiting.class_index]--;
        data_credits[waiting.class_index] -= waiting.beats - 1;
      end
    end

    if (!sw_tlp_valid || beat_taken) begin
      if (sending && (beat_index == 0 || $urandom_range(7) != 0)) begin
        sw_tlp_valid   = 1;
        sw_tlp_sop     = (beat_index == 0);
        sw_tlp_eop     = (beat_index == current.beats - 1);
        sw_tlp_last_dw = (beat_index == current.beats - 1) ? current.last_dw : 2'd0;
        sw_tlp_data    = beat_data(current, beat_index);
      end else begin
        sw_tlp_valid = 0;
        sw_tlp_sop   = 0;
        sw_tlp_eop   = 0;
      end
    end
    beat_taken = 0;

    pm_wake = (sw_tlp_valid && sw_tlp_sop) || sop_offered;
    sop_offered = sw_tlp_valid && sw_tlp_sop;
  end

  // ==========================================================================
  // Data-link layer
  // ==========================================================================
  // The link is held down while dl_tl_reset is high, as the data-link layer
  // must take it down before the transaction layer leaves reset.

  always begin
    bit live;

    @(posedge core_clk);
    #(period_ns / 4.0);

    live = link_request && !tl_reset_seen;
    dl_link_up     = live;
    dl_pm_state    = !live ? 3'd6 : sleeping ? 3'd2 : 3'd0;
    dl_fc_infinite = live ? 6'h3f : 6'h00;
    dl_tlp_ready   = live && !sleeping && $urandom_range(3) != 0;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic next_cycle();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      next_cycle();
  endtask

  task automatic send(input tlp_t tlp);
    send_queue.push_back(tlp);
  endtask

  task automatic send_mix(input int count, input int seed);
    for (int i = 0; i < count; i++) begin
      case ((i + seed) % 7)
        0: send(make_tlp(MEMORY_READ, 16, 0));
        1: send(make_tlp(MEMORY_WRITE, 1 + (i * 13 + seed) % 128, (i % 2) == 1));
        2: send(make_tlp(MEMORY_READ, 1, 1));
        3: send(make_tlp(COMPLETION_DATA, 1 + (i * 7 + seed) % 64, 0));
        4: send(make_tlp(CONFIG_WRITE, 1, 0));
        5: send(make_tlp(MESSAGE, 0, 1));
        default: send(make_tlp(COMPLETION_EMPTY, 0, 0));
      endcase
    end
  endtask

  task automatic wait_sent(input string label);
    int waited;

    waited = 0;
    while (sending || send_queue.size() != 0) begin
      next_cycle();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: switch-core stream stuck with %0d TLPs to send", label, send_queue.size()));
        return;
      end
    end
  endtask

  function automatic bit port_busy();
    if (sending || send_queue.size() != 0 || dl_tlp_valid || out_open)
      return 1;
    for (int c = 0; c < 3; c++)
      if (header_credits[c] != header_limit(c) || data_credits[c] != data_limit(c))
        return 1;
    return 0;
  endfunction

  // Wait for every credit to come back and the dl_ stream to go quiet, then
  // settle the TLPs that were neither sent nor reported.
  task automatic drain(input string label, input int limit);
    int waited;
    int quiet;

    waited = 0;
    quiet = 0;
    while (quiet < 24) begin
      next_cycle();
      waited++;
      quiet = port_busy() ? 0 : quiet + 1;
      if (waited > limit) begin
        fail($sformatf("%s: port not empty %0d cycles after the last TLP was taken", label, limit));
        break;
      end
    end

    foreach (queued[i]) begin
      if (queued[i].class_index == NON_POSTED)
        fail($sformatf("%s: non-posted request %08h neither sent nor reported by sw_np_discard",
                       label, queued[i].id));
      else if (!queued[i].droppable)
        fail($sformatf("%s: %s TLP %08h never sent", label, class_name(queued[i].class_index), queued[i].id));
      total_discarded++;
    end
    queued.delete();

    for (int c = 0; c < 3; c++) begin
      if (epoch_header_returns[c] != epoch_accepted[c])
        fail($sformatf("%s: %0d %s header credits returned for %0d TLPs", label,
                       epoch_header_returns[c], class_name(c), epoch_accepted[c]));
      if (epoch_data_returns[c] != epoch_payload[c])
        fail($sformatf("%s: %0d %s data credits returned for %0d payload beats", label,
                       epoch_data_returns[c], class_name(c), epoch_payload[c]));
    end
    if (epoch_stat_in != epoch_accepted[0] + epoch_accepted[1] + epoch_accepted[2])
      fail($sformatf("%s: %0d stat_tlp_in pulses for %0d TLPs", label, epoch_stat_in,
                     epoch_accepted[0] + epoch_accepted[1] + epoch_accepted[2]));
    if (epoch_stat_out != epoch_sent[0] + epoch_sent[1] + epoch_sent[2])
      fail($sformatf("%s: %0d stat_tlp_out pulses for %0d TLPs sent", label, epoch_stat_out,
                     epoch_sent[0] + epoch_sent[1] + epoch_sent[2]));
  endtask

  task automatic link_up();
    while (tl_reset_seen)
      next_cycle();
    link_request = 1;
    wait_cycles(6);
  endtask

  task automatic link_down();
    link_request = 0;
    wait_cycles(2);
  endtask

  // One request pulse with a known answer. After an accept the link enters
  // L1.0 and returns to L0, which ends the port's hold on new TLPs.
  task automatic l1_request(input bit expect_accept, input string label);
    int answers_before;

    answers_before = total_accepts + total_rejects;
    dl_l1_req = 1;
    next_cycle();
    dl_l1_req = 0;
    wait_cycles(4);
    if (total_accepts + total_rejects != answers_before + 1)
      fail($sformatf("%s: %0d L1 answers to one request", label, total_accepts + total_rejects - answers_before));
    else if (last_answer_accept != expect_accept)
      fail($sformatf("%s: L1 request %s, expected %s", label,
                     last_answer_accept ? "accepted" : "rejected", expect_accept ? "accept" : "reject"));
    if (last_answer_accept) begin
      sleeping = 1;
      wait_cycles(12);
      sleeping = 0;
      wait_cycles(6);
    end
  endtask

  // Request sampled `offset` edges from the last edge before the reset takes
  // effect, with traffic of one style around the reset.
  task automatic reset_sweep(input int offset, input int style);
    string label;

    label = $sformatf("reset with request at offset %0d, style %0d", offset, style);

    case (style)
      // Link up, TLPs on their way out
      1: begin
        send_mix(14, offset + 9);
        wait_cycles(30);
      end
      // Link down, TLPs being discarded
      2: begin
        link_down();
        send_mix(14, offset + 4);
        wait_cycles(24);
      end
      default: ;
    endcase

    for (int step = 0; step < 5; step++) begin
      dl_l1_req = (step == 3 + offset);
      if (step == 4) begin
        core_rst_n = 0;
        link_request = 0;
      end
      next_cycle();
    end
    dl_l1_req = 0;

    // TLPs waiting for the first cycle after the reset
    if (style == 3)
      send_mix(5, offset + 2);
    wait_cycles(5);
    core_rst_n = 1;

    wait_cycles(20);
    link_up();
    wait_cycles(14);
    wait_sent(label);
    drain(label, 4000);

    l1_request(1, $sformatf("%s, request after reset", label));
    send_mix(6, offset + 5);
    wait_sent(label);
    drain($sformatf("%s, traffic after reset", label), 4000);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    int np_before;
    int sent_before;

    // Power-up reset
    wait_cycles(8);
    core_rst_n = 1;
    wait_cycles(12);

    // Link down from the start: everything is read out and discarded
    np_before = total_np_discard;
    for (int i = 0; i < 20; i++) begin
      send(make_tlp(MEMORY_READ, 1 + i, (i % 2) == 1));
      if (i % 3 == 0)
        send(make_tlp(MEMORY_WRITE, 4 * i + 3, (i % 2) == 0));
      if (i % 5 == 0)
        send(make_tlp(COMPLETION_DATA, 8 + i, 0));
    end
    wait_sent("link down from the start");
    drain("link down from the start", 400);
    if (total_np_discard - np_before != 20)
      fail($sformatf("%0d sw_np_discard pulses for 20 non-posted requests", total_np_discard - np_before));

    l1_request(0, "link down");

    // Link up: TLPs leave whole, none discarded
    link_up();
    np_before = total_np_discard;
    sent_before = total_sent;
    send_mix(40, 0);
    wait_sent("link up");
    drain("link up", 4000);
    if (total_np_discard != np_before)
      fail($sformatf("%0d sw_np_discard pulses with the link up", total_np_discard - np_before));
    if (total_sent - sent_before != 40)
      fail($sformatf("%0d of 40 TLPs sent with the link up", total_sent - sent_before));

    // L1 accepted when idle, rejected with TLPs queued
    wait_cycles(4);
    l1_request(1, "idle in L0");
    for (int i = 0; i < 8; i++)
      send(make_tlp(MEMORY_WRITE, 128, 0));
    wait_cycles(40);
    l1_request(0, "TLPs queued");
    wait_sent("L1 with TLPs queued");
    drain("L1 with TLPs queued", 4000);

    // Link down in mid-traffic, then up again
    send_mix(30, 3);
    wait_cycles(40);
    link_down();
    send_mix(10, 5);
    wait_sent("link down in mid-traffic");
    drain("link down in mid-traffic", 400);
    link_up();
    sent_before = total_sent;
    send_mix(12, 6);
    wait_sent("link up again");
    drain("link up again", 4000);
    if (total_sent - sent_before != 12)
      fail($sformatf("%0d of 12 TLPs sent after the link came up again", total_sent - sent_before));

    // Core reset with an L1 request at each offset around it
    for (int style = 0; style < 4; style++)
      for (int offset = -3; offset <= 1; offset++)
        reset_sweep(offset, style);

    // Closing traffic
    send_mix(21, 1);
    wait_sent("closing traffic");
    drain("closing traffic", 4000);

    // Every check must have had something to check
    if (total_np_discard == 0 || total_accepts == 0 || total_rejects == 0 ||
        requests_cut == 0 || total_resets < 20 || total_lost == 0)
      fail("a check had nothing to check");
    if (total_accepted != total_sent + total_discarded + total_lost)
      fail($sformatf("%0d TLPs taken in, %0d sent, %0d discarded, %0d lost to core resets",
                     total_accepted, total_sent, total_discarded, total_lost));

    $display("TLPs taken in %0d, sent %0d, discarded %0d (%0d non-posted), lost to core resets %0d",
             total_accepted, total_sent, total_discarded, total_np_discard, total_lost);
    $display("core resets %0d, L1 accepts %0d, rejects %0d, requests cut by reset %0d",
             total_resets, total_accepts, total_rejects, requests_cut);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
