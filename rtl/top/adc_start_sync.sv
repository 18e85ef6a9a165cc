// ============================================================================
// adc_start_sync.sv - start request into clk_adc, one adc_start pulse
// ============================================================================

module adc_start_sync (
    input  logic clk_adc,
    input  logic rst_adc_n,

    // clk_div2 side
    input  logic rst_div2_n,
    input  logic start_request,
    input  logic div2_clear_done,

    // one clk_adc cycle, to all four partitions
    output logic adc_start
);

    logic capture_n;
    logic search_reset_n;
    logic div2_ready;
    logic handshake_clear;
    logic request_sync;
    logic request_seen;

    // search logic reset seen in clk_adc, captured so that a short reset
    // is never missed, then asserted synchronously
    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_search_capture (
        .clk   (clk_adc),
        .rst_n (rst_div2_n),
        .clear (1'b0),
        .d     (1'b1),
        .q     (capture_n)
    );

    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_search_reset (
        .clk   (clk_adc),
        .rst_n (rst_adc_n),
        .clear (1'b0),
        .d     (capture_n),
        .q     (search_reset_n)
    );

    // after rst_adc_n, clk_div2 may still hold an old request toggle, so
    // requests are ignored until clk_div2 reports its side cleared
    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_div2_ready (
        .clk   (clk_adc),
        .rst_n (rst_adc_n),
        .clear (1'b0),
        .d     (div2_clear_done),
        .q     (div2_ready)
    );

    assign handshake_clear = !search_reset_n || !div2_ready;

    // start request
    sync_cell #(
        .STAGES      (4),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk_adc),
        .rst_n (rst_adc_n),
        .clear (handshake_clear),
        .d     (start_request),
        .q     (request_sync)
    );

    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            request_seen <= 1'b0;
            adc_start    <= 1'b0;
        end else if (handshake_clear) begin
            request_seen <= 1'b0;
            adc_start    <= 1'b0;
        end else begin
            request_seen <= request_sync;
            adc_start    <= request_sync != request_seen;
        end
    end

endmodule
