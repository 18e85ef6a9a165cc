// ============================================================================
// divider_phase_tb.sv - divided clocks against clk_core, reset and shift
// ============================================================================

`timescale 1ns/1ps

module divider_phase_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real CORE_HALF_NS = 3.64965;
    localparam real TEST_HALF_NS = 20.0;
    localparam real ADC_HALF_NS  = 16.27605;
    localparam real PCLK_HALF_NS = 10.0;

    // gate sets: the top's, then one for each partition
    localparam int SETS = `GATE_SETS;

    // edges after the release of rst_n, from the specification: the
    // synchronized core reset releases on edge 2, clk_div2 opens two edges
    // later and clk_div4 four
    localparam int FIRST_DIV2 = 4;
    localparam int FIRST_DIV4 = 6;

    // edges after scan shift that need not follow the counter
    localparam int SHIFT_EXIT_FREE = 2;

    localparam int CHECK_EDGES = 40;

    // Longer than the top's clk_core chain (18 flops when placed), so that
    // every divider flop leaves shift holding scan data
    localparam int LONG_SHIFT = 64;

    // ========================================================================
    // Ports of the design
    // ========================================================================

    logic        clk_core  = 1'b0;
    logic        rst_n     = 1'b1;
    logic        clk_adc   = 1'b0;
    logic        rst_adc_n = 1'b1;
    logic        pclk      = 1'b0;
    logic        presetn   = 1'b1;

    logic        rpt_clk;
    logic [31:0] rpt_data;
    logic        rpt_valid;
    logic        rpt_last;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [19:0] scan_in   = 20'd0;
    logic [19:0] scan_out;

    cell_search dut (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .clk_adc    (clk_adc),
        .rst_adc_n  (rst_adc_n),
        .adc0_i     (12'd0),
        .adc0_q     (12'd0),
        .adc0_valid (1'b0),
        .adc1_i     (12'd0),
        .adc1_q     (12'd0),
        .adc1_valid (1'b0),
        .adc2_i     (12'd0),
        .adc2_q     (12'd0),
        .adc2_valid (1'b0),
        .adc3_i     (12'd0),
        .adc3_q     (12'd0),
        .adc3_valid (1'b0),
        .rpt_clk    (rpt_clk),
        .rpt_data   (rpt_data),
        .rpt_valid  (rpt_valid),
        .rpt_last   (rpt_last),
        .rpt_ready  (1'b1),
        .pclk       (pclk),
        .presetn    (presetn),
        .paddr      (12'd0),
        .psel       (1'b0),
        .penable    (1'b0),
        .pwrite     (1'b0),
        .pwdata     (32'd0),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Gate outputs
    // ========================================================================

    wire [SETS-1:0] core_gate;
    wire [SETS-1:0] div2_gate;
    wire [SETS-1:0] div4_gate;

    // assigns from the run script, RTL or netlist names
    `include "probes.svh"

    // ========================================================================
    // Clocks
    // ========================================================================

    real core_half_ns = CORE_HALF_NS;

    initial begin
        forever begin
            #(core_half_ns);
            clk_core = ~clk_core;
        end
    end

    always #(ADC_HALF_NS)  clk_adc = ~clk_adc;
    always #(PCLK_HALF_NS) pclk    = ~pclk;

    // ========================================================================
    // Edge records
    // ========================================================================

    realtime core_time;
    int      core_rises = 0;

    int      core_count [SETS];
    int      div2_count [SETS];
    int      div4_count [SETS];
    realtime core_last  [SETS];
    realtime div2_last  [SETS];
    realtime div4_last  [SETS];

    always @(posedge clk_core) begin
        core_time = $realtime;
        core_rises++;
    end

    for (genvar s = 0; s < SETS; s++) begin : g_set
        initial begin
            core_count[s] = 0;
            div2_count[s] = 0;
            div4_count[s] = 0;
        end

        always @(posedge core_gate[s]) begin
            core_count[s]++;
            core_last[s] = $realtime;
        end

        always @(posedge div2_gate[s]) begin
            div2_count[s]++;
            div2_last[s] = $realtime;
        end

        always @(posedge div4_gate[s]) begin
            div4_count[s]++;
            div4_last[s] = $realtime;
        end
    end

    // ========================================================================
    // Checks, a quarter period after each clk_core edge
    // ========================================================================

    typedef enum int {
        IDLE,
        IN_RESET,
        AFTER_RESET,
        SHIFT,
        AFTER_SHIFT
    } check_mode;

    check_mode mode        = IDLE;
    string     phase       = "power-up";
    int        edge_number = 0;
    int        errors      = 0;
    int        checked     = 0;
    int        phase_start = 0;

    // edges seen at the last check
    int        core_seen   [SETS];
    int        div2_seen   [SETS];
    int        div4_seen   [SETS];

    // after scan shift, edges since each clock's last rise
    int        div2_gap;
    int        div4_gap;

    bit        core_rise   [SETS];
    bit        div2_rise   [SETS];
    bit        div4_rise   [SETS];

    task automatic report_error(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR %0t, %s, edge %0d: %s", $realtime, phase, edge_number, message);
        end
    endtask

    function automatic string set_name(input int s);
        if (s == 0) return "top";
        return $sformatf("u_channel%0d", s - 1);
    endfunction

    // Rises since the last check, each at most one and at the time of the
    // clk_core edge
    task automatic collect_rises;
        for (int s = 0; s < SETS; s++) begin
            core_rise[s] = core_count[s] != core_seen[s];
            div2_rise[s] = div2_count[s] != div2_seen[s];
            div4_rise[s] = div4_count[s] != div4_seen[s];
            if (core_count[s] - core_seen[s] > 1 || div2_count[s] - div2_seen[s] > 1
                || div4_count[s] - div4_seen[s] > 1) begin
                report_error($sformatf("%s: more than one rise in a clk_core cycle", set_name(s)));
            end
            if (core_rise[s] && core_last[s] != core_time) begin
                report_error($sformatf("%s: core gate rose at %0t, clk_core at %0t", set_name(s), core_last[s], core_time));
            end
            if (div2_rise[s] && div2_last[s] != core_time) begin
                report_error($sformatf("%s: clk_div2 rose at %0t, clk_core at %0t", set_name(s), div2_last[s], core_time));
            end
            if (div4_rise[s] && div4_last[s] != core_time) begin
                report_error($sformatf("%s: clk_div4 rose at %0t, clk_core at %0t", set_name(s), div4_last[s], core_time));
            end
            if (mode != IDLE && ($isunknown(core_gate[s]) || $isunknown(div2_gate[s]) || $isunknown(div4_gate[s]))) begin
                report_error($sformatf("%s: gate outputs %b %b %b", set_name(s), core_gate[s], div2_gate[s], div4_gate[s]));
            end
            core_seen[s] = core_count[s];
            div2_seen[s] = div2_count[s];
            div4_seen[s] = div4_count[s];
        end
    endtask

    // every gate set passes exactly the expected edges
    task automatic expect_rises(input bit core, input bit div2, input bit div4);
        for (int s = 0; s < SETS; s++) begin
            if (core_rise[s] != core || div2_rise[s] != div2 || div4_rise[s] != div4) begin
                report_error($sformatf("%s: core %0b div2 %0b div4 %0b, expected %0b %0b %0b", set_name(s),
                                       core_rise[s], div2_rise[s], div4_rise[s], core, div2, div4));
            end
        end
        checked++;
    endtask

    always @(posedge clk_core) begin
        #(core_half_ns / 2.0);
        edge_number++;
        collect_rises;
        case (mode)
            IN_RESET: begin
                if (edge_number > 1) expect_rises(1'b1, 1'b0, 1'b0);
            end

            AFTER_RESET: begin
                expect_rises(1'b1,
                             edge_number >= FIRST_DIV2 && (edge_number - FIRST_DIV2) % 2 == 0,
                             edge_number >= FIRST_DIV4 && (edge_number - FIRST_DIV4) % 4 == 0);
            end

            SHIFT: begin
                expect_rises(1'b1, 1'b1, 1'b1);
            end

            // From the third edge: div2 every second edge and div4 every
            // fourth, on a div2 edge, the same in every set
            AFTER_SHIFT: begin
                if (edge_number > SHIFT_EXIT_FREE) begin
                    if (edge_number == SHIFT_EXIT_FREE + 1) begin
                        div2_gap = div2_rise[0] ? 0 : 1;
                        div4_gap = div4_rise[0] ? 0 : -1;
                    end else begin
                        div2_gap++;
                        if (div2_rise[0] != (div2_gap == 2)) begin
                            report_error($sformatf("clk_div2 rise %0b %0d edges after its last rise",
                                                   div2_rise[0], div2_gap));
                        end
                        if (div2_rise[0]) div2_gap = 0;
                        if (div4_gap >= 0) div4_gap++;
                        if (div4_rise[0]) begin
                            if (div4_gap >= 0 && div4_gap != 4) begin
                                report_error($sformatf("clk_div4 rose %0d edges after its last rise", div4_gap));
                            end
                            div4_gap = 0;
                        end else if (div4_gap >= 4 || (div4_gap < 0 && edge_number >= SHIFT_EXIT_FREE + 4)) begin
                            report_error("clk_div4 did not rise within four edges");
                        end
                    end
                    if (div4_rise[0] && !div2_rise[0]) begin
                        report_error("clk_div4 rose without clk_div2");
                    end
                    expect_rises(1'b1, div2_rise[0], div4_rise[0]);
                end
            end

            default: ;
        endcase
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic enter(input check_mode next, input string name);
        if (errors > phase_start) begin
            $display("ERROR %0d in phase %s", errors - phase_start, phase);
        end
        phase_start = errors;
        edge_number = 0;
        mode        = next;
        phase       = name;
        $display("phase %s at %0t", name, $realtime);
    endtask

    // rst_n released between edges, then CHECK_EDGES edges checked
    task automatic reset_core(input string name);
        if (rst_n) begin
            @(negedge clk_core);
            #1;
            rst_n = 1'b0;
        end
        enter(IN_RESET, {name, ", in reset"});
        repeat (6) @(negedge clk_core);
        #1;
        rst_n     = 1'b1;
        rst_adc_n = 1'b1;
        presetn   = 1'b1;
        enter(AFTER_RESET, {name, ", after release"});
        repeat (CHECK_EDGES) @(negedge clk_core);
    endtask

    // Shift at test_clk for a number of edges with random scan data, then
    // back to functional mode and clk_core with no reset
    task automatic scan_shift(input int edges);
        @(negedge clk_core);
        #1;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        core_half_ns = TEST_HALF_NS;
        enter(SHIFT, $sformatf("shift of %0d edges", edges));
        repeat (edges) begin
            @(negedge clk_core);
            scan_in = $random;
        end
        #1;
        scan_en   = 1'b0;
        test_mode = 1'b0;
        core_half_ns = CORE_HALF_NS;
        enter(AFTER_SHIFT, $sformatf("after shift of %0d edges", edges));
        repeat (CHECK_EDGES) @(negedge clk_core);
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 1);
        for (int s = 0; s < SETS; s++) begin
            core_seen[s] = 0;
            div2_seen[s] = 0;
            div4_seen[s] = 0;
        end

        // power-up, every reset together before the first clk_core edge
        #1;
        rst_n     = 1'b0;
        rst_adc_n = 1'b0;
        presetn   = 1'b0;
        reset_core("power-up reset");

        reset_core("second reset");

        // exits at each phase of the counter, and one after a longer shift
        for (int edges = 17; edges <= 20; edges++) begin
            scan_shift(edges);
        end
        scan_shift(LONG_SHIFT);

        reset_core("reset after shift");
        enter(IDLE, "end");

        $display("gate sets %0d, checked edges %0d, errors %0d", SETS, checked, errors);
        if (errors == 0 && checked > 0) begin
            $display("PASS divider_phase at %0t", $realtime);
        end else begin
            $display("FAIL divider_phase: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #1000000;
        $display("FAIL divider_phase: watchdog at %0t, %s", $realtime, phase);
        $finish;
    end

endmodule
