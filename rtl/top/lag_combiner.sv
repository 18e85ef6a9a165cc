// ============================================================================
// lag_combiner.sv - four-channel long-lag sum and peak
// ============================================================================

module lag_combiner (
    input  logic             clk,
    input  logic             rst_n,

    // search state
    input  logic             search_start,
    input  logic [3:0]       channel_enable,
    input  logic [2:0]       half_frames,

    // partitions, clk_div2
    input  logic [3:0]       lag_valid,
    input  logic [3:0][13:0] lag_index,
    input  logic [3:0][15:0] lag_metric,

    // peak over the accumulation half frames
    output logic [13:0]      peak_index,
    output logic [17:0]      peak_metric,

    // global position of the latest metric of the lowest enabled channel
    output logic [16:0]      position
);

endmodule
