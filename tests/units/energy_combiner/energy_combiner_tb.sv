// ============================================================================
// energy_combiner_tb.sv - unit test of the energy capture and sum
// ============================================================================

`timescale 1ns / 1ps

module energy_combiner_tb;

    import channel_pkg::*;

    // hypothesis period and channel skew, in clk_core cycles
    localparam int PERIOD = 20;
    localparam int SKEW   = 6;
    localparam int EXTRA  = 5;
    localparam int WORDS  = 2 * HALF_FRAME + EXTRA;

    logic             clk_core;
    logic             clk_div2;
    logic             rst_n;
    logic             search_start;
    logic [3:0]       channel_enable;
    logic [2:0]       half_frames;
    logic [3:0]       energy_valid;
    logic [3:0][13:0] energy_index;
    logic [3:0][15:0] energy_root25;
    logic [3:0][15:0] energy_root29;
    logic [3:0][15:0] energy_root34;
    logic [3:0]       status_late;
    logic             sum_valid;
    logic [2:0]       sum_half_frame;
    logic [13:0]      sum_index;
    logic [2:0][17:0] sum_energy;

    energy_combiner dut (
        .clk            (clk_div2),
        .rst_n          (rst_n),
        .search_start   (search_start),
        .channel_enable (channel_enable),
        .half_frames    (half_frames),
        .energy_valid   (energy_valid),
        .energy_index   (energy_index),
        .energy_root25  (energy_root25),
        .energy_root29  (energy_root29),
        .energy_root34  (energy_root34),
        .status_late    (status_late),
        .sum_valid      (sum_valid),
        .sum_half_frame (sum_half_frame),
        .sum_index      (sum_index),
        .sum_energy     (sum_energy)
    );

    // clk_div2 rises on every second clk_core rising edge, both set by one
    // process so that no edge sees the other clock's register updates
    initial begin
        clk_core = 1'b0;
        clk_div2 = 1'b0;
        forever begin
            #4;
            clk_core = 1'b1;
            clk_div2 = 1'b1;
            #4;
            clk_core = 1'b0;
            #4;
            clk_core = 1'b1;
            #4;
            clk_core = 1'b0;
            clk_div2 = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Channel words, each held for two clk_core cycles
    // ------------------------------------------------------------------------

    bit          corrupt;
    bit          long_word;
    bit          drop_word;
    bit          stale_late;
    bit          drop_all;
    int unsigned core_cycle = 0;
    int          word_count;
    int          start_cycle;
    int          offset [4][WORDS];
    logic [15:0] energy [4][WORDS][3];

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    function automatic logic [15:0] random_energy();
        case ($urandom_range(3))
            0:       return 16'hFFFF;
            1:       return 16'($urandom_range(15));
            default: return 16'($urandom);
        endcase
    endfunction

    // A replaced hypothesis is lost in every channel, each of which sends a
    // late pulse during the word before it (four words before with
    // +stale_late, too early for the check).
    int lost;

    task automatic pulse_late(int c);
        @(posedge clk_div2);
        status_late[c] <= 1'b1;
        @(posedge clk_div2);
        status_late[c] <= 1'b0;
    endtask

    task automatic drive_channel(int c);
        for (int g = 0; g < word_count; g++) begin
            while (core_cycle < start_cycle + g * PERIOD + offset[c][g]) begin
                @(posedge clk_core);
            end
            if (g == lost - (stale_late ? 4 : 1)) begin
                fork
                    pulse_late(c);
                join_none
            end
            if (g == lost) begin
                continue;
            end
            energy_valid[c]  <= !(drop_word && c == 3 && g == 200) && !(drop_all && g == 300);
            energy_index[c]  <= 14'(g % HALF_FRAME);
            energy_root25[c] <= energy[c][g][0];
            energy_root29[c] <= energy[c][g][1];
            energy_root34[c] <= energy[c][g][2];
            @(posedge clk_core);
            @(posedge clk_core);
            if (long_word && c == 1 && g == 150) begin
                @(posedge clk_core);
                @(posedge clk_core);
            end
            energy_valid[c]  <= 1'b0;
            energy_index[c]  <= 14'($urandom);
            energy_root25[c] <= 16'($urandom);
            energy_root29[c] <= 16'($urandom);
            energy_root34[c] <= 16'($urandom);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference and check
    // ------------------------------------------------------------------------

    int errors  = 0;
    int checked = 0;
    int expected_count;

    int          g;
    logic [17:0] expected [3];

    always @(posedge clk_div2) begin
        if (sum_valid !== 1'b0) begin
            g = lost >= 0 && checked >= lost ? checked + 1 : checked;
            for (int r = 0; r < 3; r++) begin
                expected[r] = '0;
                for (int c = 0; c < 4; c++) begin
                    if (channel_enable[c]) begin
                        expected[r] += 18'(energy[c][g][r]);
                    end
                end
            end
            if (corrupt && g == 100) begin
                expected[1] += 18'd1;
            end
            if (g >= word_count - EXTRA) begin
                $display("ERROR: extra sum at index %0d", sum_index);
                errors++;
            end else if (sum_index !== 14'(g % HALF_FRAME) || sum_half_frame !== 3'(g / HALF_FRAME)
                         || sum_energy[0] !== expected[0] || sum_energy[1] !== expected[1]
                         || sum_energy[2] !== expected[2]) begin
                if (errors < 10) begin
                    $display("ERROR: hypothesis %0d: got k %0d h %0d %0d %0d %0d, expected k %0d h %0d %0d %0d %0d",
                             g, sum_half_frame, sum_index, sum_energy[0], sum_energy[1], sum_energy[2],
                             g / HALF_FRAME, g % HALF_FRAME, expected[0], expected[1], expected[2]);
                end
                errors++;
            end
            checked <= checked + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Searches
    // ------------------------------------------------------------------------

    task automatic run_search(logic [3:0] enable, int frames, int lost_hypothesis = -1);
        channel_enable = enable;
        half_frames    = 3'(frames - 1);
        lost           = lost_hypothesis;
        expected_count = HALF_FRAME * frames - (lost_hypothesis >= 0 ? 1 : 0);
        word_count     = HALF_FRAME * frames + EXTRA;
        for (int c = 0; c < 4; c++) begin
            for (int g = 0; g < word_count; g++) begin
                offset[c][g] = $urandom_range(SKEW);
                for (int r = 0; r < 3; r++) begin
                    energy[c][g][r] = random_energy();
                end
            end
        end
        checked = 0;
        @(posedge clk_div2);
        search_start <= 1'b1;
        @(posedge clk_div2);
        search_start <= 1'b0;
        start_cycle = int'(core_cycle) + 7 + $urandom_range(1);
        fork
            drive_channel(0);
            drive_channel(1);
            drive_channel(2);
            drive_channel(3);
        join
        repeat (20) @(posedge clk_div2);
        if (checked != expected_count) begin
            $display("ERROR: %0d sums, expected %0d", checked, expected_count);
            errors++;
        end
        $display("search of %0d half frames, channels %b, hypothesis %0d lost: %0d sums checked",
                 frames, enable, lost, checked);
    endtask

    initial begin
        corrupt        = $test$plusargs("corrupt");
        long_word      = $test$plusargs("long_word");
        drop_word      = $test$plusargs("drop_word");
        stale_late     = $test$plusargs("stale_late");
        drop_all       = $test$plusargs("drop_all");
        lost           = -1;
        rst_n          = 1'b0;
        search_start   = 1'b0;
        channel_enable = '0;
        half_frames    = '0;
        energy_valid   = '0;
        energy_index   = '0;
        energy_root25  = '0;
        energy_root29  = '0;
        energy_root34  = '0;
        status_late    = '0;
        repeat (3) @(posedge clk_div2);
        rst_n = 1'b1;
        run_search(4'b1111, 1);
        run_search(4'b1011, 2);
        run_search(4'b0100, 1);
        run_search(4'b1101, 2, 9700);
        if (errors == 0) begin
            $display("PASS energy_combiner_tb");
        end else begin
            $display("FAIL energy_combiner_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
