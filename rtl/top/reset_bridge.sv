// ============================================================================
// reset_bridge.sv - foreign reset into a local clock
// ============================================================================

module reset_bridge (
    input  logic clk,
    input  logic rst_n,
    input  logic foreign_rst_n,

    // local crossing state is cleared while low, synchronous assertion
    output logic foreign_reset_n,

    // to the foreign side: this side has cleared since its reset
    output logic clear_done
);

    logic capture_n;

    // capture, asserted with the foreign reset and held until two local
    // edges after its release, so a short foreign reset is never missed
    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_capture (
        .clk   (clk),
        .rst_n (foreign_rst_n),
        .clear (1'b0),
        .d     (1'b1),
        .q     (capture_n)
    );

    // the local reset leaves this released, so that the local side sees
    // only the foreign reset
    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_local (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (capture_n),
        .q     (foreign_reset_n)
    );

    // Low from the foreign reset until foreign_reset_n has been asserted
    // and released again. Holding it in clear while the capture is low
    // keeps it from passing the released level of foreign_reset_n from
    // before the reset.
    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_clear_done (
        .clk   (clk),
        .rst_n (foreign_rst_n),
        .clear (!capture_n),
        .d     (foreign_reset_n),
        .q     (clear_done)
    );

endmodule
