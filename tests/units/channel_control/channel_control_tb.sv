// ============================================================================
// channel_control_tb.sv - search start, configuration and status events
// ============================================================================

`timescale 1ns / 1ps

module channel_control_tb;

    localparam real CORE_PERIOD_NS = 7.299;

    logic        clk_core;
    logic        rst_n;
    logic [1:0]  phase;
    logic        div2_enable;
    logic        div4_enable;
    logic        gclk_core;
    logic        gclk_div2;
    logic        gclk_div4;

    logic        ctl_search;
    logic [2:0]  ctl_half_frames;
    logic [4:0]  ctl_energy_shift;
    logic [4:0]  ctl_lag_shift;
    logic        ctl_cp_request;
    logic [17:0] ctl_cp_position;
    logic [16:0] ctl_cp_hypothesis;
    logic [8:0]  ctl_cp_offset;
    logic        ctl_cp_step;

    logic        dec_toggle;
    logic [17:0] dec_number;
    logic        fifo_overflow;
    logic        pss_late;

    logic        search_run;
    logic [2:0]  half_frames;
    logic [4:0]  energy_shift;
    logic [4:0]  lag_shift;
    logic        cp_request;
    logic [17:0] cp_position;
    logic [16:0] cp_hypothesis;
    logic [8:0]  cp_base_offset;
    logic        cp_step;
    logic        status_overflow;
    logic        status_late;

    int          errors;
    logic        corrupt;

    clock_gates u_clock_gates (
        .clk_core    (clk_core),
        .div2_enable (div2_enable),
        .div4_enable (div4_enable),
        .test_mode   (1'b0),
        .gclk_core   (gclk_core),
        .gclk_div2   (gclk_div2),
        .gclk_div4   (gclk_div4)
    );

    channel_control u_dut (
        .clk               (gclk_div2),
        .rst_n             (rst_n),
        .ctl_search        (ctl_search),
        .ctl_half_frames   (ctl_half_frames),
        .ctl_energy_shift  (ctl_energy_shift),
        .ctl_lag_shift     (ctl_lag_shift),
        .ctl_cp_request    (ctl_cp_request),
        .ctl_cp_position   (ctl_cp_position),
        .ctl_cp_hypothesis (ctl_cp_hypothesis),
        .ctl_cp_offset     (ctl_cp_offset),
        .ctl_cp_step       (ctl_cp_step),
        .dec_toggle        (dec_toggle),
        .dec_number        (dec_number),
        .fifo_overflow     (fifo_overflow),
        .pss_late          (pss_late),
        .search_run        (search_run),
        .half_frames       (half_frames),
        .energy_shift      (energy_shift),
        .lag_shift         (lag_shift),
        .cp_request        (cp_request),
        .cp_position       (cp_position),
        .cp_hypothesis     (cp_hypothesis),
        .cp_base_offset    (cp_base_offset),
        .cp_step           (cp_step),
        .status_overflow   (status_overflow),
        .status_late       (status_late)
    );

    // ========================================================================
    // Clocks: clk_core and its gated divisions, phase held at 0 in reset
    // ========================================================================

    initial begin
        clk_core = 1'b0;
        forever #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    assign div2_enable = phase[0];
    assign div4_enable = phase == 2'd3;

    initial begin
        #(CORE_PERIOD_NS * 20000.0);
        $display("BENCH FAIL: watchdog");
        $fatal(1);
    end

    // ========================================================================
    // Sources in their own clocks
    // ========================================================================

    // one decimated word on clk_div4, as the half-band sends it
    task automatic send_word(input logic [17:0] number, input int spacing);
        @(posedge gclk_div4);
        #0.5;
        dec_toggle = !dec_toggle;
        dec_number = number;
        repeat (spacing - 1) @(posedge gclk_div4);
    endtask

    task automatic pulse_overflow();
        @(posedge gclk_div4);
        #0.5;
        fifo_overflow = 1'b1;
        @(posedge gclk_div4);
        #0.5;
        fifo_overflow = 1'b0;
    endtask

    // late is held for exactly two clk_core cycles, at either divider phase
    task automatic pulse_late(input int offset);
        repeat (offset) @(posedge gclk_core);
        #0.5;
        pss_late = 1'b1;
        repeat (2) @(posedge gclk_core);
        #0.5;
        pss_late = 1'b0;
    endtask

    task automatic control(input logic search, input logic [2:0] frames,
                           input logic [4:0] energy, input logic [4:0] lag);
        @(posedge gclk_div2);
        #0.5;
        ctl_search       = search;
        ctl_half_frames  = frames;
        ctl_energy_shift = energy;
        ctl_lag_shift    = lag;
    endtask

    // status events, counted in clk_div2 cycles
    int overflow_seen;
    int late_seen;

    always @(posedge gclk_div2) begin
        overflow_seen += int'(status_overflow);
        late_seen     += int'(status_late);
    end

    task automatic clear_seen();
        overflow_seen = 0;
        late_seen     = 0;
    endtask

    // checks read outputs half a nanosecond after the edge
    task automatic cycles(input int count);
        repeat (count) @(posedge gclk_div2);
        #0.5;
    endtask

    task automatic expect_equal(input string what, input int got, input int expected);
        if (corrupt && what == "half_frames") begin
            expected = expected ^ 1;
        end
        if (got != expected) begin
            errors++;
            $display("%t: %s = %0d, expected %0d", $realtime, what, got, expected);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        rst_n             = 1'b0;
        ctl_search        = 1'b0;
        ctl_half_frames   = 3'd0;
        ctl_energy_shift  = 5'd0;
        ctl_lag_shift     = 5'd0;
        ctl_cp_request    = 1'b0;
        ctl_cp_position   = '0;
        ctl_cp_hypothesis = '0;
        ctl_cp_offset     = '0;
        ctl_cp_step       = 1'b0;
        dec_toggle        = 1'b0;
        dec_number        = '1;
        fifo_overflow     = 1'b0;
        pss_late          = 1'b0;
        errors            = 0;
        corrupt           = $test$plusargs("corrupt");
        #(CORE_PERIOD_NS * 5.3);
        rst_n = 1'b1;

        // after reset the count reads all ones: a search waits
        control(1'b1, 3'd5, 5'd14, 5'd16);
        repeat (4) send_word('1, 16);
        expect_equal("search_run before sample zero", int'(search_run), 0);
        expect_equal("half_frames", int'(half_frames), 5);
        expect_equal("energy_shift", int'(energy_shift), 14);
        expect_equal("lag_shift", int'(lag_shift), 16);

        // configuration is static while the search runs
        control(1'b1, 3'd2, 5'd3, 5'd4);
        cycles(4);
        expect_equal("half_frames", int'(half_frames), 5);
        expect_equal("energy_shift", int'(energy_shift), 14);

        // sample n = 0 starts it, at the closest word spacing
        send_word(18'd0, 1);
        send_word(18'd1, 1);
        cycles(3);
        expect_equal("search_run after n = 0", int'(search_run), 1);
        repeat (3) send_word(18'd7, 16);
        expect_equal("search_run held", int'(search_run), 1);

        // status: each event passes on once and nothing is held
        clear_seen();
        pulse_overflow();
        pulse_late(0);
        cycles(3);
        expect_equal("status_overflow cycles", int'(overflow_seen > 0), 1);
        expect_equal("status_late cycles", late_seen, 1);
        clear_seen();
        control(1'b0, 3'd2, 5'd3, 5'd4);
        cycles(3);
        expect_equal("search_run after ctl_search falls", int'(search_run), 0);
        expect_equal("status_overflow without an event", overflow_seen, 0);
        expect_equal("half_frames", int'(half_frames), 2);
        pulse_late(1);

        // a new search sees no earlier event; an old count does not start it
        cycles(3);
        clear_seen();
        control(1'b1, 3'd7, 5'd11, 5'd13);
        cycles(3);
        expect_equal("status_overflow at a new search", overflow_seen, 0);
        expect_equal("status_late at a new search", late_seen, 0);
        repeat (3) send_word(18'd20, 16);
        expect_equal("search_run on an old count", int'(search_run), 0);

        // n = 0 in the cycle where ctl_search rises also counts
        control(1'b0, 3'd7, 5'd11, 5'd13);
        cycles(2);
        fork
            control(1'b1, 3'd1, 5'd11, 5'd13);
            send_word(18'd0, 16);
        join
        cycles(3);
        expect_equal("search_run with n = 0 at the rise", int'(search_run), 1);
        expect_equal("half_frames", int'(half_frames), 1);

        // late pulses at each clk_core phase are each taken once
        for (int offset = 0; offset < 4; offset++) begin
            control(1'b0, 3'd1, 5'd11, 5'd13);
            control(1'b1, 3'd1, 5'd11, 5'd13);
            cycles(2);
            clear_seen();
            pulse_late(offset);
            cycles(3);
            expect_equal("status_late cycles", late_seen, 1);
        end

        // cyclic-prefix request fields, one register stage
        @(posedge gclk_div2);
        #0.5;
        ctl_cp_request    = 1'b1;
        ctl_cp_position   = 18'h2A5A5;
        ctl_cp_hypothesis = 17'h15A5A;
        ctl_cp_offset     = 9'h1A5;
        ctl_cp_step       = 1'b1;
        @(posedge gclk_div2);
        #0.5;
        ctl_cp_request = 1'b0;
        expect_equal("cp_request", int'(cp_request), 1);
        expect_equal("cp_position", int'(cp_position), 'h2A5A5);
        expect_equal("cp_hypothesis", int'(cp_hypothesis), 'h15A5A);
        expect_equal("cp_base_offset", int'(cp_base_offset), 'h1A5);
        expect_equal("cp_step", int'(cp_step), 1);
        @(posedge gclk_div2);
        #0.5;
        expect_equal("cp_request after one cycle", int'(cp_request), 0);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
