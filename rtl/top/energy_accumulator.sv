// ============================================================================
// energy_accumulator.sv - non-coherent accumulation over half frames
// ============================================================================

module energy_accumulator (
    input  logic             clk,
    input  logic             rst_n,

    // search state
    input  logic             search_start,
    input  logic [2:0]       half_frames,

    // combined hypotheses
    input  logic             sum_valid,
    input  logic [2:0]       sum_half_frame,
    input  logic [13:0]      sum_index,
    input  logic [2:0][17:0] sum_energy,

    // accumulated energies of the last half frame, one cycle each
    output logic             final_valid,
    output logic [13:0]      final_index,
    output logic [2:0][15:0] final_energy,
    output logic             final_done,

    // sticky until search_start
    output logic             saturation
);

endmodule
