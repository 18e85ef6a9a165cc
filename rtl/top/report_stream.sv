// ============================================================================
// report_stream.sv - report words on the stream and for APB
// ============================================================================

module report_stream (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              stream_start,
    output logic              stream_done,

    // header, configuration and status
    input  logic [3:0]        channel_enable,
    input  logic [2:0]        half_frames,
    input  logic              saturation,
    input  logic              adc_reset,
    input  logic [3:0]        overflow,
    input  logic [3:0]        late,

    // results
    input  logic [1:0]        root,
    input  logic              agree,
    input  logic [13:0]       coarse_index,
    input  logic [17:0]       timing,
    input  logic              pass1_valid,
    input  logic              pass2_valid,
    input  logic [4:0]        pass1_offset,
    input  logic [6:0]        pass2_offset,
    input  logic [15:0]       phase,
    input  logic [8:0]        offset2,
    input  logic [17:0]       lag_peak_metric,
    input  logic [13:0]       lag_peak_index,
    input  logic [23:0][13:0] candidate_index,
    input  logic [23:0][15:0] candidate_energy,

    // APB read, takes the word multiplexer for its cycle
    input  logic              report_read,
    input  logic [4:0]        report_read_index,
    output logic [31:0]       report_read_word,

    // stream
    output logic [31:0]       rpt_data,
    output logic              rpt_valid,
    output logic              rpt_last,
    input  logic              rpt_ready
);

    localparam logic [7:0] SYNC            = 8'hA5;
    localparam logic [4:0] FIRST_CANDIDATE = 5'd5;
    localparam logic [4:0] LAST_WORD       = 5'd28;
    localparam logic [4:0] NO_WORD         = 5'd29;

    logic        timing_valid;
    logic [8:0]  offset1;
    logic [4:0]  word_index;
    logic [4:0]  candidate;
    logic [1:0]  candidate_root;
    logic [31:0] word;
    logic [4:0]  word_count;
    logic        load;

    // fields, pass 1 only places pass 2
    assign timing_valid = pass2_valid;
    assign offset1      = {1'b0, pass1_offset, 3'd0} - 9'd128;

    // word multiplexer, shared by the stream and APB
    assign word_index     = report_read ? report_read_index : word_count;
    assign candidate      = word_index - FIRST_CANDIDATE;
    assign candidate_root = candidate[4:3];

    always_comb begin
        case (word_index)
            5'd0: word = {SYNC, root, agree, timing_valid, saturation, adc_reset,
                          overflow, late, channel_enable, half_frames, 3'd0};
            5'd1: word = {coarse_index, timing};
            5'd2: word = {2'd0, pass2_valid, pass1_valid, pass1_offset,
                          pass2_offset, phase};
            5'd3: word = {7'd0, offset1, 7'd0, offset2};
            5'd4: word = {lag_peak_metric, lag_peak_index};
            default: begin
                if (word_index <= LAST_WORD) begin
                    word = {candidate_root, candidate_index[candidate],
                            candidate_energy[candidate]};
                end else begin
                    word = 32'd0;
                end
            end
        endcase

        // a search ended by rst_adc_n reports only its header and status
        if (adc_reset) begin
            if (word_index == 5'd0) begin
                word[23:20] = 4'd0;
            end else begin
                word = 32'd0;
            end
        end
    end

    assign report_read_word = word;

    // stream, word_count is the next word to send
    assign load        = word_count != NO_WORD && (!rpt_valid || rpt_ready)
                      && !report_read;
    assign stream_done = rpt_valid && rpt_ready && rpt_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= NO_WORD;
        end else if (stream_start) begin
            word_count <= 5'd0;
        end else if (load) begin
            word_count <= word_count + 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_data  <= 32'd0;
            rpt_valid <= 1'b0;
            rpt_last  <= 1'b0;
        end else if (load) begin
            rpt_data  <= word;
            rpt_valid <= 1'b1;
            rpt_last  <= word_count == LAST_WORD;
        end else if (rpt_valid && rpt_ready) begin
            rpt_valid <= 1'b0;
            rpt_last  <= 1'b0;
        end
    end

endmodule
