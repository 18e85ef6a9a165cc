// ============================================================================
// cp_combiner.sv - four-channel prefix sums, peak offset and phase
// ============================================================================

module cp_combiner (
    input  logic             clk,
    input  logic             rst_n,

    // search state, pass_start clears the sums, a step-1 pass sends 128 words
    input  logic             pass_start,
    input  logic             pass_step,
    input  logic [3:0]       channel_enable,

    // partitions, clk_div4, one toggle of cp_valid per word
    input  logic [3:0]       cp_valid,
    input  logic [3:0][4:0]  cp_offset,
    input  logic [3:0][29:0] cp_real,
    input  logic [3:0][29:0] cp_imag,

    // result, one cycle of pass_done
    output logic             pass_done,
    output logic [6:0]       peak_offset,
    output logic             peak_valid,
    output logic [15:0]      peak_phase,
    output logic [6:0]       upper_offset
);

    localparam logic [6:0] LAST_OFFSET      = 7'd31;
    localparam logic [6:0] LAST_STEP_OFFSET = 7'd127;

    // angle units of pi / 2^19, so a full turn wraps the 20-bit angle
    localparam int          ANGLE_BITS = 20;
    localparam int          ITERATIONS = 16;
    localparam logic [19:0] HALF_TURN  = 20'h80000;

    // atan(2^-i) rounded to the angle unit
    function automatic logic [19:0] arctangent(logic [3:0] i);
        case (i)
            4'd0:    return 20'd131072;
            4'd1:    return 20'd77376;
            4'd2:    return 20'd40884;
            4'd3:    return 20'd20753;
            4'd4:    return 20'd10417;
            4'd5:    return 20'd5213;
            4'd6:    return 20'd2607;
            4'd7:    return 20'd1304;
            4'd8:    return 20'd652;
            4'd9:    return 20'd326;
            4'd10:   return 20'd163;
            4'd11:   return 20'd81;
            4'd12:   return 20'd41;
            4'd13:   return 20'd20;
            4'd14:   return 20'd10;
            default: return 20'd5;
        endcase
    endfunction

    typedef enum logic [2:0] {
        IDLE      = 3'd0,
        SUM       = 3'd1,
        MAGNITUDE = 3'd2,
        SQUARE    = 3'd3,
        COMPARE   = 3'd4,
        NORMALIZE = 3'd5,
        ROTATE    = 3'd6,
        FINISH    = 3'd7
    } combiner_state_t;

    combiner_state_t state;
    logic [4:0]      step;
    logic [6:0]      last_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_offset <= LAST_OFFSET;
        end else if (pass_start) begin
            last_offset <= pass_step ? LAST_STEP_OFFSET : LAST_OFFSET;
        end
    end

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    logic [3:0]       toggle_capture;
    logic [3:0][4:0]  capture_offset;
    logic [3:0][29:0] capture_real;
    logic [3:0][29:0] capture_imag;
    logic [3:0]       toggle_taken;
    logic [3:0]       pending;

    // The partition holds a word until its next toggle, so the registered
    // word stays valid while it waits for the adder.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_capture <= '0;
            capture_offset <= '0;
            capture_real   <= '0;
            capture_imag   <= '0;
        end else begin
            toggle_capture <= cp_valid;
            capture_offset <= cp_offset;
            capture_real   <= cp_real;
            capture_imag   <= cp_imag;
        end
    end

    assign pending = (toggle_capture ^ toggle_taken) & channel_enable;

    // ------------------------------------------------------------------------
    // Sum over the enabled channels, one channel per cycle
    // ------------------------------------------------------------------------

    logic [3:0]         added;
    logic [3:0]         consume;
    logic [1:0]         channel;
    logic [3:0][1:0]    upper_count;
    logic [3:0][6:0]    capture_k;
    logic signed [31:0] sum_real;
    logic signed [31:0] sum_imag;
    logic [6:0]         sum_offset;
    logic               sum_complete;
    logic [31:0]        magnitude_real;
    logic [31:0]        magnitude_imag;

    // lowest pending channel not yet in this offset's sum
    always_comb begin
        consume = '0;
        channel = '0;
        if (state == SUM) begin
            for (int c = 3; c >= 0; c--) begin
                if (pending[c] && !added[c]) begin
                    consume = 4'b0001 << c;
                    channel = 2'(c);
                end
            end
        end
    end

    assign sum_complete = (added | ~channel_enable) == 4'hF;

    // cp_offset carries k mod 32, so each partition counts its own words 31
    // for bits 6:5 of k. A common count would mix partitions that lag.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_count <= '0;
        end else if (pass_start) begin
            upper_count <= '0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (consume[c] && capture_offset[c] == 5'd31) begin
                    upper_count[c] <= upper_count[c] + 2'd1;
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            capture_k[c] = {upper_count[c], capture_offset[c]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_taken <= '0;
            added        <= '0;
            sum_real     <= '0;
            sum_imag     <= '0;
            sum_offset   <= '0;
        end else if (pass_start) begin
            toggle_taken <= toggle_capture;
            added        <= '0;
            sum_real     <= '0;
            sum_imag     <= '0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (consume[c] || !channel_enable[c] || state == IDLE) begin
                    toggle_taken[c] <= toggle_capture[c];
                end
            end
            if (|consume) begin
                added[channel] <= 1'b1;
                sum_real       <= sum_real + 32'(signed'(capture_real[channel]));
                sum_imag       <= sum_imag + 32'(signed'(capture_imag[channel]));
                sum_offset     <= capture_k[channel];
            end else if (state == MAGNITUDE) begin
                sum_real <= magnitude_real;
                sum_imag <= magnitude_imag;
            end else if (state == COMPARE) begin
                added    <= '0;
                sum_real <= '0;
                sum_imag <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Power, Re^2 + Im^2 two multiplier bits per cycle
    // ------------------------------------------------------------------------

    // The sums are turned into magnitudes in place and serve as the
    // multiplicands. product_low starts with the real magnitude and shifts
    // its bits out while the product's low half shifts in. Sixteen steps
    // keep the power within the 16 clk_div4 cycles between two words.
    logic        negative_real;
    logic        negative_imag;
    logic [31:0] product_high;
    logic [31:0] product_low;
    logic [31:0] multiplier_imag;
    logic [33:0] partial;
    logic [63:0] power;

    assign magnitude_real = sum_real[31] ? 32'(-sum_real) : 32'(sum_real);
    assign magnitude_imag = sum_imag[31] ? 32'(-sum_imag) : 32'(sum_imag);

    // product_high stays below |Re| + |Im|, at most 2^32
    assign partial = 34'(product_high)
                   + (product_low[0]     ? 34'(unsigned'(sum_real))        : 34'd0)
                   + (product_low[1]     ? {1'b0, unsigned'(sum_real), 1'b0} : 34'd0)
                   + (multiplier_imag[0] ? 34'(unsigned'(sum_imag))        : 34'd0)
                   + (multiplier_imag[1] ? {1'b0, unsigned'(sum_imag), 1'b0} : 34'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            negative_real   <= 1'b0;
            negative_imag   <= 1'b0;
            product_high    <= '0;
            product_low     <= '0;
            multiplier_imag <= '0;
        end else if (state == MAGNITUDE) begin
            negative_real   <= sum_real[31];
            negative_imag   <= sum_imag[31];
            product_high    <= '0;
            product_low     <= magnitude_real;
            multiplier_imag <= magnitude_imag;
        end else if (state == SQUARE) begin
            {product_high, product_low} <= {partial, product_low[31:2]};
            multiplier_imag             <= multiplier_imag >> 2;
        end
    end

    assign power = {product_high, product_low};

    // ------------------------------------------------------------------------
    // First maximum
    // ------------------------------------------------------------------------

    logic [63:0] best_power;
    logic [6:0]  best_offset;
    logic [31:0] best_real;
    logic [31:0] best_imag;
    logic        best_negative_real;
    logic        best_negative_imag;
    logic        best_zero;

    // best_real and best_imag hold magnitudes and are normalized in place
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_power         <= '0;
            best_offset        <= '0;
            best_real          <= '0;
            best_imag          <= '0;
            best_negative_real <= 1'b0;
            best_negative_imag <= 1'b0;
        end else if (pass_start) begin
            best_power         <= '0;
            best_offset        <= '0;
            best_real          <= '0;
            best_imag          <= '0;
            best_negative_real <= 1'b0;
            best_negative_imag <= 1'b0;
        end else if (state == COMPARE && power > best_power) begin
            best_power         <= power;
            best_offset        <= sum_offset;
            best_real          <= sum_real;
            best_imag          <= sum_imag;
            best_negative_real <= negative_real;
            best_negative_imag <= negative_imag;
        end else if (state == NORMALIZE && best_real[31:30] == 2'b00 && best_imag[31:30] == 2'b00) begin
            best_real <= best_real << 1;
            best_imag <= best_imag << 1;
        end
    end

    assign best_zero = best_power == '0;

    // ------------------------------------------------------------------------
    // Upper edge, last offset within 7/8 of the largest power
    // ------------------------------------------------------------------------

    // 8 P_k >= 7 max(P_k, best) reduces to 8 P_k >= 7 best. The offsets
    // arrive in order, so the last one taken is the last within 7/8 of the
    // pass maximum. seven_best follows best_power one cycle late, which
    // keeps the 67-bit subtraction out of the compare cycle. best_power
    // changes only in COMPARE, at least 18 cycles before the next one.
    logic [66:0] seven_best;
    logic        within_upper;
    logic [6:0]  upper_k;

    assign within_upper = {power, 3'd0} >= seven_best;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seven_best <= '0;
        end else begin
            seven_best <= {best_power, 3'd0} - 67'(best_power);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_k <= '0;
        end else if (pass_start) begin
            upper_k <= '0;
        end else if (state == COMPARE && within_upper) begin
            upper_k <= sum_offset;
        end
    end

    // ------------------------------------------------------------------------
    // Phase by CORDIC vectoring
    // ------------------------------------------------------------------------

    // A negative real part is turned by a half turn first, so the vector
    // starts within a quarter turn of the x axis where CORDIC converges.
    logic signed [24:0]           cordic_x;
    logic signed [24:0]           cordic_y;
    logic        [ANGLE_BITS-1:0] cordic_angle;
    logic signed [24:0]           shifted_x;
    logic signed [24:0]           shifted_y;
    logic                         normalized;

    assign normalized = best_real[31:30] != 2'b00 || best_imag[31:30] != 2'b00 || best_zero;
    assign shifted_x  = cordic_x >>> step[3:0];
    assign shifted_y  = cordic_y >>> step[3:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_x     <= '0;
            cordic_y     <= '0;
            cordic_angle <= '0;
        end else if (state == NORMALIZE) begin
            cordic_x     <= 25'(best_real[31:10]);
            cordic_y     <= best_negative_real ^ best_negative_imag ? -25'(best_imag[31:10]) : 25'(best_imag[31:10]);
            cordic_angle <= best_negative_real ? HALF_TURN : '0;
        end else if (state == ROTATE) begin
            if (cordic_y >= 0) begin
                cordic_x     <= cordic_x + shifted_y;
                cordic_y     <= cordic_y - shifted_x;
                cordic_angle <= cordic_angle + arctangent(step[3:0]);
            end else begin
                cordic_x     <= cordic_x - shifted_y;
                cordic_y     <= cordic_y + shifted_x;
                cordic_angle <= cordic_angle - arctangent(step[3:0]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_done    <= 1'b0;
            peak_offset  <= '0;
            peak_valid   <= 1'b0;
            peak_phase   <= '0;
            upper_offset <= '0;
        end else begin
            pass_done <= state == FINISH && !pass_start;
            if (state == FINISH) begin
                peak_offset  <= best_offset;
                peak_valid   <= best_offset != 7'd0 && best_offset != last_offset;
                peak_phase   <= best_zero ? 16'd0 : cordic_angle[ANGLE_BITS-1:4] + 16'(cordic_angle[3]);
                upper_offset <= upper_k;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step  <= '0;
        end else if (pass_start) begin
            state <= SUM;
            step  <= '0;
        end else begin
            case (state)
                SUM: begin
                    if (sum_complete) begin
                        state <= MAGNITUDE;
                    end
                end
                MAGNITUDE: begin
                    state <= SQUARE;
                    step  <= '0;
                end
                SQUARE: begin
                    step <= step + 5'd1;
                    if (step == 5'd15) begin
                        state <= COMPARE;
                    end
                end
                COMPARE: begin
                    if (sum_offset == last_offset) begin
                        state <= NORMALIZE;
                    end else begin
                        state <= SUM;
                    end
                    step  <= '0;
                end
                NORMALIZE: begin
                    if (normalized) begin
                        state <= ROTATE;
                    end
                end
                ROTATE: begin
                    step <= step + 5'd1;
                    if (step == 5'(ITERATIONS - 1)) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Capture checks (DR-11)
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin

            // a word is taken before the partition replaces it
            assert (!pending[c] || consume[c] || state == IDLE || cp_valid[c] == toggle_capture[c]);

            // the channels deliver the offsets in the same order
            assert (!consume[c] || added == '0 || capture_k[c] == sum_offset);

        end
    end

endmodule
