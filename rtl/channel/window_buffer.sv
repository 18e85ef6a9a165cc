// ============================================================================
// window_buffer.sv - last 256 decimated samples for the correlators
// ============================================================================

module window_buffer
    import channel_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // decimated stream, clk_div4, one toggle per sample
    input  logic        dec_toggle,
    input  logic [17:0] dec_number,
    input  logic [7:0]  dec_i8,
    input  logic [7:0]  dec_q8

    // the read port towards pss_correlator is chosen with that unit
);

endmodule
