// ============================================================================
// clock_divider_tb.sv - divided clock edges after reset and scan shift
// ============================================================================

module clock_divider_tb;

    logic       clk_core  = 1'b0;
    logic       rst_n     = 1'b0;
    logic       test_mode = 1'b0;
    logic       rst_core_n;
    logic [3:0] div2_enable;
    logic [3:0] div4_enable;
    logic       core_clock;
    logic       div2_clock;
    logic       div4_clock;
    logic [3:0] partition_div2;
    logic [3:0] partition_div4;

    // 137 MHz
    always #3.65 clk_core = !clk_core;

    clock_divider dut (
        .clk_core    (clk_core),
        .rst_n       (rst_core_n),
        .test_mode   (test_mode),
        .div2_enable (div2_enable),
        .div4_enable (div4_enable),
        .core_clock  (core_clock),
        .div2_clock  (div2_clock),
        .div4_clock  (div4_clock)
    );

    reset_sync u_core_reset (
        .clk        (core_clock),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_core_n)
    );

    // the partitions' gates, as each partition builds them
    for (genvar c = 0; c < 4; c++) begin : g_partition
        clock_gate u_div2_gate (
            .clk         (clk_core),
            .enable      (div2_enable[c]),
            .test_enable (test_mode),
            .gated_clk   (partition_div2[c])
        );

        clock_gate u_div4_gate (
            .clk         (clk_core),
            .enable      (div4_enable[c]),
            .test_enable (test_mode),
            .gated_clk   (partition_div4[c])
        );
    end

    // ========================================================================
    // Edge checker
    // ========================================================================

    // Expected edges: after reset, clk_div2 on every second and clk_div4 on
    // every fourth clk_core edge counted from the release of rst_core_n.
    // Relative to the counter, clk_div2 where phase leaves an odd value and
    // clk_div4 where it leaves 3. After scan shift the enable pipeline
    // takes two edges to refill.
    int         errors        = 0;
    int         checked       = 0;
    int         since_release = 0;
    int         since_shift   = 99;
    int         last_div2     = 0;
    int         last_div4     = 0;
    logic       counting      = 1'b0;
    logic [1:0] phase_before;
    logic       reset_before;
    logic       shift_before;

    always @(negedge clk_core) begin
        phase_before = dut.phase;
        reset_before = !rst_core_n;
        shift_before = test_mode;
    end

    always @(posedge clk_core) begin
        logic expect_div2;
        logic expect_div4;
        logic judge;

        #1;
        judge = 1'b1;
        if (shift_before) begin
            expect_div2 = 1'b1;
            expect_div4 = 1'b1;
            counting    = 1'b0;
            since_shift = 0;
        end else if (reset_before) begin
            expect_div2   = 1'b0;
            expect_div4   = 1'b0;
            counting      = 1'b1;
            since_release = 0;
        end else begin
            since_release++;
            since_shift++;
            expect_div2 = phase_before[0];
            expect_div4 = phase_before == 2'd3;
            judge       = since_shift > 2;
            if (counting) begin
                if (expect_div2 != (since_release % 2 == 0)
                    || expect_div4 != (since_release % 4 == 0)) begin
                    $display("ERROR %t: edge %0d after reset, phase %0d off the count",
                             $time, since_release, phase_before);
                    errors++;
                end
            end
        end

        if (judge) begin
            checked++;
            if (core_clock !== 1'b1 || div2_clock !== expect_div2
                || div4_clock !== expect_div4) begin
                $display("ERROR %t: core %b div2 %b div4 %b, expected 1 %b %b",
                         $time, core_clock, div2_clock, div4_clock,
                         expect_div2, expect_div4);
                errors++;
            end
            if (partition_div2 !== {4{div2_clock}}
                || partition_div4 !== {4{div4_clock}}) begin
                $display("ERROR %t: partition gates %b %b differ from the top's",
                         $time, partition_div2, partition_div4);
                errors++;
            end

            // outside scan shift every clk_div4 edge is a clk_div2 edge,
            // clk_div2 edges two and clk_div4 edges four clk_core edges apart
            if (!shift_before && !reset_before) begin
                if (div4_clock && !div2_clock) begin
                    $display("ERROR %t: clk_div4 edge without clk_div2", $time);
                    errors++;
                end
                if (div2_clock && last_div2 != 0 && checked - last_div2 != 2) begin
                    $display("ERROR %t: clk_div2 edges %0d apart", $time,
                             checked - last_div2);
                    errors++;
                end
                if (div4_clock && last_div4 != 0 && checked - last_div4 != 4) begin
                    $display("ERROR %t: clk_div4 edges %0d apart", $time,
                             checked - last_div4);
                    errors++;
                end
            end
            if (shift_before || reset_before) begin
                last_div2 = 0;
                last_div4 = 0;
            end
            if (div2_clock && !shift_before) begin
                last_div2 = checked;
            end
            if (div4_clock && !shift_before) begin
                last_div4 = checked;
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    int divided_edges;

    always @(posedge div2_clock) begin
        divided_edges++;
    end

    initial begin
        // reset from power-up, released away from an edge
        repeat (10) @(posedge clk_core);
        if (divided_edges != 0) begin
            $display("ERROR: clk_div2 ran in reset");
            errors++;
        end
        #2.1 rst_n = 1'b1;
        repeat (40) @(posedge clk_core);

        // reset in mid-run, and a short reset pulse
        #1.3 rst_n = 1'b0;
        repeat (5) @(posedge clk_core);
        #0.7 rst_n = 1'b1;
        repeat (23) @(posedge clk_core);
        #2.9 rst_n = 1'b0;
        #0.5 rst_n = 1'b1;
        repeat (30) @(posedge clk_core);

        // scan shift of several lengths, left without a reset
        for (int length = 5; length < 9; length++) begin
            #1.0 test_mode = 1'b1;
            repeat (length) @(posedge clk_core);
            #1.0 test_mode = 1'b0;
            repeat (21) @(posedge clk_core);
        end

        // scan shift left through a reset
        #1.0 test_mode = 1'b1;
        rst_n = 1'b0;
        repeat (6) @(posedge clk_core);
        #1.0 test_mode = 1'b0;
        repeat (4) @(posedge clk_core);
        #1.0 rst_n = 1'b1;
        repeat (30) @(posedge clk_core);

        if (checked < 240) begin
            $display("ERROR: only %0d edges checked", checked);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS clock_divider: %0d edges checked", checked);
        end else begin
            $display("FAIL clock_divider: %0d errors", errors);
        end
        $finish;
    end

endmodule
