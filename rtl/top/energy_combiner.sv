// ============================================================================
// energy_combiner.sv - four-channel energy capture and sum
// ============================================================================

module energy_combiner (
    input  logic             clk,
    input  logic             rst_n,

    // search state
    input  logic             search_start,
    input  logic [3:0]       channel_enable,
    input  logic [2:0]       half_frames,

    // partitions, clk_core, each held for two core cycles
    input  logic [3:0]       energy_valid,
    input  logic [3:0][13:0] energy_index,
    input  logic [3:0][15:0] energy_root25,
    input  logic [3:0][15:0] energy_root29,
    input  logic [3:0][15:0] energy_root34,

    // combined hypothesis, one cycle each
    output logic             sum_valid,
    output logic [2:0]       sum_half_frame,
    output logic [13:0]      sum_index,
    output logic [2:0][17:0] sum_energy
);

endmodule
