// ============================================================================
// lag_correlator.sv - half-frame lag correlation for 5 ms timing
// ============================================================================

module lag_correlator
    import channel_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // decimated stream, clk_div4, one toggle per sample
    input  logic        dec_toggle,
    input  logic [17:0] dec_number,
    input  logic [5:0]  dec_i6,
    input  logic [5:0]  dec_q6,

    // search state
    input  logic        search_run,
    input  logic [4:0]  lag_shift,

    // metric, one cycle per window start
    output logic        lag_valid,
    output logic [13:0] lag_index,
    output logic [15:0] lag_metric
);

endmodule
