// ============================================================================
// cell_models.sv - behavioural kit cell models for simulation
// ============================================================================

// clock gate with test enable, latch open while the clock is low
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
    output logic X,
    input  logic A0,
    input  logic A1,
    input  logic S
);

    assign X = S ? A1 : A0;

endmodule
