// ============================================================================
// sample_fifo.sv - asynchronous sample FIFO from clk_adc to clk_div4
// ============================================================================

module sample_fifo (
    // write side, clk_adc
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_valid,
    input  logic [11:0] write_i,
    input  logic [11:0] write_q,
    input  logic        write_zero,
    output logic        write_ready,

    // read side, clk_div4
    input  logic        read_clk,
    input  logic        read_rst_n,
    output logic        read_valid,
    output logic [11:0] read_i,
    output logic [11:0] read_q,
    output logic        read_zero,
    output logic        read_overflow
);

    localparam int DEPTH          = 16;
    localparam int ADDRESS_BITS   = 4;
    localparam int POINTER_BITS   = ADDRESS_BITS + 1;
    localparam int WORD_BITS      = 26;
    localparam int POINTER_STAGES = 4;

    // word layout: overflow, zero mark, I, Q
    logic [WORD_BITS-1:0] memory [DEPTH];

    logic                    write_either_rst_n;
    logic                    write_reset_synced;
    logic                    write_running;
    logic                    write_clear;
    logic                    write_full;
    logic                    write_accept;
    logic                    overflow_pending;
    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_binary_next;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] read_gray_synced;

    logic                    read_either_rst_n;
    logic                    read_reset_synced;
    logic                    read_running;
    logic                    read_clear;
    logic                    read_empty;
    logic                    read_take;
    logic [POINTER_BITS-1:0] read_binary;
    logic [POINTER_BITS-1:0] read_binary_next;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] write_gray_synced;
    logic                    word_overflow;
    logic                    word_zero;
    logic [11:0]             word_i;
    logic [11:0]             word_q;

    // ========================================================================
    // Crossing resets
    // ========================================================================

    // Each side clears its crossing state with a stretched, synchronous
    // assertion: a two-stage reset synchronizer, then two plain stages, so
    // the clear reaches the pointer copies on the third edge, before a
    // changed pointer leaves its four-stage synchronizer. The reset
    // synchronizer also takes the local reset, so a side that leaves its own
    // reset waits four edges, longer than the far side needs to clear the
    // pointer that it sends.
    assign write_either_rst_n = write_rst_n && read_rst_n;
    assign read_either_rst_n  = read_rst_n && write_rst_n;

    // into clk_adc
    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_write_reset_sync (
        .clk   (write_clk),
        .rst_n (write_either_rst_n),
        .clear (1'b0),
        .d     (1'b1),
        .q     (write_reset_synced)
    );

    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_write_reset_delay (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .clear (1'b0),
        .d     (write_reset_synced),
        .q     (write_running)
    );

    assign write_clear = !write_running;

    // into clk_div4
    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_read_reset_sync (
        .clk   (read_clk),
        .rst_n (read_either_rst_n),
        .clear (1'b0),
        .d     (1'b1),
        .q     (read_reset_synced)
    );

    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_read_reset_delay (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .clear (1'b0),
        .d     (read_reset_synced),
        .q     (read_running)
    );

    assign read_clear = !read_running;

    // ========================================================================
    // Write side
    // ========================================================================

    // read pointer into clk_adc
    for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_pointer_sync
        sync_cell #(
            .STAGES      (POINTER_STAGES),
            .RESET_VALUE (1'b0)
        ) u_sync (
            .clk   (write_clk),
            .rst_n (write_rst_n),
            .clear (write_clear),
            .d     (read_gray[bit_index]),
            .q     (read_gray_synced[bit_index])
        );
    end

    // full when the pointers differ in the wrap bit only
    assign write_full   = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                                          read_gray_synced[POINTER_BITS-3:0]};
    assign write_ready  = !write_clear && !write_full;
    assign write_accept = write_valid && write_ready;

    assign write_binary_next = write_binary + POINTER_BITS'(1);

    // write pointer
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_clear) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // overflow, carried with the next word taken
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            overflow_pending <= 1'b0;
        end else if (write_clear) begin
            overflow_pending <= 1'b0;
        end else if (write_accept) begin
            overflow_pending <= 1'b0;
        end else if (write_valid) begin
            overflow_pending <= 1'b1;
        end
    end

    // storage, not reset: a word is read only after its pointer has crossed
    always_ff @(posedge write_clk) begin
        if (write_accept) begin
            memory[write_binary[ADDRESS_BITS-1:0]] <= {overflow_pending, write_zero, write_i, write_q};
        end
    end

    // ========================================================================
    // Read side
    // ========================================================================

    // write pointer into clk_div4
    for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_pointer_sync
        sync_cell #(
            .STAGES      (POINTER_STAGES),
            .RESET_VALUE (1'b0)
        ) u_sync (
            .clk   (read_clk),
            .rst_n (read_rst_n),
            .clear (read_clear),
            .d     (write_gray[bit_index]),
            .q     (write_gray_synced[bit_index])
        );
    end

    assign read_empty = read_gray == write_gray_synced;
    assign read_take  = !read_clear && !read_empty;

    assign read_binary_next = read_binary + POINTER_BITS'(1);

    // read pointer
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_clear) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_take) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    assign {word_overflow, word_zero, word_i, word_q} = memory[read_binary[ADDRESS_BITS-1:0]];

    // output word, one per clk_div4 cycle at most
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_valid    <= 1'b0;
            read_overflow <= 1'b0;
            read_zero     <= 1'b0;
            read_i        <= '0;
            read_q        <= '0;
        end else begin
            read_valid    <= read_take;
            read_overflow <= read_take && word_overflow;
            read_zero     <= read_take && word_zero;
            if (read_take) begin
                read_i <= word_i;
                read_q <= word_q;
            end
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    // Gray pointers change one bit per edge, except when cleared
    a_write_gray_step: assert property (@(posedge write_clk) disable iff (!write_rst_n)
        $past(write_clear)
        || ((write_gray ^ $past(write_gray)) & ((write_gray ^ $past(write_gray)) - POINTER_BITS'(1))) == '0);

    a_read_gray_step: assert property (@(posedge read_clk) disable iff (!read_rst_n)
        $past(read_clear)
        || ((read_gray ^ $past(read_gray)) & ((read_gray ^ $past(read_gray)) - POINTER_BITS'(1))) == '0);

endmodule
