// ============================================================================
// peak_sorter.sv - eight best candidates per root and the decision
// ============================================================================

module peak_sorter
    import channel_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,

    input  logic              search_start,

    // accumulated energies of the last half frame
    input  logic              final_valid,
    input  logic [13:0]       final_index,
    input  logic [2:0][15:0]  final_energy,
    input  logic              final_done,

    // long-lag peak, stable once final_done has been seen
    input  logic [13:0]       lag_peak_index,

    // candidates, root 25 ranks 0 to 7, then 29, then 34
    output logic [23:0][13:0] candidate_index,
    output logic [23:0][15:0] candidate_energy,

    // decision, one cycle of decision_valid after final_done
    output logic              decision_valid,
    output logic [1:0]        decision_root,
    output logic [13:0]       decision_index,
    output logic              decision_agree
);

    // hypotheses h_lag - 127 to h_lag + 145
    localparam int WINDOW_BEFORE = 127;
    localparam int WINDOW_SPAN   = 273;

    typedef enum logic [2:0] {
        IDLE   = 3'd0,
        CLEAR  = 3'd1,
        INSERT = 3'd2,
        SCAN   = 3'd3,
        DRAIN  = 3'd4
    } sorter_state_t;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    sorter_state_t state;
    logic [2:0]    step;
    logic [1:0]    scan_root;
    logic          done_pending;
    logic          scan_last;
    logic          drain_last;

    assign scan_last  = scan_root == 2'd2 && step == 3'd7;
    assign drain_last = step == 3'd2;

    // A clear or an insertion turns every ring once in eight steps. The
    // scan turns the three rings one after the other.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            step      <= '0;
            scan_root <= '0;
        end else if (search_start) begin
            state <= CLEAR;
            step  <= '0;
        end else begin
            case (state)
                IDLE: begin
                    step      <= '0;
                    scan_root <= '0;
                    if (final_valid) begin
                        state <= INSERT;
                    end else if (done_pending) begin
                        state <= SCAN;
                    end
                end
                CLEAR,
                INSERT: begin
                    step <= step + 3'd1;
                    if (step == 3'd7) begin
                        state <= IDLE;
                    end
                end
                SCAN: begin
                    step <= step + 3'd1;
                    if (scan_last) begin
                        state     <= DRAIN;
                        scan_root <= '0;
                    end else if (step == 3'd7) begin
                        scan_root <= scan_root + 2'd1;
                    end
                end
                default: begin
                    step <= step + 3'd1;
                    if (drain_last) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // final_done comes while the last insertion still runs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_pending <= 1'b0;
        end else if (search_start) begin
            done_pending <= 1'b0;
        end else if (final_done) begin
            done_pending <= 1'b1;
        end else if (state == IDLE && !final_valid) begin
            done_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Candidate rings
    // ------------------------------------------------------------------------

    // Each root keeps its eight candidates in a ring of registers, rank 0 at
    // the head. An insertion merges the new candidate into the ring as it
    // turns, so one comparator per root suffices.
    logic        ring_valid   [3][8];
    logic [15:0] ring_energy  [3][8];
    logic [13:0] ring_index   [3][8];
    logic        carry_valid  [3];
    logic [15:0] carry_energy [3];
    logic [13:0] carry_index  [3];
    logic        tail_valid   [3];
    logic [15:0] tail_energy  [3];
    logic [13:0] tail_index   [3];
    logic [2:0]  pending;
    logic [2:0]  enters;
    logic [2:0]  turn;

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            enters[r] = pending[r] && (!ring_valid[r][0] || carry_energy[r] > ring_energy[r][0]);
            turn[r]   = state == CLEAR || state == INSERT || (state == SCAN && scan_root == 2'(r));
            if (state == CLEAR) begin
                tail_valid[r]  = 1'b0;
                tail_energy[r] = '0;
                tail_index[r]  = '0;
            end else if (state == SCAN || (pending[r] && !enters[r])) begin
                tail_valid[r]  = ring_valid[r][0];
                tail_energy[r] = ring_energy[r][0];
                tail_index[r]  = ring_index[r][0];
            end else begin
                tail_valid[r]  = carry_valid[r];
                tail_energy[r] = carry_energy[r];
                tail_index[r]  = carry_index[r];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 3; r++) begin
                for (int rank = 0; rank < 8; rank++) begin
                    ring_valid[r][rank]  <= 1'b0;
                    ring_energy[r][rank] <= '0;
                    ring_index[r][rank]  <= '0;
                end
            end
        end else begin
            for (int r = 0; r < 3; r++) begin
                if (turn[r]) begin
                    for (int rank = 0; rank < 7; rank++) begin
                        ring_valid[r][rank]  <= ring_valid[r][rank + 1];
                        ring_energy[r][rank] <= ring_energy[r][rank + 1];
                        ring_index[r][rank]  <= ring_index[r][rank + 1];
                    end
                    ring_valid[r][7]  <= tail_valid[r];
                    ring_energy[r][7] <= tail_energy[r];
                    ring_index[r][7]  <= tail_index[r];
                end
            end
        end
    end

    // The carry holds the new candidate until it enters, then the candidate
    // it displaced, so equal energies keep their arrival order.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 3; r++) begin
                carry_valid[r]  <= 1'b0;
                carry_energy[r] <= '0;
                carry_index[r]  <= '0;
            end
            pending <= '0;
        end else if (state == IDLE && final_valid && !search_start) begin
            for (int r = 0; r < 3; r++) begin
                carry_valid[r]  <= 1'b1;
                carry_energy[r] <= final_energy[r];
                carry_index[r]  <= final_index;
            end
            pending <= '1;
        end else if (state == INSERT) begin
            for (int r = 0; r < 3; r++) begin
                if (enters[r]) begin
                    pending[r] <= 1'b0;
                end
                if (enters[r] || !pending[r]) begin
                    carry_valid[r]  <= ring_valid[r][0];
                    carry_energy[r] <= ring_energy[r][0];
                    carry_index[r]  <= ring_index[r][0];
                end
            end
        end
    end

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            for (int rank = 0; rank < 8; rank++) begin
                candidate_index[8 * r + rank]  = ring_index[r][rank];
                candidate_energy[8 * r + rank] = ring_energy[r][rank];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision scan
    // ------------------------------------------------------------------------

    logic        [13:0] window_low;
    logic               scan_valid;
    logic               scan_candidate_valid;
    logic        [15:0] scan_energy;
    logic        [13:0] scan_index;
    logic        [1:0]  scan_candidate_root;
    logic signed [14:0] window_distance;
    logic               window_valid;
    logic               in_window;
    logic               window_candidate_valid;
    logic        [15:0] window_energy;
    logic        [13:0] window_index;
    logic        [1:0]  window_root;

    // first hypothesis of the window, modulo a half frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_low <= '0;
        end else if (state == IDLE) begin
            if (lag_peak_index >= 14'(WINDOW_BEFORE)) begin
                window_low <= lag_peak_index - 14'(WINDOW_BEFORE);
            end else begin
                window_low <= lag_peak_index + 14'(HALF_FRAME - WINDOW_BEFORE);
            end
        end
    end

    // head of the turning ring
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_valid           <= 1'b0;
            scan_candidate_valid <= 1'b0;
            scan_energy          <= '0;
            scan_index           <= '0;
            scan_candidate_root  <= '0;
        end else begin
            scan_valid           <= state == SCAN;
            scan_candidate_valid <= ring_valid[scan_root][0];
            scan_energy          <= ring_energy[scan_root][0];
            scan_index           <= ring_index[scan_root][0];
            scan_candidate_root  <= scan_root;
        end
    end

    // A candidate below window_low lies in the window only when the window
    // wraps past hypothesis 9599.
    assign window_distance = signed'({1'b0, scan_index}) - signed'({1'b0, window_low});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid           <= 1'b0;
            in_window              <= 1'b0;
            window_candidate_valid <= 1'b0;
            window_energy          <= '0;
            window_index           <= '0;
            window_root            <= '0;
        end else begin
            window_valid           <= scan_valid;
            in_window              <= (window_distance >= 15'sd0 && int'(window_distance) < WINDOW_SPAN)
                                   || int'(window_distance) < WINDOW_SPAN - HALF_FRAME;
            window_candidate_valid <= scan_candidate_valid;
            window_energy          <= scan_energy;
            window_index           <= scan_index;
            window_root            <= scan_candidate_root;
        end
    end

    // Candidates come in the order root 0 rank 0 to root 2 rank 7, so a
    // strictly larger energy wins and ties go to the lower root and rank.
    logic        best_found;
    logic [15:0] best_energy;
    logic [13:0] best_index;
    logic [1:0]  best_root;
    logic        overall_found;
    logic [15:0] overall_energy;
    logic [1:0]  overall_root;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found     <= 1'b0;
            best_energy    <= '0;
            best_index     <= '0;
            best_root      <= '0;
            overall_found  <= 1'b0;
            overall_energy <= '0;
            overall_root   <= '0;
        end else if (state == IDLE) begin
            best_found    <= 1'b0;
            overall_found <= 1'b0;
        end else if (window_valid && window_candidate_valid) begin
            if (in_window && (!best_found || window_energy > best_energy)) begin
                best_found  <= 1'b1;
                best_energy <= window_energy;
                best_index  <= window_index;
                best_root   <= window_root;
            end
            if (!overall_found || window_energy > overall_energy) begin
                overall_found  <= 1'b1;
                overall_energy <= window_energy;
                overall_root   <= window_root;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            decision_root  <= '0;
            decision_index <= '0;
            decision_agree <= 1'b0;
        end else if (search_start) begin
            decision_valid <= 1'b0;
            decision_root  <= '0;
            decision_index <= '0;
            decision_agree <= 1'b0;
        end else begin
            decision_valid <= state == DRAIN && drain_last;
            if (state == DRAIN && drain_last) begin
                decision_root  <= best_found ? best_root : overall_root;
                decision_index <= best_found ? best_index : lag_peak_index;
                decision_agree <= best_found;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Schedule check
    // ------------------------------------------------------------------------

    // hypotheses arrive about 35 cycles apart, an insertion takes eight
    always_ff @(posedge clk) begin
        insert_idle : assert (!final_valid || state == IDLE);
    end

endmodule
