// ============================================================================
// cp_combiner_tb.sv - unit test of the prefix sums, peak and phase
// ============================================================================

`timescale 1ns / 1ps

module cp_combiner_tb;

    // smallest word spacing and largest channel skew, in clk_div4 cycles
    localparam int SPACING = 16;
    localparam int SKEW    = 4;
    localparam int OFFSETS = 128;

    logic             clk_div2;
    logic             clk_div4;
    logic             rst_n;
    logic             pass_start;
    logic             pass_step;
    logic [3:0]       channel_enable;
    logic [3:0]       cp_valid;
    logic [3:0][4:0]  cp_offset;
    logic [3:0][29:0] cp_real;
    logic [3:0][29:0] cp_imag;
    logic             pass_done;
    logic [6:0]       peak_offset;
    logic             peak_valid;
    logic [15:0]      peak_phase;
    logic [6:0]       upper_offset;

    cp_combiner dut (
        .clk            (clk_div2),
        .rst_n          (rst_n),
        .pass_start     (pass_start),
        .pass_step      (pass_step),
        .channel_enable (channel_enable),
        .cp_valid       (cp_valid),
        .cp_offset      (cp_offset),
        .cp_real        (cp_real),
        .cp_imag        (cp_imag),
        .pass_done      (pass_done),
        .peak_offset    (peak_offset),
        .peak_valid     (peak_valid),
        .peak_phase     (peak_phase),
        .upper_offset   (upper_offset)
    );

    // clk_div4 rises on every second clk_div2 rising edge
    initial begin
        clk_div2 = 1'b0;
        clk_div4 = 1'b0;
        forever begin
            #8;
            clk_div2 = 1'b1;
            clk_div4 = 1'b1;
            #8;
            clk_div2 = 1'b0;
            #8;
            clk_div2 = 1'b1;
            #8;
            clk_div2 = 1'b0;
            clk_div4 = 1'b0;
        end
    end

    int div2_cycle;
    int div4_cycle;

    always @(posedge clk_div2) begin
        div2_cycle <= div2_cycle + 1;
    end

    always @(posedge clk_div4) begin
        div4_cycle <= div4_cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Channel words, one toggle of cp_valid each
    // ------------------------------------------------------------------------

    int          start_cycle;
    int          count;
    int          skew [4];
    int          spacing;
    int          word_real [4][OFFSETS];
    int          word_imag [4][OFFSETS];
    int          last_word_cycle;
    bit          fast_word;

    // cp_offset carries k mod 32
    task automatic drive_channel(int c);
        for (int k = 0; k < count; k++) begin
            automatic int due = start_cycle + k * spacing + skew[c];
            if (fast_word && c == 1 && (k == 9 || k == 10)) begin
                due = start_cycle + 8 * spacing + skew[c] + k - 8;
            end
            while (div4_cycle < due) begin
                @(posedge clk_div4);
            end
            cp_valid[c]  <= ~cp_valid[c];
            cp_offset[c] <= 5'(k % 32);
            cp_real[c]   <= 30'(word_real[c][k]);
            cp_imag[c]   <= 30'(word_imag[c][k]);
            @(posedge clk_div4);
        end
        last_word_cycle = div2_cycle > last_word_cycle ? div2_cycle : last_word_cycle;
    endtask

    // ------------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------------

    localparam real PI = 3.14159265358979323846;

    int  errors;
    int  passes;
    int  phase_error_max;
    int  done_count;
    int  done_latency_max;
    int  near_passes;
    int  random_kind;
    bit  random_step;
    int  upper_moved;
    bit  corrupt;

    always @(posedge clk_div2) begin
        if (pass_done !== 1'b0) begin
            done_count <= done_count + 1;
        end
    end

    function automatic int random_value(int kind);
        case (kind)
            0:       return $urandom_range(2 ** 29 - 1) * ($urandom_range(1) ? 1 : -1);
            1:       return $urandom_range(2000) - 1000;
            2:       return 12345;
            3:       return 0;
            default: return -(2 ** 29);
        endcase
    endfunction

    // one vector of the lowest enabled channel, at a fraction of full power
    function automatic void place_power(logic [3:0] enable, int k, real fraction);
        automatic real angle     = 2.0 * PI * real'($urandom_range(1023)) / 1024.0;
        automatic real magnitude = 2.0 ** 24 * $sqrt(fraction);
        automatic int  lowest    = 0;
        while (!enable[lowest]) begin
            lowest++;
        end
        for (int c = 0; c < 4; c++) begin
            word_real[c][k] = 0;
            word_imag[c][k] = 0;
        end
        word_real[lowest][k] = $rtoi(magnitude * $cos(angle));
        word_imag[lowest][k] = $rtoi(magnitude * $sin(angle));
    endfunction

    // kind: 0 random, 1 small with a planted peak, 2 all equal,
    // 3 zero, 4 full scale negative, 5 one vector turned by quarter turns,
    // 6 a planted peak with powers close to 7/8 of it and lower;
    // planted is the peak offset or -1, step selects 128 offsets
    task automatic run_pass(logic [3:0] enable, int kind, int planted, bit step = 1'b0);
        longint          sum_real;
        longint          sum_imag;
        longint unsigned power [OFFSETS];
        longint unsigned best_power;
        longint          best_real;
        longint          best_imag;
        int              best_offset;
        int              last;
        int              upper;
        int              expected_phase;
        int              difference;
        int              done_before;

        channel_enable = enable;
        pass_step      = step;
        count          = step ? 128 : 32;
        last           = count - 1;
        spacing        = SPACING + ($urandom_range(3) == 0 ? $urandom_range(8) : 0);
        for (int c = 0; c < 4; c++) begin
            skew[c] = $urandom_range(1) == 0 ? 0 : $urandom_range(SKEW);
        end
        for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < count; k++) begin
                word_real[c][k] = random_value(kind);
                word_imag[c][k] = random_value(kind);
                if (kind == 5) begin
                    automatic int turned_real [4] = '{77, -5, -77, 5};
                    automatic int turned_imag [4] = '{5, 77, -5, -77};
                    word_real[c][k] = turned_real[(k + c) % 4] * (c + 1);
                    word_imag[c][k] = turned_imag[(k + c) % 4] * (c + 1);
                end
                if (k == planted) begin
                    word_real[c][k] = $urandom_range(2 ** 20) - 2 ** 19;
                    word_imag[c][k] = $urandom_range(2 ** 20) - 2 ** 19;
                end
            end
        end
        if (kind == 6) begin
            for (int k = 0; k < count; k++) begin
                case ($urandom_range(3))
                    0:       place_power(enable, k, 0.874 + 0.002 * real'($urandom_range(1000)) / 1000.0);
                    1:       place_power(enable, k, 0.8 + 0.15 * real'($urandom_range(1000)) / 1000.0);
                    default: place_power(enable, k, 0.5 * real'($urandom_range(1000)) / 1000.0);
                endcase
            end
            place_power(enable, planted, 1.0);
        end

        // reference, first largest power, then the last within 7/8 of it
        best_power  = 0;
        best_real   = 0;
        best_imag   = 0;
        best_offset = 0;
        for (int k = 0; k < count; k++) begin
            sum_real = 0;
            sum_imag = 0;
            for (int c = 0; c < 4; c++) begin
                if (enable[c]) begin
                    sum_real += longint'(word_real[c][k]);
                    sum_imag += longint'(word_imag[c][k]);
                end
            end
            power[k] = longint'(sum_real * sum_real) + longint'(sum_imag * sum_imag);
            if (power[k] > best_power) begin
                best_power  = power[k];
                best_real   = sum_real;
                best_imag   = sum_imag;
                best_offset = k;
            end
        end
        upper = 0;
        for (int k = 0; k < count; k++) begin
            if (67'(power[k]) * 67'd8 >= 67'(best_power) * 67'd7) begin
                upper = k;
            end
        end
        expected_phase = $rtoi($floor($atan2(real'(best_imag), real'(best_real)) * 32768.0 / PI + 0.5));
        if (corrupt && passes == 2) begin
            best_offset++;
        end
        if (corrupt && passes == 12) begin
            upper++;
        end

        done_before          = done_count;
        last_word_cycle = 0;
        @(posedge clk_div2);
        pass_start <= 1'b1;
        @(posedge clk_div2);
        pass_start <= 1'b0;
        start_cycle = div4_cycle + 3;
        fork
            drive_channel(0);
            drive_channel(1);
            drive_channel(2);
            drive_channel(3);
        join
        for (int wait_cycle = 0; wait_cycle < 1000 && done_count == done_before; wait_cycle++) begin
            @(posedge clk_div2);
        end
        done_latency_max = div2_cycle - last_word_cycle > done_latency_max
                         ? div2_cycle - last_word_cycle : done_latency_max;
        repeat (5) @(posedge clk_div2);

        difference = (int'(peak_phase) - expected_phase) & 16'hFFFF;
        difference = difference >= 32768 ? 65536 - difference : difference;
        phase_error_max = difference > phase_error_max ? difference : phase_error_max;
        if (peak_offset !== 7'(best_offset) || peak_valid !== (best_offset > 0 && best_offset < last)
            || upper_offset !== 7'(upper)
            || $isunknown(peak_phase) || difference > 2 || done_count != done_before + 1) begin
            $display("ERROR: pass %0d of %0d: offset %0d valid %0d upper %0d phase %0d, expected %0d %0d %0d %0d, %0d pass_done",
                     passes, count, peak_offset, peak_valid, upper_offset, $signed(peak_phase), best_offset,
                     best_offset > 0 && best_offset < last, upper, expected_phase, done_count - done_before);
            errors++;
        end
        if (kind == 6) begin
            near_passes++;
            upper_moved += upper != best_offset;
        end
        passes++;
    endtask

    // words 0 to words - 1 of a step-1 pass, then left open
    task automatic partial_pass(logic [3:0] enable, int words);
        channel_enable = enable;
        pass_step      = 1'b1;
        count          = words;
        spacing        = SPACING;
        for (int c = 0; c < 4; c++) begin
            skew[c] = c;
            for (int k = 0; k < words; k++) begin
                word_real[c][k] = random_value(1);
                word_imag[c][k] = random_value(1);
            end
        end
        @(posedge clk_div2);
        pass_start <= 1'b1;
        @(posedge clk_div2);
        pass_start <= 1'b0;
        start_cycle = div4_cycle + 3;
        fork
            drive_channel(0);
            drive_channel(1);
            drive_channel(2);
            drive_channel(3);
        join
    endtask

    int         partial_words [3]  = '{40, 70, 110};
    logic [3:0] partial_enable [3] = '{4'b1111, 4'b0101, 4'b1101};

    initial begin
        corrupt          = $test$plusargs("corrupt");
        fast_word        = $test$plusargs("fast_word");
        errors           = 0;
        passes           = 0;
        phase_error_max  = 0;
        done_count       = 0;
        done_latency_max = 0;
        near_passes      = 0;
        upper_moved      = 0;
        div2_cycle       = 0;
        div4_cycle       = 0;
        rst_n            = 1'b0;
        pass_start       = 1'b0;
        pass_step        = 1'b0;
        channel_enable   = '0;
        cp_valid         = '0;
        cp_offset        = '0;
        cp_real          = '0;
        cp_imag          = '0;
        repeat (3) @(posedge clk_div2);
        rst_n = 1'b1;

        // fixed patterns in 32 and 128 offsets
        for (int step = 0; step < 2; step++) begin
            run_pass(4'b1111, 0, -1, step[0]);
            run_pass(4'b1111, 1, 7, step[0]);
            run_pass(4'b0101, 1, 20, step[0]);
            run_pass(4'b1111, 2, -1, step[0]);
            run_pass(4'b1111, 3, -1, step[0]);
            run_pass(4'b1111, 4, -1, step[0]);
            run_pass(4'b1000, 0, -1, step[0]);
            run_pass(4'b0100, 5, -1, step[0]);
            run_pass(4'b0010, 5, 30, step[0]);
        end
        run_pass(4'b1111, 1, 31, 1'b1);
        run_pass(4'b1111, 1, 32, 1'b1);
        run_pass(4'b0110, 1, 62, 1'b1);
        run_pass(4'b1111, 1, 63, 1'b1);
        run_pass(4'b0001, 1, 64, 1'b1);
        run_pass(4'b0101, 1, 95, 1'b1);
        run_pass(4'b1101, 1, 96, 1'b1);
        run_pass(4'b1111, 1, 126, 1'b1);
        run_pass(4'b1111, 1, 127, 1'b1);
        run_pass(4'b1111, 1, 0, 1'b1);

        // a request part-way through a step-1 pass clears the upper counts
        foreach (partial_words[i]) begin
            partial_pass(partial_enable[i], partial_words[i]);
            run_pass(partial_enable[i], 1, 33 + 31 * i, 1'b1);
        end

        // random, with passes of either length in any order
        for (int i = 0; i < 200; i++) begin
            random_step = 1'($urandom_range(1));
            random_kind = $urandom_range(2) == 2 ? 6 : $urandom_range(1);
            run_pass(4'($urandom_range(1, 15)), random_kind, $urandom_range(random_step ? 127 : 31), random_step);
        end

        $display("%0d passes, largest phase error %0d LSB, pass_done at most %0d cycles after the last word",
                 passes, phase_error_max, done_latency_max);
        $display("%0d passes near 7/8, upper edge above the peak in %0d", near_passes, upper_moved);
        if (errors == 0) begin
            $display("PASS cp_combiner_tb");
        end else begin
            $display("FAIL cp_combiner_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
