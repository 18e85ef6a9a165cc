// ============================================================================
// clock_gates.sv - partition gate set for the synchronous clocks
// ============================================================================

module clock_gates (
    input  logic clk_core,
    input  logic div2_enable,
    input  logic div4_enable,
    input  logic test_mode,
    output logic gclk_core,
    output logic gclk_div2,
    output logic gclk_div4
);

    // every edge, a gate of the same type as the divided clocks
    clock_gate u_gate_core (
        .clk         (clk_core),
        .enable      (1'b1),
        .test_enable (test_mode),
        .gated_clk   (gclk_core)
    );

    // every second edge
    clock_gate u_gate_div2 (
        .clk         (clk_core),
        .enable      (div2_enable),
        .test_enable (test_mode),
        .gated_clk   (gclk_div2)
    );

    // every fourth edge
    clock_gate u_gate_div4 (
        .clk         (clk_core),
        .enable      (div4_enable),
        .test_enable (test_mode),
        .gated_clk   (gclk_div4)
    );

endmodule
