// ============================================================================
// lag_combiner.sv - four-channel long-lag sum and peak
// ============================================================================

module lag_combiner
    import channel_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,

    // search state
    input  logic             search_start,
    input  logic [3:0]       channel_enable,
    input  logic [2:0]       half_frames,

    // partitions, clk_div2
    input  logic [3:0]       lag_valid,
    input  logic [3:0][13:0] lag_index,
    input  logic [3:0][15:0] lag_metric,

    // peak over the accumulation half frames
    output logic [13:0]      peak_index,
    output logic [17:0]      peak_metric,

    // global position of the latest metric of the lowest enabled channel
    output logic [16:0]      position
);

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    logic [3:0]       capture_valid;
    logic [3:0][13:0] capture_index;
    logic [3:0][15:0] capture_metric;

    // the metric stays in place until the channel's next one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid  <= '0;
            capture_index  <= '0;
            capture_metric <= '0;
        end else begin
            capture_valid <= lag_valid;
            for (int c = 0; c < 4; c++) begin
                if (lag_valid[c]) begin
                    capture_index[c]  <= lag_index[c];
                    capture_metric[c] <= lag_metric[c];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Position of the lowest enabled channel
    // ------------------------------------------------------------------------

    logic [1:0]  lowest;
    logic        lowest_valid;
    logic [13:0] lowest_index;
    logic        position_update;
    logic [13:0] last_index;
    logic [16:0] base;

    always_comb begin
        lowest = 2'd3;
        for (int c = 2; c >= 0; c--) begin
            if (channel_enable[c]) begin
                lowest = 2'(c);
            end
        end
    end

    assign lowest_valid = capture_valid[lowest];
    assign lowest_index = capture_index[lowest];

    // base advances by a half frame when the index wraps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_update <= 1'b0;
            last_index      <= '0;
            base            <= '0;
        end else if (search_start) begin
            position_update <= 1'b0;
            last_index      <= '0;
            base            <= '0;
        end else begin
            position_update <= lowest_valid;
            if (lowest_valid) begin
                last_index <= lowest_index;
                if (lowest_index < last_index) begin
                    base <= base + 17'(HALF_FRAME);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
        end else if (search_start) begin
            position <= '0;
        end else if (position_update) begin
            position <= base + 17'(last_index);
        end
    end

    // ------------------------------------------------------------------------
    // Alignment by window index
    // ------------------------------------------------------------------------

    logic        accumulating;
    logic [2:0]  half_frame;
    logic [3:0]  take;
    logic [3:0]  held;
    logic [13:0] reference_index;
    logic [3:0]  channel_ready;
    logic        complete;

    assign take = capture_valid & channel_enable & {4{accumulating}};

    always_comb begin
        reference_index = capture_index[lowest];
        for (int c = 0; c < 4; c++) begin
            channel_ready[c] = !channel_enable[c] || (held[c] && capture_index[c] == reference_index);
        end
    end

    assign complete = accumulating && (&channel_ready);

    // a new metric replaces a held one, as in energy_combiner
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else if (search_start) begin
            held <= '0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (take[c]) begin
                    held[c] <= 1'b1;
                end else if (complete) begin
                    held[c] <= 1'b0;
                end
            end
        end
    end

    // half frame count, ends after position 9599 of the last one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulating <= 1'b0;
            half_frame   <= '0;
        end else if (search_start) begin
            accumulating <= 1'b1;
            half_frame   <= '0;
        end else if (complete && reference_index == 14'(HALF_FRAME - 1)) begin
            if (half_frame == half_frames) begin
                accumulating <= 1'b0;
            end else begin
                half_frame <= half_frame + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sum and peak
    // ------------------------------------------------------------------------

    logic [3:0][15:0] enabled_metric;
    logic             pair_valid;
    logic [13:0]      pair_index;
    logic [16:0]      pair_low;
    logic [16:0]      pair_high;
    logic             sum_valid;
    logic [13:0]      sum_index;
    logic [17:0]      sum_metric;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            enabled_metric[c] = channel_enable[c] ? capture_metric[c] : '0;
        end
    end

    // channel pairs, then the four-channel sum
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_index <= '0;
            pair_low   <= '0;
            pair_high  <= '0;
            sum_valid  <= 1'b0;
            sum_index  <= '0;
            sum_metric <= '0;
        end else begin
            pair_valid <= complete && !search_start;
            pair_index <= reference_index;
            pair_low   <= 17'(enabled_metric[0]) + 17'(enabled_metric[1]);
            pair_high  <= 17'(enabled_metric[2]) + 17'(enabled_metric[3]);
            sum_valid  <= pair_valid && !search_start;
            sum_index  <= pair_index;
            sum_metric <= 18'(pair_low) + 18'(pair_high);
        end
    end

    // strictly larger wins, so a tie keeps the first position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_index  <= '0;
            peak_metric <= '0;
        end else if (search_start) begin
            peak_index  <= '0;
            peak_metric <= '0;
        end else if (sum_valid && sum_metric > peak_metric) begin
            peak_index  <= sum_index;
            peak_metric <= sum_metric;
        end
    end

    // ------------------------------------------------------------------------
    // Alignment check
    // ------------------------------------------------------------------------

    // the channels stay within one window start of each other
    always_ff @(posedge clk) begin
        no_overwrite : assert ((take & held) == '0 || complete);
    end

endmodule
