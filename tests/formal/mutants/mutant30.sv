// ============================================================================
// mutant30.sv - cp_correlator engine_busy without its clear
// ============================================================================

module mutant30 (
    input logic        clk,
    input logic        rst_n,
    input logic        full_valid,
    input logic [20:0] full_number,
    input logic [7:0]  full_i8,
    input logic [7:0]  full_q8,
    input logic        search_run,
    input logic        cp_request,
    input logic [17:0] cp_position,
    input logic [16:0] cp_hypothesis,
    input logic [8:0]  cp_base_offset,
    input logic        cp_step
);

    logic        cp_valid;
    logic [4:0]  cp_offset;
    logic [29:0] cp_real;
    logic [29:0] cp_imag;

    cp_correlator u_cp_correlator (
        .clk            (clk),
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

    // read_t value of the unit
    localparam logic [1:0] READ_NEW = 2'd2;

    // ========================================================================
    // Mutant register
    // ========================================================================

    // set by launch, cleared only by reset and abort
    logic mutant_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mutant_busy <= 1'b0;
        end else if (u_cp_correlator.abort) begin
            mutant_busy <= 1'b0;
        end else if (u_cp_correlator.launch) begin
            mutant_busy <= 1'b1;
        end
    end

    // ========================================================================
    // Launch record
    // ========================================================================

    // region length and first lane taken at launch, and pairs loaded since
    logic [8:0] engine_length;
    logic [1:0] engine_lane;
    logic [7:0] pair_loads;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_length <= '0;
            engine_lane   <= '0;
            pair_loads    <= '0;
        end else if (u_cp_correlator.abort) begin
            pair_loads <= '0;
        end else if (u_cp_correlator.launch) begin
            engine_length <= u_cp_correlator.region_length;
            engine_lane   <= u_cp_correlator.region_old[1:0];
            pair_loads    <= '0;
        end else if (u_cp_correlator.pair_load) begin
            pair_loads <= pair_loads + 8'd1;
        end
    end

    logic [9:0] engine_pairs;
    logic [9:0] lane_position;
    logic [9:0] pairs_counted;
    logic       pair_in_flight;

    assign engine_pairs   = (10'(engine_lane) + 10'(engine_length) + 10'd3) >> 2;
    assign lane_position  = 10'(engine_lane) + 10'(u_cp_correlator.product_index);
    assign pair_in_flight = u_cp_correlator.next_valid || u_cp_correlator.read_kind == READ_NEW;
    assign pairs_counted  = 10'(u_cp_correlator.pairs_left) + 10'(pair_loads) + 10'(pair_in_flight);

    // ========================================================================
    // Properties
    // ========================================================================

    // engine_busy is read only by fetch_request
    always_comb begin
        read_equal: assert (u_cp_correlator.fetch_request
                            == (mutant_busy && u_cp_correlator.pairs_left != 7'd0
                                && !u_cp_correlator.next_valid && u_cp_correlator.read_kind != READ_NEW));
    end

    // real bit under the shadow, pairs left only while forming
    always_comb begin
        busy_shadowed: assert (!u_cp_correlator.engine_busy || mutant_busy);
        forming_busy: assert (!u_cp_correlator.forming || u_cp_correlator.engine_busy);
        pairs_forming: assert (u_cp_correlator.pairs_left == 7'd0 || u_cp_correlator.forming);
    end

    // Strengthening for the induction. A new word granted beside an output
    // read is never captured, so the pair count is a bound, not an equality.
    always_comb begin
        if (u_cp_correlator.forming) begin
            pairs_bound: assert (pairs_counted <= engine_pairs);
            lane_follows: assert (u_cp_correlator.product_lane == lane_position[1:0]);
            if (u_cp_correlator.current_valid) begin
                current_pair: assert (pair_loads != 8'd0 && lane_position[9:2] == pair_loads - 8'd1);
            end else begin
                between_pairs: assert (pair_loads == 8'd0 ? u_cp_correlator.product_index == 9'd0
                                                          : lane_position == {pair_loads, 2'd0});
            end
        end
        if (u_cp_correlator.forming && !u_cp_correlator.abort) begin
            length_kept: assert (u_cp_correlator.region_length == engine_length);
        end
    end

    // without the read term the shadow asks again for a new word in flight
`ifdef SPOIL
    always_comb begin
        spoiled: assert (u_cp_correlator.fetch_request
                         == (mutant_busy && u_cp_correlator.pairs_left != 7'd0 && !u_cp_correlator.next_valid));
    end
`endif

    // ========================================================================
    // Request from the partition
    // ========================================================================

    // channel_control registers every cp_* field in one stage, and the top's
    // search_control writes ctl_cp_step only where it toggles ctl_cp_request.
    // Both reset the two to 0 with the unit, so the step the unit takes next
    // differs from its own only with a toggle taken on the same edge.
    always_comb begin
        if (rst_n && cp_step != u_cp_correlator.step_one) begin
            assume (cp_request != u_cp_correlator.request_sampled);
        end
    end

    // ========================================================================
    // Start in reset
    // ========================================================================

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

endmodule
