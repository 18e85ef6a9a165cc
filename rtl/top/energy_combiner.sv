// ============================================================================
// energy_combiner.sv - four-channel energy capture and sum
// ============================================================================

module energy_combiner
    import channel_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,

    // search state
    input  logic             search_start,
    input  logic [3:0]       channel_enable,
    input  logic [2:0]       half_frames,

    // partitions, clk_core, each held for two core cycles
    input  logic [3:0]       energy_valid,
    input  logic [3:0][13:0] energy_index,
    input  logic [3:0][15:0] energy_root25,
    input  logic [3:0][15:0] energy_root29,
    input  logic [3:0][15:0] energy_root34,

    // late status pulses, read only by the capture checks
    input  logic [3:0]       status_late,

    // combined hypothesis, one cycle each
    output logic             sum_valid,
    output logic [2:0]       sum_half_frame,
    output logic [13:0]      sum_index,
    output logic [2:0][17:0] sum_energy
);

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    logic [3:0]  capture_valid;
    logic [13:0] capture_index  [4];
    logic [15:0] capture_energy [4][3];

    // These registers take the partition ports on every edge. A word held
    // for two clk_core cycles is seen by exactly one clk_div2 edge, so the
    // capture path is one clk_core period and needs no handshake.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= '0;
            for (int c = 0; c < 4; c++) begin
                capture_index[c] <= '0;
                for (int r = 0; r < 3; r++) begin
                    capture_energy[c][r] <= '0;
                end
            end
        end else begin
            capture_valid <= energy_valid;
            for (int c = 0; c < 4; c++) begin
                capture_index[c]     <= energy_index[c];
                capture_energy[c][0] <= energy_root25[c];
                capture_energy[c][1] <= energy_root29[c];
                capture_energy[c][2] <= energy_root34[c];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Alignment by hypothesis index
    // ------------------------------------------------------------------------

    logic        active;
    logic [2:0]  half_frame;
    logic [3:0]  take;
    logic [3:0]  held;
    logic [13:0] held_index  [4];
    logic [15:0] held_energy [4][3];
    logic [13:0] reference_index;
    logic [3:0]  channel_ready;
    logic        complete;
    logic        last_hypothesis;

    assign take = capture_valid & channel_enable & {4{active}};

    // reference from the lowest enabled channel
    always_comb begin
        reference_index = held_index[3];
        for (int c = 2; c >= 0; c--) begin
            if (channel_enable[c]) begin
                reference_index = held_index[c];
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            channel_ready[c] = !channel_enable[c] || (held[c] && held_index[c] == reference_index);
        end
    end

    assign complete        = active && (&channel_ready);
    assign last_hypothesis = reference_index == 14'(HALF_FRAME - 1);

    // A channel's new word replaces its held one, so a channel that missed
    // a hypothesis is realigned by the next one instead of stalling.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
            for (int c = 0; c < 4; c++) begin
                held_index[c] <= '0;
                for (int r = 0; r < 3; r++) begin
                    held_energy[c][r] <= '0;
                end
            end
        end else if (search_start) begin
            held <= '0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (take[c]) begin
                    held[c]       <= 1'b1;
                    held_index[c] <= capture_index[c];
                    for (int r = 0; r < 3; r++) begin
                        held_energy[c][r] <= capture_energy[c][r];
                    end
                end else if (complete) begin
                    held[c] <= 1'b0;
                end
            end
        end
    end

    // half frame count, ends after hypothesis 9599 of the last one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            half_frame <= '0;
        end else if (search_start) begin
            active     <= 1'b1;
            half_frame <= '0;
        end else if (complete && last_hypothesis) begin
            if (half_frame == half_frames) begin
                active <= 1'b0;
            end else begin
                half_frame <= half_frame + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sum over the enabled channels
    // ------------------------------------------------------------------------

    logic [15:0] enabled_energy [4][3];
    logic        pair_valid;
    logic [2:0]  pair_half_frame;
    logic [13:0] pair_index;
    logic [16:0] pair_low  [3];
    logic [16:0] pair_high [3];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            for (int r = 0; r < 3; r++) begin
                enabled_energy[c][r] = channel_enable[c] ? held_energy[c][r] : '0;
            end
        end
    end

    // channel pairs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid      <= 1'b0;
            pair_half_frame <= '0;
            pair_index      <= '0;
            for (int r = 0; r < 3; r++) begin
                pair_low[r]  <= '0;
                pair_high[r] <= '0;
            end
        end else begin
            pair_valid      <= complete && !search_start;
            pair_half_frame <= half_frame;
            pair_index      <= reference_index;
            for (int r = 0; r < 3; r++) begin
                pair_low[r]  <= 17'(enabled_energy[0][r]) + 17'(enabled_energy[1][r]);
                pair_high[r] <= 17'(enabled_energy[2][r]) + 17'(enabled_energy[3][r]);
            end
        end
    end

    // four-channel sum
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid      <= 1'b0;
            sum_half_frame <= '0;
            sum_index      <= '0;
            sum_energy     <= '0;
        end else begin
            sum_valid      <= pair_valid && !search_start;
            sum_half_frame <= pair_half_frame;
            sum_index      <= pair_index;
            for (int r = 0; r < 3; r++) begin
                sum_energy[r] <= 18'(pair_low[r]) + 18'(pair_high[r]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Capture checks (DR-11)
    // ------------------------------------------------------------------------

    // A replaced sample is overtaken while the hypothesis before it is
    // read, and that read sets late. The late pulse reaches the top ahead
    // of that hypothesis's word, so it allows a skip within the next
    // LATE_WORDS words of its channel.
    localparam int LATE_WORDS = 3;

    logic [1:0] late_words [4];
    logic [3:0] late_credit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 4; c++) begin
                late_words[c] <= '0;
            end
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (search_start) begin
                    late_words[c] <= '0;
                end else if (status_late[c]) begin
                    late_words[c] <= 2'(LATE_WORDS);
                end else if (take[c] && late_words[c] != '0) begin
                    late_words[c] <= late_words[c] - 2'd1;
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            late_credit[c] = status_late[c] || late_words[c] != '0;
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin

            // one edge per word
            assert (!(capture_valid[c] && energy_valid[c]));

            // no word repeated, and a word missed only after a late status
            assert (!take[c] || capture_index[c] == '0 || capture_index[c] == held_index[c] + 14'd1
                    || (late_credit[c] && capture_index[c] != held_index[c]));

            // channels within one hypothesis
            assert (!take[c] || !held[c] || complete);

        end
    end

endmodule
