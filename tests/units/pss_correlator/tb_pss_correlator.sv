// ============================================================================
// tb_pss_correlator.sv - window buffer and PSS correlator unit test
// ============================================================================

`timescale 1ns / 1ps

module tb_pss_correlator;

    import channel_pkg::*;

    // 137 MHz core clock, one decimated sample every 71.35 cycles
    localparam real HALF_PERIOD      = 3.6495;
    localparam real SAMPLE_CYCLES    = 137.0e6 / 1.92e6;
    localparam int  MAXIMUM_SAMPLES  = 4096;
    localparam int  MAXIMUM_EXPECTED = 4096;

    logic        clk;
    logic        rst_n;
    logic        dec_toggle;
    logic [17:0] dec_number;
    logic [7:0]  dec_i8;
    logic [7:0]  dec_q8;
    logic        search_run;
    logic [2:0]  half_frames;
    logic [4:0]  energy_shift;
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;
    logic        sample_arrived;
    logic        sample_written;
    logic [17:0] sample_number;
    logic        energy_valid;
    logic [13:0] energy_index;
    logic [15:0] energy_root25;
    logic [15:0] energy_root29;
    logic [15:0] energy_root34;
    logic        late;

    window_buffer u_window_buffer (
        .clk            (clk),
        .rst_n          (rst_n),
        .dec_toggle     (dec_toggle),
        .dec_number     (dec_number),
        .dec_i8         (dec_i8),
        .dec_q8         (dec_q8),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (read_data),
        .sample_arrived (sample_arrived),
        .sample_written (sample_written),
        .sample_number  (sample_number)
    );

    pss_correlator u_pss_correlator (
        .clk            (clk),
        .rst_n          (rst_n),
        .search_run     (search_run),
        .half_frames    (half_frames),
        .energy_shift   (energy_shift),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_data      (read_data),
        .sample_arrived (sample_arrived),
        .sample_written (sample_written),
        .sample_number  (sample_number),
        .energy_valid   (energy_valid),
        .energy_index   (energy_index),
        .energy_root25  (energy_root25),
        .energy_root29  (energy_root29),
        .energy_root34  (energy_root34),
        .late           (late)
    );

    // ========================================================================
    // Case
    // ========================================================================

    logic [15:0] samples  [MAXIMUM_SAMPLES];
    logic [79:0] expected [MAXIMUM_EXPECTED];
    string       samples_file;
    string       expected_file;
    int          first;
    int          count;
    int          expected_count;
    int          frames;
    int          shift;
    int          short_at;
    int          short_cycles;
    int          short_count;
    int          expected_late;
    int          errors;

    initial begin
        if (!$value$plusargs("samples=%s", samples_file)) samples_file = "samples.memh";
        if (!$value$plusargs("expected=%s", expected_file)) expected_file = "expected.memh";
        if (!$value$plusargs("first=%d", first)) first = 0;
        if (!$value$plusargs("count=%d", count)) count = 0;
        if (!$value$plusargs("hypotheses=%d", expected_count)) expected_count = 0;
        if (!$value$plusargs("frames=%d", frames)) frames = 0;
        if (!$value$plusargs("shift=%d", shift)) shift = 11;
        if (!$value$plusargs("short_at=%d", short_at)) short_at = -1;
        if (!$value$plusargs("short_cycles=%d", short_cycles)) short_cycles = 60;
        if (!$value$plusargs("short_count=%d", short_count)) short_count = 1;
        if (!$value$plusargs("late=%d", expected_late)) expected_late = 0;
        $readmemh(samples_file, samples, 0, count - 1);
        if (expected_count > 0) begin
            $readmemh(expected_file, expected, 0, expected_count - 1);
        end
        if ($test$plusargs("wrong_expected")) begin
            expected[expected_count / 2][0] = ~expected[expected_count / 2][0];
        end
    end

    // ========================================================================
    // Clock, reset and decimated stream
    // ========================================================================

    longint cycle;
    longint toggle_cycle [MAXIMUM_SAMPLES];

    initial begin
        clk = 1'b0;
        forever #(HALF_PERIOD) clk = ~clk;
    end

    logic toggle_last;

    // cycle count at the edge that first registers each toggle
    always @(posedge clk) begin
        cycle       <= cycle + 1;
        toggle_last <= dec_toggle;
        if (dec_toggle !== toggle_last) begin
            toggle_cycle[int'(dec_number) - first] <= cycle;
        end
    end

    // The source changes on clk_div4 edges, every fourth core edge.
    initial begin
        longint next_edge;
        rst_n        = 1'b0;
        dec_toggle   = 1'b0;
        dec_number   = '0;
        dec_i8       = '0;
        dec_q8       = '0;
        search_run   = 1'b0;
        half_frames  = 3'(frames);
        energy_shift = 5'(shift);
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        next_edge = cycle + 16;

        // search from the first sample whose window is complete
        for (int index = 0; index < count; index++) begin
            while (cycle < next_edge) @(posedge clk);
            if (index == TAPS - 1) begin
                search_run <= 1'b1;
            end
            dec_number          <= 18'(first + index);
            dec_i8              <= samples[index][15:8];
            dec_q8              <= samples[index][7:0];
            dec_toggle          <= ~dec_toggle;
            if (index + 1 >= short_at && index + 1 < short_at + short_count) begin
                next_edge = cycle + longint'(short_cycles);
            end else begin
                next_edge = 4 * longint'($ceil(real'(index + 2) * SAMPLE_CYCLES / 4.0)) + 16;
                if (next_edge <= cycle) next_edge = cycle + 4;
            end
        end
        repeat (200) @(posedge clk);
        finish_case();
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int          checked;
    int          late_count;
    int          valid_length;
    int          late_length;
    longint      worst_latency;
    logic [61:0] held;

    // energy_valid and late last two cycles, the energies do not move
    always @(posedge clk) begin
        if (rst_n) begin
            if ((^{energy_valid, late, read_enable, sample_written}) === 1'bx) begin
                $display("FAIL control output unknown after reset");
                errors = errors + 1;
            end
            if (energy_valid) begin
                valid_length <= valid_length + 1;
                held         <= {energy_index, energy_root25, energy_root29, energy_root34};
            end else begin
                if (valid_length != 0 && valid_length != 2) begin
                    $display("FAIL energy_valid held %0d cycles", valid_length);
                    errors = errors + 1;
                end
                valid_length <= 0;
            end
            if (energy_valid && valid_length == 0) begin
                check_energy();
            end
            if (energy_valid && valid_length != 0 && held !== {energy_index, energy_root25, energy_root29, energy_root34}) begin
                $display("FAIL energies changed while energy_valid was high");
                errors = errors + 1;
            end
            if (late) begin
                late_length <= late_length + 1;
                if (late_length == 0) begin
                    late_count <= late_count + 1;
                end
            end else begin
                if (late_length != 0 && late_length != 2) begin
                    $display("FAIL late held %0d cycles", late_length);
                    errors = errors + 1;
                end
                late_length <= 0;
            end
        end
    end

    task automatic check_energy();
        logic [17:0] number;
        logic [13:0] index;
        logic [15:0] root25;
        logic [15:0] root29;
        logic [15:0] root34;
        longint      latency;
        if (checked >= expected_count) begin
            $display("FAIL unexpected energies for index %0d", energy_index);
            errors = errors + 1;
            return;
        end
        {number, index, root25, root29, root34} = expected[checked];
        latency = cycle - 1 - toggle_cycle[int'(number) - first];
        if (latency > worst_latency) worst_latency = latency;
        if (energy_index !== index || energy_root25 !== root25 || energy_root29 !== root29 || energy_root34 !== root34) begin
            if (errors < 10) begin
                $display("FAIL hypothesis %0d (sample %0d): got index %0d energies %0d %0d %0d, expected index %0d energies %0d %0d %0d",
                         checked, number, energy_index, energy_root25, energy_root29, energy_root34,
                         index, root25, root29, root34);
            end
            errors = errors + 1;
        end
        checked = checked + 1;
    endtask

    task automatic finish_case();
        if (checked != expected_count) begin
            $display("FAIL %0d of %0d hypotheses seen", checked, expected_count);
            errors = errors + 1;
        end
        if (late_count != expected_late) begin
            $display("FAIL late raised %0d times, expected %0d", late_count, expected_late);
            errors = errors + 1;
        end
        $display("LANES %0d: %0d hypotheses, energy_valid rises at most %0d cycles after the toggle is registered, late %0d",
                 LANES, checked, worst_latency, late_count);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    endtask

    // watchdog
    initial begin
        #(2.0 * HALF_PERIOD * 80.0 * real'(MAXIMUM_SAMPLES + 100));
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
