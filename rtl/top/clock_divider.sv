// ============================================================================
// clock_divider.sv - divided clock enables and the top's gate set
// ============================================================================

module clock_divider (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       test_mode,

    // partition gate sets, one register each
    output logic [3:0] div2_enable,
    output logic [3:0] div4_enable,

    // the top's own clocks
    output logic       core_clock,
    output logic       div2_clock,
    output logic       div4_clock
);

    logic [1:0] phase;
    logic       div2_next;
    logic       div4_next;
    logic       div2_top;
    logic       div4_top;

    // top gate set
    clock_gate u_core_gate (
        .clk         (clk_core),
        .enable      (1'b1),
        .test_enable (test_mode),
        .gated_clk   (core_clock)
    );

    clock_gate u_div2_gate (
        .clk         (clk_core),
        .enable      (div2_top),
        .test_enable (test_mode),
        .gated_clk   (div2_clock)
    );

    clock_gate u_div4_gate (
        .clk         (clk_core),
        .enable      (div4_top),
        .test_enable (test_mode),
        .gated_clk   (div4_clock)
    );

    // phase counter
    always_ff @(posedge core_clock or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // Decode two cycles ahead: a gate's enable in the cycle where phase is
    // p comes from phase p - 2. The reset values open clk_div2 on the edge
    // where phase first leaves 1, with phase held at 0 in reset.
    always_ff @(posedge core_clock or negedge rst_n) begin
        if (!rst_n) begin
            div2_next <= 1'b1;
            div4_next <= 1'b0;
        end else begin
            div2_next <= phase[0];
            div4_next <= phase == 2'd1;
        end
    end

    // The final stage is one register pair per gate set, so that each can
    // be placed at its gate set; keep stops synthesis from merging them.
    for (genvar c = 0; c < 4; c++) begin : g_partition_enable
        (* keep *)
        always_ff @(posedge core_clock or negedge rst_n) begin
            if (!rst_n) begin
                div2_enable[c] <= 1'b0;
                div4_enable[c] <= 1'b0;
            end else begin
                div2_enable[c] <= div2_next;
                div4_enable[c] <= div4_next;
            end
        end
    end

    (* keep *)
    always_ff @(posedge core_clock or negedge rst_n) begin
        if (!rst_n) begin
            div2_top <= 1'b0;
            div4_top <= 1'b0;
        end else begin
            div2_top <= div2_next;
            div4_top <= div4_next;
        end
    end

    // gate enables against the counter, from two cycles after scan shift
    assert property (@(posedge core_clock) disable iff (!rst_n || test_mode)
                     ($past(test_mode) || $past(test_mode, 2)
                      || (div2_top == phase[0] && div4_top == (phase == 2'd3))));

    // every clk_div4 edge is a clk_div2 edge
    assert property (@(posedge core_clock) disable iff (!rst_n || test_mode)
                     ($past(test_mode) || $past(test_mode, 2)
                      || !div4_top || div2_top));

    // the partitions' gates open on the same edges as the top's
    for (genvar c = 0; c < 4; c++) begin : g_partition_check
        assert property (@(posedge core_clock) disable iff (!rst_n)
                         (div2_enable[c] == div2_top && div4_enable[c] == div4_top));
    end

endmodule
