// ============================================================================
// channel.sv - one antenna's decimation and correlation partition
// ============================================================================

module channel
    import channel_pkg::*;
(
    // ADC, clk_adc
    input  logic        clk_adc,
    input  logic        rst_adc_n,
    input  logic        adc_start,
    input  logic [11:0] adc_i,
    input  logic [11:0] adc_q,
    input  logic        adc_valid,

    // clocks, enables and resets
    input  logic        clk_core,
    input  logic        div2_enable,
    input  logic        div4_enable,
    input  logic        rst_core_n,
    input  logic        rst_div2_n,
    input  logic        rst_div4_n,

    // control, clk_div2
    input  logic        ctl_search,
    input  logic [2:0]  ctl_half_frames,
    input  logic [4:0]  ctl_energy_shift,
    input  logic [4:0]  ctl_lag_shift,
    input  logic        ctl_cp_request,
    input  logic [17:0] ctl_cp_position,
    input  logic [16:0] ctl_cp_hypothesis,
    input  logic [8:0]  ctl_cp_offset,
    input  logic        ctl_cp_step,

    // energies, clk_core
    output logic        energy_valid,
    output logic [13:0] energy_index,
    output logic [15:0] energy_root25,
    output logic [15:0] energy_root29,
    output logic [15:0] energy_root34,

    // long-lag metric, clk_div2
    output logic        lag_valid,
    output logic [13:0] lag_index,
    output logic [15:0] lag_metric,

    // cyclic-prefix sums, clk_div4
    output logic        cp_valid,
    output logic [4:0]  cp_offset,
    output logic [29:0] cp_real,
    output logic [29:0] cp_imag,

    // status, clk_div2
    output logic        status_overflow,
    output logic        status_late,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

endmodule
