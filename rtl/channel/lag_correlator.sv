// ============================================================================
// lag_correlator.sv - half-frame lag correlation for 5 ms timing
// ============================================================================

module lag_correlator
    import channel_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // decimated stream, clk_div4, one toggle per sample
    input  logic        dec_toggle,
    input  logic [17:0] dec_number,
    input  logic [5:0]  dec_i6,
    input  logic [5:0]  dec_q6,

    // search state
    input  logic        search_run,
    input  logic [4:0]  lag_shift,

    // metric, one cycle per window start
    output logic        lag_valid,
    output logic [13:0] lag_index,
    output logic [15:0] lag_metric
);

    // ring of 9,730 samples, five 12-bit lanes per word
    localparam int RING_WORDS     = 1946;
    localparam int LANES_PER_WORD = 5;
    localparam int LAG_WORDS      = (RING_WORDS * LANES_PER_WORD - HALF_FRAME) / LANES_PER_WORD;
    localparam int MIDDLE_WORDS   = TAPS / LANES_PER_WORD;

    // sample numbers that open each term
    localparam int FIRST_PRODUCT = HALF_FRAME;
    localparam int FIRST_REMOVAL = HALF_FRAME + TAPS;
    localparam int FIRST_METRIC  = HISTORY + TAPS - 1;

    // sequence steps after a new sample, with the removed product's four
    // terms from STEP_REMOVE and the added product's from STEP_ADD
    localparam logic [3:0] STEP_IDLE        = 4'd0;
    localparam logic [3:0] STEP_WRITE       = 4'd1;
    localparam logic [3:0] STEP_READ_MIDDLE = 4'd2;
    localparam logic [3:0] STEP_READ_FAR    = 4'd3;
    localparam logic [3:0] STEP_READ_LAG    = 4'd4;
    localparam logic [3:0] STEP_TAKE_FAR    = 4'd5;
    localparam logic [3:0] STEP_REMOVE      = 4'd6;
    localparam logic [3:0] STEP_TAKE_LAG    = 4'd9;
    localparam logic [3:0] STEP_ADD         = 4'd10;
    localparam logic [3:0] STEP_ADD_LAST    = 4'd13;
    localparam logic [3:0] STEP_METRIC      = 4'd15;

    // ------------------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------------------

    logic        toggle_sampled;
    logic        toggle_previous;
    logic [17:0] sample_number;
    logic [5:0]  sample_i;
    logic [5:0]  sample_q;
    logic        sample_new;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_sampled  <= 1'b0;
            toggle_previous <= 1'b0;
            sample_number   <= '0;
            sample_i        <= '0;
            sample_q        <= '0;
        end else begin
            toggle_sampled  <= dec_toggle;
            toggle_previous <= toggle_sampled;
            sample_number   <= dec_number;
            sample_i        <= dec_i6;
            sample_q        <= dec_q6;
        end
    end

    assign sample_new = toggle_sampled ^ toggle_previous;

    // terms in use for this sample
    logic product_used;
    logic removal_used;
    logic metric_used;

    assign product_used = (sample_number >= 18'(FIRST_PRODUCT));
    assign removal_used = (sample_number >= 18'(FIRST_REMOVAL));
    assign metric_used  = (sample_number >= 18'(FIRST_METRIC));

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [3:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
        end else if (step == STEP_IDLE) begin
            if (sample_new) begin
                step <= STEP_WRITE;
            end
        end else if (step == STEP_METRIC) begin
            step <= STEP_IDLE;
        end else begin
            step <= step + 4'd1;
        end
    end

    // Assertions count from the first reset that reaches this block: in a
    // two-state simulation from a random start, a reset that is low from
    // the start gives no falling edge and acts only at the block's first
    // clock edge, which for a divided clock comes after the release.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    // The source holds a sample for 32 or more cycles and the sequence takes
    // 16, so the input registers serve as the sample's store.
    always_ff @(posedge clk) begin
        if (rst_n && reset_seen && sample_new) begin
            assert (step == STEP_IDLE);
        end
    end

    // ------------------------------------------------------------------------
    // Ring addresses
    // ------------------------------------------------------------------------

    logic [10:0] write_word;
    logic [2:0]  write_lane;
    logic [2:0]  old_lane;
    logic        lane_high;
    logic [10:0] middle_word;
    logic [10:0] far_word;
    logic [10:0] lag_word;
    logic [10:0] middle_borrow;

    // x[n-128] and x[n-9728] share the lane two above the write lane
    assign lane_high     = (write_lane >= 3'd3);
    assign old_lane      = lane_high ? write_lane - 3'd3 : write_lane + 3'd2;
    assign middle_borrow = lane_high ? 11'(MIDDLE_WORDS) : 11'(MIDDLE_WORDS + 1);

    always_comb begin
        if (write_word >= middle_borrow) begin
            middle_word = write_word - middle_borrow;
        end else begin
            middle_word = write_word + 11'(RING_WORDS) - middle_borrow;
        end
    end

    always_comb begin
        if (!lane_high) begin
            far_word = write_word;
        end else if (write_word == 11'(RING_WORDS - 1)) begin
            far_word = '0;
        end else begin
            far_word = write_word + 11'd1;
        end
    end

    always_comb begin
        if (write_word >= 11'(RING_WORDS - LAG_WORDS)) begin
            lag_word = write_word - 11'(RING_WORDS - LAG_WORDS);
        end else begin
            lag_word = write_word + 11'(LAG_WORDS);
        end
    end

    // advance after the sample's last lane selection
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= '0;
            write_lane <= '0;
        end else if (step == STEP_METRIC) begin
            if (write_lane == 3'(LANES_PER_WORD - 1)) begin
                write_lane <= '0;
                if (write_word == 11'(RING_WORDS - 1)) begin
                    write_word <= '0;
                end else begin
                    write_word <= write_word + 11'd1;
                end
            end else begin
                write_lane <= write_lane + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample SRAM
    // ------------------------------------------------------------------------

    logic        sram_enable;
    logic        sram_write;
    logic [10:0] sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_write_mask;
    logic [63:0] sram_read_data;
    logic [59:0] read_word;

    // write, then x[n-128], x[n-9728] and x[n-9600], each only when used
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable  <= 1'b0;
            sram_write   <= 1'b0;
            sram_address <= '0;
        end else begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
            case (step)
                STEP_IDLE: begin
                    sram_enable  <= sample_new;
                    sram_write   <= sample_new;
                    sram_address <= write_word;
                end
                STEP_WRITE: begin
                    sram_enable  <= removal_used;
                    sram_address <= middle_word;
                end
                STEP_READ_MIDDLE: begin
                    sram_enable  <= removal_used;
                    sram_address <= far_word;
                end
                STEP_READ_FAR: begin
                    sram_enable  <= product_used;
                    sram_address <= lag_word;
                end
                default: begin
                end
            endcase
        end
    end

    assign sram_write_data = {4'd0, {LANES_PER_WORD{sample_i, sample_q}}};

    always_comb begin
        for (int lane = 0; lane < LANES_PER_WORD; lane++) begin
            sram_write_mask[12 * lane +: 12] = {12{write_lane == 3'(lane)}};
        end
        sram_write_mask[63:60] = '0;
    end

    sram_2048x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .read       (!sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .write_mask (sram_write_mask),
        .read_data  (sram_read_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= '0;
        end else begin
            read_word <= sram_read_data[59:0];
        end
    end

    // ------------------------------------------------------------------------
    // Lag products
    // ------------------------------------------------------------------------

    logic [2:0]         read_lane;
    logic [11:0]        read_sample;
    logic signed [5:0]  first_i;
    logic signed [5:0]  first_q;
    logic signed [5:0]  second_i;
    logic signed [5:0]  second_q;

    assign read_lane = (step == STEP_TAKE_LAG) ? write_lane : old_lane;

    always_comb begin
        case (read_lane)
            3'd0:    read_sample = read_word[11:0];
            3'd1:    read_sample = read_word[23:12];
            3'd2:    read_sample = read_word[35:24];
            3'd3:    read_sample = read_word[47:36];
            default: read_sample = read_word[59:48];
        endcase
    end

    // x[n-128] and x[n-9728], then x[n] and x[n-9600], each read word
    // arriving two steps after its read and held until the next read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_i  <= '0;
            first_q  <= '0;
            second_i <= '0;
            second_q <= '0;
        end else begin
            case (step)
                STEP_READ_LAG: begin
                    first_i <= read_sample[11:6];
                    first_q <= read_sample[5:0];
                end
                STEP_TAKE_FAR: begin
                    second_i <= read_sample[11:6];
                    second_q <= read_sample[5:0];
                end
                STEP_TAKE_LAG: begin
                    first_i  <= sample_i;
                    first_q  <= sample_q;
                    second_i <= read_sample[11:6];
                    second_q <= read_sample[5:0];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Real products, one per step
    // ------------------------------------------------------------------------

    logic [1:0]         term;
    logic               term_step;
    logic               term_removal;
    logic signed [5:0]  factor_first;
    logic signed [5:0]  factor_second;
    logic signed [11:0] term_product;
    logic               term_update;
    logic               term_clear;
    logic               term_imag;
    logic               term_negate;

    // terms of x * conj(y): xi yi and xq yq to Re, xq yi and -xi yq to Im
    assign term          = step[1:0] ^ 2'b10;
    assign term_step     = (step >= STEP_REMOVE) && (step <= STEP_ADD_LAST);
    assign term_removal  = (step < STEP_ADD);
    assign factor_first  = (term == 2'd0 || term == 2'd3) ? first_i : first_q;
    assign factor_second = (term == 2'd0 || term == 2'd2) ? second_i : second_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_product <= '0;
            term_update  <= 1'b0;
            term_clear   <= 1'b0;
            term_imag    <= 1'b0;
            term_negate  <= 1'b0;
        end else begin
            term_product <= factor_first * factor_second;
            term_update  <= term_step && (term_removal ? removal_used : product_used);
            term_clear   <= term_step && !product_used;
            term_imag    <= term[1];
            term_negate  <= term_removal ^ (term == 2'd3);
        end
    end

    // ------------------------------------------------------------------------
    // Moving sum over 128 products
    // ------------------------------------------------------------------------

    logic signed [19:0] sum_real;
    logic signed [19:0] sum_imag;
    logic signed [19:0] sum_addend;
    logic signed [19:0] sum_updated;

    assign sum_addend  = 20'(term_product) ^ {20{term_negate}};
    assign sum_updated = (term_imag ? sum_imag : sum_real) + sum_addend + 20'(term_negate);

    // products before 9,600 are zero, so the sum restarts at each sample zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_real <= '0;
            sum_imag <= '0;
        end else if (term_clear) begin
            sum_real <= '0;
            sum_imag <= '0;
        end else if (term_update) begin
            if (term_imag) begin
                sum_imag <= sum_updated;
            end else begin
                sum_real <= sum_updated;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window index
    // ------------------------------------------------------------------------

    logic metric_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_index <= '0;
        end else if (step == STEP_METRIC && metric_used) begin
            if (sample_number == 18'(FIRST_METRIC) || lag_index == 14'(HALF_FRAME - 1)) begin
                lag_index <= '0;
            end else begin
                lag_index <= lag_index + 14'd1;
            end
        end
    end

    // search_run rises with the search's decimated sample 0, so no sample
    // numbered before the restart reaches a metric. A metric started before
    // search_run falls is still sent.
    assign metric_start = (step == STEP_METRIC) && metric_used && search_run;

    // ------------------------------------------------------------------------
    // Metric, serial squares
    // ------------------------------------------------------------------------

    logic [18:0] magnitude_real;
    logic [18:0] magnitude_imag;
    logic [36:0] square_sum;
    logic [4:0]  square_bit;
    logic        square_busy;
    logic        square_done;
    logic [36:0] square_shifted;

    // |M| is at most 128 * 2,048, so |M|^2 fits 37 bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_real <= '0;
            magnitude_imag <= '0;
        end else if (metric_start) begin
            magnitude_real <= sum_real[19] ? 19'(-sum_real) : 19'(sum_real);
            magnitude_imag <= sum_imag[19] ? 19'(-sum_imag) : 19'(sum_imag);
        end
    end

    // one multiplier bit of each square per cycle, most significant first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_sum  <= '0;
            square_bit  <= '0;
            square_busy <= 1'b0;
            square_done <= 1'b0;
        end else begin
            square_done <= 1'b0;
            if (metric_start) begin
                square_sum  <= '0;
                square_bit  <= 5'd18;
                square_busy <= 1'b1;
            end else if (square_busy) begin
                square_sum <= (square_sum << 1)
                            + (magnitude_real[square_bit] ? 37'(magnitude_real) : 37'd0)
                            + (magnitude_imag[square_bit] ? 37'(magnitude_imag) : 37'd0);
                square_bit <= square_bit - 5'd1;
                if (square_bit == 5'd0) begin
                    square_busy <= 1'b0;
                    square_done <= 1'b1;
                end
            end
        end
    end

    // shift and saturate to 16 bits
    assign square_shifted = square_sum >> lag_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_valid  <= 1'b0;
            lag_metric <= '0;
        end else begin
            lag_valid <= square_done;
            if (square_done) begin
                lag_metric <= (|square_shifted[36:16]) ? 16'hFFFF : square_shifted[15:0];
            end
        end
    end

endmodule
