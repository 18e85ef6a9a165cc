// ============================================================================
// pss_correlator.sv - correlation against the three PSS roots
// ============================================================================

module pss_correlator
    import channel_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // search state, clk_div2 levels
    input  logic        search_run,
    input  logic [2:0]  half_frames,
    input  logic [4:0]  energy_shift,

    // window_buffer ports are chosen with that unit

    // energies, held for exactly two cycles
    output logic        energy_valid,
    output logic [13:0] energy_index,
    output logic [15:0] energy_root25,
    output logic [15:0] energy_root29,
    output logic [15:0] energy_root34,

    // held for exactly two cycles when a hypothesis starts late
    output logic        late
);

endmodule
