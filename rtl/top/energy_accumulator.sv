// ============================================================================
// energy_accumulator.sv - non-coherent accumulation over half frames
// ============================================================================

module energy_accumulator
    import channel_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,

    // search state
    input  logic             search_start,
    input  logic [2:0]       half_frames,

    // combined hypotheses
    input  logic             sum_valid,
    input  logic [13:0]      sum_index,
    input  logic [2:0][17:0] sum_energy,

    // global position of the latest long-lag metric
    input  logic [16:0]      lag_position,

    // accumulated energies of the last half frame, one cycle each
    output logic             final_valid,
    output logic [13:0]      final_index,
    output logic [2:0][15:0] final_energy,
    output logic             final_done,

    // sticky until search_start
    output logic             saturation
);

    // four hypotheses per word, 2400 words per root
    localparam int          ROOT_WORDS = HALF_FRAME / 4;
    localparam logic [11:0] LAST_GROUP = 12'(ROOT_WORDS - 1);

    // Without hypothesis 9,599 of the last half frame the accumulation ends
    // at long-lag position 9,600 N + 8. Energies trail their own long-lag
    // metric by at most 1 + 80 / (clk_core cycles per decimated sample)
    // positions, so none is cut off above a clk_core of 19.2 MHz.
    localparam int END_OFFSET = 8;

    // ------------------------------------------------------------------------
    // Scaling by 2 + ceil(log2 N)
    // ------------------------------------------------------------------------

    logic [17:0] root_sum [3];
    logic [15:0] shifted  [3];

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            root_sum[r] = sum_energy[r];
            case (half_frames)
                3'd0:    shifted[r] = root_sum[r][17:2];
                3'd1:    shifted[r] = {1'b0, root_sum[r][17:3]};
                3'd2,
                3'd3:    shifted[r] = {2'b0, root_sum[r][17:4]};
                default: shifted[r] = {3'b0, root_sum[r][17:5]};
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Half frame of each hypothesis
    // ------------------------------------------------------------------------

    // A half frame starts with the first hypothesis whose index is below the
    // one before it, so a lost hypothesis 9,599 does not hold the count back.
    logic [2:0]  frame;
    logic [13:0] latest_index;
    logic [2:0]  arrival_frame;

    assign arrival_frame = sum_index < latest_index ? frame + 3'd1 : frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame        <= '0;
            latest_index <= '0;
        end else if (search_start) begin
            frame        <= '0;
            latest_index <= '0;
        end else if (sum_valid) begin
            frame        <= arrival_frame;
            latest_index <= sum_index;
        end
    end

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    logic        input_valid;
    logic        input_hold;
    logic [13:0] input_index;
    logic [2:0]  input_frame;
    logic        input_first;
    logic        input_last;
    logic [15:0] input_energy [3];
    logic [1:0]  input_lane;
    logic [11:0] input_group;

    // held while the buffer moves to another group
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_index <= '0;
            input_frame <= '0;
            for (int r = 0; r < 3; r++) begin
                input_energy[r] <= '0;
            end
        end else begin
            input_valid <= sum_valid && !search_start;
            if (!input_hold) begin
                input_index <= sum_index;
                input_frame <= arrival_frame;
                for (int r = 0; r < 3; r++) begin
                    input_energy[r] <= shifted[r];
                end
            end
        end
    end

    assign input_first = input_frame == 3'd0;
    assign input_last  = input_frame == half_frames;
    assign input_lane  = input_index[1:0];
    assign input_group = input_index[13:2];

    // ------------------------------------------------------------------------
    // Add into the word buffer
    // ------------------------------------------------------------------------

    // The buffer holds one SRAM word per root. It is loaded with the old
    // sums of a group before its first hypothesis, updated in place lane by
    // lane, and written back after the fourth.
    typedef enum logic [1:0] {
        IDLE  = 2'd0,
        WRITE = 2'd1,
        READ  = 2'd2,
        LOAD  = 2'd3
    } access_state_t;

    access_state_t state;
    logic [11:0]   group;
    logic [2:0]    group_frame;
    logic [3:0]    lane_added;
    logic          replay;
    logic          accumulating;
    logic          other_group;
    logic          apply;
    logic          move;
    logic [15:0]   word        [3][4];
    logic [63:0]   word_bits   [3];
    logic [63:0]   loaded_word [3];
    logic [15:0]   updated     [3];

    // A hypothesis of another group than the buffer's comes only after a
    // lost one. It is held while the buffer moves to its group, and added
    // once the group is loaded.
    assign other_group = input_group != group || input_frame != group_frame;
    assign apply       = state == IDLE && accumulating && (replay || (input_valid && !other_group));
    assign move        = state == IDLE && accumulating && input_valid && other_group;
    assign input_hold  = move || replay;

    // Each shifted sum is at most 262,140 / 2^(2 + ceil(log2 N)), which is
    // 65,535 / N or less, so N of them fit in 16 bits and no add saturates.
    always_comb begin
        for (int r = 0; r < 3; r++) begin
            updated[r] = input_first ? input_energy[r] : word[r][input_lane] + input_energy[r];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 3; r++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    word[r][lane] <= '0;
                end
            end
        end else if (state == LOAD) begin
            for (int r = 0; r < 3; r++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    word[r][lane] <= loaded_word[r][16 * lane +: 16];
                end
            end
        end else if (apply) begin
            for (int r = 0; r < 3; r++) begin
                word[r][input_lane] <= updated[r];
            end
        end
    end

    // lanes added since the group was loaded
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_added <= '0;
        end else if (search_start || state == WRITE) begin
            lane_added <= '0;
        end else if (apply) begin
            lane_added[input_lane] <= 1'b1;
        end
    end

    // Half frame 0 writes 0 for a lost hypothesis, because its lane still
    // holds a sum of the group before.
    always_comb begin
        for (int r = 0; r < 3; r++) begin
            for (int lane = 0; lane < 4; lane++) begin
                word_bits[r][16 * lane +: 16] = (lane_added[lane] || group_frame != 3'd0) ? word[r][lane] : '0;
            end
        end
    end

    // The status output is kept for the register map and stays low, since
    // no add can saturate.
    assign saturation = 1'b0;

    // ------------------------------------------------------------------------
    // Final energies of the last half frame
    // ------------------------------------------------------------------------

    logic [16:0] end_position;
    logic        ending;

    assign end_position = 17'(HALF_FRAME) * (17'(half_frames) + 17'd1) + 17'(END_OFFSET);
    assign ending       = accumulating
                       && ((final_valid && final_index == 14'(HALF_FRAME - 1)) || lag_position >= end_position);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid  <= 1'b0;
            final_index  <= '0;
            final_done   <= 1'b0;
            accumulating <= 1'b0;
        end else begin
            final_valid <= apply && input_last && !search_start;
            final_index <= input_index;
            final_done  <= ending && !search_start;
            if (search_start) begin
                accumulating <= 1'b1;
            end else if (ending) begin
                accumulating <= 1'b0;
            end
        end
    end

    // the buffer keeps the lane until the next group is loaded
    always_comb begin
        for (int r = 0; r < 3; r++) begin
            final_energy[r] = word[r][final_index[1:0]];
        end
    end

    // ------------------------------------------------------------------------
    // Write back and load
    // ------------------------------------------------------------------------

    logic [11:0] next_group;
    logic [2:0]  next_frame;
    logic        pass_zero;
    logic        group_write;
    logic        group_read;

    assign next_group = group == LAST_GROUP ? '0 : group + 12'd1;
    assign next_frame = group == LAST_GROUP ? group_frame + 3'd1 : group_frame;

    // A group of half frame 0 that a move passes over is written with 0,
    // since all its hypotheses were lost. Later half frames keep the sums.
    assign pass_zero = replay && next_frame == 3'd0 && half_frames != 3'd0
                    && (next_group != input_group || next_frame != input_frame);

    // After the fourth hypothesis the group is written, unless it belongs to
    // the last half frame, and the next group is loaded, unless it belongs
    // to half frame 0 or lies past the last half frame. A move writes the
    // buffer's group in the same way and then loads the held hypothesis's.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            group       <= '0;
            group_frame <= '0;
            group_write <= 1'b0;
            group_read  <= 1'b0;
            replay      <= 1'b0;
        end else if (search_start) begin
            state       <= IDLE;
            group       <= '0;
            group_frame <= '0;
            replay      <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    replay <= 1'b0;
                    if (apply && input_lane == 2'd3) begin
                        state       <= WRITE;
                        group       <= input_group;
                        group_write <= !input_last;
                        group_read  <= input_group == LAST_GROUP ? !input_last : !input_first;
                    end else if (move) begin
                        state       <= WRITE;
                        group_write <= group_frame != half_frames;
                        replay      <= 1'b1;
                    end
                end
                WRITE: begin
                    if (pass_zero) begin
                        group       <= next_group;
                        group_frame <= next_frame;
                        group_write <= 1'b1;
                    end else begin
                        group       <= replay ? input_group : next_group;
                        group_frame <= replay ? input_frame : next_frame;
                        if (replay ? !input_first : group_read) begin
                            state <= READ;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                READ: begin
                    state <= LOAD;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // SRAM banks
    // ------------------------------------------------------------------------

    logic [12:0] word_address    [3];
    logic [2:0]  upper;
    logic        access;
    logic [3:0]  sram_enable;
    logic [10:0] sram_address    [4];
    logic [63:0] sram_write_data [4];
    logic [63:0] sram_read_data  [4];

    // word r * 2400 + group, bank in bits 12:11
    always_comb begin
        for (int r = 0; r < 3; r++) begin
            word_address[r] = 13'(r * ROOT_WORDS) + 13'(group);
            upper[r]        = word_address[r][12:11] != 2'(r);
        end
    end

    assign access = (state == WRITE && group_write) || state == READ;

    // Root r lies in bank r below its boundary and in bank r + 1 above it.
    // For any group the three roots fall in three different banks.
    assign sram_enable[0] = access && !upper[0];
    assign sram_enable[1] = access && (upper[0] || !upper[1]);
    assign sram_enable[2] = access && (upper[1] || !upper[2]);
    assign sram_enable[3] = access && upper[2];

    assign sram_address[0] = word_address[0][10:0];
    assign sram_address[1] = upper[0] ? word_address[0][10:0] : word_address[1][10:0];
    assign sram_address[2] = upper[1] ? word_address[1][10:0] : word_address[2][10:0];
    assign sram_address[3] = word_address[2][10:0];

    assign sram_write_data[0] = word_bits[0];
    assign sram_write_data[1] = upper[0] ? word_bits[0] : word_bits[1];
    assign sram_write_data[2] = upper[1] ? word_bits[1] : word_bits[2];
    assign sram_write_data[3] = word_bits[2];

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            loaded_word[r] = upper[r] ? sram_read_data[r + 1] : sram_read_data[r];
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_bank
        sram_2048x64 u_sram (
            .clk        (clk),
            .enable     (sram_enable[s]),
            .write      (state == WRITE),
            .read       (state == READ),
            .address    (sram_address[s]),
            .write_data (sram_write_data[s]),
            .write_mask ('1),
            .read_data  (sram_read_data[s])
        );
    end

    // ------------------------------------------------------------------------
    // Schedule check
    // ------------------------------------------------------------------------

    // Hypotheses arrive about 35 cycles apart. An access takes four cycles,
    // a move seven and one more for each group of half frame 0 passed over.
    always_ff @(posedge clk) begin
        no_overlap : assert (!input_valid || (state == IDLE && !replay));
        move_ahead : assert (!move || input_frame > group_frame
                             || (input_frame == group_frame && input_group > group));
    end

endmodule
