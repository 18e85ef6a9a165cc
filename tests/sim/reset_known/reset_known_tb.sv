// ============================================================================
// reset_known_tb.sv - no unknown top output after any reset
// ============================================================================

`timescale 1ns/1ps

module reset_known_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real CORE_HALF_NS = 3.64965;
    localparam real ADC_HALF_NS  = 16.27605;
    localparam real PCLK_HALF_NS = 10.0;

    localparam logic [11:0] ADDRESS_ID      = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
    localparam logic [11:0] ADDRESS_CONFIG  = 12'h008;
    localparam logic [11:0] ADDRESS_STATUS  = 12'h00C;
    localparam logic [11:0] ADDRESS_REPORT  = 12'h100;

    localparam logic [31:0] ID_VALUE        = 32'h4C435331;
    localparam logic [31:0] CONFIG_WORD     = 32'h00100EF1;

    // every clock has run at least three cycles by then
    localparam real SETTLE_NS = 100.0;

    localparam int APB_WAIT_LIMIT = 64;
    localparam int REPORT_WORDS   = 29;
    localparam int REPORT_WAIT_NS = 20000;

    // ========================================================================
    // Ports of the design
    // ========================================================================

    logic        clk_core  = 1'b0;
    logic        rst_n     = 1'b1;
    logic        clk_adc   = 1'b0;
    logic        rst_adc_n = 1'b1;
    logic        pclk      = 1'b0;
    logic        presetn   = 1'b1;

    logic [11:0] adc_i [0:3];
    logic [11:0] adc_q [0:3];
    logic [3:0]  adc_valid = 4'd0;

    logic        rpt_clk;
    logic [31:0] rpt_data;
    logic        rpt_valid;
    logic        rpt_last;
    logic        rpt_ready = 1'b1;

    logic [11:0] paddr   = 12'd0;
    logic        psel    = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite  = 1'b0;
    logic [31:0] pwdata  = 32'd0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [19:0] scan_in   = 20'd0;
    logic [19:0] scan_out;

    cell_search dut (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .clk_adc    (clk_adc),
        .rst_adc_n  (rst_adc_n),
        .adc0_i     (adc_i[0]),
        .adc0_q     (adc_q[0]),
        .adc0_valid (adc_valid[0]),
        .adc1_i     (adc_i[1]),
        .adc1_q     (adc_q[1]),
        .adc1_valid (adc_valid[1]),
        .adc2_i     (adc_i[2]),
        .adc2_q     (adc_q[2]),
        .adc2_valid (adc_valid[2]),
        .adc3_i     (adc_i[3]),
        .adc3_q     (adc_q[3]),
        .adc3_valid (adc_valid[3]),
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
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Clocks and ADC samples
    // ========================================================================

    always #(CORE_HALF_NS) clk_core = ~clk_core;
    always #(ADC_HALF_NS)  clk_adc  = ~clk_adc;
    always #(PCLK_HALF_NS) pclk     = ~pclk;

    // random samples, valid on every edge, changed on the falling edge
    initial begin
        for (int c = 0; c < 4; c++) begin
            adc_i[c] = 12'd0;
            adc_q[c] = 12'd0;
        end
    end

    always @(negedge clk_adc) begin
        for (int c = 0; c < 4; c++) begin
            adc_i[c] <= $random;
            adc_q[c] <= $random;
        end
        adc_valid <= 4'hF;
    end

    // receiver back-pressure, one cycle in three
    int ready_count = 0;

    always @(negedge rpt_clk) begin
        ready_count <= (ready_count + 1) % 3;
        rpt_ready   <= ready_count != 2;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int    error_count  = 0;
    int    sample_count = 0;
    bit    checking     = 1'b0;
    string phase        = "power-up";

    task automatic enter_phase(input string name);
        phase = name;
        $display("phase %s at %0t", name, $realtime);
    endtask

    task automatic report_error(input string message);
        error_count++;
        if (error_count <= 30) begin
            $display("ERROR %0t, %s: %s", $realtime, phase, message);
        end
    endtask

    // Control outputs at the middle of every clk_core and pclk cycle, the
    // report word while it is offered and read data with pready
    task automatic check_outputs;
        sample_count++;
        if ($isunknown(rpt_clk))   report_error("rpt_clk unknown");
        if ($isunknown(rpt_valid)) report_error("rpt_valid unknown");
        if ($isunknown(rpt_last))  report_error("rpt_last unknown");
        if ($isunknown(pready))    report_error("pready unknown");
        if ($isunknown(pslverr))   report_error("pslverr unknown");
        if ($isunknown(scan_out))  report_error($sformatf("scan_out %b", scan_out));
        if ($isunknown(prdata))    report_error($sformatf("prdata %h", prdata));
        if (rpt_valid === 1'b1 && $isunknown(rpt_data)) begin
            report_error($sformatf("rpt_data %h while rpt_valid", rpt_data));
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) check_outputs;
    end

    always @(negedge pclk) begin
        if (checking) check_outputs;
    end

    // report words seen by the receiver
    int report_words  = 0;
    int report_ends   = 0;
    int report_length = 0;

    always @(posedge rpt_clk) begin
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
            report_words++;
            if (rpt_last === 1'b1) begin
                report_ends++;
                report_length = report_words;
                report_words  = 0;
            end
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    logic [31:0] read_data;
    logic        read_error;

    // Drives on the falling edge of pclk. Started at a reset's release, its
    // setup phase meets the first rising edge after the release.
    task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data);
        int waits;
        paddr   = address;
        pwrite  = write;
        pwdata  = data;
        psel    = 1'b1;
        penable = 1'b0;
        @(negedge pclk);
        penable = 1'b1;
        waits = 0;
        @(posedge pclk);
        while (pready !== 1'b1) begin
            waits++;
            if (waits > APB_WAIT_LIMIT) begin
                report_error($sformatf("APB access to %h: no pready after %0d cycles", address, waits));
                break;
            end
            @(posedge pclk);
        end
        read_data  = prdata;
        read_error = pslverr;
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    // repeated while the search logic answers pslverr after a reset
    task automatic apb_until_accepted(input logic [11:0] address, input logic write, input logic [31:0] data);
        for (int attempt = 0; attempt < 20; attempt++) begin
            apb_access(address, write, data);
            if (read_error === 1'b0) return;
            repeat (2) @(negedge pclk);
        end
        report_error($sformatf("APB access to %h still ends with pslverr", address));
    endtask

    task automatic start_search;
        apb_until_accepted(ADDRESS_CONTROL, 1'b1, 32'd1);
        apb_until_accepted(ADDRESS_STATUS, 1'b0, 32'd0);
        if (read_data[0] !== 1'b1) report_error($sformatf("STATUS %h after START, busy expected", read_data));
    endtask

    // a few accesses to both register domains
    task automatic traffic;
        apb_access(ADDRESS_ID, 1'b0, 32'd0);
        if (read_data !== ID_VALUE) report_error($sformatf("ID read %h", read_data));
        apb_access(ADDRESS_CONFIG, 1'b0, 32'd0);
        apb_until_accepted(ADDRESS_STATUS, 1'b0, 32'd0);
        apb_until_accepted(ADDRESS_REPORT, 1'b0, 32'd0);
        apb_access(12'h7F0, 1'b0, 32'd0);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Asserted on a falling pclk edge, held for 10 pclk cycles with the
    // clocks running, released on a falling pclk edge with an access
    // already in its setup phase
    task automatic pulse_reset(input bit core, input bit adc, input bit apb);
        @(negedge pclk);
        if (core) rst_n     = 1'b0;
        if (adc)  rst_adc_n = 1'b0;
        if (apb)  presetn   = 1'b0;
        repeat (10) @(negedge pclk);
        rst_n     = 1'b1;
        rst_adc_n = 1'b1;
        presetn   = 1'b1;
        apb_access(ADDRESS_ID, 1'b0, 32'd0);
        if (read_data !== ID_VALUE || read_error !== 1'b0) begin
            report_error($sformatf("first access after release: ID %h, pslverr %b", read_data, read_error));
        end
        apb_access(ADDRESS_STATUS, 1'b0, 32'd0);
    endtask

    task automatic wait_report(input int target);
        fork
            begin
                wait (report_ends >= target);
            end
            begin
                #(REPORT_WAIT_NS);
                report_error("no report after rst_adc_n ended the search");
            end
        join_any
        disable fork;
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    int ends_before;

    initial begin
        $timeformat(-9, 3, " ns", 1);

        // power-up, all three together
        #1;
        rst_n     = 1'b0;
        rst_adc_n = 1'b0;
        presetn   = 1'b0;
        #(SETTLE_NS);
        checking = 1'b1;
        enter_phase("all resets from power-up");
        repeat (10) @(negedge pclk);
        rst_n     = 1'b1;
        rst_adc_n = 1'b1;
        presetn   = 1'b1;
        apb_access(ADDRESS_ID, 1'b0, 32'd0);
        if (read_data !== ID_VALUE) report_error($sformatf("first access after power-up: ID %h", read_data));
        apb_access(ADDRESS_CONFIG, 1'b1, CONFIG_WORD);
        traffic;

        // rst_adc_n alone ends a running search with a report
        enter_phase("rst_adc_n alone");
        start_search;
        repeat (20) @(negedge pclk);
        ends_before = report_ends;
        pulse_reset(1'b0, 1'b1, 1'b0);
        traffic;
        wait_report(ends_before + 1);
        if (report_length != REPORT_WORDS) report_error($sformatf("report of %0d words", report_length));
        traffic;

        // presetn alone during a search
        enter_phase("presetn alone");
        start_search;
        repeat (20) @(negedge pclk);
        pulse_reset(1'b0, 1'b0, 1'b1);
        traffic;

        // rst_n alone during a search, and an access inside it
        enter_phase("rst_n alone");
        repeat (20) @(negedge pclk);
        fork
            pulse_reset(1'b1, 1'b0, 1'b0);
            begin
                repeat (4) @(negedge pclk);
                apb_access(ADDRESS_STATUS, 1'b0, 32'd0);
                if (read_error !== 1'b1) report_error("STATUS read inside rst_n without pslverr");
            end
        join
        traffic;

        // all three together, mid-traffic, while a report streams
        enter_phase("all resets together");
        start_search;
        repeat (20) @(negedge pclk);
        pulse_reset(1'b0, 1'b1, 1'b0);
        wait (rpt_valid === 1'b1);
        repeat (5) @(posedge rpt_clk);
        pulse_reset(1'b1, 1'b1, 1'b1);
        traffic;
        repeat (20) @(negedge pclk);

        $display("outputs checked: rpt_clk rpt_data rpt_valid rpt_last prdata pready pslverr scan_out");
        $display("samples %0d, reports %0d, errors %0d", sample_count, report_ends, error_count);
        if (error_count == 0 && sample_count > 0) begin
            $display("PASS reset_known at %0t", $realtime);
        end else begin
            $display("FAIL reset_known: %0d errors", error_count);
        end
        $finish;
    end

    // watchdog
    initial begin
        #200000;
        $display("FAIL reset_known: watchdog at %0t, phase %s", $realtime, phase);
        $finish;
    end

endmodule
