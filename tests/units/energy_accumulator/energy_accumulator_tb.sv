// ============================================================================
// energy_accumulator_tb.sv - unit test of the half-frame accumulation
// ============================================================================

`timescale 1ns / 1ps

module energy_accumulator_tb;

    import channel_pkg::*;

    logic             clk;
    logic             rst_n;
    logic             search_start;
    logic [2:0]       half_frames;
    logic             sum_valid;
    logic [2:0]       sum_half_frame;
    logic [13:0]      sum_index;
    logic [2:0][17:0] sum_energy;
    logic [16:0]      lag_position;
    logic             final_valid;
    logic [13:0]      final_index;
    logic [2:0][15:0] final_energy;
    logic             final_done;
    logic             saturation;

    energy_accumulator dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .search_start   (search_start),
        .half_frames    (half_frames),
        .sum_valid      (sum_valid),
        .sum_index      (sum_index),
        .sum_energy     (sum_energy),
        .lag_position   (lag_position),
        .final_valid    (final_valid),
        .final_index    (final_index),
        .final_energy   (final_energy),
        .final_done     (final_done),
        .saturation     (saturation)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #8;
            clk = ~clk;
        end
    end

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    // without hypothesis 9,599 of the last half frame, the accumulation ends
    // at long-lag position 9,600 N + END_OFFSET
    localparam int END_OFFSET = 8;

    int          accumulated [3][HALF_FRAME];
    int          written     [3][HALF_FRAME];
    bit          dropped     [8][HALF_FRAME];
    int          expected_index [HALF_FRAME];
    int          expected_count;
    int          errors;
    int          final_errors;
    int          finals;
    int          dones;
    int          last_final_cycle;
    int          end_cycle;
    int          cycle;
    bit          corrupt;
    bit          early_sum;
    bit          checking;
    logic [2:0]  frames_minus_one;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic int shift_of(int frames);
        case (frames)
            1:       return 2;
            2:       return 3;
            3, 4:    return 4;
            default: return 5;
        endcase
    endfunction

    int expected [3];

    // Finals come in the order of the surviving hypotheses of the last half
    // frame, each with the sum of the half frames in which it survived.
    always @(posedge clk) begin
        if (final_valid !== 1'b0) begin
            int h;
            h = finals < expected_count ? expected_index[finals] : -1;
            for (int r = 0; r < 3; r++) begin
                expected[r] = h >= 0 ? accumulated[r][h] : -1;
            end
            if (corrupt && finals == 77) begin
                expected[1]++;
            end
            if (checking && (int'(final_index) !== h || final_energy[0] !== 16'(expected[0])
                || final_energy[1] !== 16'(expected[1]) || final_energy[2] !== 16'(expected[2]))) begin
                if (final_errors < 5) begin
                    $display("ERROR: final %0d: got h %0d %0d %0d %0d, expected h %0d %0d %0d %0d",
                             finals, final_index, final_energy[0], final_energy[1], final_energy[2],
                             h, expected[0], expected[1], expected[2]);
                end
                final_errors++;
                errors++;
            end
            finals           <= finals + 1;
            last_final_cycle <= cycle;
        end
        if (final_done !== 1'b0) begin
            dones <= dones + 1;
        end
        if (saturation !== 1'b0) begin
            $display("ERROR: saturation set");
            errors++;
        end
    end

    // SRAM words as the kit model holds them
    logic [63:0] bank_word [4][2048];

    task automatic read_banks();
        for (int address = 0; address < 2048; address++) begin
            bank_word[0][address] = dut.g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            bank_word[1][address] = dut.g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            bank_word[2][address] = dut.g_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            bank_word[3][address] = dut.g_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        end
    endtask

    // The last half frame is not written back, so the words hold the sums
    // of half frames 0 to N - 2, a lost hypothesis adding nothing.
    task automatic check_words(int frames);
        int word_errors = 0;
        read_banks();
        for (int r = 0; r < 3; r++) begin
            for (int h = 0; h < HALF_FRAME; h++) begin
                int          address;
                logic [63:0] bits;
                logic [15:0] stored;
                address = r * (HALF_FRAME / 4) + h / 4;
                bits    = bank_word[address / 2048][address % 2048];
                stored  = bits[16 * (h % 4) +: 16];
                if (stored !== 16'(written[r][h])) begin
                    if (word_errors < 5) begin
                        $display("ERROR: %0d half frames: word of root %0d h %0d holds %0d, expected %0d",
                                 frames, r, h, stored, written[r][h]);
                    end
                    word_errors++;
                end
            end
        end
        errors += word_errors;
    endtask

    // ------------------------------------------------------------------------
    // Lost hypotheses
    // ------------------------------------------------------------------------

    task automatic clear_drops();
        for (int k = 0; k < 8; k++) begin
            for (int h = 0; h < HALF_FRAME; h++) begin
                dropped[k][h] = 1'b0;
            end
        end
    endtask

    task automatic drop_run(int k, int first, int count);
        for (int h = first; h < first + count; h++) begin
            dropped[k][h] = 1'b1;
        end
    endtask

    // about one in 150 lost, and a few runs of up to 12
    task automatic drop_random(int frames);
        for (int k = 0; k < frames; k++) begin
            for (int h = 0; h < HALF_FRAME; h++) begin
                if ($urandom_range(149) == 0) begin
                    dropped[k][h] = 1'b1;
                end
            end
            repeat (3) begin
                drop_run(k, $urandom_range(HALF_FRAME - 13), $urandom_range(2, 12));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Searches
    // ------------------------------------------------------------------------

    // Each slot first moves the long-lag position to g + lead, then sends
    // hypothesis g unless it is lost. The energy combiner steps its half
    // frame only after it has sent hypothesis 9,599.
    // kind 0 random, 1 full scale, 2 small
    task automatic run_search(int frames, int kind, int abort_after, int slot_min, int slot_max, int lead);
        int total;
        int shift;
        int combiner_frame;
        int end_position;
        int kept;
        bit last_kept;
        frames_minus_one = 3'(frames - 1);
        half_frames      = frames_minus_one;
        total            = abort_after > 0 ? abort_after : HALF_FRAME * frames;
        shift            = shift_of(frames);
        end_position     = HALF_FRAME * frames + END_OFFSET;
        combiner_frame   = 0;
        kept             = 0;
        last_kept        = !dropped[frames - 1][HALF_FRAME - 1];
        end_cycle        = -1;
        expected_count   = 0;
        for (int h = 0; h < HALF_FRAME; h++) begin
            if (!dropped[frames - 1][h]) begin
                expected_index[expected_count] = h;
                expected_count++;
            end
        end
        for (int r = 0; r < 3; r++) begin
            for (int h = 0; h < HALF_FRAME; h++) begin
                accumulated[r][h] = 0;
                written[r][h]     = 0;
            end
        end
        checking = abort_after == 0;
        @(posedge clk);
        search_start <= 1'b1;
        lag_position <= '0;
        finals       = 0;
        dones        = 0;
        final_errors = 0;
        @(posedge clk);
        search_start <= 1'b0;
        repeat ($urandom_range(3, 10)) @(posedge clk);
        for (int g = 0; g < total + END_OFFSET + 4; g++) begin
            automatic int k = g / HALF_FRAME;
            automatic int h = g % HALF_FRAME;
            lag_position <= 17'(g + lead);
            if (g + lead == end_position) begin
                end_cycle = cycle + 1;
            end
            if (g < total && !dropped[k][h]) begin
                @(posedge clk);
                sum_valid      <= 1'b1;
                sum_half_frame <= 3'(combiner_frame);
                sum_index      <= 14'(h);
                if (h == HALF_FRAME - 1 && combiner_frame < frames - 1) begin
                    combiner_frame++;
                end
                kept++;
                for (int r = 0; r < 3; r++) begin
                    automatic int value;
                    case (kind)
                        0:       value = $urandom_range(262140);
                        1:       value = 262140;
                        default: value = $urandom_range(40);
                    endcase
                    sum_energy[r] <= 18'(value);
                    accumulated[r][h] += value >> shift;
                    if (k < frames - 1) begin
                        written[r][h] = accumulated[r][h];
                    end
                    if (accumulated[r][h] > 65535) begin
                        $display("ERROR: reference exceeds 16 bits");
                        errors++;
                    end
                end
                @(posedge clk);
                sum_valid      <= 1'b0;
                sum_index      <= 14'($urandom);
                sum_half_frame <= 3'($urandom);
                sum_energy     <= {18'($urandom), 18'($urandom), 18'($urandom)};
                if (early_sum && g == HALF_FRAME + 303) begin
                    repeat (1) @(posedge clk);
                end else begin
                    repeat ($urandom_range(slot_min, slot_max)) @(posedge clk);
                end
            end else begin
                repeat ($urandom_range(slot_min, slot_max) + 2) @(posedge clk);
            end
        end
        repeat (20) @(posedge clk);
        if (checking) begin
            if (finals != expected_count || dones != 1) begin
                $display("ERROR: %0d half frames: %0d finals of %0d and %0d final_done",
                         frames, finals, expected_count, dones);
                errors++;
            end
            if (frames > 1) begin
                check_words(frames);
            end
        end
        $display("search of %0d half frames, kind %0d: %0d hypotheses sent, %0d finals (%0d wrong), %0d final_done",
                 frames, kind, kept, finals, final_errors, dones);
    endtask

    // final_done one cycle after the final of hypothesis 9,599, or when the
    // long-lag position passes the end if that hypothesis was lost
    int done_cycle;

    always @(posedge clk) begin
        if (final_done === 1'b1 && checking) begin
            done_cycle = cycle;
            if (expected_count > 0 && expected_index[expected_count - 1] == HALF_FRAME - 1) begin
                if (finals != expected_count || cycle != last_final_cycle + 1) begin
                    $display("ERROR: final_done after %0d finals of %0d, %0d cycles after the last",
                             finals, expected_count, cycle - last_final_cycle);
                    errors++;
                end
            end else if (finals != expected_count || end_cycle < 0 || cycle > end_cycle + 3) begin
                $display("ERROR: final_done after %0d finals of %0d, at cycle %0d and position %0d, position end at cycle %0d",
                         finals, expected_count, cycle, lag_position, end_cycle);
                errors++;
            end
        end
    end

    initial begin
        corrupt        = $test$plusargs("corrupt");
        early_sum      = $test$plusargs("early_sum");
        errors         = 0;
        cycle          = 0;
        checking       = 1'b0;
        rst_n          = 1'b0;
        search_start   = 1'b0;
        half_frames    = '0;
        sum_valid      = 1'b0;
        sum_half_frame = '0;
        sum_index      = '0;
        sum_energy     = '0;
        lag_position   = '0;
        clear_drops();
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // every hypothesis
        run_search(1, 0, 0, 3, 9, 0);
        run_search(2, 0, 0, 3, 9, 0);
        run_search(3, 2, 0, 3, 9, 0);
        run_search(2, 1, 5000, 3, 9, 0);
        run_search(8, 1, 0, 3, 9, 0);
        run_search(5, 0, 0, 3, 9, 0);

        // lost: a lane-3 hypothesis, a run over a whole group, and 9,599
        drop_run(0, 4003, 1);
        drop_run(0, 6001, 10);
        drop_run(0, 9599, 1);
        run_search(1, 0, 0, 6, 10, 0);
        clear_drops();

        // lost: the first group, a lane 3, the end of half frame 0
        drop_run(0, 0, 5);
        drop_run(0, 1235, 1);
        drop_run(0, 9599, 1);
        drop_run(1, 7003, 1);
        run_search(2, 0, 0, 6, 10, 1);
        clear_drops();

        // lost: the last groups of half frame 0, the last group of the last
        drop_run(0, 9590, 10);
        drop_run(1, 3, 1);
        drop_run(1, 9598, 1);
        drop_run(2, 9596, 4);
        run_search(3, 2, 0, 6, 10, 0);
        clear_drops();

        // random losses at every N, 9,599 of the last half frame lost at odd N
        for (int frames = 1; frames <= 8; frames++) begin
            drop_random(frames);
            dropped[frames - 1][HALF_FRAME - 1] = frames % 2 == 1;
            run_search(frames, frames == 8 ? 1 : 0, 0, 6, 10, frames % 3 == 0 ? 1 : 0);
            clear_drops();
        end

        // every hypothesis again after the losses
        run_search(2, 0, 0, 3, 9, 0);

        if (errors == 0) begin
            $display("PASS energy_accumulator_tb");
        end else begin
            $display("FAIL energy_accumulator_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
