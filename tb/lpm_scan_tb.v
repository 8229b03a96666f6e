// ============================================================================
// lpm_scan_tb.v
// Gate-level scan shift through every chain
// ============================================================================

`timescale 1ns/1ps

module lpm_scan_tb;

`ifdef LPM_TOP
    localparam CHAINS = 35;
`else
    localparam CHAINS = 8;
`endif
    localparam HALF_PERIOD = 5.0;

    reg               clock = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // ------------------------------------------------------------------------
    // Design, shift mode
    // ------------------------------------------------------------------------

    // Functional inputs are left open. With scan_en high every scan flop
    // takes SI and every clock gate is open, so their unknown value reaches
    // no chain.
`ifdef LPM_TOP
    lpm_top dut (
        .core_clk     (clock),
        .fabric_clk   (clock),
        .core_rst_n   (1'b1),
        .fabric_rst_n (1'b1),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`else
    lpm_port dut (
        .core_clk     (clock),
        .core_rst_n   (1'b1),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer bound;
    integer pattern_cycles;
    integer total_cycles;

    // A single 1 at a place that differs between neighbouring chains, then
    // 0011 repeated, then zeros up to a closing 1. The pattern is kept
    // sparse because every flop toggle also drives the functional logic,
    // which sets the run time.
    function stimulus(input integer chain, input integer cycle);
        begin
            if (cycle < 16)
                stimulus = (cycle == 1 + chain % 13);
            else if (cycle < 48)
                stimulus = ((cycle - 16) >> 1) & 1;
            else
                stimulus = (cycle == pattern_cycles - 1);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Chain state
    // ------------------------------------------------------------------------

    reg     invert    [0:CHAINS-1];
    integer length    [0:CHAINS-1];
    integer misses    [0:CHAINS-1];
    integer first_miss[0:CHAINS-1];
    integer unknowns  [0:CHAINS-1];

    integer cycle;
    integer chain;
    reg     observed;
    reg     expected;

    initial begin
        if (!$value$plusargs("bound=%d", bound))
            bound = 2048;
        pattern_cycles = bound + 64;
        total_cycles   = pattern_cycles + bound + 16;

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            invert[chain]     = 1'b0;
            length[chain]     = -1;
            misses[chain]     = 0;
            first_miss[chain] = -1;
            unknowns[chain]   = 0;
        end

        // --------------------------------------------------------------------
        // Shift
        // --------------------------------------------------------------------

        // Every flop starts unknown, so the first known output is the first
        // stimulus bit, and its cycle is the chain's length. A flop that
        // takes a known value other than from SI shortens it.
        for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed = scan_out[chain];
                if (length[chain] < 0 && (observed === 1'b0 || observed === 1'b1)) begin
                    length[chain] = cycle;
                    invert[chain] = observed ^ stimulus(chain, 0);
                end
                if (length[chain] >= 0) begin
                    expected = stimulus(chain, cycle - length[chain]) ^ invert[chain];
                    if (observed !== 1'b0 && observed !== 1'b1)
                        unknowns[chain] = unknowns[chain] + 1;
                    if (observed !== expected) begin
                        if (misses[chain] == 0)
                            first_miss[chain] = cycle;
                        misses[chain] = misses[chain] + 1;
                    end
                end
                scan_in[chain] = stimulus(chain, cycle);
            end
            #(HALF_PERIOD) clock = 1'b1;
            #(HALF_PERIOD) clock = 1'b0;
        end

        // --------------------------------------------------------------------
        // Report
        // --------------------------------------------------------------------

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 0)
                $display("SCAN chain %0d no known output within %0d cycles", chain, total_cycles);
            else
                $display("SCAN chain %0d length %0d invert %0d misses %0d unknown %0d first_miss %0d",
                         chain, length[chain], invert[chain], misses[chain], unknowns[chain], first_miss[chain]);
        end
        $display("SCAN done after %0d cycles", total_cycles);
        $finish;
    end

endmodule
