// ============================================================================
// adc_capture.sv - ADC input registers and sample zero mark
// ============================================================================

module adc_capture (
    input  logic        clk,
    input  logic        rst_n,

    // ADC port
    input  logic        adc_start,
    input  logic [11:0] adc_i,
    input  logic [11:0] adc_q,
    input  logic        adc_valid,

    // FIFO write port
    output logic        sample_valid,
    output logic [11:0] sample_i,
    output logic [11:0] sample_q,
    output logic        sample_zero,
    input  logic        sample_ready
);

    logic start_taken;
    logic zero_pending;

    // input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_i     <= '0;
            sample_q     <= '0;
            start_taken  <= 1'b0;
        end else begin
            sample_valid <= adc_valid;
            sample_i     <= adc_i;
            sample_q     <= adc_q;
            start_taken  <= adc_start;
        end
    end

    // sample zero mark
    // The mark stays pending until the FIFO takes a sample, so a sample that
    // is dropped while the FIFO is cleared or full does not lose it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_pending <= 1'b0;
        end else if (start_taken) begin
            zero_pending <= 1'b1;
        end else if (sample_valid && sample_ready) begin
            zero_pending <= 1'b0;
        end
    end

    assign sample_zero = zero_pending;

endmodule
