// ============================================================================
// sync_cell.sv - multi-stage synchronizer
// ============================================================================

module sync_cell #(
    parameter int   STAGES      = 2,
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic clear,
    input  logic d,
    output logic q
);

    logic [STAGES-1:0] sync_stage;

    // clear is synchronous, for the far side of a crossing whose own
    // reset has been synchronized into this clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_stage <= {STAGES{RESET_VALUE}};
        end else if (clear) begin
            sync_stage <= {STAGES{RESET_VALUE}};
        end else begin
            sync_stage <= {sync_stage[STAGES-2:0], d};
        end
    end

    assign q = sync_stage[STAGES-1];

endmodule
