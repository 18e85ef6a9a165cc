// ============================================================================
// halfband_decimator.sv - seven-tap half-band filter, decimation by 2
// ============================================================================

module halfband_decimator (
    input  logic        clk,
    input  logic        rst_n,

    // CIC output, one cycle per output j
    input  logic        cic_valid,
    input  logic [11:0] cic_i,
    input  logic [11:0] cic_q,
    input  logic        cic_odd,
    input  logic        cic_first,

    // decimated stream, one toggle per sample
    output logic        dec_toggle,
    output logic [17:0] dec_number,
    output logic [7:0]  dec_i8,
    output logic [7:0]  dec_q8,
    output logic [5:0]  dec_i6,
    output logic [5:0]  dec_q6
);

    // c[j-1] to c[j-6]
    logic [11:0] delay_i [1:6];
    logic [11:0] delay_q [1:6];

    logic        sum_valid;
    logic        sum_first;
    logic [12:0] outer_sum_i;
    logic [12:0] outer_sum_q;
    logic [12:0] inner_sum_i;
    logic [12:0] inner_sum_q;
    logic [11:0] centre_i;
    logic [11:0] centre_q;

    logic        filter_valid;
    logic        filter_first;
    logic [8:0]  filter_i;
    logic [8:0]  filter_q;

    logic [7:0]  result_i;
    logic [7:0]  result_q;

    // ========================================================================
    // Arithmetic
    // ========================================================================

    // 9 inner + 16 centre - outer, 18 bits
    function automatic logic signed [17:0] weighted_sum(input logic [12:0] inner,
                                                         input logic [11:0] centre,
                                                         input logic [12:0] outer);
        weighted_sum = (18'($signed(inner)) <<< 3) + 18'($signed(inner))
                     + (18'($signed(centre)) <<< 4) - 18'($signed(outer));
    endfunction

    // x8 to x6, rounded to nearest, 126 and 127 saturating to 31
    function automatic logic [5:0] nearest6(input logic [7:1] value);
        if (value == 7'b0111111) begin
            nearest6 = 6'h1F;
        end else begin
            nearest6 = value[7:2] + {5'd0, value[1]};
        end
    endfunction

    // 9-bit value to 8 bits
    function automatic logic [7:0] saturate(input logic [8:0] value);
        if (value[8:7] == 2'b01) begin
            saturate = 8'h7F;
        end else if (value[8:7] == 2'b10) begin
            saturate = 8'h80;
        end else begin
            saturate = value[7:0];
        end
    endfunction

    // ========================================================================
    // Delay line
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int tap = 1; tap <= 6; tap++) begin
                delay_i[tap] <= '0;
                delay_q[tap] <= '0;
            end
        end else if (cic_valid) begin
            delay_i[1] <= cic_i;
            delay_q[1] <= cic_q;
            for (int tap = 2; tap <= 6; tap++) begin
                delay_i[tap] <= delay_i[tap-1];
                delay_q[tap] <= delay_q[tap-1];
            end
        end
    end

    // ========================================================================
    // Filter on odd j, d_raw = -c[j] + 9 c[j-2] + 16 c[j-3] + 9 c[j-4] - c[j-6]
    // ========================================================================

    // stage 1: symmetric pairs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid   <= 1'b0;
            sum_first   <= 1'b0;
            outer_sum_i <= '0;
            outer_sum_q <= '0;
            inner_sum_i <= '0;
            inner_sum_q <= '0;
            centre_i    <= '0;
            centre_q    <= '0;
        end else begin
            sum_valid <= cic_valid && cic_odd;
            if (cic_valid && cic_odd) begin
                sum_first   <= cic_first;
                outer_sum_i <= 13'($signed(cic_i)) + 13'($signed(delay_i[6]));
                outer_sum_q <= 13'($signed(cic_q)) + 13'($signed(delay_q[6]));
                inner_sum_i <= 13'($signed(delay_i[2])) + 13'($signed(delay_i[4]));
                inner_sum_q <= 13'($signed(delay_q[2])) + 13'($signed(delay_q[4]));
                centre_i    <= delay_i[3];
                centre_q    <= delay_q[3];
            end
        end
    end

    // stage 2: weighted sum d_raw, 18 bits, kept from bit 9 up
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_valid <= 1'b0;
            filter_first <= 1'b0;
            filter_i     <= '0;
            filter_q     <= '0;
        end else begin
            filter_valid <= sum_valid;
            if (sum_valid) begin
                filter_first <= sum_first;
                filter_i     <= 9'(weighted_sum(inner_sum_i, centre_i, outer_sum_i) >>> 9);
                filter_q     <= 9'(weighted_sum(inner_sum_q, centre_q, outer_sum_q) >>> 9);
            end
        end
    end

    // ========================================================================
    // Scaling and output
    // ========================================================================

    // Saturating d_raw >> 9 to 8 bits gives exactly sat12(d_raw >> 5) >> 4,
    // so y is never formed in full. (x8 + 2) >> 2 equals (y + 32) >> 6, so
    // x6 comes from the x8 register and needs no flops of its own.
    assign result_i = saturate(filter_i);
    assign result_q = saturate(filter_q);

    assign dec_i6 = nearest6(dec_i8[7:1]);
    assign dec_q6 = nearest6(dec_q8[7:1]);

    // the count reads all ones from reset until the first sample zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_toggle <= 1'b0;
            dec_number <= '1;
            dec_i8     <= '0;
            dec_q8     <= '0;
        end else if (filter_valid) begin
            dec_toggle <= !dec_toggle;
            dec_i8     <= result_i;
            dec_q8     <= result_q;
            if (filter_first) begin
                dec_number <= '0;
            end else if (dec_number != '1) begin
                dec_number <= dec_number + 18'd1;
            end
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    // A faster reader takes a word on a change of the toggle, so the word
    // must hold until the next change and the toggle must stay at least two
    // cycles, which gives clk_div2 and clk_core readers one capture each.
    a_word_held: assert property (@(posedge clk) disable iff (!rst_n)
        dec_toggle != $past(dec_toggle)
        || {dec_number, dec_i8, dec_q8} == $past({dec_number, dec_i8, dec_q8}));

    a_toggle_spacing: assert property (@(posedge clk) disable iff (!rst_n)
        !(dec_toggle != $past(dec_toggle) && $past(dec_toggle) != $past(dec_toggle, 2)));

endmodule
