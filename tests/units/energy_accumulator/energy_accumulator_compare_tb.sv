// ============================================================================
// energy_accumulator_compare_tb.sv - cycle comparison with release 1.0
// ============================================================================

`timescale 1ns / 1ps

module energy_accumulator_compare_tb;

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

    logic             final_valid      [2];
    logic [13:0]      final_index      [2];
    logic [2:0][15:0] final_energy     [2];
    logic             final_done       [2];
    logic             saturation       [2];

    energy_accumulator dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .search_start   (search_start),
        .half_frames    (half_frames),
        .sum_valid      (sum_valid),
        .sum_index      (sum_index),
        .sum_energy     (sum_energy),
        .lag_position   (lag_position),
        .final_valid    (final_valid[0]),
        .final_index    (final_index[0]),
        .final_energy   (final_energy[0]),
        .final_done     (final_done[0]),
        .saturation     (saturation[0])
    );

    energy_accumulator_release release_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .search_start   (search_start),
        .half_frames    (half_frames),
        .sum_valid      (sum_valid),
        .sum_half_frame (sum_half_frame),
        .sum_index      (sum_index),
        .sum_energy     (sum_energy),
        .final_valid    (final_valid[1]),
        .final_index    (final_index[1]),
        .final_energy   (final_energy[1]),
        .final_done     (final_done[1]),
        .saturation     (saturation[1])
    );

    initial begin
        clk = 1'b0;
        forever begin
            #8;
            clk = ~clk;
        end
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        enable;
        logic        write;
        logic        read;
        logic [10:0] address;
        logic [63:0] write_data;
    } access_t;

    access_t access [2][4];

    assign access[0][0] = '{dut.g_bank[0].u_sram.enable, dut.g_bank[0].u_sram.write, dut.g_bank[0].u_sram.read,
                            dut.g_bank[0].u_sram.address, dut.g_bank[0].u_sram.write_data};
    assign access[0][1] = '{dut.g_bank[1].u_sram.enable, dut.g_bank[1].u_sram.write, dut.g_bank[1].u_sram.read,
                            dut.g_bank[1].u_sram.address, dut.g_bank[1].u_sram.write_data};
    assign access[0][2] = '{dut.g_bank[2].u_sram.enable, dut.g_bank[2].u_sram.write, dut.g_bank[2].u_sram.read,
                            dut.g_bank[2].u_sram.address, dut.g_bank[2].u_sram.write_data};
    assign access[0][3] = '{dut.g_bank[3].u_sram.enable, dut.g_bank[3].u_sram.write, dut.g_bank[3].u_sram.read,
                            dut.g_bank[3].u_sram.address, dut.g_bank[3].u_sram.write_data};
    assign access[1][0] = '{release_dut.g_bank[0].u_sram.enable, release_dut.g_bank[0].u_sram.write,
                            release_dut.g_bank[0].u_sram.read, release_dut.g_bank[0].u_sram.address,
                            release_dut.g_bank[0].u_sram.write_data};
    assign access[1][1] = '{release_dut.g_bank[1].u_sram.enable, release_dut.g_bank[1].u_sram.write,
                            release_dut.g_bank[1].u_sram.read, release_dut.g_bank[1].u_sram.address,
                            release_dut.g_bank[1].u_sram.write_data};
    assign access[1][2] = '{release_dut.g_bank[2].u_sram.enable, release_dut.g_bank[2].u_sram.write,
                            release_dut.g_bank[2].u_sram.read, release_dut.g_bank[2].u_sram.address,
                            release_dut.g_bank[2].u_sram.write_data};
    assign access[1][3] = '{release_dut.g_bank[3].u_sram.enable, release_dut.g_bank[3].u_sram.write,
                            release_dut.g_bank[3].u_sram.read, release_dut.g_bank[3].u_sram.address,
                            release_dut.g_bank[3].u_sram.write_data};

    int errors;
    int cycles;
    int accesses;
    int finals;
    int dones;

    // Every output in every cycle from reset, and every SRAM access. The
    // address and data pins of a bank are compared only while it is enabled.
    always @(posedge clk) begin
        cycles++;
        if (final_valid[0] !== final_valid[1] || final_index[0] !== final_index[1]
            || final_energy[0] !== final_energy[1] || final_done[0] !== final_done[1]
            || saturation[0] !== saturation[1]) begin
            if (errors < 10) begin
                $display("ERROR: cycle %0d: outputs %b %0d %h %b %b, release %b %0d %h %b %b", cycles,
                         final_valid[0], final_index[0], final_energy[0], final_done[0], saturation[0],
                         final_valid[1], final_index[1], final_energy[1], final_done[1], saturation[1]);
            end
            errors++;
        end
        for (int s = 0; s < 4; s++) begin
            if (access[0][s].enable !== access[1][s].enable
                || (access[1][s].enable && access[0][s] !== access[1][s])) begin
                if (errors < 10) begin
                    $display("ERROR: cycle %0d: bank %0d access %h, release %h", cycles, s,
                             access[0][s], access[1][s]);
                end
                errors++;
            end
            if (access[1][s].enable === 1'b1) begin
                accesses++;
            end
        end
        if (final_valid[1] === 1'b1) begin
            finals++;
        end
        if (final_done[1] === 1'b1) begin
            dones++;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int lost;

    // As in the unit test: one long-lag position per slot, then the
    // hypothesis. A search cut short ends tail cycles after its last
    // hypothesis, and the next one starts on the following edge. With +lost,
    // one hypothesis of the first search is lost, which must show as a
    // difference.
    task automatic run_search(int frames, int abort_after, int slot_min, int slot_max, int lead, int tail);
        int total;
        int slots;
        total       = abort_after > 0 ? abort_after : HALF_FRAME * frames;
        slots       = abort_after > 0 ? abort_after : total + 12;
        half_frames = 3'(frames - 1);
        @(posedge clk);
        search_start <= 1'b1;
        lag_position <= '0;
        @(posedge clk);
        search_start <= 1'b0;
        repeat ($urandom_range(3, 10)) @(posedge clk);
        for (int g = 0; g < slots; g++) begin
            lag_position <= 17'(g + lead);
            if (g < total && g != lost) begin
                @(posedge clk);
                sum_valid      <= 1'b1;
                sum_half_frame <= 3'(g / HALF_FRAME);
                sum_index      <= 14'(g % HALF_FRAME);
                sum_energy     <= {18'($urandom_range(262140)), 18'($urandom_range(262140)),
                                   18'($urandom_range(262140))};
                @(posedge clk);
                sum_valid      <= 1'b0;
                sum_index      <= 14'($urandom);
                sum_half_frame <= 3'($urandom);
                sum_energy     <= {18'($urandom), 18'($urandom), 18'($urandom)};
            end
            if (abort_after > 0 && g == slots - 1) begin
                repeat (tail) @(posedge clk);
            end else begin
                repeat ($urandom_range(slot_min, slot_max)) @(posedge clk);
            end
        end
        lost = -1;
        if (abort_after == 0) begin
            repeat (20) @(posedge clk);
        end
    endtask

    initial begin
        lost           = $test$plusargs("lost") ? 4003 : -1;
        errors         = 0;
        cycles         = 0;
        accesses       = 0;
        finals         = 0;
        dones          = 0;
        rst_n          = 1'b0;
        search_start   = 1'b0;
        half_frames    = '0;
        sum_valid      = 1'b0;
        sum_half_frame = '0;
        sum_index      = '0;
        sum_energy     = '0;
        lag_position   = '0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // the unit test's searches without losses
        run_search(1, 0, 3, 9, 0, 0);
        run_search(2, 0, 3, 9, 0, 0);
        run_search(3, 0, 3, 9, 0, 0);
        run_search(2, 5000, 3, 9, 0, 20);
        run_search(8, 0, 3, 9, 0, 0);
        run_search(5, 0, 3, 9, 0, 0);

        // every N, with the energies one long-lag position late at odd N
        for (int frames = 1; frames <= 8; frames++) begin
            run_search(frames, 0, 3, 9, frames % 2, 0);
        end

        // restarts in mid-group, in a write-back, in a read and in a load
        run_search(2, 6, 3, 9, 0, 0);
        run_search(2, 8, 3, 9, 0, 0);
        run_search(3, 9604, 3, 9, 0, 1);
        run_search(2, 9604, 3, 9, 0, 2);
        run_search(2, 9600, 3, 9, 0, 3);
        run_search(1, 0, 3, 9, 0, 0);

        $display("compared %0d cycles, %0d SRAM accesses, %0d finals, %0d final_done", cycles, accesses, finals, dones);
        if (errors == 0) begin
            $display("PASS energy_accumulator_compare_tb");
        end else begin
            $display("FAIL energy_accumulator_compare_tb: %0d differences", errors);
        end
        $finish;
    end

endmodule
