// ============================================================================
// cell_search.sv - four-antenna LTE cell searcher, top level
// ============================================================================

module cell_search (
    // core clock and reset
    input  logic        clk_core,
    input  logic        rst_n,

    // ADC clock, reset and channels
    input  logic        clk_adc,
    input  logic        rst_adc_n,
    input  logic [11:0] adc0_i,
    input  logic [11:0] adc0_q,
    input  logic        adc0_valid,
    input  logic [11:0] adc1_i,
    input  logic [11:0] adc1_q,
    input  logic        adc1_valid,
    input  logic [11:0] adc2_i,
    input  logic [11:0] adc2_q,
    input  logic        adc2_valid,
    input  logic [11:0] adc3_i,
    input  logic [11:0] adc3_q,
    input  logic        adc3_valid,

    // report stream
    output logic        rpt_clk,
    output logic [31:0] rpt_data,
    output logic        rpt_valid,
    output logic        rpt_last,
    input  logic        rpt_ready,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);


    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic              core_clock;
    logic              div2_clock;
    logic              div4_clock;
    logic              adc_clock;
    logic              apb_clock;
    logic [3:0]        div2_enable;
    logic [3:0]        div4_enable;

    logic              rst_core_n;
    logic              rst_div2_n;
    logic              rst_div4_n;
    logic              rst_adc_sync_n;
    logic              rst_pclk_n;

    clock_divider u_clock_divider (
        .clk_core    (clk_core),
        .rst_n       (rst_core_n),
        .test_mode   (test_mode),
        .div2_enable (div2_enable),
        .div4_enable (div4_enable),
        .core_clock  (core_clock),
        .div2_clock  (div2_clock),
        .div4_clock  (div4_clock)
    );

    // scan shift runs the clk_adc and pclk roots on clk_core
    clock_mux u_adc_clock_mux (
        .clk0    (clk_adc),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (adc_clock)
    );

    clock_mux u_apb_clock_mux (
        .clk0    (pclk),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (apb_clock)
    );

    // forwarded report clock, a generated clock on the port
    assign rpt_clk = div2_clock;

    reset_sync u_core_reset (
        .clk        (core_clock),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_core_n)
    );

    reset_sync u_div2_reset (
        .clk        (div2_clock),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_div2_n)
    );

    reset_sync u_div4_reset (
        .clk        (div4_clock),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_div4_n)
    );

    reset_sync u_adc_reset (
        .clk        (adc_clock),
        .rst_n      (rst_adc_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_adc_sync_n)
    );

    reset_sync u_apb_reset (
        .clk        (apb_clock),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .rst_sync_n (rst_pclk_n)
    );

    // ========================================================================
    // Partitions, west to east
    // ========================================================================

    logic              adc_start;

    logic [3:0]        ctl_search;
    logic              ctl_cp_request;
    logic [17:0]       ctl_cp_position;
    logic [16:0]       ctl_cp_hypothesis;
    logic [8:0]        ctl_cp_offset;
    logic              ctl_cp_step;

    logic [3:0]        energy_valid;
    logic [3:0][13:0]  energy_index;
    logic [3:0][15:0]  energy_root25;
    logic [3:0][15:0]  energy_root29;
    logic [3:0][15:0]  energy_root34;
    logic [3:0]        lag_valid;
    logic [3:0][13:0]  lag_index;
    logic [3:0][15:0]  lag_metric;
    logic [3:0]        cp_valid;
    logic [3:0][4:0]   cp_offset;
    logic [3:0][29:0]  cp_real;
    logic [3:0][29:0]  cp_imag;
    logic [3:0]        status_overflow;
    logic [3:0]        status_late;

    logic              search_start;
    logic [2:0]        half_frames;
    logic [3:0]        channel_enable;
    logic [4:0]        energy_shift;
    logic [4:0]        lag_shift;

    channel u_channel0 (
        .clk_adc           (adc_clock),
        .rst_adc_n         (rst_adc_sync_n),
        .adc_start         (adc_start),
        .adc_i             (adc0_i),
        .adc_q             (adc0_q),
        .adc_valid         (adc0_valid),
        .clk_core          (clk_core),
        .div2_enable       (div2_enable[0]),
        .div4_enable       (div4_enable[0]),
        .rst_core_n        (rst_core_n),
        .rst_div2_n        (rst_div2_n),
        .rst_div4_n        (rst_div4_n),
        .ctl_search        (ctl_search[0]),
        .ctl_half_frames   (half_frames),
        .ctl_energy_shift  (energy_shift),
        .ctl_lag_shift     (lag_shift),
        .ctl_cp_request    (ctl_cp_request),
        .ctl_cp_position   (ctl_cp_position),
        .ctl_cp_hypothesis (ctl_cp_hypothesis),
        .ctl_cp_offset     (ctl_cp_offset),
        .ctl_cp_step       (ctl_cp_step),
        .energy_valid      (energy_valid[0]),
        .energy_index      (energy_index[0]),
        .energy_root25     (energy_root25[0]),
        .energy_root29     (energy_root29[0]),
        .energy_root34     (energy_root34[0]),
        .lag_valid         (lag_valid[0]),
        .lag_index         (lag_index[0]),
        .lag_metric        (lag_metric[0]),
        .cp_valid          (cp_valid[0]),
        .cp_offset         (cp_offset[0]),
        .cp_real           (cp_real[0]),
        .cp_imag           (cp_imag[0]),
        .status_overflow   (status_overflow[0]),
        .status_late       (status_late[0]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4])
    );

    channel u_channel1 (
        .clk_adc           (adc_clock),
        .rst_adc_n         (rst_adc_sync_n),
        .adc_start         (adc_start),
        .adc_i             (adc1_i),
        .adc_q             (adc1_q),
        .adc_valid         (adc1_valid),
        .clk_core          (clk_core),
        .div2_enable       (div2_enable[1]),
        .div4_enable       (div4_enable[1]),
        .rst_core_n        (rst_core_n),
        .rst_div2_n        (rst_div2_n),
        .rst_div4_n        (rst_div4_n),
        .ctl_search        (ctl_search[1]),
        .ctl_half_frames   (half_frames),
        .ctl_energy_shift  (energy_shift),
        .ctl_lag_shift     (lag_shift),
        .ctl_cp_request    (ctl_cp_request),
        .ctl_cp_position   (ctl_cp_position),
        .ctl_cp_hypothesis (ctl_cp_hypothesis),
        .ctl_cp_offset     (ctl_cp_offset),
        .ctl_cp_step       (ctl_cp_step),
        .energy_valid      (energy_valid[1]),
        .energy_index      (energy_index[1]),
        .energy_root25     (energy_root25[1]),
        .energy_root29     (energy_root29[1]),
        .energy_root34     (energy_root34[1]),
        .lag_valid         (lag_valid[1]),
        .lag_index         (lag_index[1]),
        .lag_metric        (lag_metric[1]),
        .cp_valid          (cp_valid[1]),
        .cp_offset         (cp_offset[1]),
        .cp_real           (cp_real[1]),
        .cp_imag           (cp_imag[1]),
        .status_overflow   (status_overflow[1]),
        .status_late       (status_late[1]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8])
    );

    channel u_channel2 (
        .clk_adc           (adc_clock),
        .rst_adc_n         (rst_adc_sync_n),
        .adc_start         (adc_start),
        .adc_i             (adc2_i),
        .adc_q             (adc2_q),
        .adc_valid         (adc2_valid),
        .clk_core          (clk_core),
        .div2_enable       (div2_enable[2]),
        .div4_enable       (div4_enable[2]),
        .rst_core_n        (rst_core_n),
        .rst_div2_n        (rst_div2_n),
        .rst_div4_n        (rst_div4_n),
        .ctl_search        (ctl_search[2]),
        .ctl_half_frames   (half_frames),
        .ctl_energy_shift  (energy_shift),
        .ctl_lag_shift     (lag_shift),
        .ctl_cp_request    (ctl_cp_request),
        .ctl_cp_position   (ctl_cp_position),
        .ctl_cp_hypothesis (ctl_cp_hypothesis),
        .ctl_cp_offset     (ctl_cp_offset),
        .ctl_cp_step       (ctl_cp_step),
        .energy_valid      (energy_valid[2]),
        .energy_index      (energy_index[2]),
        .energy_root25     (energy_root25[2]),
        .energy_root29     (energy_root29[2]),
        .energy_root34     (energy_root34[2]),
        .lag_valid         (lag_valid[2]),
        .lag_index         (lag_index[2]),
        .lag_metric        (lag_metric[2]),
        .cp_valid          (cp_valid[2]),
        .cp_offset         (cp_offset[2]),
        .cp_real           (cp_real[2]),
        .cp_imag           (cp_imag[2]),
        .status_overflow   (status_overflow[2]),
        .status_late       (status_late[2]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12])
    );

    channel u_channel3 (
        .clk_adc           (adc_clock),
        .rst_adc_n         (rst_adc_sync_n),
        .adc_start         (adc_start),
        .adc_i             (adc3_i),
        .adc_q             (adc3_q),
        .adc_valid         (adc3_valid),
        .clk_core          (clk_core),
        .div2_enable       (div2_enable[3]),
        .div4_enable       (div4_enable[3]),
        .rst_core_n        (rst_core_n),
        .rst_div2_n        (rst_div2_n),
        .rst_div4_n        (rst_div4_n),
        .ctl_search        (ctl_search[3]),
        .ctl_half_frames   (half_frames),
        .ctl_energy_shift  (energy_shift),
        .ctl_lag_shift     (lag_shift),
        .ctl_cp_request    (ctl_cp_request),
        .ctl_cp_position   (ctl_cp_position),
        .ctl_cp_hypothesis (ctl_cp_hypothesis),
        .ctl_cp_offset     (ctl_cp_offset),
        .ctl_cp_step       (ctl_cp_step),
        .energy_valid      (energy_valid[3]),
        .energy_index      (energy_index[3]),
        .energy_root25     (energy_root25[3]),
        .energy_root29     (energy_root29[3]),
        .energy_root34     (energy_root34[3]),
        .lag_valid         (lag_valid[3]),
        .lag_index         (lag_index[3]),
        .lag_metric        (lag_metric[3]),
        .cp_valid          (cp_valid[3]),
        .cp_offset         (cp_offset[3]),
        .cp_real           (cp_real[3]),
        .cp_imag           (cp_imag[3]),
        .status_overflow   (status_overflow[3]),
        .status_late       (status_late[3]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[19:16]),
        .scan_out          (scan_out[19:16])
    );

    // the top's own chains are inserted after synthesis
    assign scan_out[3:0] = 4'd0;

    // ========================================================================
    // Control, APB and ADC start
    // ========================================================================

    logic              start;
    logic [2:0]        start_half_frames;
    logic [3:0]        start_channel_enable;
    logic [4:0]        start_energy_shift;
    logic [4:0]        start_lag_shift;
    logic [11:0]       status;
    logic [16:0]       hypotheses;
    logic              report_read;
    logic [4:0]        report_read_index;
    logic [31:0]       report_read_word;
    logic              adc_start_request;
    logic              adc_clear_done;

    apb_regs u_apb_regs (
        .pclk                 (apb_clock),
        .rst_pclk_n           (rst_pclk_n),
        .paddr                (paddr),
        .psel                 (psel),
        .penable              (penable),
        .pwrite               (pwrite),
        .pwdata               (pwdata),
        .prdata               (prdata),
        .pready               (pready),
        .pslverr              (pslverr),
        .clk_div2             (div2_clock),
        .rst_div2_n           (rst_div2_n),
        .start                (start),
        .start_half_frames    (start_half_frames),
        .start_channel_enable (start_channel_enable),
        .start_energy_shift   (start_energy_shift),
        .start_lag_shift      (start_lag_shift),
        .status               (status),
        .hypotheses           (hypotheses),
        .report_read          (report_read),
        .report_index         (report_read_index),
        .report_word          (report_read_word)
    );

    adc_start_sync u_adc_start_sync (
        .clk_adc         (adc_clock),
        .rst_adc_n       (rst_adc_sync_n),
        .rst_div2_n      (rst_div2_n),
        .start_request   (adc_start_request),
        .div2_clear_done (adc_clear_done),
        .adc_start       (adc_start)
    );

    logic              sum_valid;
    logic [2:0]        sum_half_frame;
    logic [13:0]       sum_index;
    logic [2:0][17:0]  sum_energy;
    logic              final_valid;
    logic [13:0]       final_index;
    logic [2:0][15:0]  final_energy;
    logic              final_done;
    logic              saturation;
    logic [23:0][13:0] candidate_index;
    logic [23:0][15:0] candidate_energy;
    logic              decision_valid;
    logic [1:0]        decision_root;
    logic [13:0]       decision_index;
    logic              decision_agree;
    logic [13:0]       lag_peak_index;
    logic [17:0]       lag_peak_metric;
    logic [16:0]       lag_position;
    logic              pass_start;
    logic              pass_done;
    logic [6:0]        pass_peak_offset;
    logic              pass_peak_valid;
    logic [15:0]       pass_peak_phase;
    logic [6:0]        pass_upper_offset;

    logic [1:0]        root;
    logic              agree;
    logic [13:0]       coarse_index;
    logic [17:0]       timing;
    logic              pass1_valid;
    logic              pass2_valid;
    logic [4:0]        pass1_offset;
    logic [6:0]        pass2_offset;
    logic [15:0]       phase;
    logic [8:0]        offset2;
    logic              stream_start;
    logic              stream_done;

    search_control u_search_control (
        .clk                  (div2_clock),
        .rst_n                (rst_div2_n),
        .start                (start),
        .start_half_frames    (start_half_frames),
        .start_channel_enable (start_channel_enable),
        .start_energy_shift   (start_energy_shift),
        .start_lag_shift      (start_lag_shift),
        .rst_adc_n            (rst_adc_sync_n),
        .adc_start_request    (adc_start_request),
        .adc_clear_done       (adc_clear_done),
        .search_start         (search_start),
        .half_frames          (half_frames),
        .channel_enable       (channel_enable),
        .energy_shift         (energy_shift),
        .lag_shift            (lag_shift),
        .ctl_search           (ctl_search),
        .ctl_cp_request       (ctl_cp_request),
        .ctl_cp_position      (ctl_cp_position),
        .ctl_cp_hypothesis    (ctl_cp_hypothesis),
        .ctl_cp_offset        (ctl_cp_offset),
        .ctl_cp_step          (ctl_cp_step),
        .status_overflow      (status_overflow),
        .status_late          (status_late),
        .sum_valid            (sum_valid),
        .saturation           (saturation),
        .decision_valid       (decision_valid),
        .decision_root        (decision_root),
        .decision_index       (decision_index),
        .decision_agree       (decision_agree),
        .pass_start           (pass_start),
        .pass_done            (pass_done),
        .pass_peak_offset     (pass_peak_offset),
        .pass_peak_valid      (pass_peak_valid),
        .pass_peak_phase      (pass_peak_phase),
        .pass_upper_offset    (pass_upper_offset),
        .status               (status),
        .hypotheses           (hypotheses),
        .root                 (root),
        .agree                (agree),
        .coarse_index         (coarse_index),
        .timing               (timing),
        .pass1_valid          (pass1_valid),
        .pass2_valid          (pass2_valid),
        .pass1_offset         (pass1_offset),
        .pass2_offset         (pass2_offset),
        .phase                (phase),
        .offset2              (offset2),
        .stream_start         (stream_start),
        .stream_done          (stream_done)
    );

    // ========================================================================
    // Combining, clk_div2
    // ========================================================================

    energy_combiner u_energy_combiner (
        .clk            (div2_clock),
        .rst_n          (rst_div2_n),
        .search_start   (search_start),
        .channel_enable (channel_enable),
        .half_frames    (half_frames),
        .energy_valid   (energy_valid),
        .energy_index   (energy_index),
        .energy_root25  (energy_root25),
        .energy_root29  (energy_root29),
        .energy_root34  (energy_root34),
        .status_late    (status_late),
        .sum_valid      (sum_valid),
        .sum_half_frame (sum_half_frame),
        .sum_index      (sum_index),
        .sum_energy     (sum_energy)
    );

    energy_accumulator u_energy_accumulator (
        .clk            (div2_clock),
        .rst_n          (rst_div2_n),
        .search_start   (search_start),
        .half_frames    (half_frames),
        .sum_valid      (sum_valid),
        .sum_index      (sum_index),
        .sum_energy     (sum_energy),
        .lag_position   (lag_position),
        .final_valid    (final_valid),
        .final_index    (final_index),
        .final_energy   (final_energy),
        .final_done     (final_done),
        .saturation     (saturation)
    );

    lag_combiner u_lag_combiner (
        .clk            (div2_clock),
        .rst_n          (rst_div2_n),
        .search_start   (search_start),
        .channel_enable (channel_enable),
        .half_frames    (half_frames),
        .lag_valid      (lag_valid),
        .lag_index      (lag_index),
        .lag_metric     (lag_metric),
        .peak_index     (lag_peak_index),
        .peak_metric    (lag_peak_metric),
        .position       (lag_position)
    );

    peak_sorter u_peak_sorter (
        .clk              (div2_clock),
        .rst_n            (rst_div2_n),
        .search_start     (search_start),
        .final_valid      (final_valid),
        .final_index      (final_index),
        .final_energy     (final_energy),
        .final_done       (final_done),
        .lag_peak_index   (lag_peak_index),
        .candidate_index  (candidate_index),
        .candidate_energy (candidate_energy),
        .decision_valid   (decision_valid),
        .decision_root    (decision_root),
        .decision_index   (decision_index),
        .decision_agree   (decision_agree)
    );

    cp_combiner u_cp_combiner (
        .clk            (div2_clock),
        .rst_n          (rst_div2_n),
        .pass_start     (pass_start),
        .pass_step      (ctl_cp_step),
        .channel_enable (channel_enable),
        .cp_valid       (cp_valid),
        .cp_offset      (cp_offset),
        .cp_real        (cp_real),
        .cp_imag        (cp_imag),
        .pass_done      (pass_done),
        .peak_offset    (pass_peak_offset),
        .peak_valid     (pass_peak_valid),
        .peak_phase     (pass_peak_phase),
        .upper_offset   (pass_upper_offset)
    );

    // ========================================================================
    // Report
    // ========================================================================

    report_stream u_report_stream (
        .clk               (div2_clock),
        .rst_n             (rst_div2_n),
        .stream_start      (stream_start),
        .stream_done       (stream_done),
        .channel_enable    (channel_enable),
        .half_frames       (half_frames),
        .saturation        (status[2]),
        .adc_reset         (status[3]),
        .overflow          (status[7:4]),
        .late              (status[11:8]),
        .root              (root),
        .agree             (agree),
        .coarse_index      (coarse_index),
        .timing            (timing),
        .pass1_valid       (pass1_valid),
        .pass2_valid       (pass2_valid),
        .pass1_offset      (pass1_offset),
        .pass2_offset      (pass2_offset),
        .phase             (phase),
        .offset2           (offset2),
        .lag_peak_metric   (lag_peak_metric),
        .lag_peak_index    (lag_peak_index),
        .candidate_index   (candidate_index),
        .candidate_energy  (candidate_energy),
        .report_read       (report_read),
        .report_read_index (report_read_index),
        .report_read_word  (report_read_word),
        .rpt_data          (rpt_data),
        .rpt_valid         (rpt_valid),
        .rpt_last          (rpt_last),
        .rpt_ready         (rpt_ready)
    );

    // ========================================================================
    // Crossings between the synchronous clocks
    // ========================================================================

    for (genvar c = 0; c < 4; c++) begin : g_crossing_check
        // clk_div2 reads the clk_div4 prefix sums: the word holds between
        // toggles and each toggle brings the next offset, one capture each
        assert property (@(posedge div2_clock) disable iff (!rst_div2_n)
                         ($changed(cp_valid[c])
                          || ($stable(cp_offset[c]) && $stable(cp_real[c])
                              && $stable(cp_imag[c]))));

        assert property (@(posedge div2_clock) disable iff (!rst_div2_n)
                         (!$changed(cp_valid[c])
                          || cp_offset[c] == $past(cp_offset[c]) + 5'd1
                          || cp_offset[c] == 5'd0));

        // clk_div2 reads the clk_core energies, held for one clk_div2 edge
        assert property (@(posedge div2_clock) disable iff (!rst_div2_n)
                         (!energy_valid[c] || !$past(energy_valid[c])));
    end

endmodule
