// ============================================================================
// window_buffer.sv - last 256 decimated samples for the correlators
// ============================================================================

module window_buffer
    import channel_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // decimated stream, clk_div4, one toggle per sample
    input  logic        dec_toggle,
    input  logic [17:0] dec_number,
    input  logic [7:0]  dec_i8,
    input  logic [7:0]  dec_q8,

    // read port, data two cycles after read_enable
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,

    // sample seen, and sample written at the end of this cycle
    output logic        sample_arrived,
    output logic        sample_written,
    output logic [17:0] sample_number
);

    logic        toggle_capture;
    logic        toggle_seen;
    logic [17:0] number_capture;
    logic [7:0]  i_capture;
    logic [7:0]  q_capture;
    logic        new_sample;
    logic        write_pending;
    logic        write_request;
    logic        write_grant;
    logic [63:0] write_mask;
    logic [63:0] sram_data;

    // decimated stream capture on every edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_capture <= 1'b0;
            toggle_seen    <= 1'b0;
            number_capture <= '0;
            i_capture      <= '0;
            q_capture      <= '0;
        end else begin
            toggle_capture <= dec_toggle;
            toggle_seen    <= toggle_capture;
            number_capture <= dec_number;
            i_capture      <= dec_i8;
            q_capture      <= dec_q8;
        end
    end

    assign new_sample = toggle_capture ^ toggle_seen;

    // A read owns the port, so a new sample waits for the next cycle
    // without a read. The captured word stays until the next toggle.
    assign write_request = new_sample | write_pending;
    assign write_grant   = write_request & ~read_enable;

    // Assertions count from the first reset that reaches this block: in a
    // two-state simulation from a random start, a reset that is low from
    // the start gives no falling edge and acts only at the block's first
    // clock edge, which for a divided clock comes after the release.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    // exactly one window write per decimated sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_request & read_enable;
            assert (!reset_seen || !(new_sample && write_pending));
        end
    end

    // one 16-bit lane per sample, I in the upper byte
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            write_mask[16 * lane +: 16] = {16{number_capture[1:0] == 2'(lane)}};
        end
    end

    // output straight into read_data
    sram_64x64 u_sram (
        .clk        (clk),
        .enable     (read_enable | write_request),
        .write      (write_grant),
        .read       (read_enable),
        .address    (read_enable ? read_address : number_capture[7:2]),
        .write_data ({4{i_capture, q_capture}}),
        .write_mask (write_mask),
        .read_data  (sram_data)
    );

    // The macro changes A_DOUT only on a read, so read_data keeps the last
    // word read through write and idle cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= sram_data;
        end
    end

    assign sample_arrived = new_sample;
    assign sample_written = write_grant;
    assign sample_number  = number_capture;

endmodule
