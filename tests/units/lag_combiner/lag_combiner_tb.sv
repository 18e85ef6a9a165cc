// ============================================================================
// lag_combiner_tb.sv - unit test of the long-lag sum, peak and position
// ============================================================================

`timescale 1ns / 1ps

module lag_combiner_tb;

    import channel_pkg::*;

    // metric period and channel skew, in clk_div2 cycles
    localparam int PERIOD = 9;
    localparam int SKEW   = 4;
    localparam int WORDS  = 4 * HALF_FRAME + 7;

    logic             clk;
    logic             rst_n;
    logic             search_start;
    logic [3:0]       channel_enable;
    logic [2:0]       half_frames;
    logic [3:0]       lag_valid;
    logic [3:0][13:0] lag_index;
    logic [3:0][15:0] lag_metric;
    logic [13:0]      peak_index;
    logic [17:0]      peak_metric;
    logic [16:0]      position;

    lag_combiner dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .search_start   (search_start),
        .channel_enable (channel_enable),
        .half_frames    (half_frames),
        .lag_valid      (lag_valid),
        .lag_index      (lag_index),
        .lag_metric     (lag_metric),
        .peak_index     (peak_index),
        .peak_metric    (peak_metric),
        .position       (position)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #8;
            clk = ~clk;
        end
    end

    int cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Channel metrics
    // ------------------------------------------------------------------------

    int          count;
    int          start_cycle;
    int          offset [4][WORDS];
    logic [15:0] metric [4][WORDS];
    bit          corrupt;
    bit          drop_metric;

    task automatic drive_channel(int c);
        for (int g = 0; g < count; g++) begin
            while (cycle < start_cycle + g * PERIOD + offset[c][g]) begin
                @(posedge clk);
            end
            lag_valid[c]  <= !(drop_metric && c == 2 && g == 500);
            lag_index[c]  <= 14'(g % HALF_FRAME);
            lag_metric[c] <= metric[c][g];
            @(posedge clk);
            lag_valid[c]  <= 1'b0;
            lag_index[c]  <= 14'($urandom);
            lag_metric[c] <= 16'($urandom);
        end
    endtask

    // ------------------------------------------------------------------------
    // Position check, before each metric of the lowest enabled channel
    // ------------------------------------------------------------------------

    int errors;
    int lowest;
    int lowest_seen;

    always @(posedge clk) begin
        if (rst_n && lag_valid[lowest]) begin
            if (lowest_seen > 0 && position !== 17'(lowest_seen - 1)) begin
                if (errors < 10) begin
                    $display("ERROR: position %0d, expected %0d", position, lowest_seen - 1);
                end
                errors++;
            end
            lowest_seen <= lowest_seen + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Searches
    // ------------------------------------------------------------------------

    // kind 0 random, 1 small values with ties, 2 peaks planted at the end
    task automatic run_search(logic [3:0] enable, int frames, int kind);
        int expected_metric;
        int expected_index;
        channel_enable = enable;
        half_frames    = 3'(frames - 1);
        count          = HALF_FRAME * (frames + 1) + 7;
        lowest         = enable[0] ? 0 : enable[1] ? 1 : enable[2] ? 2 : 3;
        for (int c = 0; c < 4; c++) begin
            for (int g = 0; g < count; g++) begin
                offset[c][g] = $urandom_range(SKEW);
                case (kind)
                    0:       metric[c][g] = 16'($urandom);
                    1:       metric[c][g] = 16'($urandom_range(3));
                    default: metric[c][g] = 16'($urandom_range(1000));
                endcase
            end
        end
        if (kind == 2) begin
            for (int c = 0; c < 4; c++) begin
                metric[c][HALF_FRAME * frames - 1] = 16'd60000;
                metric[c][HALF_FRAME * frames]     = 16'd65535;
            end
        end

        // first largest sum over the accumulation
        expected_metric = -1;
        expected_index  = 0;
        for (int g = 0; g < HALF_FRAME * frames; g++) begin
            automatic int sum = 0;
            for (int c = 0; c < 4; c++) begin
                if (enable[c]) begin
                    sum += int'(metric[c][g]);
                end
            end
            if (sum > expected_metric) begin
                expected_metric = sum;
                expected_index  = g % HALF_FRAME;
            end
        end
        if (corrupt && kind == 1) begin
            expected_index++;
        end

        lowest_seen = 0;
        @(posedge clk);
        search_start <= 1'b1;
        @(posedge clk);
        search_start <= 1'b0;
        start_cycle = cycle + 5;
        fork
            drive_channel(0);
            drive_channel(1);
            drive_channel(2);
            drive_channel(3);
        join
        repeat (10) @(posedge clk);
        if (peak_metric !== 18'(expected_metric) || peak_index !== 14'(expected_index)) begin
            $display("ERROR: peak %0d at %0d, expected %0d at %0d", peak_metric, peak_index,
                     expected_metric, expected_index);
            errors++;
        end
        if (position !== 17'(count - 1)) begin
            $display("ERROR: final position %0d, expected %0d", position, count - 1);
            errors++;
        end
        $display("search of %0d half frames, channels %b: peak %0d at %0d, position %0d",
                 frames, enable, peak_metric, peak_index, position);
    endtask

    initial begin
        corrupt        = $test$plusargs("corrupt");
        drop_metric    = $test$plusargs("drop_metric");
        errors         = 0;
        cycle          = 0;
        rst_n          = 1'b0;
        search_start   = 1'b0;
        channel_enable = '0;
        half_frames    = '0;
        lag_valid      = '0;
        lag_index      = '0;
        lag_metric     = '0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        run_search(4'b1111, 1, 0);
        run_search(4'b0110, 2, 1);
        run_search(4'b1000, 3, 2);
        run_search(4'b1101, 1, 2);
        if (errors == 0) begin
            $display("PASS lag_combiner_tb");
        end else begin
            $display("FAIL lag_combiner_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
