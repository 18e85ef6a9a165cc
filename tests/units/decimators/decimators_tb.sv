// ============================================================================
// decimators_tb.sv - CIC and half-band against the reference vectors
// ============================================================================

`timescale 1ns / 1ps

module decimators_tb;

    localparam int  MAXIMUM_SAMPLES = 1 << 16;
    localparam int  MAXIMUM_OUTPUTS = 1 << 13;
    localparam real PERIOD_NS       = 29.197;

    logic        clk;
    logic        rst_n;

    logic        in_valid;
    logic [11:0] in_i;
    logic [11:0] in_q;
    logic        in_zero;

    logic        full_valid;
    logic [20:0] full_number;
    logic [7:0]  full_i8;
    logic [7:0]  full_q8;

    logic        cic_valid;
    logic [11:0] cic_i;
    logic [11:0] cic_q;
    logic        cic_odd;
    logic        cic_first;

    logic        dec_toggle;
    logic [17:0] dec_number;
    logic [7:0]  dec_i8;
    logic [7:0]  dec_q8;
    logic [5:0]  dec_i6;
    logic [5:0]  dec_q6;

    logic [27:0] stimulus  [MAXIMUM_SAMPLES];
    logic [36:0] full      [MAXIMUM_SAMPLES];
    logic [46:0] decimated [MAXIMUM_OUTPUTS];

    int          sample_count;
    int          output_count;
    int          full_taken;
    int          outputs_taken;
    int          values_checked;
    int          errors;
    logic        toggle_before;
    string       test_name;
    string       folder;

    cic_decimator u_cic_decimator (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (in_valid),
        .in_i        (in_i),
        .in_q        (in_q),
        .in_zero     (in_zero),
        .full_valid  (full_valid),
        .full_number (full_number),
        .full_i8     (full_i8),
        .full_q8     (full_q8),
        .cic_valid   (cic_valid),
        .cic_i       (cic_i),
        .cic_q       (cic_q),
        .cic_odd     (cic_odd),
        .cic_first   (cic_first)
    );

    halfband_decimator u_halfband_decimator (
        .clk        (clk),
        .rst_n      (rst_n),
        .cic_valid  (cic_valid),
        .cic_i      (cic_i),
        .cic_q      (cic_q),
        .cic_odd    (cic_odd),
        .cic_first  (cic_first),
        .dec_toggle (dec_toggle),
        .dec_number (dec_number),
        .dec_i8     (dec_i8),
        .dec_q8     (dec_q8),
        .dec_i6     (dec_i6),
        .dec_q6     (dec_q6)
    );

    // ========================================================================
    // Clock and watchdog
    // ========================================================================

    // rst_n stops clk_div4 in the chip, so the reset run stops it here
    logic clock_run;

    initial begin
        clk       = 1'b0;
        clock_run = 1'b1;
        forever #(PERIOD_NS / 2.0) clk = clock_run && !clk;
    end

    initial begin
        #(PERIOD_NS * 6.0e6);
        $display("BENCH FAIL: watchdog");
        $fatal(1);
    end

    // ========================================================================
    // Checks on the outputs
    // ========================================================================

    // full-rate tap, one word per sample in order
    always @(posedge clk) begin
        if (rst_n && full_valid && test_name != "saturation") begin
            if ({full_number, full_i8, full_q8} !== full[full_taken]) begin
                errors++;
                if (errors < 10) begin
                    $display("full tap %0d: got %h %h %h, expected %h", full_taken,
                             full_number, full_i8, full_q8, full[full_taken]);
                end
            end
            full_taken++;
        end
    end

    // decimated stream, taken on each toggle; all ones before the first zero
    always @(posedge clk) begin
        toggle_before <= dec_toggle;
        if (rst_n && dec_toggle != toggle_before && test_name != "saturation") begin
            if (!(outputs_taken == 0 && dec_number == '1)) begin
                check_decimated();
            end
        end
    end

    task automatic check_decimated();
        logic [46:0] expected;
        expected = decimated[outputs_taken];
        if (outputs_taken >= output_count) begin
            errors++;
            $display("decimated output %0d beyond the expected %0d", outputs_taken, output_count);
        end else if (dec_number !== expected[45:28]) begin
            errors++;
            $display("decimated output %0d: number %0d, expected %0d", outputs_taken,
                     dec_number, expected[45:28]);
        end else if (expected[46]) begin
            values_checked++;
            if ({dec_i8, dec_q8, dec_i6, dec_q6} !== expected[27:0]) begin
                errors++;
                if (errors < 10) begin
                    $display("decimated n = %0d: got %h %h %h %h, expected %h", dec_number,
                             dec_i8, dec_q8, dec_i6, dec_q6, expected[27:0]);
                end
            end
        end
        outputs_taken++;
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic send(input logic [11:0] sample_i, input logic [11:0] sample_q,
                        input logic zero, input int idle);
        repeat (idle) @(negedge clk);
        in_valid = 1'b1;
        in_i     = sample_i;
        in_q     = sample_q;
        in_zero  = zero;
        @(negedge clk);
        in_valid = 1'b0;
        in_zero  = 1'b0;
    endtask

    task automatic load_vectors();
        void'($value$plusargs("samples=%d", sample_count));
        void'($value$plusargs("outputs=%d", output_count));
        $readmemh({folder, "/stimulus.memh"}, stimulus, 0, sample_count - 1);
        $readmemh({folder, "/full.memh"}, full, 0, sample_count - 1);
        $readmemh({folder, "/decimated.memh"}, decimated, 0, output_count - 1);
    endtask

    task automatic send_vector(input int index, input int idle);
        send(stimulus[index][23:12], stimulus[index][11:0], stimulus[index][24], idle);
    endtask

    task automatic run_vectors();
        for (int index = 0; index < sample_count; index++) begin
            send_vector(index, int'(stimulus[index][27:25]));
        end
        repeat (20) @(posedge clk);
        if (full_taken != sample_count) begin
            errors++;
            $display("full tap: %0d words for %0d samples", full_taken, sample_count);
        end
        if (outputs_taken != output_count) begin
            errors++;
            $display("decimated: %0d outputs, expected %0d", outputs_taken, output_count);
        end
        $display("vectors: %0d samples, %0d decimated outputs, %0d with values checked",
                 sample_count, outputs_taken, values_checked);
    endtask

    // every output at its reset value
    task automatic check_reset_state(input string moment);
        if ({full_valid, cic_valid, cic_odd, cic_first, dec_toggle} !== '0
            || full_number !== '1 || dec_number !== '1
            || {full_i8, full_q8, cic_i, cic_q, dec_i8, dec_q8} !== '0) begin
            errors++;
            $display("%s: full %b %h %h %h, cic %b %h %h %b %b, decimated %b %h %h %h",
                     moment, full_valid, full_number, full_i8, full_q8,
                     cic_valid, cic_i, cic_q, cic_odd, cic_first,
                     dec_toggle, dec_number, dec_i8, dec_q8);
        end
    endtask

    // Reset in mid-traffic, asserted right after a CIC output with the
    // clock stopped, then the whole vector set from the first cycle after
    // release.
    task automatic run_reset();
        int index;
        int halted;
        index = 0;
        while (index < sample_count / 2 || !cic_valid) begin
            send_vector(index, int'(stimulus[index][27:25]));
            index++;
        end
        halted = outputs_taken;

        clock_run = 1'b0;
        #(PERIOD_NS);
        rst_n = 1'b0;
        #(PERIOD_NS / 4.0);
        check_reset_state("reset asserted");
        #(PERIOD_NS * 4.0);
        check_reset_state("end of reset");
        rst_n = 1'b1;
        #(PERIOD_NS / 8.0);
        check_reset_state("reset released");

        full_taken     = 0;
        outputs_taken  = 0;
        values_checked = 0;
        toggle_before  = 1'b0;
        clock_run      = 1'b1;
        send_vector(0, 0);
        for (index = 1; index < sample_count; index++) begin
            send_vector(index, int'(stimulus[index][27:25]));
        end
        repeat (20) @(posedge clk);
        if (full_taken != sample_count || outputs_taken != output_count) begin
            errors++;
            $display("after reset: %0d full words and %0d decimated outputs, expected %0d and %0d",
                     full_taken, outputs_taken, sample_count, output_count);
        end
        $display("reset: asserted after %0d decimated outputs, then %0d samples, %0d outputs, %0d with values checked",
                 halted, sample_count, outputs_taken, values_checked);
    endtask

    // Both counts saturate at all ones and a later sample zero restarts them.
    task automatic run_saturation();
        send(12'd0, 12'd0, 1'b1, 0);
        for (int index = 1; index < (1 << 21) + 40; index++) begin
            send(12'd0, 12'd0, 1'b0, 0);
        end
        if (full_number !== '1) begin
            errors++;
            $display("full_number %h after 2^21 + 40 samples", full_number);
        end
        for (int index = (1 << 21) + 40; index < (1 << 22) + 100; index++) begin
            send(12'd0, 12'd0, 1'b0, 0);
        end
        repeat (10) @(posedge clk);
        if (dec_number !== '1 || full_number !== '1) begin
            errors++;
            $display("dec_number %h full_number %h after 2^22 + 100 samples", dec_number, full_number);
        end
        send(12'd0, 12'd0, 1'b1, 0);
        for (int index = 1; index < 16; index++) begin
            send(12'd0, 12'd0, 1'b0, 0);
        end
        repeat (10) @(posedge clk);
        if (dec_number !== '0 || full_number !== 21'd15) begin
            errors++;
            $display("after a new sample zero: dec_number %0d full_number %0d", dec_number, full_number);
        end
        $display("saturation: counts held at all ones and restarted");
    endtask

    initial begin
        rst_n         = 1'b0;
        in_valid      = 1'b0;
        in_i          = '0;
        in_q          = '0;
        in_zero       = 1'b0;
        full_taken    = 0;
        outputs_taken = 0;
        errors        = 0;
        test_name     = "vectors";
        folder        = ".";
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("folder=%s", folder));
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        if (test_name == "saturation") begin
            run_saturation();
        end else if (test_name == "reset") begin
            load_vectors();
            run_reset();
        end else begin
            load_vectors();
            run_vectors();
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
