// ============================================================================
// cp_correlator_tb.sv - cyclic-prefix correlator against the reference sums
// ============================================================================

`timescale 1ns / 1ps

module cp_correlator_tb;

    localparam int  MAXIMUM_SAMPLES = 1 << 21;
    localparam int  MAXIMUM_EVENTS  = 64;
    localparam int  MAXIMUM_SUMS    = 1024;
    localparam int  MAXIMUM_STARTS  = 16;
    localparam int  FIRST_WORD      = 7;
    localparam real HALF_PERIOD_NS  = 7.2995;
    localparam int  REPORTED_ERRORS = 10;

    logic        clk_div2;
    logic        clk_div4;
    logic        div4_phase;
    logic        rst_n;

    logic        full_valid;
    logic [20:0] full_number;
    logic [7:0]  full_i8;
    logic [7:0]  full_q8;

    logic        search_run;
    logic        cp_request;
    logic [17:0] cp_position;
    logic [16:0] cp_hypothesis;
    logic [8:0]  cp_base_offset;
    logic        cp_step;

    logic        cp_valid;
    logic [4:0]  cp_offset;
    logic [29:0] cp_real;
    logic [29:0] cp_imag;

    logic [39:0] stimulus [MAXIMUM_SAMPLES];
    logic [71:0] events   [MAXIMUM_EVENTS];
    logic [71:0] expected [MAXIMUM_SUMS];
    logic [39:0] starts   [MAXIMUM_STARTS];

    int          sample_count;
    int          event_count;
    int          expected_count;
    int          start_count;
    int          start_index  = 0;
    longint      cycle        = 0;
    longint      start_cycle;
    logic        valid_div4;
    int          words_div4;
    int          start_errors;
    int          sample_index = 0;
    int          event_index  = 0;
    logic        reset_request;
    int          idle_left;
    logic        valid_taken;
    logic        valid_before;
    int          sums_taken;
    int          errors;
    string       folder;

    cp_correlator u_cp_correlator (
        .clk            (clk_div4),
        .rst_n          (rst_n),
        .full_valid     (full_valid),
        .full_number    (full_number),
        .full_i8        (full_i8),
        .full_q8        (full_q8),
        .search_run     (search_run),
        .cp_request     (cp_request),
        .cp_position    (cp_position),
        .cp_hypothesis  (cp_hypothesis),
        .cp_base_offset (cp_base_offset),
        .cp_step        (cp_step),
        .cp_valid       (cp_valid),
        .cp_offset      (cp_offset),
        .cp_real        (cp_real),
        .cp_imag        (cp_imag)
    );

    // clocks, every clk_div4 edge also a clk_div2 edge
    initial begin
        clk_div2   = 1'b0;
        clk_div4   = 1'b0;
        div4_phase = 1'b0;
        forever begin
            #(HALF_PERIOD_NS);
            clk_div2   = 1'b1;
            clk_div4   = div4_phase;
            div4_phase = !div4_phase;
            #(HALF_PERIOD_NS);
            clk_div2 = 1'b0;
            clk_div4 = 1'b0;
        end
    end

    // full-rate stream with idle cycles, and the events due before each
    // sample; a reset event resets the unit and its sources
    always @(posedge clk_div4) begin
        if (!rst_n) begin
            full_valid     <= 1'b0;
            full_number    <= '1;
            full_i8        <= '0;
            full_q8        <= '0;
            search_run     <= 1'b0;
            cp_request     <= 1'b0;
            cp_position    <= '0;
            cp_hypothesis  <= '0;
            cp_base_offset <= '0;
            cp_step        <= 1'b0;
            idle_left      <= 0;
            reset_request  <= 1'b0;
        end else begin
            full_valid <= 1'b0;
            if (reset_request) begin
                idle_left <= 0;
            end else if (idle_left > 0) begin
                idle_left <= idle_left - 1;
            end else if (sample_index < sample_count) begin
                if (event_index < event_count && int'(events[event_index][71:48]) == sample_index) begin
                    case (events[event_index][47:46])
                        2'd1: begin
                            cp_request     <= !cp_request;
                            cp_step        <= events[event_index][44];
                            cp_base_offset <= events[event_index][43:35];
                            cp_hypothesis  <= events[event_index][34:18];
                            cp_position    <= events[event_index][17:0];
                        end
                        2'd2: begin
                            reset_request <= 1'b1;
                        end
                        default: begin
                            search_run <= events[event_index][45];
                        end
                    endcase
                    event_index <= event_index + 1;
                end else begin
                    if (start_index < start_count && int'(starts[start_index][23:0]) == sample_index) begin
                        start_cycle = cycle;
                    end
                    full_valid   <= 1'b1;
                    full_number  <= stimulus[sample_index][36:16];
                    full_i8      <= stimulus[sample_index][15:8];
                    full_q8      <= stimulus[sample_index][7:0];
                    sample_index <= sample_index + 1;
                    if (sample_index + 1 < sample_count) begin
                        idle_left <= int'(stimulus[sample_index + 1][39:37]);
                    end
                end
            end
        end
    end

    // first word of each pass a fixed count of cycles after the sample
    // that starts the output
    always @(posedge clk_div4 or negedge rst_n) begin
        if (!rst_n) begin
            valid_div4 <= 1'b0;
        end else begin
            valid_div4 <= cp_valid;
            if (valid_div4 != cp_valid) begin
                if (start_index < start_count && int'(starts[start_index][39:24]) == words_div4) begin
                    if (cycle - start_cycle != longint'(FIRST_WORD)) begin
                        start_errors <= start_errors + 1;
                        $display("error: output start %0d came %0d cycles after its sample, expected %0d",
                                 start_index, cycle - start_cycle, FIRST_WORD);
                    end
                    start_index <= start_index + 1;
                end
                words_div4 <= words_div4 + 1;
            end
        end
    end

    always @(posedge clk_div4) begin
        cycle <= cycle + 1;
    end

    // reset in mid-traffic, asserted between clock edges
    always @(posedge reset_request) begin
        $display("reset in mid-traffic before sample %0d", sample_index);
        #3 rst_n = 1'b0;
        repeat (4) @(posedge clk_div2);
        #1 rst_n = 1'b1;
    end

    // sums taken as a clk_div2 reader takes them, on a change of cp_valid
    always @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            valid_taken  <= 1'b0;
            valid_before <= 1'b0;
        end else begin
            valid_taken  <= cp_valid;
            valid_before <= valid_taken;
            if ($isunknown(cp_valid)) begin
                errors <= errors + 1;
                $display("error: cp_valid unknown at %0t", $time);
            end
            if (valid_taken != valid_before) begin
                if (sums_taken >= expected_count) begin
                    errors <= errors + 1;
                    if (errors < REPORTED_ERRORS) begin
                        $display("error: sum %0d beyond the expected %0d", sums_taken, expected_count);
                    end
                end else if ({cp_offset, cp_real, cp_imag} !== expected[sums_taken][64:0]) begin
                    errors <= errors + 1;
                    if (errors < REPORTED_ERRORS) begin
                        $display("error: sum %0d offset %0d (%0d, %0d), expected offset %0d (%0d, %0d)",
                                 sums_taken, cp_offset, $signed(cp_real), $signed(cp_imag),
                                 expected[sums_taken][64:60],
                                 $signed(expected[sums_taken][59:30]), $signed(expected[sums_taken][29:0]));
                    end
                end
                sums_taken <= sums_taken + 1;
            end
        end
    end

    initial begin
        if (!$value$plusargs("folder=%s", folder)) begin
            $fatal(1, "no +folder");
        end
        if (!$value$plusargs("samples=%d", sample_count)
            || !$value$plusargs("events=%d", event_count)
            || !$value$plusargs("expected=%d", expected_count)
            || !$value$plusargs("starts=%d", start_count)) begin
            $fatal(1, "missing +samples, +events, +expected or +starts");
        end
        $readmemh({folder, "/stimulus.memh"}, stimulus, 0, sample_count - 1);
        $readmemh({folder, "/events.memh"}, events, 0, event_count - 1);
        $readmemh({folder, "/expected.memh"}, expected, 0, expected_count - 1);
        $readmemh({folder, "/starts.memh"}, starts, 0, start_count - 1);
        sums_taken = 0;
        words_div4   = 0;
        start_errors = 0;
        errors     = 0;

        rst_n = 1'b0;
        repeat (4) @(posedge clk_div2);
        #1 rst_n = 1'b1;

        wait (sample_index == sample_count);
        repeat (200) @(posedge clk_div2);

        if (event_index != event_count) begin
            errors = errors + 1;
            $display("error: %0d of %0d events applied", event_index, event_count);
        end
        errors = errors + start_errors;
        if (start_index != start_count) begin
            errors = errors + 1;
            $display("error: %0d of %0d output starts seen", start_index, start_count);
        end
        if (sums_taken != expected_count) begin
            errors = errors + 1;
            $display("error: %0d sums, expected %0d", sums_taken, expected_count);
        end
        $display("cp_correlator: %0d samples, %0d sums checked, %0d errors",
                 sample_count, sums_taken, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
