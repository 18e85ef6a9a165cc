// ============================================================================
// apb_regs.sv - APB registers and the crossing to clk_div2
// ============================================================================

module apb_regs (
    // APB, pclk
    input  logic        pclk,
    input  logic        rst_pclk_n,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // search logic clock and reset
    input  logic        clk_div2,
    input  logic        rst_div2_n,

    // START with the configuration taken with it, clk_div2
    output logic        start,
    output logic [2:0]  start_half_frames,
    output logic [3:0]  start_channel_enable,
    output logic [4:0]  start_energy_shift,
    output logic [4:0]  start_lag_shift,

    // read sources, clk_div2
    input  logic [11:0] status,
    input  logic [16:0] hypotheses,
    output logic        report_read,
    output logic [4:0]  report_index,
    input  logic [31:0] report_word
);

    localparam logic [31:0] ID_VALUE = 32'h4C43_5331;

    // word addresses
    localparam logic [9:0] ADDRESS_ID           = 10'd0;
    localparam logic [9:0] ADDRESS_CONTROL      = 10'd1;
    localparam logic [9:0] ADDRESS_CONFIG       = 10'd2;
    localparam logic [9:0] ADDRESS_STATUS       = 10'd3;
    localparam logic [9:0] ADDRESS_HYPOTHESES   = 10'd4;
    localparam logic [9:0] ADDRESS_REPORT_FIRST = 10'd64;
    localparam logic [9:0] ADDRESS_REPORT_LAST  = 10'd92;

    // ========================================================================
    // pclk side
    // ========================================================================

    logic [9:0]  word_address;
    logic        accept;
    logic        select_id;
    logic        select_control;
    logic        select_config;
    logic        select_read_only;
    logic        select_div2;
    logic        access_error;
    logic        issue;
    logic        waiting;

    logic [2:0]  config_half_frames;
    logic [3:0]  config_channel_enable;
    logic [4:0]  config_energy_shift;
    logic [4:0]  config_lag_shift;
    logic [31:0] config_word;

    logic        search_reset_n;
    logic        search_clear_done;
    logic        div2_clear_done;
    logic        div2_ready;
    logic        pclk_handshake_clear;

    logic        request_toggle;
    logic [6:0]  request_address;
    logic        request_write;
    logic        request_start;
    logic [16:0] request_config;

    logic        acknowledge_toggle;
    logic        acknowledge_sync;
    logic        acknowledge_seen;
    logic        acknowledge_event;
    logic [31:0] response;

    // A transfer is taken in its first selected cycle, which is its setup
    // phase, or its access phase when the setup phase fell in presetn.
    // penable is therefore not needed.
    assign accept = psel && !waiting && !pready;

    // address decode
    assign word_address     = paddr[11:2];
    assign select_id        = word_address == ADDRESS_ID;
    assign select_control   = word_address == ADDRESS_CONTROL;
    assign select_config    = word_address == ADDRESS_CONFIG;
    assign select_read_only = word_address == ADDRESS_STATUS
                           || word_address == ADDRESS_HYPOTHESES
                           || (word_address >= ADDRESS_REPORT_FIRST
                               && word_address <= ADDRESS_REPORT_LAST);
    assign select_div2      = select_control || select_read_only;
    assign access_error     = !(select_id || select_config || select_div2)
                           || (pwrite && (select_id || select_read_only));
    assign issue            = accept && select_div2 && !access_error
                           && search_reset_n;

    // CONFIG
    assign config_word = {11'd0, config_lag_shift, 3'd0, config_energy_shift,
                          config_channel_enable, 1'b0, config_half_frames};

    always_ff @(posedge pclk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            config_half_frames    <= 3'd0;
            config_channel_enable <= 4'hF;
            config_energy_shift   <= 5'd14;
            config_lag_shift      <= 5'd16;
        end else if (accept && select_config && pwrite) begin
            config_half_frames    <= pwdata[2:0];
            config_channel_enable <= pwdata[7:4];
            config_energy_shift   <= pwdata[12:8];
            config_lag_shift      <= pwdata[20:16];
        end
    end

    // search logic reset seen in pclk
    reset_bridge u_search_reset (
        .clk             (pclk),
        .rst_n           (rst_pclk_n),
        .foreign_rst_n   (rst_div2_n),
        .foreign_reset_n (search_reset_n),
        .clear_done      (search_clear_done)
    );

    // after presetn, clk_div2 may still hold an old acknowledge toggle, so
    // acknowledges are ignored until clk_div2 reports its side cleared
    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_div2_ready (
        .clk   (pclk),
        .rst_n (rst_pclk_n),
        .clear (1'b0),
        .d     (div2_clear_done),
        .q     (div2_ready)
    );

    assign pclk_handshake_clear = !search_reset_n || !div2_ready;

    // request toggle
    always_ff @(posedge pclk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            request_toggle <= 1'b0;
        end else if (!search_reset_n) begin
            request_toggle <= 1'b0;
        end else if (issue) begin
            request_toggle <= !request_toggle;
        end
    end

    // The request is held without reset: clk_div2 may be taking it when
    // presetn asserts, and a reset would change it under that capture.
    always_ff @(posedge pclk) begin
        if (issue) begin
            request_address <= word_address[6:0];
            request_write   <= pwrite;
            request_start   <= pwdata[0];
            request_config  <= {config_lag_shift, config_energy_shift,
                                config_channel_enable, config_half_frames};
        end
    end

    // acknowledge
    sync_cell #(
        .STAGES      (4),
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (rst_pclk_n),
        .clear (pclk_handshake_clear),
        .d     (acknowledge_toggle),
        .q     (acknowledge_sync)
    );

    always_ff @(posedge pclk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            acknowledge_seen <= 1'b0;
        end else if (pclk_handshake_clear) begin
            acknowledge_seen <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge_sync;
        end
    end

    assign acknowledge_event = acknowledge_sync != acknowledge_seen
                            && !pclk_handshake_clear;

    // access in wait for clk_div2
    always_ff @(posedge pclk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            waiting <= 1'b0;
        end else if (issue) begin
            waiting <= 1'b1;
        end else if (!search_reset_n || acknowledge_event) begin
            waiting <= 1'b0;
        end
    end

    // response, registered for the access phase
    always_ff @(posedge pclk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
        end else if (accept && !issue) begin
            pready  <= 1'b1;
            pslverr <= access_error || select_div2;
            if (access_error || select_div2 || pwrite) begin
                prdata <= 32'd0;
            end else if (select_id) begin
                prdata <= ID_VALUE;
            end else begin
                prdata <= config_word;
            end
        end else if (waiting && !search_reset_n) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= 32'd0;
        end else if (waiting && acknowledge_event) begin
            pready  <= 1'b1;
            pslverr <= 1'b0;
            prdata  <= response;
        end else begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
        end
    end

    // ========================================================================
    // clk_div2 side
    // ========================================================================

    logic        apb_reset_n;
    logic        pclk_ready;
    logic        div2_handshake_clear;
    logic        request_sync;
    logic        request_seen;
    logic        request_event;
    logic        request_report;
    logic [31:0] read_data;

    // pclk reset seen in clk_div2
    reset_bridge u_apb_reset (
        .clk             (clk_div2),
        .rst_n           (rst_div2_n),
        .foreign_rst_n   (rst_pclk_n),
        .foreign_reset_n (apb_reset_n),
        .clear_done      (div2_clear_done)
    );

    // after rst_n, pclk may still hold an old request toggle, so requests
    // are ignored until pclk reports its side cleared
    sync_cell #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_pclk_ready (
        .clk   (clk_div2),
        .rst_n (rst_div2_n),
        .clear (1'b0),
        .d     (search_clear_done),
        .q     (pclk_ready)
    );

    assign div2_handshake_clear = !apb_reset_n || !pclk_ready;

    // request
    sync_cell #(
        .STAGES      (4),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk_div2),
        .rst_n (rst_div2_n),
        .clear (div2_handshake_clear),
        .d     (request_toggle),
        .q     (request_sync)
    );

    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            request_seen <= 1'b0;
        end else if (div2_handshake_clear) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    assign request_event  = request_sync != request_seen
                         && !div2_handshake_clear;
    assign request_report = request_address[6];

    // read data, chosen by the held request address
    assign report_read  = request_event && request_report;
    assign report_index = request_address[4:0];

    always_comb begin
        if (request_report) begin
            read_data = report_word;
        end else if (request_address == ADDRESS_STATUS[6:0]) begin
            read_data = {20'd0, status};
        end else if (request_address == ADDRESS_HYPOTHESES[6:0]) begin
            read_data = {15'd0, hypotheses};
        end else begin
            read_data = 32'd0;
        end
    end

    // acknowledge toggle
    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            acknowledge_toggle <= 1'b0;
        end else if (div2_handshake_clear) begin
            acknowledge_toggle <= 1'b0;
        end else if (request_event) begin
            acknowledge_toggle <= !acknowledge_toggle;
        end
    end

    // The response is held without reset: pclk may be taking it when
    // rst_n asserts.
    always_ff @(posedge clk_div2) begin
        if (request_event) begin
            response <= read_data;
        end
    end

    // START
    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            start <= 1'b0;
        end else begin
            start <= request_event && request_write && request_start;
        end
    end

    // configuration held by the request until it is acknowledged
    assign start_half_frames    = request_config[2:0];
    assign start_channel_enable = request_config[6:3];
    assign start_energy_shift   = request_config[11:7];
    assign start_lag_shift      = request_config[16:12];

endmodule
