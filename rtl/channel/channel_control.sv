// ============================================================================
// channel_control.sv - search state, configuration and status
// ============================================================================

module channel_control (
    input  logic        clk,
    input  logic        rst_n,

    // control from the top
    input  logic        ctl_search,
    input  logic [2:0]  ctl_half_frames,
    input  logic [4:0]  ctl_energy_shift,
    input  logic [4:0]  ctl_lag_shift,
    input  logic        ctl_cp_request,
    input  logic [17:0] ctl_cp_position,
    input  logic [16:0] ctl_cp_hypothesis,
    input  logic [8:0]  ctl_cp_offset,
    input  logic        ctl_cp_step,

    // decimated stream, clk_div4, one toggle per sample
    input  logic        dec_toggle,
    input  logic [17:0] dec_number,

    // events
    input  logic        fifo_overflow,
    input  logic        pss_late,

    // search state and configuration
    output logic        search_run,
    output logic [2:0]  half_frames,
    output logic [4:0]  energy_shift,
    output logic [4:0]  lag_shift,

    // cyclic-prefix pass request
    output logic        cp_request,
    output logic [17:0] cp_position,
    output logic [16:0] cp_hypothesis,
    output logic [8:0]  cp_base_offset,
    output logic        cp_step,

    // status
    output logic        status_overflow,
    output logic        status_late
);

    logic        search_taken;
    logic        search_before;
    logic [2:0]  half_frames_taken;
    logic [4:0]  energy_shift_taken;
    logic [4:0]  lag_shift_taken;

    logic        toggle_taken;
    logic        toggle_before;
    logic        number_zero_taken;
    logic        word_new;

    logic        overflow_taken;
    logic        late_taken;

    // ========================================================================
    // Input registers
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_taken       <= 1'b0;
            search_before      <= 1'b0;
            half_frames_taken  <= '0;
            energy_shift_taken <= '0;
            lag_shift_taken    <= '0;
            overflow_taken     <= 1'b0;
            late_taken         <= 1'b0;
        end else begin
            search_taken       <= ctl_search;
            search_before      <= search_taken;
            half_frames_taken  <= ctl_half_frames;
            energy_shift_taken <= ctl_energy_shift;
            lag_shift_taken    <= ctl_lag_shift;
            overflow_taken     <= fifo_overflow;
            late_taken         <= pss_late;
        end
    end

    // cyclic-prefix request, one register stage for all fields together
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cp_request     <= 1'b0;
            cp_position    <= '0;
            cp_hypothesis  <= '0;
            cp_base_offset <= '0;
            cp_step        <= 1'b0;
        end else begin
            cp_request     <= ctl_cp_request;
            cp_position    <= ctl_cp_position;
            cp_hypothesis  <= ctl_cp_hypothesis;
            cp_base_offset <= ctl_cp_offset;
            cp_step        <= ctl_cp_step;
        end
    end

    // ========================================================================
    // Configuration, static during a search
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_frames  <= '0;
            energy_shift <= '0;
            lag_shift    <= '0;
        end else if (!search_before) begin
            half_frames  <= half_frames_taken;
            energy_shift <= energy_shift_taken;
            lag_shift    <= lag_shift_taken;
        end
    end

    // ========================================================================
    // Search state
    // ========================================================================

    // decimated stream, taken on a change of its toggle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_taken      <= 1'b0;
            toggle_before     <= 1'b0;
            number_zero_taken <= 1'b0;
        end else begin
            toggle_taken      <= dec_toggle;
            toggle_before     <= toggle_taken;
            number_zero_taken <= dec_number == '0;
        end
    end

    assign word_new = toggle_taken != toggle_before;

    // runs from this search's decimated sample n = 0 until ctl_search falls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_run <= 1'b0;
        end else begin
            search_run <= search_taken && (search_run || (word_new && number_zero_taken));
        end
    end

    // ========================================================================
    // Status events
    // ========================================================================

    // Events pass on without being held. The top records them from its own
    // START, so an event of one search never reaches the next one's status.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_overflow <= 1'b0;
            status_late     <= 1'b0;
        end else begin
            status_overflow <= overflow_taken;
            status_late     <= late_taken;
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    // each decimated word and each late pulse is taken exactly once
    a_word_once: assert property (@(posedge clk) disable iff (!rst_n)
        !(word_new && $past(word_new)));

    a_late_once: assert property (@(posedge clk) disable iff (!rst_n)
        !(late_taken && $past(late_taken)));

endmodule
