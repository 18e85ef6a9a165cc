// ============================================================================
// sample_fifo_tb.sv - FIFO order, overflow and single-domain resets
// ============================================================================

`timescale 1ns / 1ps

module sample_fifo_tb;

    // ADC and clk_div4 periods; a faster write period forces overflow
    localparam real WRITE_PERIOD_NS    = 32.552;
    localparam real READ_PERIOD_NS     = 29.197;
    localparam real OVERFLOW_PERIOD_NS = 21.7;
    localparam int  RECOVERY_CYCLES    = 8;

    typedef struct packed {
        logic [23:0] value;
        logic        zero;
        logic        overflow;
        logic        old;
    } entry_t;

    logic        write_clk;
    logic        write_rst_n;
    logic        write_valid;
    logic [11:0] write_i;
    logic [11:0] write_q;
    logic        write_zero;
    logic        write_ready;

    logic        read_clk;
    logic        read_rst_n;
    logic        read_valid;
    logic [11:0] read_i;
    logic [11:0] read_q;
    logic        read_zero;
    logic        read_overflow;

    real         write_period;
    logic        writing;
    logic        overflow_allowed;
    logic        old_window;
    logic        drop_pending;
    logic [23:0] sequence_value;
    logic        corrupt;
    logic        corrupted;

    entry_t      expected [$];
    int          errors;
    int          words_read;
    int          overflow_words;
    int          old_words_read;
    int          old_words_dropped;
    int          resets_write;
    int          resets_read;
    realtime     release_time;
    logic        recovery_open;

    sample_fifo u_dut (
        .write_clk     (write_clk),
        .write_rst_n   (write_rst_n),
        .write_valid   (write_valid),
        .write_i       (write_i),
        .write_q       (write_q),
        .write_zero    (write_zero),
        .write_ready   (write_ready),
        .read_clk      (read_clk),
        .read_rst_n    (read_rst_n),
        .read_valid    (read_valid),
        .read_i        (read_i),
        .read_q        (read_q),
        .read_zero     (read_zero),
        .read_overflow (read_overflow)
    );

    // ========================================================================
    // Clocks and watchdog
    // ========================================================================

    initial begin
        write_clk = 1'b0;
        #3.1;
        forever #(write_period / 2.0) write_clk = !write_clk;
    end

    initial begin
        read_clk = 1'b0;
        forever #(READ_PERIOD_NS / 2.0) read_clk = !read_clk;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL: watchdog");
        $fatal(1);
    end

    // ========================================================================
    // Writer: a continuous count, with a few idle cycles
    // ========================================================================

    always @(negedge write_clk) begin
        write_valid <= writing && $urandom_range(0, 99) >= 3;
        write_i     <= sequence_value[23:12];
        write_q     <= sequence_value[11:0];
        write_zero  <= sequence_value % 37 == 0;
    end

    // What the write port takes: values before this edge's updates.
    always @(posedge write_clk) begin
        if (write_valid) begin
            sequence_value <= sequence_value + 24'd1;
        end
        if (u_dut.write_clear) begin
            old_window <= 1'b0;
        end
        if (write_rst_n && write_valid && write_ready) begin
            expected.push_back('{value:    {write_i, write_q},
                                 zero:     write_zero,
                                 overflow: drop_pending,
                                 old:      old_window});
            drop_pending <= 1'b0;
            if (recovery_open) begin
                recovery_open <= 1'b0;
                if ($realtime - release_time > RECOVERY_CYCLES * write_period) begin
                    errors++;
                    $display("%t: first sample taken %0.1f ns after the release", $realtime,
                             $realtime - release_time);
                end
            end
        end else if (write_rst_n && write_valid && !u_dut.write_clear) begin
            drop_pending <= 1'b1;
            if (!overflow_allowed) begin
                errors++;
                $display("%t: sample %h dropped on a full FIFO", $realtime, {write_i, write_q});
            end
        end
        if (!write_rst_n || u_dut.write_clear) begin
            drop_pending <= 1'b0;
        end
    end

    // ========================================================================
    // Reader: every word in order, once; old words only before the clear
    // ========================================================================

    // A word shown at an edge was taken before it, so it is checked before
    // a clear seen at the same edge discards the remaining old words.
    always @(posedge read_clk) begin
        if (read_valid) begin
            check_word({read_i, read_q}, read_zero, read_overflow);
        end
        if (!read_rst_n || u_dut.read_clear) begin
            while (expected.size() > 0 && expected[0].old) begin
                void'(expected.pop_front());
                old_words_dropped++;
            end
        end
    end

    task automatic check_word(input logic [23:0] value, input logic zero, input logic overflow);
        entry_t head;
        while (expected.size() > 0 && expected[0].old && expected[0].value != value) begin
            void'(expected.pop_front());
            old_words_dropped++;
        end
        if (expected.size() == 0) begin
            errors++;
            $display("%t: word %h read, none expected", $realtime, value);
            return;
        end
        head = expected.pop_front();
        if (corrupt && !corrupted && words_read == 1000) begin
            head.value = head.value ^ 24'h1;
            corrupted  = 1'b1;
        end
        if (head.value != value || head.zero != zero || head.overflow != overflow) begin
            errors++;
            $display("%t: read %h zero %b overflow %b, expected %h zero %b overflow %b", $realtime,
                     value, zero, overflow, head.value, head.zero, head.overflow);
        end
        if (head.old) begin
            old_words_read++;
        end
        if (overflow) begin
            overflow_words++;
        end
        words_read++;
    endtask

    // ========================================================================
    // Resets of one domain, asserted at any time, released after an edge
    // ========================================================================

    task automatic mark_old();
        for (int index = 0; index < expected.size(); index++) begin
            expected[index].old = 1'b1;
        end
        old_window = 1'b1;
    endtask

    task automatic reset_write(input int cycles);
        #($urandom_range(0, 32000) / 1000.0);
        write_rst_n = 1'b0;
        mark_old();
        resets_write++;
        repeat (cycles) @(posedge write_clk);
        #0.5;
        write_rst_n = 1'b1;
        release_time  = $realtime;
        recovery_open = 1'b1;
    endtask

    task automatic reset_read(input int cycles);
        #($urandom_range(0, 29000) / 1000.0);
        read_rst_n = 1'b0;
        mark_old();
        resets_read++;
        repeat (cycles) @(posedge read_clk);
        #0.5;
        read_rst_n = 1'b1;
        release_time  = $realtime;
        recovery_open = 1'b1;
    endtask

    task automatic traffic(input int cycles);
        repeat (cycles) @(posedge write_clk);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        write_period      = WRITE_PERIOD_NS;
        writing           = 1'b1;
        write_rst_n       = 1'b0;
        read_rst_n        = 1'b0;
        write_valid       = 1'b0;
        write_i           = '0;
        write_q           = '0;
        write_zero        = 1'b0;
        sequence_value    = '0;
        overflow_allowed  = 1'b0;
        old_window        = 1'b0;
        drop_pending      = 1'b0;
        recovery_open     = 1'b0;
        errors            = 0;
        words_read        = 0;
        overflow_words    = 0;
        old_words_read    = 0;
        old_words_dropped = 0;
        resets_write      = 0;
        resets_read       = 0;
        corrupt           = $test$plusargs("corrupt");
        corrupted         = 1'b0;

        #100;
        write_rst_n = 1'b1;
        #37;
        read_rst_n = 1'b1;
        traffic(300);

        // each domain reset alone in mid-traffic, at many pointer phases
        for (int round = 0; round < 40; round++) begin
            reset_write($urandom_range(1, 6));
            traffic($urandom_range(40, 120));
            reset_read($urandom_range(1, 6));
            traffic($urandom_range(40, 120));
        end

        // both at once, overlapping
        for (int round = 0; round < 5; round++) begin
            fork
                reset_write($urandom_range(1, 4));
                reset_read($urandom_range(1, 4));
            join
            traffic(100);
        end

        // write faster than read: overflow flags on the word after a drop
        overflow_allowed = 1'b1;
        write_period     = OVERFLOW_PERIOD_NS;
        traffic(600);
        reset_read(3);
        traffic(200);
        write_period = WRITE_PERIOD_NS;
        traffic(100);
        overflow_allowed = 1'b0;
        traffic(100);

        // drain
        writing = 1'b0;
        repeat (40) @(posedge read_clk);
        if (expected.size() != 0) begin
            errors++;
            $display("%0d words never read", expected.size());
        end
        if (overflow_words == 0) begin
            errors++;
            $display("overflow never reached");
        end
        $display("resets: %0d write, %0d read; words read %0d, old words read %0d, dropped %0d, overflow words %0d",
                 resets_write, resets_read, words_read, old_words_read, old_words_dropped, overflow_words);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
