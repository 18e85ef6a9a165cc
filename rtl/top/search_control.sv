// ============================================================================
// search_control.sv - search sequence, status and result registers
// ============================================================================

module search_control
    import channel_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // START from the APB crossing, configuration valid with it
    input  logic        start,
    input  logic [2:0]  start_half_frames,
    input  logic [3:0]  start_channel_enable,
    input  logic [4:0]  start_energy_shift,
    input  logic [4:0]  start_lag_shift,

    // ADC reset and the start crossing
    input  logic        rst_adc_n,
    output logic        adc_start_request,
    output logic        adc_clear_done,

    // configuration copy, held from START
    output logic        search_start,
    output logic [2:0]  half_frames,
    output logic [3:0]  channel_enable,
    output logic [4:0]  energy_shift,
    output logic [4:0]  lag_shift,

    // partition control
    output logic [3:0]  ctl_search,
    output logic        ctl_cp_request,
    output logic [17:0] ctl_cp_position,
    output logic [16:0] ctl_cp_hypothesis,
    output logic [8:0]  ctl_cp_offset,
    output logic        ctl_cp_step,

    // partition status
    input  logic [3:0]  status_overflow,
    input  logic [3:0]  status_late,

    // combined energies and decision
    input  logic        sum_valid,
    input  logic        saturation,
    input  logic        decision_valid,
    input  logic [1:0]  decision_root,
    input  logic [13:0] decision_index,
    input  logic        decision_agree,

    // cyclic-prefix passes
    output logic        pass_start,
    input  logic        pass_done,
    input  logic [6:0]  pass_peak_offset,
    input  logic        pass_peak_valid,
    input  logic [15:0] pass_peak_phase,
    input  logic [6:0]  pass_upper_offset,

    // status and results
    output logic [11:0] status,
    output logic [16:0] hypotheses,
    output logic [1:0]  root,
    output logic        agree,
    output logic [13:0] coarse_index,
    output logic [17:0] timing,
    output logic        pass1_valid,
    output logic        pass2_valid,
    output logic [4:0]  pass1_offset,
    output logic [6:0]  pass2_offset,
    output logic [15:0] phase,
    output logic [8:0]  offset2,

    // report stream
    output logic        stream_start,
    input  logic        stream_done
);

    // pass starts g_s after the accumulation, o_0 of pass 1 = -128,
    // o_0 of pass 2 = o_u - 104 = 8 k_u - 232
    localparam logic [16:0] PASS1_START  = 17'd256;
    localparam logic [16:0] PASS2_START  = 17'd10256;
    localparam logic [8:0]  PASS1_OFFSET = 9'h180;
    localparam logic [8:0]  PASS2_BASE   = 9'd232;

    // T = (t0 + 16 h_c + o_2) mod 153,600, wrapped once ahead
    localparam logic [17:0] ORIGIN_WRAPPED  = 18'(ORIGIN_FULL - HALF_FRAME_FULL);
    localparam logic [17:0] HALF_FRAME_WRAP = 18'(HALF_FRAME_FULL);

    typedef enum logic [2:0] {
        IDLE,
        SEARCH,
        PASS1,
        PASS2,
        TIMING_SUM,
        TIMING_WRAP,
        STREAM
    } state_t;

    state_t      state;

    logic        adc_reset_n;
    logic        accept;
    logic        running;
    logic        adc_end;
    logic        decided;
    logic        pass1_done;
    logic        pass2_done;
    logic        report_ready;
    logic        busy;
    logic        done;
    logic        adc_reset;
    logic [3:0]  overflow;
    logic [3:0]  late;
    logic [16:0] accumulation_end;

    // rst_adc_n seen in clk_div2
    reset_bridge u_adc_reset (
        .clk             (clk),
        .rst_n           (rst_n),
        .foreign_rst_n   (rst_adc_n),
        .foreign_reset_n (adc_reset_n),
        .clear_done      (adc_clear_done)
    );

    // events
    assign accept       = start && start_channel_enable != 4'd0
                       && (state == IDLE || stream_done);
    assign running      = state == SEARCH || state == PASS1 || state == PASS2;
    assign adc_end      = running && !adc_reset_n;
    assign decided      = state == SEARCH && !adc_end && decision_valid;
    assign pass1_done   = state == PASS1 && !adc_end && pass_done;
    assign pass2_done   = state == PASS2 && !adc_end && pass_done;
    assign report_ready = adc_end || state == TIMING_WRAP;

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (accept) begin
            state <= SEARCH;
        end else if (report_ready) begin
            state <= STREAM;
        end else begin
            case (state)
                SEARCH: begin
                    if (decided) begin
                        state <= PASS1;
                    end
                end
                PASS1: begin
                    if (pass1_done) begin
                        state <= PASS2;
                    end
                end
                PASS2: begin
                    if (pass2_done) begin
                        state <= TIMING_SUM;
                    end
                end
                TIMING_SUM: begin
                    state <= TIMING_WRAP;
                end
                STREAM: begin
                    if (stream_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_start <= 1'b0;
            stream_start <= 1'b0;
            pass_start   <= 1'b0;
        end else begin
            search_start <= accept;
            stream_start <= report_ready;
            pass_start   <= decided || pass1_done;
        end
    end

    // configuration copy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_frames    <= 3'd0;
            channel_enable <= 4'd0;
            energy_shift   <= 5'd0;
            lag_shift      <= 5'd0;
        end else if (accept) begin
            half_frames    <= start_half_frames;
            channel_enable <= start_channel_enable;
            energy_shift   <= start_energy_shift;
            lag_shift      <= start_lag_shift;
        end
    end

    // partitions search from START until pass 2 or the ADC reset ends it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_search <= 4'd0;
        end else if (accept) begin
            ctl_search <= start_channel_enable;
        end else if (adc_end || pass2_done) begin
            ctl_search <= 4'd0;
        end
    end

    // start request, one toggle after ctl_search has risen; cleared with
    // the clk_adc side while rst_adc_n is seen
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_start_request <= 1'b0;
        end else if (!adc_reset_n) begin
            adc_start_request <= 1'b0;
        end else if (search_start) begin
            adc_start_request <= !adc_start_request;
        end
    end

    // HYPOTHESES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hypotheses <= 17'd0;
        end else if (accept) begin
            hypotheses <= 17'd0;
        end else if (state == SEARCH && sum_valid) begin
            hypotheses <= hypotheses + 17'd1;
        end
    end

    // STATUS
    assign busy = state != IDLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done      <= 1'b0;
            adc_reset <= 1'b0;
            overflow  <= 4'd0;
            late      <= 4'd0;
        end else if (accept) begin
            done      <= 1'b0;
            adc_reset <= 1'b0;
            overflow  <= 4'd0;
            late      <= 4'd0;
        end else begin
            if (report_ready) begin
                done <= 1'b1;
            end
            if (adc_end) begin
                adc_reset <= 1'b1;
            end
            if (running) begin
                overflow <= overflow | (status_overflow & channel_enable);
                late     <= late | (status_late & channel_enable);
            end
        end
    end

    assign status = {late, overflow, adc_reset, saturation, done, busy};

    // decision
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root         <= 2'd0;
            agree        <= 1'b0;
            coarse_index <= 14'd0;
        end else if (decided) begin
            root         <= decision_root;
            agree        <= decision_agree;
            coarse_index <= decision_index;
        end
    end

    // prefix pass requests, 9,600 N hypotheses in the accumulation
    assign accumulation_end = 17'(HALF_FRAME) * ({14'd0, half_frames} + 17'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_cp_request    <= 1'b0;
            ctl_cp_position   <= 18'd0;
            ctl_cp_hypothesis <= 17'd0;
            ctl_cp_offset     <= 9'd0;
            ctl_cp_step       <= 1'b0;
        end else if (decided) begin
            ctl_cp_request    <= !ctl_cp_request;
            ctl_cp_position   <= {decision_index, 4'd0};
            ctl_cp_hypothesis <= accumulation_end + PASS1_START;
            ctl_cp_offset     <= PASS1_OFFSET;
            ctl_cp_step       <= 1'b0;
        end else if (pass1_done) begin
            ctl_cp_request    <= !ctl_cp_request;
            ctl_cp_hypothesis <= accumulation_end + PASS2_START;
            ctl_cp_offset     <= {1'b0, pass_upper_offset[4:0], 3'd0} - PASS2_BASE;
            ctl_cp_step       <= 1'b1;
        end
    end

    // pass results
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass1_valid  <= 1'b0;
            pass1_offset <= 5'd0;
        end else if (pass1_done) begin
            pass1_valid  <= pass_peak_valid;
            pass1_offset <= pass_peak_offset[4:0];
        end
    end

    // o_2 = o_0 + k_2, the pass 2 base still in ctl_cp_offset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass2_valid  <= 1'b0;
            pass2_offset <= 7'd0;
            phase        <= 16'd0;
            offset2      <= 9'd0;
        end else if (pass2_done) begin
            pass2_valid  <= pass_peak_valid;
            pass2_offset <= pass_peak_offset;
            phase        <= pass_peak_phase;
            offset2      <= ctl_cp_offset + {2'd0, pass_peak_offset};
        end
    end

    // timing, summed and then wrapped into the half frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timing <= 18'd0;
        end else if (state == TIMING_SUM) begin
            timing <= {coarse_index, 4'd0} + {{9{offset2[8]}}, offset2}
                    + ORIGIN_WRAPPED;
        end else if (state == TIMING_WRAP && timing >= HALF_FRAME_WRAP) begin
            timing <= timing - HALF_FRAME_WRAP;
        end
    end

endmodule
