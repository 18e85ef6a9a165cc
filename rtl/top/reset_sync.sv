// ============================================================================
// reset_sync.sv - reset port synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic released;

    // release on the second edge of clk
    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (1'b1),
        .q     (released)
    );

    // scan shift takes the reset straight from its port
    assign rst_sync_n = test_mode ? rst_n : released;

endmodule
