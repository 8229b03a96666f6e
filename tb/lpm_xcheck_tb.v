// ============================================================================
// lpm_xcheck_tb.v
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module lpm_xcheck_tb;

    reg core_clk = 1'b0;
    reg fabric_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg fabric_rst_n = 1'b0;

    always #0.5 core_clk = ~core_clk;
    always #2.0 fabric_clk = ~fabric_clk;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    wire [34:0] scan_out;
    wire        sw0_tlp_ready;
    wire        sw0_credit_init;
    wire [2:0]  sw0_cr_hdr;
    wire [2:0]  sw0_cr_data;
    wire        sw0_np_discard;
    wire        sw1_tlp_ready;
    wire        sw1_credit_init;
    wire [2:0]  sw1_cr_hdr;
    wire [2:0]  sw1_cr_data;
    wire        sw1_np_discard;
    wire        sw2_tlp_ready;
    wire        sw2_credit_init;
    wire [2:0]  sw2_cr_hdr;
    wire [2:0]  sw2_cr_data;
    wire        sw2_np_discard;
    wire        sw3_tlp_ready;
    wire        sw3_credit_init;
    wire [2:0]  sw3_cr_hdr;
    wire [2:0]  sw3_cr_data;
    wire        sw3_np_discard;
    wire        dl0_tlp_valid;
    wire        dl0_tlp_sop;
    wire        dl0_tlp_eop;
    wire [1:0]  dl0_tlp_last_dw;
    wire        dl0_tl_reset;
    wire        dl0_l0s_req;
    wire        dl0_l1_accept;
    wire        dl0_l1_reject;
    wire        dl0_exit_req;
    wire        dl0_l12_allow;
    wire        dl1_tlp_valid;
    wire        dl1_tlp_sop;
    wire        dl1_tlp_eop;
    wire [1:0]  dl1_tlp_last_dw;
    wire        dl1_tl_reset;
    wire        dl1_l0s_req;
    wire        dl1_l1_accept;
    wire        dl1_l1_reject;
    wire        dl1_exit_req;
    wire        dl1_l12_allow;
    wire        dl2_tlp_valid;
    wire        dl2_tlp_sop;
    wire        dl2_tlp_eop;
    wire [1:0]  dl2_tlp_last_dw;
    wire        dl2_tl_reset;
    wire        dl2_l0s_req;
    wire        dl2_l1_accept;
    wire        dl2_l1_reject;
    wire        dl2_exit_req;
    wire        dl2_l12_allow;
    wire        dl3_tlp_valid;
    wire        dl3_tlp_sop;
    wire        dl3_tlp_eop;
    wire [1:0]  dl3_tlp_last_dw;
    wire        dl3_tl_reset;
    wire        dl3_l0s_req;
    wire        dl3_l1_accept;
    wire        dl3_l1_reject;
    wire        dl3_exit_req;
    wire        dl3_l12_allow;
    wire        up_l1_req;
    wire        up_exit_req;
    wire        up_ltr_valid;
    wire [9:0]  up_ltr_value;
    wire [2:0]  up_ltr_scale;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [127:0] dl0_tlp_data;
    wire [127:0] dl1_tlp_data;
    wire [127:0] dl2_tlp_data;
    wire [127:0] dl3_tlp_data;
    wire [31:0]  ahb_hrdata;

    // ------------------------------------------------------------------------
    // Design, every input at a known value
    // ------------------------------------------------------------------------

    lpm_top dut (
        .core_clk         (core_clk),
        .fabric_clk       (fabric_clk),
        .core_rst_n       (core_rst_n),
        .fabric_rst_n     (fabric_rst_n),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (35'd0),
        .scan_out         (scan_out),
        .sw0_tlp_valid   (1'b0),
        .sw0_tlp_ready   (sw0_tlp_ready),
        .sw0_tlp_sop     (1'b0),
        .sw0_tlp_eop     (1'b0),
        .sw0_tlp_last_dw (2'd0),
        .sw0_tlp_data    (128'd0),
        .sw0_credit_init (sw0_credit_init),
        .sw0_cr_hdr      (sw0_cr_hdr),
        .sw0_cr_data     (sw0_cr_data),
        .sw0_np_discard  (sw0_np_discard),
        .sw1_tlp_valid   (1'b0),
        .sw1_tlp_ready   (sw1_tlp_ready),
        .sw1_tlp_sop     (1'b0),
        .sw1_tlp_eop     (1'b0),
        .sw1_tlp_last_dw (2'd0),
        .sw1_tlp_data    (128'd0),
        .sw1_credit_init (sw1_credit_init),
        .sw1_cr_hdr      (sw1_cr_hdr),
        .sw1_cr_data     (sw1_cr_data),
        .sw1_np_discard  (sw1_np_discard),
        .sw2_tlp_valid   (1'b0),
        .sw2_tlp_ready   (sw2_tlp_ready),
        .sw2_tlp_sop     (1'b0),
        .sw2_tlp_eop     (1'b0),
        .sw2_tlp_last_dw (2'd0),
        .sw2_tlp_data    (128'd0),
        .sw2_credit_init (sw2_credit_init),
        .sw2_cr_hdr      (sw2_cr_hdr),
        .sw2_cr_data     (sw2_cr_data),
        .sw2_np_discard  (sw2_np_discard),
        .sw3_tlp_valid   (1'b0),
        .sw3_tlp_ready   (sw3_tlp_ready),
        .sw3_tlp_sop     (1'b0),
        .sw3_tlp_eop     (1'b0),
        .sw3_tlp_last_dw (2'd0),
        .sw3_tlp_data    (128'd0),
        .sw3_credit_init (sw3_credit_init),
        .sw3_cr_hdr      (sw3_cr_hdr),
        .sw3_cr_data     (sw3_cr_data),
        .sw3_np_discard  (sw3_np_discard),
        .dl0_tlp_valid   (dl0_tlp_valid),
        .dl0_tlp_ready   (1'b0),
        .dl0_tlp_sop     (dl0_tlp_sop),
        .dl0_tlp_eop     (dl0_tlp_eop),
        .dl0_tlp_last_dw (dl0_tlp_last_dw),
        .dl0_tlp_data    (dl0_tlp_data),
        .dl0_link_up     (1'b0),
        .dl0_fc_ph       (8'd0),
        .dl0_fc_pd       (12'd0),
        .dl0_fc_nph      (8'd0),
        .dl0_fc_npd      (12'd0),
        .dl0_fc_cplh     (8'd0),
        .dl0_fc_cpld     (12'd0),
        .dl0_fc_infinite (6'd0),
        .dl0_tl_reset    (dl0_tl_reset),
        .dl0_pm_state    (3'd6),
        .dl0_l0s_req     (dl0_l0s_req),
        .dl0_l1_req      (1'b0),
        .dl0_l1_accept   (dl0_l1_accept),
        .dl0_l1_reject   (dl0_l1_reject),
        .dl0_exit_req    (dl0_exit_req),
        .dl0_l12_allow   (dl0_l12_allow),
        .dl0_ltr_valid   (1'b0),
        .dl0_ltr_value   (10'd0),
        .dl0_ltr_scale   (3'd0),
        .dl1_tlp_valid   (dl1_tlp_valid),
        .dl1_tlp_ready   (1'b0),
        .dl1_tlp_sop     (dl1_tlp_sop),
        .dl1_tlp_eop     (dl1_tlp_eop),
        .dl1_tlp_last_dw (dl1_tlp_last_dw),
        .dl1_tlp_data    (dl1_tlp_data),
        .dl1_link_up     (1'b0),
        .dl1_fc_ph       (8'd0),
        .dl1_fc_pd       (12'd0),
        .dl1_fc_nph      (8'd0),
        .dl1_fc_npd      (12'd0),
        .dl1_fc_cplh     (8'd0),
        .dl1_fc_cpld     (12'd0),
        .dl1_fc_infinite (6'd0),
        .dl1_tl_reset    (dl1_tl_reset),
        .dl1_pm_state    (3'd6),
        .dl1_l0s_req     (dl1_l0s_req),
        .dl1_l1_req      (1'b0),
        .dl1_l1_accept   (dl1_l1_accept),
        .dl1_l1_reject   (dl1_l1_reject),
        .dl1_exit_req    (dl1_exit_req),
        .dl1_l12_allow   (dl1_l12_allow),
        .dl1_ltr_valid   (1'b0),
        .dl1_ltr_value   (10'd0),
        .dl1_ltr_scale   (3'd0),
        .dl2_tlp_valid   (dl2_tlp_valid),
        .dl2_tlp_ready   (1'b0),
        .dl2_tlp_sop     (dl2_tlp_sop),
        .dl2_tlp_eop     (dl2_tlp_eop),
        .dl2_tlp_last_dw (dl2_tlp_last_dw),
        .dl2_tlp_data    (dl2_tlp_data),
        .dl2_link_up     (1'b0),
        .dl2_fc_ph       (8'd0),
        .dl2_fc_pd       (12'd0),
        .dl2_fc_nph      (8'd0),
        .dl2_fc_npd      (12'd0),
        .dl2_fc_cplh     (8'd0),
        .dl2_fc_cpld     (12'd0),
        .dl2_fc_infinite (6'd0),
        .dl2_tl_reset    (dl2_tl_reset),
        .dl2_pm_state    (3'd6),
        .dl2_l0s_req     (dl2_l0s_req),
        .dl2_l1_req      (1'b0),
        .dl2_l1_accept   (dl2_l1_accept),
        .dl2_l1_reject   (dl2_l1_reject),
        .dl2_exit_req    (dl2_exit_req),
        .dl2_l12_allow   (dl2_l12_allow),
        .dl2_ltr_valid   (1'b0),
        .dl2_ltr_value   (10'd0),
        .dl2_ltr_scale   (3'd0),
        .dl3_tlp_valid   (dl3_tlp_valid),
        .dl3_tlp_ready   (1'b0),
        .dl3_tlp_sop     (dl3_tlp_sop),
        .dl3_tlp_eop     (dl3_tlp_eop),
        .dl3_tlp_last_dw (dl3_tlp_last_dw),
        .dl3_tlp_data    (dl3_tlp_data),
        .dl3_link_up     (1'b0),
        .dl3_fc_ph       (8'd0),
        .dl3_fc_pd       (12'd0),
        .dl3_fc_nph      (8'd0),
        .dl3_fc_npd      (12'd0),
        .dl3_fc_cplh     (8'd0),
        .dl3_fc_cpld     (12'd0),
        .dl3_fc_infinite (6'd0),
        .dl3_tl_reset    (dl3_tl_reset),
        .dl3_pm_state    (3'd6),
        .dl3_l0s_req     (dl3_l0s_req),
        .dl3_l1_req      (1'b0),
        .dl3_l1_accept   (dl3_l1_accept),
        .dl3_l1_reject   (dl3_l1_reject),
        .dl3_exit_req    (dl3_exit_req),
        .dl3_l12_allow   (dl3_l12_allow),
        .dl3_ltr_valid   (1'b0),
        .dl3_ltr_value   (10'd0),
        .dl3_ltr_scale   (3'd0),
        .up_l1_req       (up_l1_req),
        .up_exit_req     (up_exit_req),
        .up_ltr_valid    (up_ltr_valid),
        .up_ltr_value    (up_ltr_value),
        .up_ltr_scale    (up_ltr_scale),
        .up_link_state   (3'd0),
        .ahb_hsel        (1'b0),
        .ahb_haddr       (12'd0),
        .ahb_htrans      (2'd0),
        .ahb_hwrite      (1'b0),
        .ahb_hsize       (3'd2),
        .ahb_hwdata      (32'd0),
        .ahb_hready      (1'b1),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata)
    );

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    integer failures = 0;

    task check_known;
        input [8*20-1:0] name;
        input            unknown;
        begin
            if (unknown) begin
                failures = failures + 1;
                $display("XCHECK unknown output %0s at %0t", name, $time);
            end
        end
    endtask

    task check_all;
        begin
            check_known("scan_out", ^scan_out === 1'bx);
            check_known("sw0_tlp_ready", ^sw0_tlp_ready === 1'bx);
            check_known("sw0_credit_init", ^sw0_credit_init === 1'bx);
            check_known("sw0_cr_hdr", ^sw0_cr_hdr === 1'bx);
            check_known("sw0_cr_data", ^sw0_cr_data === 1'bx);
            check_known("sw0_np_discard", ^sw0_np_discard === 1'bx);
            check_known("sw1_tlp_ready", ^sw1_tlp_ready === 1'bx);
            check_known("sw1_credit_init", ^sw1_credit_init === 1'bx);
            check_known("sw1_cr_hdr", ^sw1_cr_hdr === 1'bx);
            check_known("sw1_cr_data", ^sw1_cr_data === 1'bx);
            check_known("sw1_np_discard", ^sw1_np_discard === 1'bx);
            check_known("sw2_tlp_ready", ^sw2_tlp_ready === 1'bx);
            check_known("sw2_credit_init", ^sw2_credit_init === 1'bx);
            check_known("sw2_cr_hdr", ^sw2_cr_hdr === 1'bx);
            check_known("sw2_cr_data", ^sw2_cr_data === 1'bx);
            check_known("sw2_np_discard", ^sw2_np_discard === 1'bx);
            check_known("sw3_tlp_ready", ^sw3_tlp_ready === 1'bx);
            check_known("sw3_credit_init", ^sw3_credit_init === 1'bx);
            check_known("sw3_cr_hdr", ^sw3_cr_hdr === 1'bx);
            check_known("sw3_cr_data", ^sw3_cr_data === 1'bx);
            check_known("sw3_np_discard", ^sw3_np_discard === 1'bx);
            check_known("dl0_tlp_valid", ^dl0_tlp_valid === 1'bx);
            check_known("dl0_tlp_sop", ^dl0_tlp_sop === 1'bx);
            check_known("dl0_tlp_eop", ^dl0_tlp_eop === 1'bx);
            check_known("dl0_tlp_last_dw", ^dl0_tlp_last_dw === 1'bx);
            check_known("dl0_tl_reset", ^dl0_tl_reset === 1'bx);
            check_known("dl0_l0s_req", ^dl0_l0s_req === 1'bx);
            check_known("dl0_l1_accept", ^dl0_l1_accept === 1'bx);
            check_known("dl0_l1_reject", ^dl0_l1_reject === 1'bx);
            check_known("dl0_exit_req", ^dl0_exit_req === 1'bx);
            check_known("dl0_l12_allow", ^dl0_l12_allow === 1'bx);
            check_known("dl1_tlp_valid", ^dl1_tlp_valid === 1'bx);
            check_known("dl1_tlp_sop", ^dl1_tlp_sop === 1'bx);
            check_known("dl1_tlp_eop", ^dl1_tlp_eop === 1'bx);
            check_known("dl1_tlp_last_dw", ^dl1_tlp_last_dw === 1'bx);
            check_known("dl1_tl_reset", ^dl1_tl_reset === 1'bx);
            check_known("dl1_l0s_req", ^dl1_l0s_req === 1'bx);
            check_known("dl1_l1_accept", ^dl1_l1_accept === 1'bx);
            check_known("dl1_l1_reject", ^dl1_l1_reject === 1'bx);
            check_known("dl1_exit_req", ^dl1_exit_req === 1'bx);
            check_known("dl1_l12_allow", ^dl1_l12_allow === 1'bx);
            check_known("dl2_tlp_valid", ^dl2_tlp_valid === 1'bx);
            check_known("dl2_tlp_sop", ^dl2_tlp_sop === 1'bx);
            check_known("dl2_tlp_eop", ^dl2_tlp_eop === 1'bx);
            check_known("dl2_tlp_last_dw", ^dl2_tlp_last_dw === 1'bx);
            check_known("dl2_tl_reset", ^dl2_tl_reset === 1'bx);
            check_known("dl2_l0s_req", ^dl2_l0s_req === 1'bx);
            check_known("dl2_l1_accept", ^dl2_l1_accept === 1'bx);
            check_known("dl2_l1_reject", ^dl2_l1_reject === 1'bx);
            check_known("dl2_exit_req", ^dl2_exit_req === 1'bx);
            check_known("dl2_l12_allow", ^dl2_l12_allow === 1'bx);
            check_known("dl3_tlp_valid", ^dl3_tlp_valid === 1'bx);
            check_known("dl3_tlp_sop", ^dl3_tlp_sop === 1'bx);
            check_known("dl3_tlp_eop", ^dl3_tlp_eop === 1'bx);
            check_known("dl3_tlp_last_dw", ^dl3_tlp_last_dw === 1'bx);
            check_known("dl3_tl_reset", ^dl3_tl_reset === 1'bx);
            check_known("dl3_l0s_req", ^dl3_l0s_req === 1'bx);
            check_known("dl3_l1_accept", ^dl3_l1_accept === 1'bx);
            check_known("dl3_l1_reject", ^dl3_l1_reject === 1'bx);
            check_known("dl3_exit_req", ^dl3_exit_req === 1'bx);
            check_known("dl3_l12_allow", ^dl3_l12_allow === 1'bx);
            check_known("up_l1_req", ^up_l1_req === 1'bx);
            check_known("up_exit_req", ^up_exit_req === 1'bx);
            check_known("up_ltr_valid", ^up_ltr_valid === 1'bx);
            check_known("up_ltr_value", ^up_ltr_value === 1'bx);
            check_known("up_ltr_scale", ^up_ltr_scale === 1'bx);
            check_known("ahb_hreadyout", ^ahb_hreadyout === 1'bx);
            check_known("ahb_hresp", ^ahb_hresp === 1'bx);
        end
    endtask

    integer cycle;

    initial begin
        $timeformat(-9, 1, " ns", 1);

        // resets held over several cycles of both clocks
        #40.25;
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;

        // settle past the synchronizers, then check every core cycle
        repeat (12) @(negedge fabric_clk);
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            @(negedge core_clk);
            check_all;
        end

        if (failures == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d unknown output samples", failures);
        $finish;
    end

endmodule
