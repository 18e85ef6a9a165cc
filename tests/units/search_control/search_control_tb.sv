// ============================================================================
// search_control_tb.sv - search sequence, pass requests and report words
// ============================================================================

module search_control_tb;

    // ========================================================================
    // Clocks, resets and the units
    // ========================================================================

    logic              clk       = 1'b0;
    logic              clk_adc   = 1'b0;
    logic              rst_n     = 1'b0;
    logic              rst_adc_n = 1'b0;
    logic              rst_adc_sync_n;

    always #7.3 clk = !clk;
    always #16.276 clk_adc = !clk_adc;

    reset_sync u_adc_reset (
        .clk        (clk_adc),
        .rst_n      (rst_adc_n),
        .test_mode  (1'b0),
        .rst_sync_n (rst_adc_sync_n)
    );

    logic              start = 1'b0;
    logic [16:0]       start_config = 17'd0;
    logic              adc_start_request;
    logic              adc_clear_done;
    logic              search_start;
    logic [2:0]        half_frames;
    logic [3:0]        channel_enable;
    logic [4:0]        energy_shift;
    logic [4:0]        lag_shift;
    logic [3:0]        ctl_search;
    logic              ctl_cp_request;
    logic [17:0]       ctl_cp_position;
    logic [16:0]       ctl_cp_hypothesis;
    logic [8:0]        ctl_cp_offset;
    logic              ctl_cp_step;
    logic [3:0]        status_overflow = 4'd0;
    logic [3:0]        status_late     = 4'd0;
    logic              sum_valid       = 1'b0;
    logic              saturation      = 1'b0;
    logic              decision_valid  = 1'b0;
    logic [1:0]        decision_root   = 2'd0;
    logic [13:0]       decision_index  = 14'd0;
    logic              decision_agree  = 1'b0;
    logic              pass_start;
    logic              pass_done       = 1'b0;
    logic [6:0]        pass_peak_offset = 7'd0;
    logic              pass_peak_valid  = 1'b0;
    logic [15:0]       pass_peak_phase  = 16'd0;
    logic [6:0]        pass_upper_offset = 7'd0;
    logic [11:0]       status;
    logic [16:0]       hypotheses;
    logic [1:0]        root;
    logic              agree;
    logic [13:0]       coarse_index;
    logic [17:0]       timing;
    logic              pass1_valid;
    logic              pass2_valid;
    logic [4:0]        pass1_offset;
    logic [6:0]        pass2_offset;
    logic [15:0]       phase;
    logic [8:0]        offset2;
    logic              stream_start;
    logic              stream_done;

    logic [17:0]       lag_peak_metric = 18'h2_ABCD;
    logic [13:0]       lag_peak_index  = 14'd1234;
    logic [23:0][13:0] candidate_index;
    logic [23:0][15:0] candidate_energy;
    logic              report_read       = 1'b0;
    logic [4:0]        report_read_index = 5'd0;
    logic [31:0]       report_read_word;
    logic [31:0]       rpt_data;
    logic              rpt_valid;
    logic              rpt_last;
    logic              rpt_ready = 1'b1;

    search_control dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .start                (start),
        .start_half_frames    (start_config[2:0]),
        .start_channel_enable (start_config[6:3]),
        .start_energy_shift   (start_config[11:7]),
        .start_lag_shift      (start_config[16:12]),
        .rst_adc_n            (rst_adc_sync_n),
        .adc_start_request    (adc_start_request),
        .adc_clear_done       (adc_clear_done),
        .search_start         (search_start),
        .half_frames          (half_frames),
        .channel_enable       (channel_enable),
        .energy_shift         (energy_shift),
        .lag_shift            (lag_shift),
        .ctl_search           (ctl_search),
        .ctl_cp_request       (ctl_cp_request),
        .ctl_cp_position      (ctl_cp_position),
        .ctl_cp_hypothesis    (ctl_cp_hypothesis),
        .ctl_cp_offset        (ctl_cp_offset),
        .ctl_cp_step          (ctl_cp_step),
        .status_overflow      (status_overflow),
        .status_late          (status_late),
        .sum_valid            (sum_valid),
        .saturation           (saturation),
        .decision_valid       (decision_valid),
        .decision_root        (decision_root),
        .decision_index       (decision_index),
        .decision_agree       (decision_agree),
        .pass_start           (pass_start),
        .pass_done            (pass_done),
        .pass_peak_offset     (pass_peak_offset),
        .pass_peak_valid      (pass_peak_valid),
        .pass_peak_phase      (pass_peak_phase),
        .pass_upper_offset    (pass_upper_offset),
        .status               (status),
        .hypotheses           (hypotheses),
        .root                 (root),
        .agree                (agree),
        .coarse_index         (coarse_index),
        .timing               (timing),
        .pass1_valid          (pass1_valid),
        .pass2_valid          (pass2_valid),
        .pass1_offset         (pass1_offset),
        .pass2_offset         (pass2_offset),
        .phase                (phase),
        .offset2              (offset2),
        .stream_start         (stream_start),
        .stream_done          (stream_done)
    );

    report_stream u_report_stream (
        .clk               (clk),
        .rst_n             (rst_n),
        .stream_start      (stream_start),
        .stream_done       (stream_done),
        .channel_enable    (channel_enable),
        .half_frames       (half_frames),
        .saturation        (status[2]),
        .adc_reset         (status[3]),
        .overflow          (status[7:4]),
        .late              (status[11:8]),
        .root              (root),
        .agree             (agree),
        .coarse_index      (coarse_index),
        .timing            (timing),
        .pass1_valid       (pass1_valid),
        .pass2_valid       (pass2_valid),
        .pass1_offset      (pass1_offset),
        .pass2_offset      (pass2_offset),
        .phase             (phase),
        .offset2           (offset2),
        .lag_peak_metric   (lag_peak_metric),
        .lag_peak_index    (lag_peak_index),
        .candidate_index   (candidate_index),
        .candidate_energy  (candidate_energy),
        .report_read       (report_read),
        .report_read_index (report_read_index),
        .report_read_word  (report_read_word),
        .rpt_data          (rpt_data),
        .rpt_valid         (rpt_valid),
        .rpt_last          (rpt_last),
        .rpt_ready         (rpt_ready)
    );

    for (genvar i = 0; i < 24; i++) begin : g_candidate
        assign candidate_index[i]  = 14'(100 * i + 7);
        assign candidate_energy[i] = 16'(16'hF000 - 16'(311 * i));
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int          errors = 0;
    logic [31:0] expected [29];
    logic [31:0] received [$];
    int          received_last;
    int          stall = 0;

    task automatic check(input logic ok, input string what);
        if (!ok) begin
            $display("ERROR %t: %s", $time, what);
            errors++;
        end
    endtask

    // receiver with back-pressure
    always @(negedge clk) begin
        if (rpt_valid && rpt_ready) begin
            received.push_back(rpt_data);
            if (rpt_last) begin
                received_last = received.size();
            end
        end
    end

    always @(posedge clk) begin
        #1 rpt_ready = stall == 0 || ($urandom % stall) != 0;
    end

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
        #2;
    endtask

    task automatic pulse_start(input logic [16:0] config_value);
        start_config = config_value;
        start        = 1'b1;
        cycles(1);
        start        = 1'b0;
    endtask

    // expected report of a completed search
    function automatic logic [8:0] offset_of(input int value);
        return 9'(value);
    endfunction

    task automatic make_expected(input logic [16:0] config_value,
                                 input logic [1:0] root_code, input logic agree_bit,
                                 input int coarse, input int k1, input int ku, input int k2,
                                 input logic valid1, input logic valid2,
                                 input logic [15:0] phase_value, input logic [11:0] sticky);
        int o1;
        int o2;
        int t;
        o1 = -128 + 8 * k1;
        o2 = -232 + 8 * ku + k2;
        t  = (155628 + 16 * coarse + o2) % 153600;
        expected[0] = {8'hA5, root_code, agree_bit, valid2, sticky[2],
                       1'b0, sticky[7:4], sticky[11:8], config_value[6:3],
                       config_value[2:0], 3'd0};
        expected[1] = {14'(coarse), 18'(t)};
        expected[2] = {2'd0, valid2, valid1, 5'(k1), 7'(k2), phase_value};
        expected[3] = {7'd0, offset_of(o1), 7'd0, offset_of(o2)};
        expected[4] = {lag_peak_metric, lag_peak_index};
        for (int i = 0; i < 24; i++) begin
            expected[5 + i] = {2'(i / 8), candidate_index[i], candidate_energy[i]};
        end
    endtask

    task automatic check_report(input string what);
        check(received.size() == 29, $sformatf("%s: %0d words streamed", what,
                                               received.size()));
        check(received_last == 29, $sformatf("%s: rpt_last on word %0d", what,
                                             received_last));
        for (int i = 0; i < 29 && i < received.size(); i++) begin
            check(received[i] === expected[i],
                  $sformatf("%s: word %0d is %h, expected %h", what, i, received[i],
                            expected[i]));
        end
        received.delete();
        received_last = 0;
    endtask

    // One search from START to the end of its report, k_u the upper edge of pass 1
    task automatic search(input logic [16:0] config_value, input int coarse,
                          input int k1, input int ku, input int k2, input string what);
        int   requests;
        int   n;
        logic toggle;

        n = int'(config_value[2:0]) + 1;
        toggle = adc_start_request;
        requests = 0;
        pulse_start(config_value);
        check(search_start === 1'b1, {what, ": search_start"});
        check(ctl_search === config_value[6:3], {what, ": ctl_search"});
        check(status[0] === 1'b1 && status[1] === 1'b0, {what, ": busy, not done"});
        cycles(1);
        check(adc_start_request !== toggle, {what, ": adc start request"});

        // accumulation
        for (int g = 0; g < 37; g++) begin
            sum_valid = 1'b1;
            cycles(1);
            sum_valid = 1'b0;
            cycles(2);
        end
        check(hypotheses === 17'd37, {what, ": HYPOTHESES"});
        status_late = 4'b0101;
        cycles(1);
        status_late = 4'd0;

        // decision, then pass 1
        toggle           = ctl_cp_request;
        decision_valid   = 1'b1;
        decision_root    = 2'd2;
        decision_agree   = 1'b1;
        decision_index   = 14'(coarse);
        cycles(1);
        decision_valid   = 1'b0;
        check(pass_start === 1'b1, {what, ": pass 1 start"});
        check(ctl_cp_request !== toggle, {what, ": pass 1 request"});
        check(ctl_cp_position === 18'(16 * coarse), {what, ": pass 1 position"});
        check(ctl_cp_offset === 9'h180 && ctl_cp_step === 1'b0, {what, ": pass 1 offset"});
        check(ctl_cp_hypothesis === 17'(9600 * n + 256), {what, ": pass 1 start hypothesis"});
        cycles(20);

        // pass 2
        toggle           = ctl_cp_request;
        pass_done         = 1'b1;
        pass_peak_offset  = 7'(k1);
        pass_peak_valid   = k1 > 0 && k1 < 31;
        pass_upper_offset = 7'(ku);
        cycles(1);
        pass_done         = 1'b0;
        pass_upper_offset = 7'($urandom);
        check(pass_start === 1'b1, {what, ": pass 2 start"});
        check(ctl_cp_request !== toggle, {what, ": pass 2 request"});
        check(ctl_cp_position === 18'(16 * coarse), {what, ": pass 2 position"});
        check(ctl_cp_offset === 9'(-232 + 8 * ku) && ctl_cp_step === 1'b1,
              {what, ": pass 2 offset"});
        check(ctl_cp_hypothesis === 17'(9600 * n + 10256), {what, ": pass 2 start hypothesis"});
        cycles(20);

        pass_done        = 1'b1;
        pass_peak_offset = 7'(k2);
        pass_peak_valid  = k2 > 0 && k2 < 127;
        pass_peak_phase  = 16'hC0DE;
        cycles(1);
        pass_done        = 1'b0;
        check(ctl_search === 4'd0, {what, ": ctl_search low after pass 2"});

        make_expected(config_value, 2'd2, 1'b1, coarse, k1, ku, k2, k1 > 0 && k1 < 31,
                      k2 > 0 && k2 < 127, 16'hC0DE,
                      {4'b0101 & config_value[6:3], 4'd0, 4'd0});

        // report
        for (int wait_cycle = 0; wait_cycle < 400 && status[0]; wait_cycle++) begin
            cycles(1);
        end
        check(status[0] === 1'b0 && status[1] === 1'b1, {what, ": done, not busy"});
        check_report(what);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        #2000000;
        $display("FAIL search_control: watchdog");
        $fatal(1, "watchdog");
    end

    initial begin
        cycles(3);
        rst_n     = 1'b1;
        rst_adc_n = 1'b1;
        cycles(10);

        // searches with timing at both ends of the half frame
        search({5'd13, 5'd11, 4'hF, 3'd0}, 5000, 17, 18, 19, "search 1");
        search({5'd13, 5'd11, 4'h5, 3'd7}, 9599, 31, 31, 126, "search wrapping");
        search({5'd2, 5'd3, 4'h8, 3'd3}, 0, 0, 0, 0, "search at zero");
        search({5'd13, 5'd11, 4'hF, 3'd1}, 200, 31, 31, 127, "search with pass 2 at its upper edge");
        search({5'd13, 5'd11, 4'h6, 3'd2}, 1200, 0, 0, 100, "search with pass 1 at its lower edge");
        search({5'd13, 5'd11, 4'h9, 3'd5}, 6400, 31, 31, 63, "search with pass 1 at its upper edge");
        search({5'd13, 5'd11, 4'h4, 3'd0}, 3000, 3, 29, 31, "search with the upper edge far above");
        stall = 3;
        search({5'd13, 5'd11, 4'hA, 3'd1}, 9560, 16, 16, 62, "search with back-pressure");
        stall = 0;

        // START with no channel, and START while busy
        pulse_start({5'd13, 5'd11, 4'h0, 3'd0});
        cycles(2);
        check(status[0] === 1'b0 && search_start === 1'b0, "START with no channel");

        // APB reads of REPORT while the stream runs
        begin
            fork
                search({5'd13, 5'd11, 4'h3, 3'd2}, 777, 5, 9, 40, "search read during stream");
                begin
                    wait (stream_start);
                    for (int i = 0; i < 29; i++) begin
                        @(posedge clk);
                        #1 report_read = 1'b1;
                        report_read_index = 5'(28 - i);
                        @(negedge clk);
                        check(report_read_word === expected[28 - i],
                              $sformatf("REPORT[%0d] read %h", 28 - i, report_read_word));
                        @(posedge clk);
                        #1 report_read = 1'b0;
                    end
                end
            join
        end

        // rst_adc_n ends a search with STATUS.adc_reset and a report whose
        // words 1 to 28 are 0
        pulse_start({5'd13, 5'd11, 4'hF, 3'd0});
        cycles(30);
        pulse_start({5'd13, 5'd11, 4'hF, 3'd0});
        check(hypotheses === 17'd0, "START while busy left HYPOTHESES");
        status_overflow = 4'b0010;
        cycles(1);
        status_overflow = 4'd0;
        rst_adc_n = 1'b0;
        cycles(8);
        rst_adc_n = 1'b1;
        for (int wait_cycle = 0; wait_cycle < 400 && status[0]; wait_cycle++) begin
            cycles(1);
        end
        check(status === 12'h02A, $sformatf("STATUS %h after rst_adc_n", status));
        expected[0] = {8'hA5, 4'd0, 2'b01, 4'b0010, 4'd0, 4'hF, 3'd0, 3'd0};
        for (int i = 1; i < 29; i++) begin
            expected[i] = 32'd0;
        end
        check_report("ended by rst_adc_n");

        // START on the cycle the last word is taken starts the next search
        fork
            search({5'd13, 5'd11, 4'h1, 3'd0}, 4321, 12, 20, 63, "search before the chained one");
            begin
                wait (rpt_valid && rpt_last);
                @(posedge clk);
                #1 start_config = {5'd13, 5'd11, 4'h2, 3'd0};
                start = 1'b1;
                @(posedge clk);
                #1 start = 1'b0;
                check(status[0] === 1'b1 && ctl_search === 4'h2, "chained START");
            end
        join

        if (errors == 0) begin
            $display("PASS search_control");
        end else begin
            $display("FAIL search_control: %0d errors", errors);
        end
        $finish;
    end

endmodule
