// ============================================================================
// lag_correlator_tb.sv - long-lag correlator against the reference metrics
// ============================================================================

`timescale 1ns / 1ps

module lag_correlator_tb;

    localparam int  MAXIMUM_SAMPLES = 1 << 16;
    localparam int  MAXIMUM_METRICS = 1 << 15;
    localparam real HALF_PERIOD_NS  = 7.2995;
    localparam int  REPORTED_ERRORS = 10;

    logic        clk_div2;
    logic        clk_div4;
    logic        div4_phase;
    logic        rst_n;

    logic        dec_toggle;
    logic [17:0] dec_number;
    logic [5:0]  dec_i6;
    logic [5:0]  dec_q6;
    logic        search_run;
    logic [4:0]  lag_shift;

    logic        lag_valid;
    logic [13:0] lag_index;
    logic [15:0] lag_metric;

    logic [40:0] stimulus [MAXIMUM_SAMPLES];
    logic [31:0] expected [MAXIMUM_METRICS];

    int          sample_count;
    int          expected_count;
    int          shift_setting;
    int          sample_index = 0;
    int          gap_left;
    logic        reset_request;
    logic        reset_taken;
    int          metrics_taken;
    int          errors;
    string       folder;

    lag_correlator u_lag_correlator (
        .clk        (clk_div2),
        .rst_n      (rst_n),
        .dec_toggle (dec_toggle),
        .dec_number (dec_number),
        .dec_i6     (dec_i6),
        .dec_q6     (dec_q6),
        .search_run (search_run),
        .lag_shift  (lag_shift),
        .lag_valid  (lag_valid),
        .lag_index  (lag_index),
        .lag_metric (lag_metric)
    );

    // clocks, every clk_div4 edge also a clk_div2 edge
    initial begin
        clk_div2   = 1'b0;
        clk_div4   = 1'b0;
        div4_phase = 1'b0;
        forever begin
            #(HALF_PERIOD_NS);
            clk_div2   = 1'b1;
            clk_div4   = div4_phase;
            div4_phase = !div4_phase;
            #(HALF_PERIOD_NS);
            clk_div2 = 1'b0;
            clk_div4 = 1'b0;
        end
    end

    // decimated stream, one toggle per sample, held until the next; a
    // marked sample follows a reset of the unit and of its source
    always @(posedge clk_div4) begin
        if (!rst_n) begin
            dec_toggle    <= 1'b0;
            dec_number    <= '1;
            dec_i6        <= '0;
            dec_q6        <= '0;
            search_run    <= 1'b0;
            gap_left      <= 0;
            reset_request <= 1'b0;
            reset_taken   <= 1'b1;
        end else if (gap_left > 0) begin
            gap_left <= gap_left - 1;
        end else if (sample_index < sample_count) begin
            if (stimulus[sample_index][31] && !reset_taken) begin
                reset_request <= 1'b1;
            end else if (!reset_request) begin
                dec_toggle   <= !dec_toggle;
                search_run   <= stimulus[sample_index][30];
                dec_number   <= stimulus[sample_index][29:12];
                dec_i6       <= stimulus[sample_index][11:6];
                dec_q6       <= stimulus[sample_index][5:0];
                gap_left     <= int'(stimulus[sample_index][40:32]) - 1;
                sample_index <= sample_index + 1;
                reset_taken  <= 1'b0;
            end
        end else begin
            search_run <= 1'b0;
        end
    end

    // reset in mid-traffic, asserted between clock edges
    always @(posedge reset_request) begin
        $display("reset in mid-traffic before sample %0d", sample_index);
        #3 rst_n = 1'b0;
        repeat (4) @(posedge clk_div2);
        #1 rst_n = 1'b1;
    end

    // metrics in order
    always @(posedge clk_div2) begin
        if (rst_n && $isunknown(lag_valid)) begin
            errors <= errors + 1;
            $display("error: lag_valid unknown at %0t", $time);
        end
        if (rst_n && lag_valid) begin
            if (metrics_taken >= expected_count) begin
                errors <= errors + 1;
                if (errors < REPORTED_ERRORS) begin
                    $display("error: metric %0d beyond the expected %0d", metrics_taken, expected_count);
                end
            end else if ({2'b00, lag_index, lag_metric} !== expected[metrics_taken]) begin
                errors <= errors + 1;
                if (errors < REPORTED_ERRORS) begin
                    $display("error: metric %0d index %0d value %0d, expected index %0d value %0d",
                             metrics_taken, lag_index, lag_metric,
                             expected[metrics_taken][29:16], expected[metrics_taken][15:0]);
                end
            end
            metrics_taken <= metrics_taken + 1;
        end
    end

    initial begin
        if (!$value$plusargs("folder=%s", folder)) begin
            $fatal(1, "no +folder");
        end
        if (!$value$plusargs("samples=%d", sample_count)
            || !$value$plusargs("expected=%d", expected_count)
            || !$value$plusargs("lag_shift=%d", shift_setting)) begin
            $fatal(1, "missing +samples, +expected or +lag_shift");
        end
        $readmemh({folder, "/stimulus.memh"}, stimulus, 0, sample_count - 1);
        $readmemh({folder, "/expected.memh"}, expected, 0, expected_count - 1);
        lag_shift     = 5'(shift_setting);
        metrics_taken = 0;
        errors        = 0;

        rst_n = 1'b0;
        repeat (4) @(posedge clk_div2);
        #1 rst_n = 1'b1;

        wait (sample_index == sample_count);
        repeat (80) @(posedge clk_div2);

        if (metrics_taken != expected_count) begin
            errors = errors + 1;
            $display("error: %0d metrics, expected %0d", metrics_taken, expected_count);
        end
        $display("lag_correlator: %0d samples, %0d metrics checked, %0d errors",
                 sample_count, metrics_taken, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
