// ============================================================================
// cp_correlator.sv - cyclic-prefix correlation, sums in the prefix SRAM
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
    localparam int PREFIXES      = 70;
    localparam int OFFSETS_STEP8 = 32;
    localparam int OFFSETS_STEP1 = 128;

    // Grid positions are tracked as the number of the sample whose arrival
    // completes P[t], which is t + 2,048.
    localparam int ARRIVAL_ORIGIN = ORIGIN_FULL + LAG_FULL;
    localparam int REGION_BASE    = ARRIVAL_ORIGIN - PREFIX_FULL;

    // samples that may pass between accepting a prefix and waiting for it
    localparam int SCAN_MARGIN = 4;

    // spacing of useful starts, first symbol of a slot and the others
    localparam int GAP_LONG  = 2208;
    localparam int GAP_SHORT = 2192;

    // products from the first window start to the last window end
    localparam int REGION_STEP8 = PREFIX_FULL + 8 * (OFFSETS_STEP8 - 1);
    localparam int REGION_STEP1 = PREFIX_FULL + (OFFSETS_STEP1 - 1);

    // sample ring in words 0 to 895, sums in words 896 to 1023
    localparam int         RING_SAMPLES = 3584;
    localparam int         RING_WORDS   = RING_SAMPLES / 4;
    localparam int         SPARE_WORDS  = RING_WORDS - LAG_FULL / 4;
    localparam logic [2:0] SUM_PAGE     = 3'b111;

    // Output starts a fixed number of samples after the last prefix's
    // trigger, so that partitions whose streams differ by a cycle still send
    // together. Each count is the serial bound on the processing of a prefix
    // (see the region fetch below), since samples arrive at most once per
    // cycle.
    localparam int DRAIN_STEP8 = 1311;
    localparam int DRAIN_STEP1 = 1758;

    // words read out at 13 or 14 of the 16-cycle output spacing
    localparam logic [3:0] OUTPUT_READ  = 4'd13;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_REDUCE,
        STATE_SCAN,
        STATE_WAIT,
        STATE_REGION,
        STATE_FLUSH,
        STATE_DRAIN,
        STATE_OUTPUT
    } state_t;

    typedef enum logic [1:0] {
        UPDATE_IDLE,
        UPDATE_READ,
        UPDATE_CAPTURE,
        UPDATE_WRITE
    } update_t;

    typedef enum logic [1:0] {
        READ_NONE,
        READ_OLD,
        READ_NEW,
        READ_SUM
    } read_t;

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
    logic        abort;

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
    assign abort       = !run || request_new;

    // ------------------------------------------------------------------------
    // Sample ring, 3,584 samples, four per word
    // ------------------------------------------------------------------------

    logic [11:0] ring_pointer;
    logic [11:0] lag_pointer;
    logic [1:0]  lane;
    logic [9:0]  write_word;
    logic        ring_write;
    logic [47:0] write_buffer;

    assign lane        = ring_pointer[1:0];
    assign write_word  = ring_pointer[11:2];
    assign ring_write  = sample_valid && lane == 2'd3;

    // ring index of the sample 2,048 before the current one
    assign lag_pointer = (ring_pointer >= 12'(LAG_FULL)) ? ring_pointer - 12'(LAG_FULL)
                                                         : ring_pointer + 12'(RING_SAMPLES - LAG_FULL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_pointer <= '0;
        end else if (sample_valid) begin
            if (ring_pointer == 12'(RING_SAMPLES - 1)) begin
                ring_pointer <= '0;
            end else begin
                ring_pointer <= ring_pointer + 12'd1;
            end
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
    logic [8:0]  region_length;
    logic [11:0] region_old;
    logic [9:0]  region_new_word;
    logic [11:0] gap;
    logic        region_product;
    logic        region_done;
    logic        launch;
    logic        engine_busy;
    logic [6:0]  offset_last;
    logic [6:0]  output_offset;
    logic [10:0] drain_count;
    logic [10:0] drain_last;
    logic        drain_done;
    logic [3:0]  output_wait;
    logic        output_last;

    // first window start of d_0 in half frame 0, and the earliest allowed
    assign region_start    = 22'(position) + 22'(signed'(base_offset)) + 22'(REGION_BASE);
    assign threshold       = {1'b0, hypothesis, 4'd0} + 22'(ARRIVAL_ORIGIN);
    assign stream_position = 22'(sample_number) + 22'(SCAN_MARGIN);
    assign gap             = (symbol == 3'd0) ? 12'(GAP_LONG) : 12'(GAP_SHORT);
    assign symbol_next     = (symbol == 3'd6) ? 3'd0 : symbol + 3'd1;
    assign region_length   = step_one ? 9'(REGION_STEP1) : 9'(REGION_STEP8);
    assign offset_last     = step_one ? 7'(OFFSETS_STEP1 - 1) : 7'(OFFSETS_STEP8 - 1);
    assign drain_last      = step_one ? 11'(DRAIN_STEP1 - 1) : 11'(DRAIN_STEP8 - 1);
    assign output_last     = output_offset == offset_last;

    // the stream reaches the first product, then the region's last new sample
    assign region_product = sample_valid && state == STATE_WAIT && 22'(sample_number) >= search_position;
    assign region_done    = sample_valid && state == STATE_REGION && region_count == region_length - 9'd1;

    // processing starts once the word holding that sample is written
    assign launch = !abort && ring_write && (region_done || state == STATE_FLUSH);

    // sample that starts the output
    assign drain_done = sample_valid && state == STATE_DRAIN && drain_count == drain_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= STATE_IDLE;
            search_position <= '0;
            symbol          <= '0;
            prefix_count    <= '0;
            region_count    <= '0;
            region_old      <= '0;
            drain_count     <= '0;
            output_offset   <= '0;
            output_wait     <= '0;
        end else if (!run) begin
            state <= STATE_IDLE;
        end else if (request_new) begin
            state           <= STATE_REDUCE;
            search_position <= region_start;
        end else if (launch) begin
            if (prefix_count == 7'(PREFIXES - 1)) begin
                state       <= STATE_DRAIN;
                drain_count <= '0;
            end else begin
                state           <= STATE_WAIT;
                prefix_count    <= prefix_count + 7'd1;
                search_position <= search_position + 22'(gap);
                symbol          <= symbol_next;
            end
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

                // old sample of the first product, 2,048 back in the ring
                STATE_WAIT: begin
                    if (region_product) begin
                        state        <= STATE_REGION;
                        region_count <= 9'd1;
                        region_old   <= lag_pointer;
                    end
                end

                STATE_REGION: begin
                    if (sample_valid) begin
                        region_count <= region_count + 9'd1;
                    end
                    if (region_done) begin
                        state <= STATE_FLUSH;
                    end
                end

                // fixed count of samples after the last trigger
                STATE_DRAIN: begin
                    if (drain_done) begin
                        state         <= STATE_OUTPUT;
                        output_offset <= '0;
                        output_wait   <= OUTPUT_READ;
                    end else if (sample_valid) begin
                        drain_count <= drain_count + 11'd1;
                    end
                end

                // one word every 16 cycles, the top's combining rate
                STATE_OUTPUT: begin
                    output_wait <= output_wait + 4'd1;
                    if (output_wait == 4'd0) begin
                        output_offset <= output_offset + 7'd1;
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

    // ------------------------------------------------------------------------
    // Region fetch, old and new words in pairs
    // ------------------------------------------------------------------------

    // Every cycle of a prefix's processing is a ring write, a fetch read, a
    // fetch capture, a pair load, a product, a sum read, capture or write,
    // or one of 3 closing cycles. At most 99 pairs, 392 products and 64 sum
    // updates at step 8 and 69, 271 and 256 at step 1 make 983 and 1,318
    // cycles besides the ring writes, one in four at most, so a prefix
    // takes at most 1,311 cycles at step 8 and 1,758 at step 1.
    //
    // Old word j of a region with p pairs is overwritten 1,540 - 4p + 4j
    // samples after the trigger, at least 1,144 + 4j at step 8 and
    // 1,264 + 4j at step 1. The same count up to the read of each old word
    // leaves 234 cycles at step 8. At step 1 it exceeds the margin from
    // word 59 on (by up to 212 cycles at word 68), so there only the
    // assertion below guards the old span.

    read_t       read_kind;
    logic [63:0] sram_read_data;
    logic        fetch_request;
    logic        fetch_grant;
    logic        fetch_new;
    logic [9:0]  old_fetch_word;
    logic [9:0]  new_fetch_word;
    logic [6:0]  pairs_left;
    logic        engine_clear;
    logic [63:0] next_old;
    logic [63:0] next_new;
    logic        next_valid;
    logic [63:0] current_old;
    logic [63:0] current_new;
    logic        current_valid;
    logic        current_done;
    logic        pair_load;
    logic        forming;
    logic        advance;
    logic        step_sum;
    logic [1:0]  product_lane;
    logic [8:0]  product_index;
    logic        tag_valid;
    logic        update_idle;

    // word of the first new sample, 512 words on in the ring
    assign region_new_word = (region_old[11:2] < 10'(SPARE_WORDS))
                             ? region_old[11:2] + 10'(LAG_FULL / 4)
                             : region_old[11:2] - 10'(SPARE_WORDS);

    assign fetch_request = engine_busy && pairs_left != 7'd0 && !next_valid && read_kind != READ_NEW;
    assign current_done  = advance && (product_lane == 2'd3 || product_index == region_length - 9'd1);
    assign pair_load     = next_valid && (!current_valid || current_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_busy     <= 1'b0;
            engine_clear    <= 1'b0;
            old_fetch_word  <= '0;
            new_fetch_word  <= '0;
            pairs_left      <= '0;
            fetch_new       <= 1'b0;
            next_old        <= '0;
            next_new        <= '0;
            next_valid      <= 1'b0;
            current_old     <= '0;
            current_new     <= '0;
            current_valid   <= 1'b0;
        end else if (abort) begin
            engine_busy   <= 1'b0;
            pairs_left    <= '0;
            next_valid    <= 1'b0;
            current_valid <= 1'b0;
        end else if (launch) begin
            engine_busy     <= 1'b1;
            engine_clear    <= prefix_count == 7'd0;
            old_fetch_word  <= region_old[11:2];
            new_fetch_word  <= region_new_word;
            pairs_left      <= 7'((10'(region_old[1:0]) + 10'(region_length) + 10'd3) >> 2);
            fetch_new       <= 1'b0;
            next_valid      <= 1'b0;
            current_valid   <= 1'b0;
        end else begin
            if (engine_busy && !forming && !tag_valid && update_idle) begin
                engine_busy <= 1'b0;
            end

            // old word, then new word of the same pair
            if (fetch_grant) begin
                fetch_new <= !fetch_new;
                if (fetch_new) begin
                    pairs_left     <= pairs_left - 7'd1;
                    old_fetch_word <= (old_fetch_word == 10'(RING_WORDS - 1)) ? 10'd0 : old_fetch_word + 10'd1;
                    new_fetch_word <= (new_fetch_word == 10'(RING_WORDS - 1)) ? 10'd0 : new_fetch_word + 10'd1;
                end
            end

            // read data captured on the edge after the read
            if (read_kind == READ_OLD) begin
                next_old <= sram_read_data;
            end
            if (read_kind == READ_NEW) begin
                next_new   <= sram_read_data;
                next_valid <= 1'b1;
            end

            if (pair_load) begin
                current_old   <= next_old;
                current_new   <= next_new;
                current_valid <= 1'b1;
                next_valid    <= 1'b0;
            end else if (current_done) begin
                current_valid <= 1'b0;
            end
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
    logic [7:0]         end_index;
    logic               window_start;
    logic               window_end;
    logic [6:0]         window_offset;
    logic               tag_first;
    logic               tag_start;
    logic               tag_end;
    logic [6:0]         tag_offset;

    assign advance = forming && current_valid && (!tag_valid || step_sum);

    always_comb begin
        case (product_lane)
            2'd0: begin
                {old_i, old_q} = current_old[15:0];
                {new_i, new_q} = current_new[15:0];
            end
            2'd1: begin
                {old_i, old_q} = current_old[31:16];
                {new_i, new_q} = current_new[31:16];
            end
            2'd2: begin
                {old_i, old_q} = current_old[47:32];
                {new_i, new_q} = current_new[47:32];
            end
            default: begin
                {old_i, old_q} = current_old[63:48];
                {new_i, new_q} = current_new[63:48];
            end
        endcase
    end

    // window starts and ends, ends 143 products after the starts
    assign end_index = 8'(product_index - 9'(PREFIX_FULL - 1));

    always_comb begin
        if (step_one) begin
            window_start  = product_index < 9'(OFFSETS_STEP1);
            window_end    = product_index >= 9'(PREFIX_FULL - 1);
            window_offset = window_start ? product_index[6:0] : end_index[6:0];
        end else begin
            window_start  = product_index < 9'(8 * OFFSETS_STEP8) && product_index[2:0] == 3'd0;
            window_end    = product_index >= 9'(PREFIX_FULL - 1) && end_index[2:0] == 3'd0;
            window_offset = window_start ? {2'b0, product_index[7:3]} : {2'b0, end_index[7:3]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forming       <= 1'b0;
            product_lane  <= '0;
            product_index <= '0;
        end else if (abort) begin
            forming <= 1'b0;
        end else if (launch) begin
            forming       <= 1'b1;
            product_lane  <= region_old[1:0];
            product_index <= '0;
        end else if (advance) begin
            product_lane  <= product_lane + 2'd1;
            product_index <= product_index + 9'd1;
            if (product_index == region_length - 9'd1) begin
                forming <= 1'b0;
            end
        end
    end

    // tags travel with the product
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid    <= 1'b0;
            tag_first    <= 1'b0;
            tag_start    <= 1'b0;
            tag_end      <= 1'b0;
            tag_offset   <= '0;
            product_real <= '0;
            product_imag <= '0;
        end else if (abort || launch) begin
            tag_valid <= 1'b0;
        end else if (advance) begin
            tag_valid    <= 1'b1;
            tag_first    <= product_index == 9'd0;
            tag_start    <= window_start;
            tag_end      <= window_end;
            tag_offset   <= window_offset;
            product_real <= old_i * new_i + old_q * new_q;
            product_imag <= old_q * new_i - old_i * new_q;
        end else if (step_sum) begin
            tag_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Running sum and window events
    // ------------------------------------------------------------------------

    update_t            update_state;
    logic               update_grant;
    logic               sum_read_grant;
    logic               sum_write_grant;
    logic [6:0]         event_offset;
    logic signed [24:0] event_real;
    logic signed [24:0] event_imag;
    logic signed [24:0] running_real;
    logic signed [24:0] running_imag;
    logic signed [24:0] running_base_real;
    logic signed [24:0] running_base_imag;
    logic signed [24:0] running_next_real;
    logic signed [24:0] running_next_imag;
    logic signed [29:0] sum_real;
    logic signed [29:0] sum_imag;
    logic signed [29:0] updated_real;
    logic signed [29:0] updated_imag;

    // a product with an event waits until the previous update writes
    assign update_idle = update_state == UPDATE_IDLE;
    assign step_sum    = tag_valid && (!(tag_start || tag_end) || update_idle || sum_write_grant);

    // 392 full-scale products fit in 25 bits
    assign running_base_real = tag_first ? 25'd0 : running_real;
    assign running_base_imag = tag_first ? 25'd0 : running_imag;
    assign running_next_real = running_base_real + 25'(product_real);
    assign running_next_imag = running_base_imag + 25'(product_imag);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_real <= '0;
            running_imag <= '0;
        end else if (step_sum) begin
            running_real <= running_next_real;
            running_imag <= running_next_imag;
        end
    end

    // A window start subtracts the sum before it and a window end adds the
    // sum through it. The first prefix's starts write without a read, which
    // clears the previous pass.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_state <= UPDATE_IDLE;
            event_offset <= '0;
            event_real   <= '0;
            event_imag   <= '0;
            sum_real     <= '0;
            sum_imag     <= '0;
        end else begin
            if (abort) begin
                update_state <= UPDATE_IDLE;
            end else if (step_sum && (tag_start || tag_end)) begin
                if (tag_start && engine_clear) begin
                    update_state <= UPDATE_WRITE;
                end else begin
                    update_state <= UPDATE_READ;
                end
                event_offset <= tag_offset;
                event_real   <= tag_start ? -running_base_real : running_next_real;
                event_imag   <= tag_start ? -running_base_imag : running_next_imag;
            end else begin
                case (update_state)
                    UPDATE_READ: begin
                        if (sum_read_grant) begin
                            update_state <= UPDATE_CAPTURE;
                        end
                    end
                    UPDATE_CAPTURE: begin
                        update_state <= UPDATE_WRITE;
                    end
                    UPDATE_WRITE: begin
                        if (sum_write_grant) begin
                            update_state <= UPDATE_IDLE;
                        end
                    end
                    default: begin
                    end
                endcase
            end

            // sum word from a read, or zero for a clearing start
            if (read_kind == READ_SUM) begin
                sum_real <= sram_read_data[59:30];
                sum_imag <= sram_read_data[29:0];
            end else if (!abort && step_sum && tag_start && engine_clear) begin
                sum_real <= '0;
                sum_imag <= '0;
            end
        end
    end

    assign updated_real = sum_real + 30'(event_real);
    assign updated_imag = sum_imag + 30'(event_imag);

    // ------------------------------------------------------------------------
    // Sums out, one word every 16 cycles
    // ------------------------------------------------------------------------

    logic output_request;
    logic output_grant;
    logic output_read_done;

    assign output_request = state == STATE_OUTPUT && !output_read_done
                            && (output_wait == OUTPUT_READ || output_wait == OUTPUT_READ + 4'd1);

    // ring writes are at least four cycles apart, so one of the two reads
    // is granted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_read_done <= 1'b0;
        end else if (abort) begin
            output_read_done <= 1'b0;
        end else if (output_grant) begin
            output_read_done <= 1'b1;
        end else if (output_wait == 4'd0) begin
            output_read_done <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cp_valid  <= 1'b0;
            cp_offset <= '0;
            cp_real   <= '0;
            cp_imag   <= '0;
        end else if (run && !request_new && state == STATE_OUTPUT && output_wait == 4'd0) begin
            cp_valid  <= !cp_valid;
            cp_offset <= output_offset[4:0];
            cp_real   <= sum_real;
            cp_imag   <= sum_imag;
        end
    end

    // ------------------------------------------------------------------------
    // Prefix SRAM
    // ------------------------------------------------------------------------

    logic        sram_enable;
    logic        sram_write;
    logic [9:0]  sram_address;
    logic [63:0] sram_write_data;

    // the ring write wins, then the sum update, then the region fetch
    assign update_grant    = !ring_write && (update_state == UPDATE_READ || update_state == UPDATE_WRITE);
    assign sum_read_grant  = update_grant && update_state == UPDATE_READ;
    assign sum_write_grant = update_grant && update_state == UPDATE_WRITE;
    assign output_grant    = !ring_write && output_request;
    assign fetch_grant     = !ring_write && !update_grant && fetch_request;

    assign sram_enable = ring_write || update_grant || output_grant || fetch_grant;
    assign sram_write  = ring_write || sum_write_grant;

    always_comb begin
        if (ring_write) begin
            sram_address    = write_word;
            sram_write_data = {sample_i, sample_q, write_buffer};
        end else if (state == STATE_OUTPUT) begin
            sram_address    = {SUM_PAGE, output_offset};
            sram_write_data = {4'd0, updated_real, updated_imag};
        end else if (update_grant) begin
            sram_address    = {SUM_PAGE, event_offset};
            sram_write_data = {4'd0, updated_real, updated_imag};
        end else begin
            sram_address    = fetch_new ? new_fetch_word : old_fetch_word;
            sram_write_data = {4'd0, updated_real, updated_imag};
        end
    end

    sram_1024x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .read       (!sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .write_mask ({64{1'b1}}),
        .read_data  (sram_read_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_kind <= READ_NONE;
        end else if (abort) begin
            read_kind <= READ_NONE;
        end else if (sum_read_grant || output_grant) begin
            read_kind <= READ_SUM;
        end else if (fetch_grant && fetch_new) begin
            read_kind <= READ_NEW;
        end else if (fetch_grant) begin
            read_kind <= READ_OLD;
        end else begin
            read_kind <= READ_NONE;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // A late start would shift every window of the pass.
    always_ff @(posedge clk) begin
        if (region_product) begin
            assert (22'(sample_number) == search_position);
        end
    end

    // An old word not yet overwritten lies less than 384 words ahead of the
    // word being filled. Once passed, it lies 384 or more ahead while the
    // writer is no more than 512 words beyond it, which holds while the
    // prefix bound holds.
    logic [9:0] old_lead;

    assign old_lead = (old_fetch_word >= write_word) ? old_fetch_word - write_word
                                                     : old_fetch_word + 10'(RING_WORDS) - write_word;

    always_ff @(posedge clk) begin
        if (fetch_grant && !fetch_new) begin
            assert (old_lead < 10'(SPARE_WORDS));
        end
    end

    // Processing must end before the output starts.
    always_ff @(posedge clk) begin
        if (!abort && drain_done) begin
            assert (!engine_busy);
        end
    end

    // The next prefix must not be due before the last one is processed.
    always_ff @(posedge clk) begin
        if (launch) begin
            assert (!engine_busy);
        end
    end

endmodule
