// ============================================================================
// mutant95.sv - cic_decimator comb2_delay_q loaded on every edge
// ============================================================================

module mutant95 (
    input logic        clk,
    input logic        rst_n,
    input logic        in_valid,
    input logic [11:0] in_i,
    input logic [11:0] in_q,
    input logic        in_zero
);

    logic        full_valid;
    logic [20:0] full_number;
    logic [7:0]  full_i8;
    logic [7:0]  full_q8;

    logic        cic_valid;
    logic [11:0] cic_i;
    logic [11:0] cic_q;
    logic        cic_odd;
    logic        cic_first;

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

    // ========================================================================
    // Mutant register
    // ========================================================================

    // stage_decimate[3] stuck at 1 in the enable of comb2_delay_q only
    logic [20:0] mutant_delay_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mutant_delay_q <= '0;
        end else begin
            mutant_delay_q <= u_cic_decimator.comb1_q;
        end
    end

    // ========================================================================
    // Properties
    // ========================================================================

    // comb2_delay_q is read only on the edges where stage_decimate[3] loads
    // comb2_q, and comb1_q changes only on the edge before each of them
    always_comb begin
        if (rst_n && u_cic_decimator.stage_decimate[3]) begin
            read_equal: assert (mutant_delay_q == u_cic_decimator.comb2_delay_q);
        end
        if (rst_n && !u_cic_decimator.stage_decimate[3]) begin
            unread_equal: assert (u_cic_decimator.comb2_delay_q == u_cic_decimator.comb1_q
                                  && mutant_delay_q == u_cic_decimator.comb1_q);
        end
    end

    // the mutant lags comb1_q by one edge after each first comb output
`ifdef SPOIL
    always_comb begin
        if (rst_n) begin
            spoiled: assert (mutant_delay_q == u_cic_decimator.comb1_q);
        end
    end
`endif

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
