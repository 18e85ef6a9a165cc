// ============================================================================
// cp_correlator.sv - cyclic-prefix correlation at 32 offsets
// ============================================================================

module cp_correlator
    import channel_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // full-rate stream, one cycle per sample
    input  logic        full_valid,
    input  logic [20:0] full_number,
    input  logic [7:0]  full_i8,
    input  logic [7:0]  full_q8,

    // search state and pass request, clk_div2
    input  logic        search_run,
    input  logic        cp_request,
    input  logic [17:0] cp_position,
    input  logic [16:0] cp_hypothesis,
    input  logic [8:0]  cp_base_offset,
    input  logic        cp_step,

    // sums, one toggle per word
    output logic        cp_valid,
    output logic [4:0]  cp_offset,
    output logic [29:0] cp_real,
    output logic [29:0] cp_imag
);

endmodule
