// ============================================================================
// pss_correlator.sv - correlation against the three PSS roots
// ============================================================================

module pss_correlator
    import channel_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // search state, clk_div2 levels
    input  logic        search_run,
    input  logic [2:0]  half_frames,
    input  logic [4:0]  energy_shift,

    // window_buffer read port and written samples
    output logic        read_enable,
    output logic [5:0]  read_address,
    input  logic [63:0] read_data,
    input  logic        sample_arrived,
    input  logic        sample_written,
    input  logic [17:0] sample_number,

    // energies, held for exactly two cycles
    output logic        energy_valid,
    output logic [13:0] energy_index,
    output logic [15:0] energy_root25,
    output logic [15:0] energy_root29,
    output logic [15:0] energy_root34,

    // held for exactly two cycles when a hypothesis starts late
    output logic        late
);

    // ========================================================================
    // Sizes
    // ========================================================================

    // Only 2 and 4 lanes divide a window word evenly.
    localparam int STEPS         = TAPS / LANES;
    localparam int STEP_BITS     = $clog2(STEPS);
    localparam int SEGMENT_STEPS = STEPS / 4;
    localparam int SEGMENT_BITS  = $clog2(SEGMENT_STEPS);
    localparam int READ_INTERVAL = 4 / LANES;

    // 33 window words, the first two back to back, the last held until used
    localparam int SLOT      = 32 * READ_INTERVAL + 1;
    localparam int SLOT_BITS = $clog2(SLOT);

    // window start n - 127 at global hypothesis 0
    localparam int FIRST_NUMBER = HISTORY + TAPS - 1;

    // Coefficients lie in -7..7, so a product fits 11 bits. The largest
    // segment sum of the quantized roots is 26,624, so R and I fit 16 bits,
    // a square 30 bits and the energy of four segments 33 bits.
    localparam int PRODUCT_BITS = 11;
    localparam int LANE_BITS    = PRODUCT_BITS + $clog2(2 * LANES);
    localparam int SUM_BITS     = 16;
    localparam int SQUARE_BITS  = 30;
    localparam int ENERGY_BITS  = 33;

    // ========================================================================
    // Search state
    // ========================================================================

    logic       search_active;
    logic [2:0] frames_last;
    logic [4:0] shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_active <= 1'b0;
            frames_last   <= '0;
            shift         <= '0;
        end else begin
            search_active <= search_run;
            frames_last   <= half_frames;
            shift         <= energy_shift;
        end
    end

    // ========================================================================
    // Hypothesis start and queue
    // ========================================================================

    logic                   slot_active;
    logic [SLOT_BITS - 1:0] slot_step;
    logic                   slot_last;
    logic                   slot_free;
    logic                   written_start;
    logic                   start;
    logic                   queue_written;
    logic [17:0]            start_number;
    logic [7:0]             start_window;
    logic                   pending;
    logic [17:0]            pending_number;
    logic [17:0]            read_number;
    logic [1:0]             read_offset;
    logic                   next_read;
    logic [2:0]             start_delay;
    logic                   late_hold;

    assign slot_last     = slot_active && (slot_step == SLOT_BITS'(SLOT - 1));
    assign slot_free     = !slot_active || slot_last;
    assign written_start = sample_written && search_active;
    assign start         = slot_free && (pending || written_start);

    // A sample written while a window is still being read waits in the
    // queue. A newer one replaces it and its hypothesis is lost. A sample
    // that arrives while a window is being read sets late.
    assign queue_written = written_start && !(slot_free && !pending);
    assign start_number  = pending ? pending_number : sample_number;
    assign start_window  = start_number[7:0] - 8'(TAPS - 1);

    // words 0 and 1 back to back, then one every READ_INTERVAL cycles
    assign next_read = (slot_step % SLOT_BITS'(READ_INTERVAL)) == '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending        <= 1'b0;
            pending_number <= '0;
        end else if (queue_written) begin
            pending        <= 1'b1;
            pending_number <= sample_number;
        end else if (start) begin
            pending        <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active  <= 1'b0;
            slot_step    <= '0;
            read_enable  <= 1'b0;
            read_address <= '0;
            read_offset  <= '0;
            read_number  <= '0;
        end else if (start) begin
            slot_active  <= 1'b1;
            slot_step    <= '0;
            read_enable  <= 1'b1;
            read_address <= start_window[7:2];
            read_offset  <= start_window[1:0];
            read_number  <= start_number;
        end else if (slot_active) begin
            slot_active  <= !slot_last;
            slot_step    <= slot_step + SLOT_BITS'(1);
            read_enable  <= !slot_last && next_read;
            read_address <= read_address + 6'(read_enable);
        end else begin
            read_enable  <= 1'b0;
        end
    end

    // first tap step three cycles after the first read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= '0;
        end else begin
            start_delay <= {start_delay[1:0], start};
        end
    end

    // late, two cycles for the clk_div2 status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late      <= 1'b0;
            late_hold <= 1'b0;
        end else begin
            late      <= (sample_arrived && slot_active) || late_hold;
            late_hold <= sample_arrived && slot_active;
        end
    end

    // ========================================================================
    // Hypothesis index and search range
    // ========================================================================

    logic [8:0]  threshold;
    logic [13:0] number_low;
    logic [13:0] index_base;
    logic [13:0] read_index;
    logic        read_in_range;

    // threshold[k]: the window lies at or after half frame k
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold  <= '0;
            number_low <= '0;
        end else begin
            for (int k = 0; k <= 8; k++) begin
                threshold[k] <= read_number >= 18'(FIRST_NUMBER + HALF_FRAME * k);
            end
            number_low <= read_number[13:0];
        end
    end

    always_comb begin
        index_base = 14'(FIRST_NUMBER);
        for (int k = 1; k < 8; k++) begin
            if (threshold[k]) begin
                index_base = 14'(FIRST_NUMBER + HALF_FRAME * k);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index    <= '0;
            read_in_range <= 1'b0;
        end else begin
            read_index    <= number_low - index_base;
            read_in_range <= threshold[0] && !threshold[4'(frames_last) + 4'd1];
        end
    end

    // ========================================================================
    // Tap steps
    // ========================================================================

    logic                   tap_active;
    logic [STEP_BITS - 1:0] tap_step;
    logic [1:0]             tap_offset;
    logic [13:0]            tap_index;
    logic                   tap_in_range;
    logic                   tap_last;
    logic [13:0]            out_index;
    logic                   out_in_range;

    assign tap_last = tap_active && (tap_step == STEP_BITS'(STEPS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_active   <= 1'b0;
            tap_step     <= '0;
            tap_offset   <= '0;
            tap_index    <= '0;
            tap_in_range <= 1'b0;
        end else if (start_delay[2]) begin
            tap_active   <= 1'b1;
            tap_step     <= '0;
            tap_offset   <= read_offset;
            tap_index    <= read_index;
            tap_in_range <= read_in_range;
        end else if (tap_active) begin
            tap_active   <= !tap_last;
            tap_step     <= tap_step + STEP_BITS'(1);
        end
    end

    // kept until the energies leave
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_index    <= '0;
            out_in_range <= 1'b0;
        end else if (tap_last) begin
            out_index    <= tap_index;
            out_in_range <= tap_in_range;
        end
    end

    // ========================================================================
    // Sample selection
    // ========================================================================

    logic              read_arrival;
    logic [63:0]       low_word;
    logic [127:0]      word_pair;
    logic [15:0]       selected [LANES];
    logic [2:0]        select_base;
    logic signed [3:0] table_real25 [LANES];
    logic signed [3:0] table_imag25 [LANES];
    logic signed [3:0] table_real29 [LANES];
    logic signed [3:0] table_imag29 [LANES];

    // previous word, loaded as read_data takes the next one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_arrival <= 1'b0;
            low_word     <= '0;
        end else begin
            read_arrival <= read_enable;
            if (read_arrival) begin
                low_word <= read_data;
            end
        end
    end

    // Tap L * c + j is sample offset + L * c + j of the window's first
    // word. low_word holds word floor(L * c / 4) and read_data the next.
    // At two lanes a word is used for two cycles, across a window write.
    assign word_pair   = {read_data, low_word};
    assign select_base = 3'(tap_offset) + 3'((LANES * tap_step) % 4);

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            selected[lane] = word_pair[{select_base + 3'(lane), 4'd0} +: 16];
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_table
        pss_coefficients #(
            .LANE (lane)
        ) u_coefficients (
            .step        (tap_step),
            .root25_real (table_real25[lane]),
            .root25_imag (table_imag25[lane]),
            .root29_real (table_real29[lane]),
            .root29_imag (table_imag29[lane])
        );
    end

    logic signed [7:0] sample_real  [LANES];
    logic signed [7:0] sample_imag  [LANES];
    logic signed [3:0] coeff_real25 [LANES];
    logic signed [3:0] coeff_imag25 [LANES];
    logic signed [3:0] coeff_real29 [LANES];
    logic signed [3:0] coeff_imag29 [LANES];
    logic              sample_valid;
    logic              sample_first;
    logic              sample_last;
    logic [1:0]        sample_segment;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                sample_real[lane]  <= '0;
                sample_imag[lane]  <= '0;
                coeff_real25[lane] <= '0;
                coeff_imag25[lane] <= '0;
                coeff_real29[lane] <= '0;
                coeff_imag29[lane] <= '0;
            end
            sample_valid   <= 1'b0;
            sample_first   <= 1'b0;
            sample_last    <= 1'b0;
            sample_segment <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                sample_real[lane]  <= selected[lane][15:8];
                sample_imag[lane]  <= selected[lane][7:0];
                coeff_real25[lane] <= table_real25[lane];
                coeff_imag25[lane] <= table_imag25[lane];
                coeff_real29[lane] <= table_real29[lane];
                coeff_imag29[lane] <= table_imag29[lane];
            end
            sample_valid   <= tap_active;
            sample_first   <= tap_step[SEGMENT_BITS - 1:0] == '0;
            sample_last    <= tap_step[SEGMENT_BITS - 1:0] == '1;
            sample_segment <= tap_step[STEP_BITS - 1 -: 2];
        end
    end

    // ========================================================================
    // Products
    // ========================================================================

    // Roots 29 and 34 are conjugates and share these four products.
    logic signed [PRODUCT_BITS - 1:0] real_a25 [LANES];
    logic signed [PRODUCT_BITS - 1:0] imag_b25 [LANES];
    logic signed [PRODUCT_BITS - 1:0] imag_a25 [LANES];
    logic signed [PRODUCT_BITS - 1:0] real_b25 [LANES];
    logic signed [PRODUCT_BITS - 1:0] real_a29 [LANES];
    logic signed [PRODUCT_BITS - 1:0] imag_b29 [LANES];
    logic signed [PRODUCT_BITS - 1:0] imag_a29 [LANES];
    logic signed [PRODUCT_BITS - 1:0] real_b29 [LANES];
    logic                             product_valid;
    logic                             product_first;
    logic                             product_last;
    logic [1:0]                       product_segment;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                real_a25[lane] <= '0;
                imag_b25[lane] <= '0;
                imag_a25[lane] <= '0;
                real_b25[lane] <= '0;
                real_a29[lane] <= '0;
                imag_b29[lane] <= '0;
                imag_a29[lane] <= '0;
                real_b29[lane] <= '0;
            end
            product_valid   <= 1'b0;
            product_first   <= 1'b0;
            product_last    <= 1'b0;
            product_segment <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                real_a25[lane] <= sample_real[lane] * coeff_real25[lane];
                imag_b25[lane] <= sample_imag[lane] * coeff_imag25[lane];
                imag_a25[lane] <= sample_imag[lane] * coeff_real25[lane];
                real_b25[lane] <= sample_real[lane] * coeff_imag25[lane];
                real_a29[lane] <= sample_real[lane] * coeff_real29[lane];
                imag_b29[lane] <= sample_imag[lane] * coeff_imag29[lane];
                imag_a29[lane] <= sample_imag[lane] * coeff_real29[lane];
                real_b29[lane] <= sample_real[lane] * coeff_imag29[lane];
            end
            product_valid   <= sample_valid;
            product_first   <= sample_first;
            product_last    <= sample_last;
            product_segment <= sample_segment;
        end
    end

    // ========================================================================
    // Lane sums
    // ========================================================================

    logic signed [LANE_BITS - 1:0] lanes_real25;
    logic signed [LANE_BITS - 1:0] lanes_imag25;
    logic signed [LANE_BITS - 1:0] lanes_real29;
    logic signed [LANE_BITS - 1:0] lanes_imag29;
    logic signed [LANE_BITS - 1:0] lanes_real34;
    logic signed [LANE_BITS - 1:0] lanes_imag34;
    logic                          lanes_valid;
    logic                          lanes_first;
    logic                          lanes_last;
    logic [1:0]                    lanes_segment;

    logic signed [LANE_BITS - 1:0] total_real25;
    logic signed [LANE_BITS - 1:0] total_imag25;
    logic signed [LANE_BITS - 1:0] total_real29;
    logic signed [LANE_BITS - 1:0] total_imag29;
    logic signed [LANE_BITS - 1:0] total_real34;
    logic signed [LANE_BITS - 1:0] total_imag34;

    // x * conj(a + jb) summed over the lanes
    always_comb begin
        total_real25 = '0;
        total_imag25 = '0;
        total_real29 = '0;
        total_imag29 = '0;
        total_real34 = '0;
        total_imag34 = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            total_real25 = total_real25 + LANE_BITS'(real_a25[lane]) + LANE_BITS'(imag_b25[lane]);
            total_imag25 = total_imag25 + LANE_BITS'(imag_a25[lane]) - LANE_BITS'(real_b25[lane]);
            total_real29 = total_real29 + LANE_BITS'(real_a29[lane]) + LANE_BITS'(imag_b29[lane]);
            total_imag29 = total_imag29 + LANE_BITS'(imag_a29[lane]) - LANE_BITS'(real_b29[lane]);
            total_real34 = total_real34 + LANE_BITS'(real_a29[lane]) - LANE_BITS'(imag_b29[lane]);
            total_imag34 = total_imag34 + LANE_BITS'(imag_a29[lane]) + LANE_BITS'(real_b29[lane]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_real25  <= '0;
            lanes_imag25  <= '0;
            lanes_real29  <= '0;
            lanes_imag29  <= '0;
            lanes_real34  <= '0;
            lanes_imag34  <= '0;
            lanes_valid   <= 1'b0;
            lanes_first   <= 1'b0;
            lanes_last    <= 1'b0;
            lanes_segment <= '0;
        end else begin
            lanes_real25  <= total_real25;
            lanes_imag25  <= total_imag25;
            lanes_real29  <= total_real29;
            lanes_imag29  <= total_imag29;
            lanes_real34  <= total_real34;
            lanes_imag34  <= total_imag34;
            lanes_valid   <= product_valid;
            lanes_first   <= product_first;
            lanes_last    <= product_last;
            lanes_segment <= product_segment;
        end
    end

    // ========================================================================
    // Segment sums
    // ========================================================================

    logic signed [SUM_BITS - 1:0] sum_real25;
    logic signed [SUM_BITS - 1:0] sum_imag25;
    logic signed [SUM_BITS - 1:0] sum_real29;
    logic signed [SUM_BITS - 1:0] sum_imag29;
    logic signed [SUM_BITS - 1:0] sum_real34;
    logic signed [SUM_BITS - 1:0] sum_imag34;
    logic signed [SUM_BITS - 1:0] next_real25;
    logic signed [SUM_BITS - 1:0] next_imag25;
    logic signed [SUM_BITS - 1:0] next_real29;
    logic signed [SUM_BITS - 1:0] next_imag29;
    logic signed [SUM_BITS - 1:0] next_real34;
    logic signed [SUM_BITS - 1:0] next_imag34;
    logic                         sum_done;
    logic [1:0]                   sum_segment;

    assign next_real25 = (lanes_first ? '0 : sum_real25) + SUM_BITS'(lanes_real25);
    assign next_imag25 = (lanes_first ? '0 : sum_imag25) + SUM_BITS'(lanes_imag25);
    assign next_real29 = (lanes_first ? '0 : sum_real29) + SUM_BITS'(lanes_real29);
    assign next_imag29 = (lanes_first ? '0 : sum_imag29) + SUM_BITS'(lanes_imag29);
    assign next_real34 = (lanes_first ? '0 : sum_real34) + SUM_BITS'(lanes_real34);
    assign next_imag34 = (lanes_first ? '0 : sum_imag34) + SUM_BITS'(lanes_imag34);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_real25 <= '0;
            sum_imag25 <= '0;
            sum_real29 <= '0;
            sum_imag29 <= '0;
            sum_real34 <= '0;
            sum_imag34 <= '0;
        end else if (lanes_valid) begin
            sum_real25 <= next_real25;
            sum_imag25 <= next_imag25;
            sum_real29 <= next_real29;
            sum_imag29 <= next_imag29;
            sum_real34 <= next_real34;
            sum_imag34 <= next_imag34;
        end
    end

    // the segment index stays until the next segment is done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_done    <= 1'b0;
            sum_segment <= '0;
        end else begin
            sum_done <= lanes_valid && lanes_last;
            if (lanes_valid && lanes_last) begin
                sum_segment <= lanes_segment;
            end
        end
    end

    // ========================================================================
    // Squares and energies
    // ========================================================================

    logic [4:0]                   segment_phase;
    logic signed [SUM_BITS - 1:0] chain_real [3];
    logic signed [SUM_BITS - 1:0] chain_imag [3];
    logic signed [7:0]            high_real;
    logic signed [7:0]            high_imag;
    logic signed [8:0]            low_real;
    logic signed [8:0]            low_imag;
    logic [14:0]                  upper_real;
    logic [14:0]                  upper_imag;
    logic signed [16:0]           middle_real;
    logic signed [16:0]           middle_imag;
    logic [15:0]                  lower_real;
    logic [15:0]                  lower_imag;
    logic [SQUARE_BITS - 1:0]     square_real;
    logic [SQUARE_BITS - 1:0]     square_imag;
    logic [ENERGY_BITS - 1:0]     energy_ring [3];

    // Two squarers take roots 25, 29 and 34 in turn from the head of the
    // chain: parts with sum_done and segment_phase[1:0], squares with
    // segment_phase[2:0], energies with segment_phase[3:1], output with
    // segment_phase[4:2].
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_phase <= '0;
        end else begin
            segment_phase <= {segment_phase[3:0], sum_done};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int root = 0; root < 3; root++) begin
                chain_real[root] <= '0;
                chain_imag[root] <= '0;
            end
        end else if (lanes_valid && lanes_last) begin
            chain_real[0] <= next_real25;
            chain_imag[0] <= next_imag25;
            chain_real[1] <= next_real29;
            chain_imag[1] <= next_imag29;
            chain_real[2] <= next_real34;
            chain_imag[2] <= next_imag34;
        end else if (sum_done || segment_phase[0]) begin
            chain_real[0] <= chain_real[1];
            chain_imag[0] <= chain_imag[1];
            chain_real[1] <= chain_real[2];
            chain_imag[1] <= chain_imag[2];
        end
    end

    // v = 256 h + l with l unsigned, v^2 = 65536 h^2 + 512 h l + l^2
    assign high_real = chain_real[0][15:8];
    assign high_imag = chain_imag[0][15:8];
    assign low_real  = {1'b0, chain_real[0][7:0]};
    assign low_imag  = {1'b0, chain_imag[0][7:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_real  <= '0;
            upper_imag  <= '0;
            middle_real <= '0;
            middle_imag <= '0;
            lower_real  <= '0;
            lower_imag  <= '0;
        end else if (sum_done || segment_phase[0] || segment_phase[1]) begin
            upper_real  <= 15'(16'(high_real) * 16'(high_real));
            upper_imag  <= 15'(16'(high_imag) * 16'(high_imag));
            middle_real <= 17'(high_real) * 17'(low_real);
            middle_imag <= 17'(high_imag) * 17'(low_imag);
            lower_real  <= low_real[7:0] * low_real[7:0];
            lower_imag  <= low_imag[7:0] * low_imag[7:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_real <= '0;
            square_imag <= '0;
        end else if (|segment_phase[2:0]) begin
            square_real <= (SQUARE_BITS'(upper_real) << 16) + (SQUARE_BITS'(middle_real) << 9) + SQUARE_BITS'(lower_real);
            square_imag <= (SQUARE_BITS'(upper_imag) << 16) + (SQUARE_BITS'(middle_imag) << 9) + SQUARE_BITS'(lower_imag);
        end
    end

    // ring of the three roots' energies, the newest in entry 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int root = 0; root < 3; root++) begin
                energy_ring[root] <= '0;
            end
        end else if (|segment_phase[3:1]) begin
            energy_ring[0] <= energy_ring[1];
            energy_ring[1] <= energy_ring[2];
            energy_ring[2] <= (sum_segment == 2'd0 ? '0 : energy_ring[0])
                              + ENERGY_BITS'(square_real)
                              + ENERGY_BITS'(square_imag);
        end
    end

    // ========================================================================
    // Output
    // ========================================================================

    logic                     output_open;
    logic [ENERGY_BITS - 1:0] shifted;
    logic [15:0]              saturated;
    logic                     finish;
    logic                     valid_hold;

    assign output_open = (sum_segment == 2'd3) && out_in_range;
    assign shifted     = energy_ring[2] >> shift;
    assign saturated   = (|shifted[ENERGY_BITS - 1:16]) ? 16'hFFFF : shifted[15:0];
    assign finish      = output_open && segment_phase[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_root25 <= '0;
            energy_root29 <= '0;
            energy_root34 <= '0;
            energy_index  <= '0;
        end else if (output_open) begin
            if (segment_phase[2]) begin
                energy_root25 <= saturated;
            end
            if (segment_phase[3]) begin
                energy_root29 <= saturated;
            end
            if (segment_phase[4]) begin
                energy_root34 <= saturated;
                energy_index  <= out_index;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_valid <= 1'b0;
            valid_hold   <= 1'b0;
        end else begin
            energy_valid <= finish || valid_hold;
            valid_hold   <= finish;
        end
    end

    // ========================================================================
    // Energy latency check
    // ========================================================================

    // Stamps follow each hypothesis from the write of its last sample to
    // its energies, which must leave within 80 cycles of that write. A
    // hypothesis that waited for the read before it is late and has no
    // such bound.
    logic [7:0] cycle_count;
    logic [7:0] pending_stamp;
    logic [7:0] read_stamp;
    logic [7:0] tap_stamp;
    logic [7:0] out_stamp;
    logic       read_waited;
    logic       tap_waited;
    logic       out_waited;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count   <= '0;
            pending_stamp <= '0;
            read_stamp    <= '0;
            tap_stamp     <= '0;
            out_stamp     <= '0;
            read_waited   <= 1'b0;
            tap_waited    <= 1'b0;
            out_waited    <= 1'b0;
        end else begin
            cycle_count <= cycle_count + 8'd1;
            if (queue_written) begin
                pending_stamp <= cycle_count;
            end
            if (start) begin
                read_stamp  <= pending ? pending_stamp : cycle_count;
                read_waited <= pending;
            end
            if (start_delay[2]) begin
                tap_stamp  <= read_stamp;
                tap_waited <= read_waited;
            end
            if (tap_last) begin
                out_stamp  <= tap_stamp;
                out_waited <= tap_waited;
            end
            if (finish) begin
                assert (out_waited || 8'(cycle_count - out_stamp) <= 8'd80);
            end

            // 128 taps divide evenly over 2 or 4 lanes only
            assert (LANES == 2 || LANES == 4);
        end
    end

endmodule
