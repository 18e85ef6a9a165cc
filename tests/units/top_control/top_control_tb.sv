// ============================================================================
// top_control_tb.sv - top clocks, resets, APB, START and report stream
// ============================================================================

module top_control_tb;

    localparam logic [31:0] ID_VALUE = 32'h4C43_5331;

    logic        clk_core  = 1'b0;
    logic        clk_adc   = 1'b0;
    logic        pclk      = 1'b0;
    logic        rst_n     = 1'b0;
    logic        rst_adc_n = 1'b0;
    logic        presetn   = 1'b0;
    logic        test_mode = 1'b0;

    logic [11:0] paddr    = 12'd0;
    logic        psel     = 1'b0;
    logic        penable  = 1'b0;
    logic        pwrite   = 1'b0;
    logic [31:0] pwdata   = 32'd0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        rpt_clk;
    logic [31:0] rpt_data;
    logic        rpt_valid;
    logic        rpt_last;
    logic        rpt_ready = 1'b1;
    logic [19:0] scan_out;

    always #3.6495 clk_core = !clk_core;
    always #16.276 clk_adc = !clk_adc;
    always #10.0 pclk = !pclk;

    cell_search dut (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .clk_adc    (clk_adc),
        .rst_adc_n  (rst_adc_n),
        .adc0_i     (12'd0),
        .adc0_q     (12'd0),
        .adc0_valid (1'b1),
        .adc1_i     (12'd0),
        .adc1_q     (12'd0),
        .adc1_valid (1'b1),
        .adc2_i     (12'd0),
        .adc2_q     (12'd0),
        .adc2_valid (1'b1),
        .adc3_i     (12'd0),
        .adc3_q     (12'd0),
        .adc3_valid (1'b1),
        .rpt_clk    (rpt_clk),
        .rpt_data   (rpt_data),
        .rpt_valid  (rpt_valid),
        .rpt_last   (rpt_last),
        .rpt_ready  (rpt_ready),
        .pclk       (pclk),
        .presetn    (presetn),
        .paddr      (paddr),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .test_mode  (test_mode),
        .scan_en    (1'b0),
        .scan_in    (20'd0),
        .scan_out   (scan_out)
    );

    int errors = 0;

    task automatic check(input logic ok, input string what);
        if (!ok) begin
            $display("ERROR %t: %s", $time, what);
            errors++;
        end
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    logic [31:0] read_data;
    logic        read_error;

    task automatic access(input logic write, input logic [11:0] address,
                          input logic [31:0] data);
        int waits;
        @(posedge pclk);
        #1 psel = 1'b1;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(posedge pclk);
        #1 penable = 1'b1;
        waits = 0;
        forever begin
            @(negedge pclk);
            if (pready || waits > 100) begin
                break;
            end
            waits++;
        end
        check(pready, $sformatf("access to %h completed", address));
        read_data  = prdata;
        read_error = pslverr;
        @(posedge pclk);
        #1 psel = 1'b0;
        penable = 1'b0;
    endtask

    // ========================================================================
    // Report receiver on rpt_clk, with back-pressure
    // ========================================================================

    logic [31:0] words [$];
    int          last_word = 0;
    logic [31:0] held_data;
    logic        held      = 1'b0;

    always @(posedge rpt_clk) begin
        if (held) begin
            check(rpt_valid && rpt_data === held_data, "rpt_data held until taken");
        end
        held      = rpt_valid && !rpt_ready;
        held_data = rpt_data;
        if (rpt_valid && rpt_ready) begin
            words.push_back(rpt_data);
            if (rpt_last) begin
                last_word = words.size();
            end
        end
        #1 rpt_ready = ($urandom % 3) != 0;
    end

    // adc_start pulses to the partitions
    int adc_starts = 0;

    always @(posedge clk_adc) begin
        if (dut.adc_start) begin
            adc_starts++;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        #400000;
        $display("FAIL top_control: watchdog");
        $fatal(1, "watchdog");
    end

    initial begin
        // in reset the report stream is idle and clk_div2 stopped
        #200;
        check(rpt_valid === 1'b0, "rpt_valid low in reset");
        check(scan_out === 20'd0, "scan_out tied low");
        #13 rst_n = 1'b1;
        rst_adc_n = 1'b1;
        presetn   = 1'b1;
        #500;

        access(1'b0, 12'h000, 32'd0);
        check(!read_error && read_data === ID_VALUE, "ID");
        access(1'b0, 12'h00C, 32'd0);
        check(!read_error && read_data === 32'd0, "STATUS idle");

        // START runs the partitions and sends one adc_start
        access(1'b1, 12'h008, 32'h000D_0B31);
        access(1'b1, 12'h004, 32'h1);
        check(!read_error, "START accepted");
        #2000;
        check(dut.ctl_search === 4'h3, "ctl_search to the enabled partitions");
        check(adc_starts == 1, $sformatf("%0d adc_start pulses", adc_starts));
        access(1'b0, 12'h00C, 32'd0);
        check(!read_error && read_data === 32'h1, $sformatf("STATUS busy %h", read_data));

        // rst_adc_n ends the search with a report of its header only
        rst_adc_n = 1'b0;
        #300 rst_adc_n = 1'b1;
        #3000;
        access(1'b0, 12'h00C, 32'd0);
        check(!read_error && read_data === 32'hA, $sformatf("STATUS after rst_adc_n %h",
                                                            read_data));
        check(words.size() == 29 && last_word == 29,
              $sformatf("%0d words, last at %0d", words.size(), last_word));
        check(words[0] === 32'hA504_00C8, $sformatf("word 0 %h", words[0]));
        for (int i = 1; i < words.size(); i++) begin
            check(words[i] === 32'd0, $sformatf("word %0d %h", i, words[i]));
        end
        access(1'b0, 12'h100, 32'd0);
        check(!read_error && read_data === 32'hA504_00C8, "REPORT[0]");
        access(1'b0, 12'h170, 32'd0);
        check(!read_error && read_data === 32'd0, "REPORT[28]");
        check(adc_starts == 1, "no adc_start after rst_adc_n");

        // rst_n alone ends nothing left, and the search logic answers again
        rst_n = 1'b0;
        #100;
        access(1'b0, 12'h00C, 32'd0);
        check(read_error, "STATUS in rst_n ends with pslverr");
        rst_n = 1'b1;
        #1000;
        access(1'b0, 12'h00C, 32'd0);
        check(!read_error && read_data === 32'd0, "STATUS after rst_n");

        if (errors == 0) begin
            $display("PASS top_control");
        end else begin
            $display("FAIL top_control: %0d errors", errors);
        end
        $finish;
    end

endmodule
