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
        .sum_half_frame (sum_half_frame),
        .sum_index      (sum_index),
        .sum_energy     (sum_energy),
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

    int          accumulated [3][HALF_FRAME];
    int          errors;
    int          finals;
    int          dones;
    int          last_final_cycle;
    int          cycle;
    bit          corrupt;
    bit          early_sum;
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

    always @(posedge clk) begin
        if (final_valid !== 1'b0) begin
            for (int r = 0; r < 3; r++) begin
                expected[r] = accumulated[r][finals];
            end
            if (corrupt && finals == 77) begin
                expected[1]++;
            end
            if (final_index !== 14'(finals) || final_energy[0] !== 16'(expected[0])
                || final_energy[1] !== 16'(expected[1]) || final_energy[2] !== 16'(expected[2])) begin
                if (errors < 10) begin
                    $display("ERROR: final %0d: got h %0d %0d %0d %0d, expected %0d %0d %0d",
                             finals, final_index, final_energy[0], final_energy[1], final_energy[2],
                             expected[0], expected[1], expected[2]);
                end
                errors++;
            end
            finals           <= finals + 1;
            last_final_cycle <= cycle;
        end
        if (final_done !== 1'b0) begin
            if (finals != HALF_FRAME || cycle != last_final_cycle + 1) begin
                $display("ERROR: final_done after %0d finals, %0d cycles after the last",
                         finals, cycle - last_final_cycle);
                errors++;
            end
            dones <= dones + 1;
        end
        if (saturation !== 1'b0) begin
            $display("ERROR: saturation set");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Searches
    // ------------------------------------------------------------------------

    // kind 0 random, 1 full scale, 2 small
    task automatic run_search(int frames, int kind, int abort_after);
        int total;
        int shift;
        frames_minus_one = 3'(frames - 1);
        half_frames      = frames_minus_one;
        total            = abort_after > 0 ? abort_after : HALF_FRAME * frames;
        shift            = shift_of(frames);
        finals           = 0;
        dones            = 0;
        @(posedge clk);
        search_start <= 1'b1;
        @(posedge clk);
        search_start <= 1'b0;
        repeat ($urandom_range(3, 10)) @(posedge clk);
        for (int g = 0; g < total; g++) begin
            automatic int k = g / HALF_FRAME;
            automatic int h = g % HALF_FRAME;
            sum_valid      <= 1'b1;
            sum_half_frame <= 3'(k);
            sum_index      <= 14'(h);
            for (int r = 0; r < 3; r++) begin
                automatic int value;
                case (kind)
                    0:       value = $urandom_range(262140);
                    1:       value = 262140;
                    default: value = $urandom_range(40);
                endcase
                sum_energy[r] <= 18'(value);
                if (k == 0) begin
                    accumulated[r][h] = value >> shift;
                end else begin
                    accumulated[r][h] += value >> shift;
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
                repeat ($urandom_range(3, 9)) @(posedge clk);
            end
        end
        repeat (20) @(posedge clk);
        if (abort_after == 0 && (finals != HALF_FRAME || dones != 1)) begin
            $display("ERROR: %0d finals and %0d final_done", finals, dones);
            errors++;
        end
        $display("search of %0d half frames, kind %0d: %0d finals, %0d final_done", frames, kind, finals, dones);
    endtask

    initial begin
        corrupt        = $test$plusargs("corrupt");
        early_sum      = $test$plusargs("early_sum");
        errors         = 0;
        cycle          = 0;
        rst_n          = 1'b0;
        search_start   = 1'b0;
        half_frames    = '0;
        sum_valid      = 1'b0;
        sum_half_frame = '0;
        sum_index      = '0;
        sum_energy     = '0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        run_search(1, 0, 0);
        run_search(2, 0, 0);
        run_search(3, 2, 0);
        run_search(2, 1, 5000);
        run_search(8, 1, 0);
        run_search(5, 0, 0);
        if (errors == 0) begin
            $display("PASS energy_accumulator_tb");
        end else begin
            $display("FAIL energy_accumulator_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
