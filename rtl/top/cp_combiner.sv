// ============================================================================
// cp_combiner.sv - four-channel prefix sums, peak offset and phase
// ============================================================================

module cp_combiner (
    input  logic             clk,
    input  logic             rst_n,

    // search state, pass_start clears the sums
    input  logic             pass_start,
    input  logic [3:0]       channel_enable,

    // partitions, clk_div4, one toggle of cp_valid per word
    input  logic [3:0]       cp_valid,
    input  logic [3:0][4:0]  cp_offset,
    input  logic [3:0][29:0] cp_real,
    input  logic [3:0][29:0] cp_imag,

    // result, one cycle of pass_done
    output logic             pass_done,
    output logic [4:0]       peak_offset,
    output logic             peak_valid,
    output logic [15:0]      peak_phase
);

endmodule
