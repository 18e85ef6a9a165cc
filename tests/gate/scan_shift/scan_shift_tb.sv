// ============================================================================
// scan_shift_tb.sv - random pattern through all 20 scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real TEST_HALF_NS = 20.0;
    localparam int  CYCLES       = `SHIFT_CYCLES;

    // ========================================================================
    // Ports of the design
    // ========================================================================

    logic        clk_core  = 1'b0;
    logic        rst_n     = 1'b1;
    logic        rst_adc_n = 1'b1;
    logic        presetn   = 1'b1;

    logic        rpt_clk;
    logic [31:0] rpt_data;
    logic        rpt_valid;
    logic        rpt_last;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        test_mode = 1'b1;
    logic        scan_en   = 1'b1;
    logic [19:0] scan_in   = 20'd0;
    logic [19:0] scan_out;

    // clk_adc and pclk are replaced by test_clk in shift, so they stay low
    cell_search dut (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .clk_adc    (1'b0),
        .rst_adc_n  (rst_adc_n),
        .adc0_i     (12'd0),
        .adc0_q     (12'd0),
        .adc0_valid (1'b0),
        .adc1_i     (12'd0),
        .adc1_q     (12'd0),
        .adc1_valid (1'b0),
        .adc2_i     (12'd0),
        .adc2_q     (12'd0),
        .adc2_valid (1'b0),
        .adc3_i     (12'd0),
        .adc3_q     (12'd0),
        .adc3_valid (1'b0),
        .rpt_clk    (rpt_clk),
        .rpt_data   (rpt_data),
        .rpt_valid  (rpt_valid),
        .rpt_last   (rpt_last),
        .rpt_ready  (1'b1),
        .pclk       (1'b0),
        .presetn    (presetn),
        .paddr      (12'd0),
        .psel       (1'b0),
        .penable    (1'b0),
        .pwrite     (1'b0),
        .pwdata     (32'd0),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Shift
    // ========================================================================

    // Inputs change on the falling edge of test_clk. Each line of the record
    // holds the inputs taken at one rising edge and the outputs after it.
    integer record;
    integer seed = `PATTERN_SEED;

    initial begin
        record = $fopen(`RECORD_FILE, "w");
        if (record == 0) begin
            $display("FAIL scan_shift: record file not opened");
            $finish;
        end
        #(TEST_HALF_NS);
        for (int cycle = 1; cycle <= CYCLES; cycle++) begin
            scan_in = $random(seed);
            #(TEST_HALF_NS);
            clk_core = 1'b1;
            #(TEST_HALF_NS);
            clk_core = 1'b0;
            $fwrite(record, "%b %b\n", scan_in, scan_out);
        end
        $fclose(record);
        $display("shifted %0d cycles", CYCLES);
        $finish;
    end

endmodule
