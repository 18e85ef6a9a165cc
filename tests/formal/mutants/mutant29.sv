// ============================================================================
// mutant29.sv - lag_combiner capture_metric without its reset
// ============================================================================

module mutant29
    import channel_pkg::*;
(
    input logic             clk,
    input logic             rst_n,
    input logic             search_start,
    input logic [3:0]       channel_enable,
    input logic [2:0]       half_frames,
    input logic [3:0]       lag_valid,
    input logic [3:0][13:0] lag_index,
    input logic [3:0][15:0] lag_metric
);

    logic [13:0] peak_index;
    logic [17:0] peak_metric;
    logic [16:0] position;

    lag_combiner u_lag_combiner (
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

    // ========================================================================
    // Mutant register
    // ========================================================================

    logic [3:0][15:0] mutant_metric;

    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            if (lag_valid[c]) begin
                mutant_metric[c] <= lag_metric[c];
            end
        end
    end

    // ========================================================================
    // Properties
    // ========================================================================

    // A metric reaches the outputs only through the pair sums, which are
    // taken when complete is high, and only for an enabled channel.
    for (genvar c = 0; c < 4; c++) begin : channel
        always_comb begin
            if (rst_n && u_lag_combiner.complete && channel_enable[c]) begin
                read_equal: assert (mutant_metric[c] == u_lag_combiner.capture_metric[c]);
            end
            if (rst_n && mutant_metric[c] != u_lag_combiner.capture_metric[c]) begin
                differ_unheld: assert (!u_lag_combiner.held[c] && !u_lag_combiner.capture_valid[c]);
            end
        end
    end

    // without the enable term the two differ after a reset
`ifdef SPOIL
    always_comb begin
        if (rst_n && u_lag_combiner.complete) begin
            spoiled: assert (mutant_metric[0] == u_lag_combiner.capture_metric[0]);
        end
    end
`endif

    // ========================================================================
    // Start in reset
    // ========================================================================

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

endmodule
