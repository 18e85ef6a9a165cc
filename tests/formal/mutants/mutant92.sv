// ============================================================================
// mutant92.sv - cic_decimator cic_valid without its reset
// ============================================================================

module mutant92 (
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

    logic        dec_toggle;
    logic [17:0] dec_number;
    logic [7:0]  dec_i8;
    logic [7:0]  dec_q8;
    logic [5:0]  dec_i6;
    logic [5:0]  dec_q6;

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

    halfband_decimator u_halfband_decimator (
        .clk        (clk),
        .rst_n      (rst_n),
        .cic_valid  (cic_valid),
        .cic_i      (cic_i),
        .cic_q      (cic_q),
        .cic_odd    (cic_odd),
        .cic_first  (cic_first),
        .dec_toggle (dec_toggle),
        .dec_number (dec_number),
        .dec_i8     (dec_i8),
        .dec_q8     (dec_q8),
        .dec_i6     (dec_i6),
        .dec_q6     (dec_q6)
    );

    // ========================================================================
    // Mutant register
    // ========================================================================

    logic mutant_valid;

    always_ff @(posedge clk) begin
        mutant_valid <= u_cic_decimator.stage_decimate[4];
    end

    // ========================================================================
    // Properties
    // ========================================================================

    // half-band input and delay line all zero
    logic halfband_idle;

    always_comb begin
        halfband_idle = !cic_odd && cic_i == '0 && cic_q == '0;
        for (int tap = 1; tap <= 6; tap++) begin
            halfband_idle &= u_halfband_decimator.delay_i[tap] == '0;
            halfband_idle &= u_halfband_decimator.delay_q[tap] == '0;
        end
    end

    // Where the two differ after reset, the mutant's high cic_valid shifts
    // zeros into zeros and forms no sum. In reset the half-band is held.
    always_comb begin
        if (rst_n && mutant_valid != cic_valid) begin
            differ_idle: assert (!cic_valid && halfband_idle);
        end
        if (!rst_n && mutant_valid != cic_valid) begin
            differ_in_reset: assert (!cic_valid);
        end
    end

    // a reset released with no clock edge inside it leaves the two apart
`ifdef SPOIL
    always_comb begin
        if (rst_n) begin
            spoiled: assert (mutant_valid == cic_valid);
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
