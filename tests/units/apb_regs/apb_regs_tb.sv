// ============================================================================
// apb_regs_tb.sv - APB registers, errors and each reset alone
// ============================================================================

module apb_regs_tb;

    localparam logic [31:0] ID_VALUE     = 32'h4C43_5331;
    localparam logic [31:0] CONFIG_RESET = 32'h0010_0EF0;

    // ========================================================================
    // Clocks, resets and the unit
    // ========================================================================

    logic        pclk     = 1'b0;
    logic        clk_div2 = 1'b0;
    logic        presetn  = 1'b0;
    logic        rst_n    = 1'b0;
    logic        rst_pclk_n;
    logic        rst_div2_n;

    logic [11:0] paddr    = 12'd0;
    logic        psel     = 1'b0;
    logic        penable  = 1'b0;
    logic        pwrite   = 1'b0;
    logic [31:0] pwdata   = 32'd0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        start;
    logic [2:0]  start_half_frames;
    logic [3:0]  start_channel_enable;
    logic [4:0]  start_energy_shift;
    logic [4:0]  start_lag_shift;
    logic [11:0] status     = 12'd0;
    logic [16:0] hypotheses = 17'd0;
    logic        report_read;
    logic [4:0]  report_index;
    logic [31:0] report_word;

    // 50 MHz and 68.5 MHz, so the phase between them keeps moving; a
    // slower clk_div2 (+div2_half_ns) widens the windows after a reset
    realtime div2_half = 7.3ns;

    initial begin
        real half_ns;
        if ($value$plusargs("div2_half_ns=%f", half_ns)) begin
            div2_half = half_ns * 1ns;
        end
    end

    always #10.0 pclk = !pclk;
    always #(div2_half) clk_div2 = !clk_div2;

    reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (1'b0),
        .rst_sync_n (rst_pclk_n)
    );

    reset_sync u_div2_reset (
        .clk        (clk_div2),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (rst_div2_n)
    );

    apb_regs dut (
        .pclk                 (pclk),
        .rst_pclk_n           (rst_pclk_n),
        .paddr                (paddr),
        .psel                 (psel),
        .penable              (penable),
        .pwrite               (pwrite),
        .pwdata               (pwdata),
        .prdata               (prdata),
        .pready               (pready),
        .pslverr              (pslverr),
        .clk_div2             (clk_div2),
        .rst_div2_n           (rst_div2_n),
        .start                (start),
        .start_half_frames    (start_half_frames),
        .start_channel_enable (start_channel_enable),
        .start_energy_shift   (start_energy_shift),
        .start_lag_shift      (start_lag_shift),
        .status               (status),
        .hypotheses           (hypotheses),
        .report_read          (report_read),
        .report_index         (report_index),
        .report_word          (report_word)
    );

    // ========================================================================
    // clk_div2 side
    // ========================================================================

    function automatic logic [31:0] report_value(input logic [4:0] index);
        return {8'hC3, 3'd0, index, 16'h5A00 | 16'(index)};
    endfunction

    assign report_word = report_value(report_index);

    int          errors        = 0;
    int          start_count   = 0;
    int          started       = 0;
    logic [31:0] start_config;

    always @(posedge clk_div2) begin
        if (start) begin
            start_count++;
            start_config = {11'd0, start_lag_shift, 3'd0, start_energy_shift,
                            start_channel_enable, 1'b0, start_half_frames};
        end
    end

    // every request issued by pclk is served once by clk_div2, and every
    // acknowledge seen by pclk ends a waiting access
    int issued = 0;
    int served = 0;

    always @(negedge pclk) begin
        if (dut.issue && rst_pclk_n) begin
            issued++;
        end
        if (dut.acknowledge_event && !dut.waiting) begin
            $display("ERROR %t: acknowledge with no access waiting", $time);
            errors++;
        end
    end

    always @(negedge clk_div2) begin
        if (dut.request_event && rst_div2_n) begin
            served++;
        end
    end

    // pready only in the access phase
    always @(negedge pclk) begin
        if (pready && !(psel && penable)) begin
            $display("ERROR %t: pready outside an access phase", $time);
            errors++;
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    logic [31:0] read_data;
    logic        read_error;
    int          waits;

    // Drives the setup phase at once; callers start just after an edge.
    task automatic access(input logic write, input logic [11:0] address,
                          input logic [31:0] data);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(posedge pclk);
        #1 penable = 1'b1;
        waits = 0;
        forever begin
            @(negedge pclk);
            if (pready) begin
                break;
            end
            waits++;
            if (waits > 200) begin
                $display("ERROR %t: access to %h never completed", $time, address);
                errors++;
                break;
            end
        end
        read_data  = prdata;
        read_error = pslverr;
        @(posedge pclk);
        #1 psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] value,
                               input logic error, input string what);
        access(1'b0, address, 32'd0);
        if (read_error !== error || (!error && read_data !== value)
            || (error && read_data !== 32'd0)) begin
            $display("ERROR %t: %s: read %h gave %h error %b, expected %h error %b",
                     $time, what, address, read_data, read_error, value, error);
            errors++;
        end
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] value,
                                input logic error, input string what);
        access(1'b1, address, value);
        if (read_error !== error) begin
            $display("ERROR %t: %s: write %h error %b, expected %b",
                     $time, what, address, read_error, error);
            errors++;
        end
    endtask

    task automatic expect_waits(input int low, input int high, input string what);
        if (waits < low || waits > high) begin
            $display("ERROR %t: %s: %0d wait states, expected %0d to %0d",
                     $time, what, waits, low, high);
            errors++;
        end
    endtask

    task automatic expect_starts(input string what);
        if (start_count != started) begin
            $display("ERROR %t: %s: %0d START pulses, expected %0d",
                     $time, what, start_count, started);
            errors++;
            started = start_count;
        end
    endtask

    // An access cut by a reset may or may not have been served, so the
    // count starts again after one.
    task automatic expect_served(input string what, input logic cut);
        if (!cut && served != issued) begin
            $display("ERROR %t: %s: %0d requests served, %0d issued", $time, what,
                     served, issued);
            errors++;
        end
        served = issued;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge pclk);
        #1;
    endtask

    // START write that must succeed, with the configuration it must carry
    task automatic start_search(input logic [31:0] config_value, input string what);
        expect_write(12'h004, 32'h1, 1'b0, what);
        idle(10);
        started++;
        expect_starts(what);
        if (start_config !== config_value) begin
            $display("ERROR %t: %s: START carried %h, expected %h", $time, what,
                     start_config, config_value);
            errors++;
        end
    endtask

    // Retries a div2 read until the search logic answers after its reset.
    task automatic read_after_reset(input logic [11:0] address, input logic [31:0] value,
                                    input string what);
        for (int attempt = 0; attempt < 20; attempt++) begin
            access(1'b0, address, 32'd0);
            if (!read_error) begin
                break;
            end
        end
        if (read_error || read_data !== value) begin
            $display("ERROR %t: %s: read %h gave %h error %b, expected %h", $time,
                     what, address, read_data, read_error, value);
            errors++;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        #200000;
        $display("FAIL apb_regs: watchdog");
        $fatal(1, "watchdog");
    end

    logic [31:0] config_value;

    initial begin
        #95 presetn = 1'b1;
        #13 rst_n   = 1'b1;
        idle(12);

        // pclk registers, no wait state
        expect_read(12'h000, ID_VALUE, 1'b0, "ID");
        expect_waits(0, 0, "ID");
        expect_read(12'h003, ID_VALUE, 1'b0, "ID with byte address bits");
        expect_read(12'h008, CONFIG_RESET, 1'b0, "CONFIG after reset");
        expect_waits(0, 0, "CONFIG");
        expect_write(12'h008, 32'hFFFF_FFFF, 1'b0, "CONFIG all ones");
        expect_waits(0, 0, "CONFIG write");
        expect_read(12'h008, 32'h001F_1FF7, 1'b0, "CONFIG defined bits");
        config_value = 32'h000A_0C35;
        expect_write(12'h008, config_value, 1'b0, "CONFIG");
        expect_read(12'h008, config_value, 1'b0, "CONFIG read back");

        // pslverr at once, read data 0, no effect
        expect_read(12'h014, 32'd0, 1'b1, "unmapped 0x014");
        expect_waits(0, 0, "unmapped");
        expect_read(12'h0FC, 32'd0, 1'b1, "unmapped 0x0FC");
        expect_read(12'h174, 32'd0, 1'b1, "past REPORT[28]");
        expect_read(12'h1FC, 32'd0, 1'b1, "unmapped 0x1FC");
        expect_read(12'h900, 32'd0, 1'b1, "REPORT[0] alias 0x900");
        expect_read(12'h80C, 32'd0, 1'b1, "STATUS alias 0x80C");
        expect_write(12'h000, 32'h1234_5678, 1'b1, "write ID");
        expect_waits(0, 0, "write ID");
        expect_write(12'h00C, 32'hFFFF_FFFF, 1'b1, "write STATUS");
        expect_write(12'h010, 32'hFFFF_FFFF, 1'b1, "write HYPOTHESES");
        expect_write(12'h100, 32'hFFFF_FFFF, 1'b1, "write REPORT[0]");
        expect_write(12'h170, 32'hFFFF_FFFF, 1'b1, "write REPORT[28]");
        expect_write(12'h018, 32'h0000_0001, 1'b1, "write unmapped");
        expect_read(12'h008, config_value, 1'b0, "CONFIG after errors");
        idle(10);
        expect_starts("errors");

        // clk_div2 registers through the handshake
        status     = 12'hA5A;
        hypotheses = 17'h1_2345;
        expect_read(12'h00C, 32'h0000_0A5A, 1'b0, "STATUS");
        expect_waits(5, 20, "STATUS");
        expect_read(12'h010, 32'h0001_2345, 1'b0, "HYPOTHESES");
        expect_read(12'h100, report_value(5'd0), 1'b0, "REPORT[0]");
        expect_read(12'h13C, report_value(5'd15), 1'b0, "REPORT[15]");
        expect_read(12'h170, report_value(5'd28), 1'b0, "REPORT[28]");
        expect_read(12'h004, 32'd0, 1'b0, "CONTROL reads 0");
        idle(10);
        expect_starts("reads");

        // START carries CONFIG, bit 0 only
        start_search(config_value, "START");
        expect_write(12'h004, 32'h0, 1'b0, "CONTROL 0");
        expect_write(12'h004, 32'hFFFF_FFFE, 1'b0, "CONTROL without bit 0");
        idle(10);
        expect_starts("CONTROL without START");
        config_value = 32'h0013_0E72;
        expect_write(12'h008, config_value, 1'b0, "CONFIG second");
        start_search(config_value, "START second");

        // rst_n alone while idle, after a START left the request toggle set:
        // accesses end with pslverr, and no START is replayed
        #3.3 rst_n = 1'b0;
        idle(6);
        expect_read(12'h00C, 32'd0, 1'b1, "STATUS in rst_n");
        expect_waits(0, 0, "STATUS in rst_n");
        expect_write(12'h004, 32'h1, 1'b1, "START in rst_n");
        expect_read(12'h000, ID_VALUE, 1'b0, "ID in rst_n");
        expect_read(12'h008, config_value, 1'b0, "CONFIG kept in rst_n");
        @(posedge pclk);
        #1 rst_n = 1'b1;
        access(1'b0, 12'h00C, 32'd0);
        $display("note: STATUS in the first cycle after rst_n: error %b data %h",
                 read_error, read_data);
        if (!read_error && read_data !== 32'h0000_0A5A) begin
            $display("ERROR %t: first access after rst_n read %h", $time, read_data);
            errors++;
        end
        read_after_reset(12'h00C, 32'h0000_0A5A, "STATUS after rst_n");
        idle(30);
        expect_starts("no START replayed after rst_n");
        start_search(config_value, "START after rst_n");

        // rst_n pulses of several widths and positions, after START left the
        // request toggle at 0 or at 1
        for (int pulse = 0; pulse < 24; pulse++) begin
            if (pulse % 2 == 1) begin
                expect_read(12'h010, 32'h0001_2345, 1'b0, "HYPOTHESES before rst_n pulse");
            end
            start_search(config_value, "START before rst_n pulse");
            @(posedge pclk);
            #(0.5 + (pulse * 1.7) - 20.0 * $floor(pulse * 1.7 / 20.0)) rst_n = 1'b0;
            #(1 + (pulse * 3) % 31) rst_n = 1'b1;
            idle(40);
            expect_starts("no START replayed after rst_n pulse");
            expect_served("rst_n pulse", 1'b0);
            read_after_reset(12'h010, 32'h0001_2345, "HYPOTHESES after rst_n pulse");
            expect_served("read after rst_n pulse", 1'b0);
        end

        // rst_n while a div2 read waits: pslverr
        fork
            expect_read(12'h00C, 32'd0, 1'b1, "STATUS cut by rst_n");
            begin
                idle(3);
                rst_n = 1'b0;
            end
        join
        idle(5);
        @(posedge pclk);
        #1 rst_n = 1'b1;
        expect_served("read cut by rst_n", 1'b1);
        read_after_reset(12'h00C, 32'h0000_0A5A, "STATUS after cut");
        idle(20);
        expect_starts("cut read");
        expect_served("read after the cut", 1'b0);

        // presetn alone, pulses of several widths and positions after START
        // left the request and acknowledge toggles at 0 or at 1, then a read
        // in the first cycle after the pulse: the acknowledge from before
        // the pulse must not end it
        for (int pulse = 0; pulse < 40; pulse++) begin
            if (pulse % 2 == 1) begin
                expect_read(12'h00C, {20'd0, status}, 1'b0, "STATUS before presetn");
            end
            start_search(pulse == 0 ? config_value : CONFIG_RESET,
                         "START before presetn");
            status = 12'h800 | 12'(pulse);
            @(posedge pclk);
            #(0.5 + (pulse * 1.3) - 20.0 * $floor(pulse * 1.3 / 20.0)) presetn = 1'b0;
            #(1 + (pulse * 7) % 45) presetn = 1'b1;
            access(1'b0, 12'h00C, 32'd0);
            if (read_error || read_data !== {20'd0, status}) begin
                $display("ERROR %t: STATUS in the first cycle after presetn: %h error %b",
                         $time, read_data, read_error);
                errors++;
            end
            expect_read(12'h008, CONFIG_RESET, 1'b0, "CONFIG reset by presetn");
            idle(20);
            expect_starts("no START replayed after presetn");
            expect_served("presetn pulse", 1'b0);
        end

        // presetn after START: the cleared request toggle is no request
        start_search(CONFIG_RESET, "START before presetn");
        #2 presetn = 1'b0;
        idle(2);
        presetn = 1'b1;
        idle(40);
        expect_starts("no START after presetn");

        // presetn while a div2 read waits, the master gives up with it
        fork
            access(1'b0, 12'h010, 32'd0);
            begin
                idle(4);
                presetn = 1'b0;
                idle(3);
                psel    = 1'b0;
                penable = 1'b0;
                presetn = 1'b1;
            end
        join_any
        disable fork;
        psel    = 1'b0;
        penable = 1'b0;
        idle(30);
        expect_served("read cut by presetn", 1'b1);
        expect_read(12'h010, 32'h0001_2345, 1'b0, "HYPOTHESES after presetn cut");
        expect_served("read after the presetn cut", 1'b0);
        start_search(CONFIG_RESET, "START after presetn cut");

        // both resets, and an access in the first cycle after them
        #5 presetn = 1'b0;
        rst_n = 1'b0;
        idle(4);
        @(posedge pclk);
        #1 presetn = 1'b1;
        rst_n = 1'b1;
        access(1'b0, 12'h000, 32'd0);
        if (read_error || read_data !== ID_VALUE) begin
            $display("ERROR %t: ID in the first cycle after both resets", $time);
            errors++;
        end
        read_after_reset(12'h00C, {20'd0, status}, "STATUS after both resets");
        idle(30);
        expect_starts("both resets");
        expect_served("both resets", 1'b0);
        start_search(CONFIG_RESET, "START after both resets");

        if (errors == 0) begin
            $display("PASS apb_regs");
        end else begin
            $display("FAIL apb_regs: %0d errors", errors);
        end
        $finish;
    end

endmodule
