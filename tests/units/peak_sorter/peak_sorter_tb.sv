// ============================================================================
// peak_sorter_tb.sv - unit test of the candidate lists and the decision
// ============================================================================

`timescale 1ns / 1ps

module peak_sorter_tb;

    import channel_pkg::*;

    // decision window, h_lag - WINDOW_BEFORE to h_lag + WINDOW_AFTER
    localparam int WINDOW_BEFORE = 127;
    localparam int WINDOW_AFTER  = 145;

    logic              clk;
    logic              rst_n;
    logic              search_start;
    logic              final_valid;
    logic [13:0]       final_index;
    logic [2:0][15:0]  final_energy;
    logic              final_done;
    logic [13:0]       lag_peak_index;
    logic [23:0][13:0] candidate_index;
    logic [23:0][15:0] candidate_energy;
    logic              decision_valid;
    logic [1:0]        decision_root;
    logic [13:0]       decision_index;
    logic              decision_agree;

    peak_sorter dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .search_start     (search_start),
        .final_valid      (final_valid),
        .final_index      (final_index),
        .final_energy     (final_energy),
        .final_done       (final_done),
        .lag_peak_index   (lag_peak_index),
        .candidate_index  (candidate_index),
        .candidate_energy (candidate_energy),
        .decision_valid   (decision_valid),
        .decision_root    (decision_root),
        .decision_index   (decision_index),
        .decision_agree   (decision_agree)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #8;
            clk = ~clk;
        end
    end

    int cycle;
    int done_seen;
    int latency_min;
    int latency_max;

    // cycles from final_done to decision_valid, both sampled on the edge
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (final_done) begin
            done_seen <= cycle;
        end
        if (decision_valid) begin
            latency_min <= cycle - done_seen < latency_min ? cycle - done_seen : latency_min;
            latency_max <= cycle - done_seen > latency_max ? cycle - done_seen : latency_max;
        end
    end

    // ------------------------------------------------------------------------
    // Reference lists, descending, ties in arrival order
    // ------------------------------------------------------------------------

    int list_energy [3][8];
    int list_index  [3][8];
    int list_count  [3];

    function automatic void insert(int r, int energy, int index);
        int position;
        if (list_count[r] == 8 && energy <= list_energy[r][7]) begin
            return;
        end
        position = list_count[r];
        for (int i = 0; i < list_count[r]; i++) begin
            if (energy > list_energy[r][i]) begin
                position = i;
                break;
            end
        end
        for (int i = 7; i > position; i--) begin
            list_energy[r][i] = list_energy[r][i - 1];
            list_index[r][i]  = list_index[r][i - 1];
        end
        list_energy[r][position] = energy;
        list_index[r][position]  = index;
        if (list_count[r] < 8) begin
            list_count[r]++;
        end
    endfunction

    function automatic bit in_window(int index, int lag);
        return ((index - lag + WINDOW_BEFORE + HALF_FRAME) % HALF_FRAME) <= WINDOW_BEFORE + WINDOW_AFTER;
    endfunction

    // one of the two hypotheses on each side of a window edge
    function automatic int edge_index(int lag);
        int offsets [4] = '{-WINDOW_BEFORE - 1, -WINDOW_BEFORE, WINDOW_AFTER, WINDOW_AFTER + 1};
        return (lag + HALF_FRAME + offsets[$urandom_range(3)]) % HALF_FRAME;
    endfunction

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    int  errors;
    int  cases;
    bit  corrupt;
    bit  fast_final;
    int  agreed;
    int  edge_lag [10] = '{0, 1, WINDOW_BEFORE - 1, WINDOW_BEFORE, WINDOW_BEFORE + 1,
                           HALF_FRAME - WINDOW_AFTER - 2, HALF_FRAME - WINDOW_AFTER - 1,
                           HALF_FRAME - WINDOW_AFTER, 9599, 4711};

    task automatic run_case(int count, int energy_limit, int lag, int spread);
        int  best_root;
        int  best_index;
        int  best_energy;
        bit  found;
        int  overall_root;
        int  overall_energy;
        int  expected_root;
        int  expected_index;
        bit  expected_agree;

        for (int r = 0; r < 3; r++) begin
            list_count[r] = 0;
            for (int i = 0; i < 8; i++) begin
                list_energy[r][i] = 0;
                list_index[r][i]  = 0;
            end
        end
        lag_peak_index <= 14'(lag);
        @(posedge clk);
        search_start <= 1'b1;
        @(posedge clk);
        search_start <= 1'b0;
        repeat (10) @(posedge clk);

        // hypotheses near the lag peak for spread > 0, on the window edges
        // for spread < 0, else in order
        for (int g = 0; g < count; g++) begin
            automatic int index = spread > 0 ? (lag + HALF_FRAME + $urandom_range(2 * spread) - spread) % HALF_FRAME
                                : spread < 0 ? edge_index(lag)
                                : g % HALF_FRAME;
            final_valid <= 1'b1;
            final_index <= 14'(index);
            for (int r = 0; r < 3; r++) begin
                automatic int energy = $urandom_range(energy_limit);
                final_energy[r] <= 16'(energy);
                insert(r, energy, index);
            end
            @(posedge clk);
            final_valid  <= 1'b0;
            final_index  <= 14'($urandom);
            final_energy <= {16'($urandom), 16'($urandom), 16'($urandom)};
            if (g < count - 1) begin
                repeat (fast_final && cases == 2 && g == 3 ? 2 : $urandom_range(8, 14)) @(posedge clk);
            end
        end
        final_done <= 1'b1;
        @(posedge clk);
        final_done <= 1'b0;

        // reference decision, scan order root 0 rank 0 to root 2 rank 7
        found          = 0;
        best_root      = 0;
        best_index     = 0;
        best_energy    = 0;
        overall_root   = 0;
        overall_energy = -1;
        for (int r = 0; r < 3; r++) begin
            for (int i = 0; i < list_count[r]; i++) begin
                if (in_window(list_index[r][i], lag) && (!found || list_energy[r][i] > best_energy)) begin
                    found       = 1;
                    best_root   = r;
                    best_index  = list_index[r][i];
                    best_energy = list_energy[r][i];
                end
                if (list_energy[r][i] > overall_energy) begin
                    overall_root   = r;
                    overall_energy = list_energy[r][i];
                end
            end
        end
        expected_root  = found ? best_root : overall_root;
        expected_index = found ? best_index : lag;
        expected_agree = found;
        if (corrupt && cases == 3) begin
            expected_index++;
        end

        while (!decision_valid) begin
            @(posedge clk);
        end
        agreed += expected_agree;
        if (decision_root !== 2'(expected_root) || decision_index !== 14'(expected_index)
            || decision_agree !== expected_agree) begin
            $display("ERROR: case %0d: decision root %0d index %0d agree %0d, expected %0d %0d %0d (lag %0d)",
                     cases, decision_root, decision_index, decision_agree,
                     expected_root, expected_index, expected_agree, lag);
            errors++;
        end
        for (int r = 0; r < 3; r++) begin
            for (int i = 0; i < 8; i++) begin
                if (candidate_energy[8 * r + i] !== 16'(list_energy[r][i])
                    || candidate_index[8 * r + i] !== 14'(list_index[r][i])) begin
                    if (errors < 10) begin
                        $display("ERROR: case %0d: root %0d rank %0d: got %0d at %0d, expected %0d at %0d",
                                 cases, r, i, candidate_energy[8 * r + i], candidate_index[8 * r + i],
                                 list_energy[r][i], list_index[r][i]);
                    end
                    errors++;
                end
            end
        end
        @(posedge clk);
        if (decision_valid !== 1'b0) begin
            $display("ERROR: case %0d: decision_valid longer than one cycle", cases);
            errors++;
        end
        cases++;
    endtask

    initial begin
        corrupt        = $test$plusargs("corrupt");
        fast_final     = $test$plusargs("fast_final");
        errors         = 0;
        cases          = 0;
        agreed         = 0;
        cycle          = 0;
        latency_min    = 1000;
        latency_max    = 0;
        rst_n          = 1'b0;
        search_start   = 1'b0;
        final_valid    = 1'b0;
        final_index    = '0;
        final_energy   = '0;
        final_done     = 1'b0;
        lag_peak_index = '0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // whole half frames, wide and narrow energies
        run_case(HALF_FRAME, 65535, $urandom_range(HALF_FRAME - 1), 0);
        run_case(HALF_FRAME, 300, 5000, 0);

        // fewer than eight hypotheses leave slots unfilled
        run_case(5, 20, 100, 20);
        run_case(1, 0, 9599, 3);

        // window edges, including the wrap at 9599
        for (int i = 0; i < 300; i++) begin
            run_case($urandom_range(3, 40), $urandom_range(1, 30), edge_lag[i % 10], WINDOW_AFTER + 8);
        end
        for (int i = 0; i < 300; i++) begin
            run_case($urandom_range(2, 12), $urandom_range(1, 30), edge_lag[i % 10], -1);
        end

        // no candidate near the lag peak
        for (int i = 0; i < 20; i++) begin
            run_case(40, $urandom_range(0, 5), 3000 + i, 0);
        end

        $display("%0d cases, %0d with agree, decision_valid %0d to %0d cycles after final_done",
                 cases, agreed, latency_min, latency_max);
        if (errors == 0) begin
            $display("PASS peak_sorter_tb");
        end else begin
            $display("FAIL peak_sorter_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
