// ============================================================================
// peak_sorter.sv - eight best candidates per root and the decision
// ============================================================================

module peak_sorter (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              search_start,

    // accumulated energies of the last half frame
    input  logic              final_valid,
    input  logic [13:0]       final_index,
    input  logic [2:0][15:0]  final_energy,
    input  logic              final_done,

    // long-lag peak, stable once final_done has been seen
    input  logic [13:0]       lag_peak_index,

    // candidates, root 25 ranks 0 to 7, then 29, then 34
    output logic [23:0][13:0] candidate_index,
    output logic [23:0][15:0] candidate_energy,

    // decision, one cycle of decision_valid after final_done
    output logic              decision_valid,
    output logic [1:0]        decision_root,
    output logic [13:0]       decision_index,
    output logic              decision_agree
);

endmodule
