// ============================================================================
// cell_search.sv - four-antenna LTE cell searcher, top level
// ============================================================================

module cell_search (
    // core clock and reset
    input  logic        clk_core,
    input  logic        rst_n,

    // ADC clock, reset and channels
    input  logic        clk_adc,
    input  logic        rst_adc_n,
    input  logic [11:0] adc0_i,
    input  logic [11:0] adc0_q,
    input  logic        adc0_valid,
    input  logic [11:0] adc1_i,
    input  logic [11:0] adc1_q,
    input  logic        adc1_valid,
    input  logic [11:0] adc2_i,
    input  logic [11:0] adc2_q,
    input  logic        adc2_valid,
    input  logic [11:0] adc3_i,
    input  logic [11:0] adc3_q,
    input  logic        adc3_valid,

    // report stream
    output logic        rpt_clk,
    output logic [31:0] rpt_data,
    output logic        rpt_valid,
    output logic        rpt_last,
    input  logic        rpt_ready,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

endmodule
