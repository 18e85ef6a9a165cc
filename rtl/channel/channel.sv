// ============================================================================
// channel.sv - one antenna's decimation and correlation partition
// ============================================================================

module channel
    import channel_pkg::*;
(
    // ADC, clk_adc
    input  logic        clk_adc,
    input  logic        rst_adc_n,
    input  logic        adc_start,
    input  logic [11:0] adc_i,
    input  logic [11:0] adc_q,
    input  logic        adc_valid,

    // clocks, enables and resets
    input  logic        clk_core,
    input  logic        div2_enable,
    input  logic        div4_enable,
    input  logic        rst_core_n,
    input  logic        rst_div2_n,
    input  logic        rst_div4_n,

    // control, clk_div2
    input  logic        ctl_search,
    input  logic [2:0]  ctl_half_frames,
    input  logic [4:0]  ctl_energy_shift,
    input  logic [4:0]  ctl_lag_shift,
    input  logic        ctl_cp_request,
    input  logic [17:0] ctl_cp_position,
    input  logic [16:0] ctl_cp_hypothesis,
    input  logic [8:0]  ctl_cp_offset,
    input  logic        ctl_cp_step,

    // energies, clk_core
    output logic        energy_valid,
    output logic [13:0] energy_index,
    output logic [15:0] energy_root25,
    output logic [15:0] energy_root29,
    output logic [15:0] energy_root34,

    // long-lag metric, clk_div2
    output logic        lag_valid,
    output logic [13:0] lag_index,
    output logic [15:0] lag_metric,

    // cyclic-prefix sums, clk_div4
    output logic        cp_valid,
    output logic [4:0]  cp_offset,
    output logic [29:0] cp_real,
    output logic [29:0] cp_imag,

    // status, clk_div2
    output logic        status_overflow,
    output logic        status_late,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // clocks
    logic        gclk_core;
    logic        gclk_div2;
    logic        gclk_div4;

    // ADC capture to FIFO, clk_adc
    logic        capture_valid;
    logic [11:0] capture_i;
    logic [11:0] capture_q;
    logic        capture_zero;
    logic        capture_ready;

    // FIFO to CIC, clk_div4
    logic        fifo_valid;
    logic [11:0] fifo_i;
    logic [11:0] fifo_q;
    logic        fifo_zero;
    logic        fifo_overflow;

    // CIC to half-band, clk_div4
    logic        cic_valid;
    logic [11:0] cic_i;
    logic [11:0] cic_q;
    logic        cic_odd;
    logic        cic_first;

    // full-rate tap, clk_div4
    logic        full_valid;
    logic [20:0] full_number;
    logic [7:0]  full_i8;
    logic [7:0]  full_q8;

    // decimated stream, clk_div4, one toggle per sample
    logic        dec_toggle;
    logic [17:0] dec_number;
    logic [7:0]  dec_i8;
    logic [7:0]  dec_q8;
    logic [5:0]  dec_i6;
    logic [5:0]  dec_q6;

    // search state and configuration, clk_div2
    logic        search_run;
    logic [2:0]  half_frames;
    logic [4:0]  energy_shift;
    logic [4:0]  lag_shift;
    logic        cp_request;
    logic [17:0] cp_position;
    logic [16:0] cp_hypothesis;
    logic [8:0]  cp_base_offset;
    logic        cp_step;

    // window read port and write notice, clk_core
    logic        window_read_enable;
    logic [5:0]  window_read_address;
    logic [63:0] window_read_data;
    logic        window_sample_arrived;
    logic        window_sample_written;
    logic [17:0] window_sample_number;

    // late hypothesis, clk_core, held two cycles
    logic        pss_late;

    // scan chains are inserted after synthesis
    assign scan_out = '0;

    // ========================================================================
    // Clock entry
    // ========================================================================

    clock_gates u_clock_gates (
        .clk_core    (clk_core),
        .div2_enable (div2_enable),
        .div4_enable (div4_enable),
        .test_mode   (test_mode),
        .gclk_core   (gclk_core),
        .gclk_div2   (gclk_div2),
        .gclk_div4   (gclk_div4)
    );

    // ========================================================================
    // Reset retiming
    // ========================================================================

    // Each synchronous reset is registered once more at the clock entry, so
    // the reset tree inside the partition has a whole period of its own
    // clock instead of the port budget. Assertion stays asynchronous. In
    // scan shift the ports drive the resets directly.
    logic core_reset_q;
    logic div2_reset_q;
    logic div4_reset_q;
    logic core_reset_n;
    logic div2_reset_n;
    logic div4_reset_n;

    always_ff @(posedge gclk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_reset_q <= 1'b0;
        end else begin
            core_reset_q <= 1'b1;
        end
    end

    always_ff @(posedge gclk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            div2_reset_q <= 1'b0;
        end else begin
            div2_reset_q <= 1'b1;
        end
    end

    always_ff @(posedge gclk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            div4_reset_q <= 1'b0;
        end else begin
            div4_reset_q <= 1'b1;
        end
    end

    assign core_reset_n = test_mode ? rst_core_n : core_reset_q;
    assign div2_reset_n = test_mode ? rst_div2_n : div2_reset_q;
    assign div4_reset_n = test_mode ? rst_div4_n : div4_reset_q;

    // ========================================================================
    // Sample path, clk_adc to clk_div4
    // ========================================================================

    adc_capture u_adc_capture (
        .clk          (clk_adc),
        .rst_n        (rst_adc_n),
        .adc_start    (adc_start),
        .adc_i        (adc_i),
        .adc_q        (adc_q),
        .adc_valid    (adc_valid),
        .sample_valid (capture_valid),
        .sample_i     (capture_i),
        .sample_q     (capture_q),
        .sample_zero  (capture_zero),
        .sample_ready (capture_ready)
    );

    sample_fifo u_sample_fifo (
        .write_clk     (clk_adc),
        .write_rst_n   (rst_adc_n),
        .write_valid   (capture_valid),
        .write_i       (capture_i),
        .write_q       (capture_q),
        .write_zero    (capture_zero),
        .write_ready   (capture_ready),
        .read_clk      (gclk_div4),
        .read_rst_n    (div4_reset_n),
        .read_valid    (fifo_valid),
        .read_i        (fifo_i),
        .read_q        (fifo_q),
        .read_zero     (fifo_zero),
        .read_overflow (fifo_overflow)
    );

    // ========================================================================
    // Decimation, clk_div4
    // ========================================================================

    cic_decimator u_cic_decimator (
        .clk         (gclk_div4),
        .rst_n       (div4_reset_n),
        .in_valid    (fifo_valid),
        .in_i        (fifo_i),
        .in_q        (fifo_q),
        .in_zero     (fifo_zero),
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
        .clk        (gclk_div4),
        .rst_n      (div4_reset_n),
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
    // Control and status, clk_div2
    // ========================================================================

    channel_control u_channel_control (
        .clk               (gclk_div2),
        .rst_n             (div2_reset_n),
        .ctl_search        (ctl_search),
        .ctl_half_frames   (ctl_half_frames),
        .ctl_energy_shift  (ctl_energy_shift),
        .ctl_lag_shift     (ctl_lag_shift),
        .ctl_cp_request    (ctl_cp_request),
        .ctl_cp_position   (ctl_cp_position),
        .ctl_cp_hypothesis (ctl_cp_hypothesis),
        .ctl_cp_offset     (ctl_cp_offset),
        .ctl_cp_step       (ctl_cp_step),
        .dec_toggle        (dec_toggle),
        .dec_number        (dec_number),
        .fifo_overflow     (fifo_overflow),
        .pss_late          (pss_late),
        .search_run        (search_run),
        .half_frames       (half_frames),
        .energy_shift      (energy_shift),
        .lag_shift         (lag_shift),
        .cp_request        (cp_request),
        .cp_position       (cp_position),
        .cp_hypothesis     (cp_hypothesis),
        .cp_base_offset    (cp_base_offset),
        .cp_step           (cp_step),
        .status_overflow   (status_overflow),
        .status_late       (status_late)
    );

    // ========================================================================
    // PSS correlation, clk_core
    // ========================================================================

    window_buffer u_window_buffer (
        .clk            (gclk_core),
        .rst_n          (core_reset_n),
        .dec_toggle     (dec_toggle),
        .dec_number     (dec_number),
        .dec_i8         (dec_i8),
        .dec_q8         (dec_q8),
        .read_enable    (window_read_enable),
        .read_address   (window_read_address),
        .read_data      (window_read_data),
        .sample_arrived (window_sample_arrived),
        .sample_written (window_sample_written),
        .sample_number  (window_sample_number)
    );

    pss_correlator u_pss_correlator (
        .clk            (gclk_core),
        .rst_n          (core_reset_n),
        .search_run     (search_run),
        .half_frames    (half_frames),
        .energy_shift   (energy_shift),
        .read_enable    (window_read_enable),
        .read_address   (window_read_address),
        .read_data      (window_read_data),
        .sample_arrived (window_sample_arrived),
        .sample_written (window_sample_written),
        .sample_number  (window_sample_number),
        .energy_valid   (energy_valid),
        .energy_index   (energy_index),
        .energy_root25  (energy_root25),
        .energy_root29  (energy_root29),
        .energy_root34  (energy_root34),
        .late           (pss_late)
    );

    // ========================================================================
    // Long-lag correlation, clk_div2
    // ========================================================================

    lag_correlator u_lag_correlator (
        .clk        (gclk_div2),
        .rst_n      (div2_reset_n),
        .dec_toggle (dec_toggle),
        .dec_number (dec_number),
        .dec_i6     (dec_i6),
        .dec_q6     (dec_q6),
        .search_run (search_run),
        .lag_shift  (lag_shift),
        .lag_valid  (lag_valid),
        .lag_index  (lag_index),
        .lag_metric (lag_metric)
    );

    // ========================================================================
    // Cyclic-prefix correlation, clk_div4
    // ========================================================================

    cp_correlator u_cp_correlator (
        .clk            (gclk_div4),
        .rst_n          (div4_reset_n),
        .full_valid     (full_valid),
        .full_number    (full_number),
        .full_i8        (full_i8),
        .full_q8        (full_q8),
        .search_run     (search_run),
        .cp_request     (cp_request),
        .cp_position    (cp_position),
        .cp_hypothesis  (cp_hypothesis),
        .cp_base_offset (cp_base_offset),
        .cp_step        (cp_step),
        .cp_valid       (cp_valid),
        .cp_offset      (cp_offset),
        .cp_real        (cp_real),
        .cp_imag        (cp_imag)
    );

endmodule
