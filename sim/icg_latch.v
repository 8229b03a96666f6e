// ============================================================================
// icg_latch.v
// Behavioural model of the kit's integrated clock gate
// ============================================================================

// The kit's own model needs timing checks to work, so the gate is simulated
// here as a latch and an AND.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;
    always @(*)
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
