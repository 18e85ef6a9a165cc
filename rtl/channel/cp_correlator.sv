// ============================================================================
// cp_correlator.sv - cyclic-prefix correlation at 32 offsets
// ============================================================================

module cp_correlator
    import channel_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // full-rate stream, one cycle per sample
    input  logic        full_valid,
    input  logic [20:0] full_number,
    input  logic [7:0]  full_i8,
    input  logic [7:0]  full_q8,

    // search state and pass request, clk_div2
    input  logic        search_run,
    input  logic        cp_request,
    input  logic [17:0] cp_position,
    input  logic [16:0] cp_hypothesis,
    input  logic [8:0]  cp_base_offset,
    input  logic        cp_step,

    // sums, one toggle per word
    output logic        cp_valid,
    output logic [4:0]  cp_offset,
    output logic [29:0] cp_real,
    output logic [29:0] cp_imag
);

    // pass shape
    localparam int OFFSETS  = 32;
    localparam int PREFIXES = 70;

    // Grid positions are tracked as the number of the sample whose arrival
    // completes P[t], which is t + 2,048.
    localparam int ARRIVAL_ORIGIN = ORIGIN_FULL + LAG_FULL;
    localparam int REGION_BASE    = ARRIVAL_ORIGIN - PREFIX_FULL;

    // samples that may pass between accepting a prefix and waiting for it
    localparam int SCAN_MARGIN = 4;

    // spacing of useful starts, first symbol of a slot and the others
    localparam int GAP_LONG  = 2208;
    localparam int GAP_SHORT = 2192;

    // index of a region's last product, the last window's end
    localparam int REGION_LAST_STEP8 = PREFIX_FULL + 8 * (OFFSETS - 1) - 1;
    localparam int REGION_LAST_STEP1 = PREFIX_FULL + (OFFSETS - 1) - 1;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_REDUCE,
        STATE_SCAN,
        STATE_WAIT,
        STATE_REGION,
        STATE_DRAIN,
        STATE_OUTPUT
    } state_t;

    // ------------------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------------------

    logic        sample_valid;
    logic [20:0] sample_number;
    logic [7:0]  sample_i;
    logic [7:0]  sample_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid  <= 1'b0;
            sample_number <= '0;
            sample_i      <= '0;
            sample_q      <= '0;
        end else begin
            sample_valid  <= full_valid;
            sample_number <= full_number;
            sample_i      <= full_i8;
            sample_q      <= full_q8;
        end
    end

    // pass request, a held toggle with held parameters
    logic        request_sampled;
    logic        request_previous;
    logic        run;
    logic [17:0] position;
    logic [16:0] hypothesis;
    logic [8:0]  base_offset;
    logic        step_one;
    logic        request_new;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_sampled  <= 1'b0;
            request_previous <= 1'b0;
            run              <= 1'b0;
            position         <= '0;
            hypothesis       <= '0;
            base_offset      <= '0;
            step_one         <= 1'b0;
        end else begin
            request_sampled  <= cp_request;
            request_previous <= request_sampled;
            run              <= search_run;
            position         <= cp_position;
            hypothesis       <= cp_hypothesis;
            base_offset      <= cp_base_offset;
            step_one         <= cp_step;
        end
    end

    assign request_new = request_sampled ^ request_previous;

    // ------------------------------------------------------------------------
    // Sample ring, 4,096 samples, four per word
    // ------------------------------------------------------------------------

    logic [11:0] ring_pointer;
    logic [1:0]  lane;
    logic [9:0]  write_word;
    logic [47:0] write_buffer;
    logic [63:0] old_word;

    assign lane       = ring_pointer[1:0];
    assign write_word = ring_pointer[11:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_pointer <= '0;
        end else if (sample_valid) begin
            ring_pointer <= ring_pointer + 12'd1;
        end
    end

    // Each lane is written through a constant part-select. A variable one
    // comes out of Yosys as a select from a negative base, which Verilator
    // does not shift, so netlist simulations stored zeros in lanes 1 and 2.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_buffer <= '0;
        end else if (sample_valid) begin
            for (int slot = 0; slot < 3; slot++) begin
                if (lane == 2'(slot)) begin
                    write_buffer[16 * slot +: 16] <= {sample_i, sample_q};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample SRAM
    // ------------------------------------------------------------------------

    logic        sram_enable;
    logic        sram_write;
    logic [9:0]  sram_address;
    logic [63:0] sram_read_data;

    // On lane 1 the word 2,048 samples behind the next group is read. On
    // lane 3 the group is written with its last sample taken straight from
    // the input register, and the read word moves to old_word. The SRAM keeps
    // its output between reads, so the capture is a one-cycle path from the
    // read clock edge or later.
    assign sram_enable  = sample_valid && lane[0];
    assign sram_write   = lane[1];
    assign sram_address = lane[1] ? write_word : (write_word + 10'd1) ^ 10'h200;

    sram_1024x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .read       (!sram_write),
        .address    (sram_address),
        .write_data ({sample_i, sample_q, write_buffer}),
        .write_mask ({64{1'b1}}),
        .read_data  (sram_read_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_word <= '0;
        end else if (sample_valid && lane == 2'd3) begin
            old_word <= sram_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Products P[t] = v[t] * conj(v[t + 2048])
    // ------------------------------------------------------------------------

    logic signed [7:0]  old_i;
    logic signed [7:0]  old_q;
    logic signed [7:0]  new_i;
    logic signed [7:0]  new_q;
    logic signed [16:0] product_real;
    logic signed [16:0] product_imag;

    always_comb begin
        case (lane)
            2'd0:    {old_i, old_q} = old_word[15:0];
            2'd1:    {old_i, old_q} = old_word[31:16];
            2'd2:    {old_i, old_q} = old_word[47:32];
            default: {old_i, old_q} = old_word[63:48];
        endcase
    end

    assign new_i = sample_i;
    assign new_q = sample_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_real <= '0;
            product_imag <= '0;
        end else begin
            product_real <= old_i * new_i + old_q * new_q;
            product_imag <= old_q * new_i - old_i * new_q;
        end
    end

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------

    state_t      state;
    logic [21:0] threshold;
    logic [21:0] stream_position;
    logic [21:0] search_position;
    logic [21:0] region_start;
    logic [2:0]  symbol;
    logic [2:0]  symbol_next;
    logic [6:0]  prefix_count;
    logic [8:0]  region_count;
    logic [8:0]  region_index;
    logic [8:0]  region_last;
    logic [11:0] gap;
    logic        region_product;
    logic        region_end;
    logic        output_last;
    logic [4:0]  output_offset;
    logic [3:0]  output_wait;
    logic        event_last;
    logic        event_valid;

    // first window start of d_0 in half frame 0, and the earliest allowed
    assign region_start    = 22'(position) + 22'(signed'(base_offset)) + 22'(REGION_BASE);
    assign threshold       = {1'b0, hypothesis, 4'd0} + 22'(ARRIVAL_ORIGIN);
    assign stream_position = 22'(sample_number) + 22'(SCAN_MARGIN);
    assign gap             = (symbol == 3'd0) ? 12'(GAP_LONG) : 12'(GAP_SHORT);
    assign symbol_next     = (symbol == 3'd6) ? 3'd0 : symbol + 3'd1;
    assign region_last     = step_one ? 9'(REGION_LAST_STEP1) : 9'(REGION_LAST_STEP8);

    // position of this product within the current prefix's region
    assign region_index   = (state == STATE_REGION) ? region_count : 9'd0;
    assign region_product = sample_valid
                           && ((state == STATE_REGION)
                               || (state == STATE_WAIT && 22'(sample_number) >= search_position));
    assign region_end     = region_product && region_index == region_last;
    assign output_last    = output_offset == 5'(OFFSETS - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= STATE_IDLE;
            search_position <= '0;
            symbol          <= '0;
            prefix_count    <= '0;
            region_count    <= '0;
            output_offset   <= '0;
            output_wait     <= '0;
        end else if (!run) begin
            state <= STATE_IDLE;
        end else if (request_new) begin
            state           <= STATE_REDUCE;
            search_position <= region_start;
        end else begin
            case (state)

                // half frame holding the threshold
                STATE_REDUCE: begin
                    if (search_position > threshold) begin
                        search_position <= search_position - 22'(HALF_FRAME_FULL);
                    end else if (search_position + 22'(HALF_FRAME_FULL) <= threshold) begin
                        search_position <= search_position + 22'(HALF_FRAME_FULL);
                    end else begin
                        state  <= STATE_SCAN;
                        symbol <= '0;
                    end
                end

                // first grid prefix at or after the threshold, and still
                // ahead of the stream after a late request
                STATE_SCAN: begin
                    if (search_position >= threshold && search_position > stream_position) begin
                        state        <= STATE_WAIT;
                        prefix_count <= '0;
                    end else begin
                        search_position <= search_position + 22'(gap);
                        symbol          <= symbol_next;
                    end
                end

                STATE_WAIT: begin
                    if (region_product) begin
                        state        <= STATE_REGION;
                        region_count <= 9'd1;
                    end
                end

                // next prefix after the last window end
                STATE_REGION: begin
                    if (region_product) begin
                        region_count <= region_count + 9'd1;
                    end
                    if (region_end) begin
                        if (prefix_count == 7'(PREFIXES - 1)) begin
                            state <= STATE_DRAIN;
                        end else begin
                            state           <= STATE_WAIT;
                            prefix_count    <= prefix_count + 7'd1;
                            search_position <= search_position + 22'(gap);
                            symbol          <= symbol_next;
                        end
                    end
                end

                // last accumulator update
                STATE_DRAIN: begin
                    if (event_valid && event_last) begin
                        state         <= STATE_OUTPUT;
                        output_offset <= '0;
                        output_wait   <= '0;
                    end
                end

                // one word every 16 cycles, the top's combining rate
                STATE_OUTPUT: begin
                    output_wait <= output_wait + 4'd1;
                    if (output_wait == 4'd15) begin
                        output_offset <= output_offset + 5'd1;
                        if (output_last) begin
                            state <= STATE_IDLE;
                        end
                    end
                end

                default: begin
                end

            endcase
        end
    end

    // A late start would shift every window of the pass.
    always_ff @(posedge clk) begin
        if (state == STATE_WAIT && region_product) begin
            assert (22'(sample_number) == search_position);
        end
    end

    // ------------------------------------------------------------------------
    // Window starts and ends
    // ------------------------------------------------------------------------

    logic [7:0] end_index;
    logic       window_start;
    logic       window_end;
    logic [4:0] window_offset;

    // ends lie 143 products after the starts of the same offset
    assign end_index = 8'(region_index - 9'(PREFIX_FULL - 1));

    always_comb begin
        if (step_one) begin
            window_start = region_index < 9'(OFFSETS);
            window_end   = region_index >= 9'(PREFIX_FULL - 1);
        end else begin
            window_start = region_index < 9'(8 * OFFSETS) && region_index[2:0] == 3'd0;
            window_end   = region_index >= 9'(PREFIX_FULL - 1) && end_index[2:0] == 3'd0;
        end
        if (window_start) begin
            window_offset = step_one ? region_index[4:0] : region_index[7:3];
        end else begin
            window_offset = step_one ? end_index[4:0] : end_index[7:3];
        end
    end

    // ------------------------------------------------------------------------
    // Running sum within a region
    // ------------------------------------------------------------------------

    logic               tag_valid;
    logic               tag_first;
    logic               tag_start;
    logic               tag_end;
    logic [4:0]         tag_offset;
    logic               tag_clear;
    logic               tag_last;
    logic signed [24:0] running_real;
    logic signed [24:0] running_imag;
    logic signed [24:0] running_base_real;
    logic signed [24:0] running_base_imag;
    logic signed [24:0] running_next_real;
    logic signed [24:0] running_next_imag;

    // tags travel with the product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid  <= 1'b0;
            tag_first  <= 1'b0;
            tag_start  <= 1'b0;
            tag_end    <= 1'b0;
            tag_offset <= '0;
            tag_clear  <= 1'b0;
            tag_last   <= 1'b0;
        end else begin
            tag_valid  <= region_product;
            tag_first  <= state == STATE_WAIT;
            tag_start  <= window_start;
            tag_end    <= window_end;
            tag_offset <= window_offset;
            tag_clear  <= prefix_count == 7'd0;
            tag_last   <= region_end && prefix_count == 7'(PREFIXES - 1);
        end
    end

    // 392 full-scale products fit in 25 bits
    assign running_base_real = tag_first ? 25'd0 : running_real;
    assign running_base_imag = tag_first ? 25'd0 : running_imag;
    assign running_next_real = running_base_real + 25'(product_real);
    assign running_next_imag = running_base_imag + 25'(product_imag);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_real <= '0;
            running_imag <= '0;
        end else if (tag_valid) begin
            running_real <= running_next_real;
            running_imag <= running_next_imag;
        end
    end

    // ------------------------------------------------------------------------
    // Offset accumulators
    // ------------------------------------------------------------------------

    logic [4:0]         event_offset;
    logic               event_clear;
    logic signed [24:0] event_real;
    logic signed [24:0] event_imag;
    logic signed [29:0] accumulator_real [OFFSETS];
    logic signed [29:0] accumulator_imag [OFFSETS];
    logic [4:0]         selected_offset;
    logic signed [29:0] selected_real;
    logic signed [29:0] selected_imag;
    logic signed [29:0] updated_real;
    logic signed [29:0] updated_imag;

    // a window start subtracts the sum before it, a window end adds the sum
    // through it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid  <= 1'b0;
            event_last   <= 1'b0;
            event_offset <= '0;
            event_clear  <= 1'b0;
            event_real   <= '0;
            event_imag   <= '0;
        end else begin
            event_valid  <= tag_valid && (tag_start || tag_end);
            event_last   <= tag_valid && tag_last;
            event_offset <= tag_offset;
            event_clear  <= tag_start && tag_clear;
            event_real   <= tag_start ? -running_base_real : running_next_real;
            event_imag   <= tag_start ? -running_base_imag : running_next_imag;
        end
    end

    // the first prefix's window start replaces the previous pass's sum
    assign selected_offset = (state == STATE_OUTPUT) ? output_offset : event_offset;
    assign selected_real   = accumulator_real[selected_offset];
    assign selected_imag   = accumulator_imag[selected_offset];
    assign updated_real    = (event_clear ? 30'd0 : selected_real) + 30'(event_real);
    assign updated_imag    = (event_clear ? 30'd0 : selected_imag) + 30'(event_imag);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int offset = 0; offset < OFFSETS; offset++) begin
                accumulator_real[offset] <= '0;
                accumulator_imag[offset] <= '0;
            end
        end else if (event_valid) begin
            accumulator_real[event_offset] <= updated_real;
            accumulator_imag[event_offset] <= updated_imag;
        end
    end

    // ------------------------------------------------------------------------
    // Sums out, one word every 16 cycles
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cp_valid  <= 1'b0;
            cp_offset <= '0;
            cp_real   <= '0;
            cp_imag   <= '0;
        end else if (run && !request_new && state == STATE_OUTPUT && output_wait == 4'd0) begin
            cp_valid  <= !cp_valid;
            cp_offset <= output_offset;
            cp_real   <= selected_real;
            cp_imag   <= selected_imag;
        end
    end

endmodule
