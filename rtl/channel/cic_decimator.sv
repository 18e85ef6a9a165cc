// ============================================================================
// cic_decimator.sv - third-order CIC, decimation by 8
// ============================================================================

module cic_decimator (
    input  logic        clk,
    input  logic        rst_n,

    // full-rate samples from the FIFO
    input  logic        in_valid,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,
    input  logic        in_zero,

    // full-rate tap, one cycle per sample
    output logic        full_valid,
    output logic [20:0] full_number,
    output logic [7:0]  full_i8,
    output logic [7:0]  full_q8,

    // decimated output, one cycle per output j
    output logic        cic_valid,
    output logic [11:0] cic_i,
    output logic [11:0] cic_q,
    output logic        cic_odd,
    output logic        cic_first
);

    localparam int WIDTH = 21;

    logic [3:0]       phase;
    logic [3:0]       sample_phase;
    logic             restart_pending;
    logic             sample_decimate;

    // integrator and comb pipeline, one stage per cycle
    logic [1:0]       stage_valid;
    logic [4:0]       stage_decimate;

    logic [WIDTH-1:0] integrator1_i;
    logic [WIDTH-1:0] integrator1_q;
    logic [WIDTH-1:0] integrator2_i;
    logic [WIDTH-1:0] integrator2_q;
    logic [WIDTH-1:0] integrator3_i;
    logic [WIDTH-1:0] integrator3_q;

    logic [WIDTH-1:0] comb1_i;
    logic [WIDTH-1:0] comb1_q;
    logic [WIDTH-1:0] comb2_i;
    logic [WIDTH-1:0] comb2_q;
    logic [WIDTH-1:0] comb1_delay_i;
    logic [WIDTH-1:0] comb1_delay_q;
    logic [WIDTH-1:0] comb2_delay_i;
    logic [WIDTH-1:0] comb2_delay_q;
    logic [WIDTH-1:0] comb3_delay_i;
    logic [WIDTH-1:0] comb3_delay_q;

    // v = (x + 8) >> 4, 2,040 and up saturating to 127
    function automatic logic [7:0] nearest8(input logic [11:0] value);
        if (value[11:3] == 9'h0FF) begin
            nearest8 = 8'h7F;
        end else begin
            nearest8 = value[11:4] + {7'd0, value[3]};
        end
    endfunction

    // ========================================================================
    // Sample phase
    // ========================================================================

    // Sample zero takes phase 0, so output j falls on f = 8j + 7 and an odd j
    // completes decimated sample (j - 1) / 2 in the half-band.
    assign sample_phase    = in_zero ? 4'd0 : phase + 4'd1;
    assign sample_decimate = sample_phase[2:0] == 3'd7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase           <= 4'd15;
            restart_pending <= 1'b0;
        end else if (in_valid) begin
            phase           <= sample_phase;
            restart_pending <= in_zero || (restart_pending && sample_phase != 4'd15);
        end
    end

    // output parity and restart, held from one decimation point to the next
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cic_odd   <= 1'b0;
            cic_first <= 1'b0;
        end else if (in_valid && sample_decimate) begin
            cic_odd   <= sample_phase[3];
            cic_first <= restart_pending && sample_phase == 4'd15;
        end
    end

    // ========================================================================
    // Full-rate tap
    // ========================================================================

    // the count reads all ones from reset until the first sample zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_valid  <= 1'b0;
            full_number <= '1;
            full_i8     <= '0;
            full_q8     <= '0;
        end else begin
            full_valid <= in_valid;
            if (in_valid) begin
                full_i8 <= nearest8(in_i);
                full_q8 <= nearest8(in_q);
                if (in_zero) begin
                    full_number <= '0;
                end else if (full_number != '1) begin
                    full_number <= full_number + 21'd1;
                end
            end
        end
    end

    // ========================================================================
    // Integrators, full rate, wrapping
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid    <= '0;
            stage_decimate <= '0;
        end else begin
            stage_valid    <= {stage_valid[0], in_valid};
            stage_decimate <= {stage_decimate[3:0], in_valid && sample_decimate};
        end
    end

    // stage 0: first integrator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator1_i <= '0;
            integrator1_q <= '0;
        end else if (in_valid) begin
            integrator1_i <= integrator1_i + WIDTH'($signed(in_i));
            integrator1_q <= integrator1_q + WIDTH'($signed(in_q));
        end
    end

    // stage 1: second integrator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator2_i <= '0;
            integrator2_q <= '0;
        end else if (stage_valid[0]) begin
            integrator2_i <= integrator2_i + integrator1_i;
            integrator2_q <= integrator2_q + integrator1_q;
        end
    end

    // stage 2: third integrator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator3_i <= '0;
            integrator3_q <= '0;
        end else if (stage_valid[1]) begin
            integrator3_i <= integrator3_i + integrator2_i;
            integrator3_q <= integrator3_q + integrator2_q;
        end
    end

    // ========================================================================
    // Combs, one output in eight
    // ========================================================================

    // stage 3: first comb
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb1_i       <= '0;
            comb1_q       <= '0;
            comb1_delay_i <= '0;
            comb1_delay_q <= '0;
        end else if (stage_decimate[2]) begin
            comb1_i       <= integrator3_i - comb1_delay_i;
            comb1_q       <= integrator3_q - comb1_delay_q;
            comb1_delay_i <= integrator3_i;
            comb1_delay_q <= integrator3_q;
        end
    end

    // stage 4: second comb
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb2_i       <= '0;
            comb2_q       <= '0;
            comb2_delay_i <= '0;
            comb2_delay_q <= '0;
        end else if (stage_decimate[3]) begin
            comb2_i       <= comb1_i - comb2_delay_i;
            comb2_q       <= comb1_q - comb2_delay_q;
            comb2_delay_i <= comb1_i;
            comb2_delay_q <= comb1_q;
        end
    end

    // stage 5: third comb, 12-bit output c = raw >> 9
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb3_delay_i <= '0;
            comb3_delay_q <= '0;
            cic_i         <= '0;
            cic_q         <= '0;
        end else if (stage_decimate[4]) begin
            comb3_delay_i <= comb2_i;
            comb3_delay_q <= comb2_q;
            cic_i         <= 12'((comb2_i - comb3_delay_i) >> 9);
            cic_q         <= 12'((comb2_q - comb3_delay_q) >> 9);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cic_valid <= 1'b0;
        end else begin
            cic_valid <= stage_decimate[4];
        end
    end

endmodule
