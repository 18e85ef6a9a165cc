// ============================================================================
// cell_search_tb.sv - self-checking testbench of the cell searcher
// ============================================================================

module cell_search_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    // search timeline
    localparam longint HALF_FRAME_FULL = 153600;
    localparam longint FRAME_FULL      = 2 * HALF_FRAME_FULL;
    localparam longint HISTORY         = 9728;
    localparam longint HALF_FRAME      = 9600;
    localparam longint TAPS            = 128;
    localparam longint PASS_TWO_START  = 10256;

    // frame grid of the simulated cell
    localparam longint SYMBOL_FULL     = 2048;
    localparam longint SLOT_FULL       = 15360;
    localparam longint FIRST_SYMBOL    = 2208;
    localparam longint OTHER_SYMBOL    = 2192;
    localparam longint NOISE_SALT      = 32'h6E6F6973;

    // downlink table: PSS useful part of its first half frame
    localparam longint PSS_USEFUL      = 13312;

    // registers
    localparam logic [11:0] ADDRESS_ID         = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL    = 12'h004;
    localparam logic [11:0] ADDRESS_CONFIG     = 12'h008;
    localparam logic [11:0] ADDRESS_STATUS     = 12'h00C;
    localparam logic [11:0] ADDRESS_HYPOTHESES = 12'h010;
    localparam logic [11:0] ADDRESS_REPORT     = 12'h100;

    localparam logic [31:0] ID_VALUE     = 32'h4C435331;
    localparam logic [31:0] CONFIG_RESET = 32'h00100EF0;
    localparam logic [31:0] CONFIG_BITS  = 32'h001F1FF7;

    // report
    localparam int REPORT_WORDS    = 29;
    localparam int PHASE_TOLERANCE = 8;
    localparam int FIRST_CANDIDATE = 5;

    // decision window, h_lag - 127 to h_lag + 145
    localparam int WINDOW_BEFORE = 127;
    localparam int WINDOW_SPAN   = 273;

    // bench limits
    localparam int     APB_WAIT_LIMIT = 200;
    localparam longint START_WAIT_NS  = 10000;
    localparam int     STATUS_POLLS   = 100;

    // overrun, from START to the STATUS read
    localparam longint OVERRUN_NS     = 20000;

    // ========================================================================
    // Ports of the design
    // ========================================================================

    // The resets fall at 1 ns, so that the edge resets every register.
    logic        clk_core  = 1'b0;
    logic        rst_n     = 1'b1;
    logic        clk_adc   = 1'b0;
    logic        rst_adc_n = 1'b1;
    logic        pclk      = 1'b0;
    logic        presetn   = 1'b1;

    logic [11:0] adc_i [4];
    logic [11:0] adc_q [4];
    logic [3:0]  adc_valid = '0;

    logic        rpt_clk;
    logic [31:0] rpt_data;
    logic        rpt_valid;
    logic        rpt_last;
    logic        rpt_ready = 1'b1;

    logic [11:0] paddr   = '0;
    logic        psel    = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite  = 1'b0;
    logic [31:0] pwdata  = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [19:0] scan_in   = '0;
    logic [19:0] scan_out;

    cell_search dut (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .clk_adc    (clk_adc),
        .rst_adc_n  (rst_adc_n),
        .adc0_i     (adc_i[0]),
        .adc0_q     (adc_q[0]),
        .adc0_valid (adc_valid[0]),
        .adc1_i     (adc_i[1]),
        .adc1_q     (adc_q[1]),
        .adc1_valid (adc_valid[1]),
        .adc2_i     (adc_i[2]),
        .adc2_q     (adc_q[2]),
        .adc2_valid (adc_valid[2]),
        .adc3_i     (adc_i[3]),
        .adc3_q     (adc_q[3]),
        .adc3_valid (adc_valid[3]),
        .rpt_clk    (rpt_clk),
        .rpt_data   (rpt_data),
        .rpt_valid  (rpt_valid),
        .rpt_last   (rpt_last),
        .rpt_ready  (rpt_ready),
        .pclk       (pclk),
        .presetn    (presetn),
        .paddr      (paddr),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Run state and error reporting
    // ========================================================================

    string  test_name   = "workload";
    string  case_name   = "";
    string  case_folder = "tests/cases";
    int     error_count = 0;
    longint watchdog_ns = 2000000;

    function automatic string now();
        return $sformatf("%0.3f us", $realtime / 1000.0);
    endfunction

    function automatic void report_error(string message);
        error_count++;
        if (error_count <= 40) begin
            $display("ERROR %s at %s: %s", test_name, now(), message);
        end else if (error_count == 41) begin
            $display("ERROR %s at %s: further errors are counted, not printed", test_name, now());
        end
    endfunction

    task automatic stop_run(string message);
        $display("ERROR %s at %s: %s", test_name, now(), message);
        $display("BENCH FAIL %s: %s", test_name, message);
        $finish;
    endtask

    task automatic finish_run();
        if (error_count == 0) begin
            $display("%s: all checks passed at %s", test_name, now());
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, error_count);
        end
        $finish;
    endtask

    // watchdog, set by each run from its expected length, polled every 10 us
    initial begin
        #1;
        while ($realtime < watchdog_ns) begin
            #10000;
        end
        stop_run($sformatf("watchdog: no verdict after %0d us", watchdog_ns / 1000));
    end

    // ========================================================================
    // Waits of the run
    // ========================================================================

    // Each edge or event that a suspended process can wait on costs the
    // simulator work in every pass of every time step, so the run waits on a
    // single event. A source raises it only while the run waits for that
    // source; the clock generators raise it in the time step of their edge,
    // before any register is updated, as a wait on the edge would resume.
    typedef enum int {
        NO_SOURCE,
        CORE_RISE,
        ADC_RISE,
        ADC_FALL,
        PCLK_RISE,
        APB_COMPLETION,
        TARGET_SAMPLE,
        REPORT_END,
        REPORT_HELD
    } wake_source;

    wake_source awaited = NO_SOURCE;
    bit         woken   = 1'b0;
    event       run_wake;

    function automatic void wake_run(wake_source source);
        if (awaited == source) begin
            woken = 1'b1;
            -> run_wake;
        end
    endfunction

    task automatic wait_for(wake_source source);
        awaited = source;
        woken   = 1'b0;
        while (!woken) begin
            @(run_wake);
        end
        awaited = NO_SOURCE;
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================

    // Every delay in the bench is a constant. A single delay computed at run
    // time makes Verilator evaluate most of the design in its active region,
    // and every run then takes about 1.5 times as long; so clk_core runs at
    // the period below, and a run given another +period_ns stops.
    localparam real CORE_PERIOD = 7.2993;
    localparam real ADC_PERIOD  = 32.5521;
    localparam real APB_PERIOD  = 20.0;

    // clk_core below the integration range, for a search with replaced
    // hypotheses, selected by +next_period_ns. Delays resolve to 1 ps, so
    // the halves are given apart: 8.059 ns is the period nearest 124.09 MHz.
    localparam real CORE_SLOW_HIGH   = 4.030;
    localparam real CORE_SLOW_LOW    = 4.029;
    localparam real CORE_SLOW_PERIOD = CORE_SLOW_HIGH + CORE_SLOW_LOW;

    // clk_adc for the overrun, 0.1 ns above half the clk_div4 period: a
    // sample in every second cycle just keeps up with the FIFO read side
    localparam real ADC_FAST_PERIOD = 14.7;

    bit     adc_fast       = 1'b0;
    bit     core_slow      = 1'b0;
    bit     core_park      = 1'b0;
    bit     core_parked    = 1'b0;
    event   core_restart;
    longint adc_rises      = 0;
    real    adc_rise_time  = 0.0;

    real    core_rise_time;
    real    core_fall_time;
    longint core_rises     = 0;
    real    pclk_fall_time = 0.0;

    // Nothing uses the falling edge of pclk, so pclk falls on the first
    // clk_core edge half its period or more after its rise: a fall of its
    // own would cost a time step in every pclk cycle.
    function automatic void end_pclk_high();
        if (pclk && $realtime >= pclk_fall_time) begin
            pclk = 1'b0;
        end
    endfunction

    // The generator keeps the time and count of its own edges, so edges of
    // the forwarded clock can be compared with them in the same time step.
    // A run parks the clock low and restarts it on core_restart, so that its
    // phase against clk_adc is set by the run and not by the run's history.
    initial begin
        #1.3;
        forever begin
            if (core_park) begin
                core_parked = 1'b1;
                @(core_restart);
                core_parked = 1'b0;
            end
            clk_core       = 1'b1;
            core_rise_time = $realtime;
            core_rises     = core_rises + 1;
            wake_run(CORE_RISE);
            end_pclk_high();
            if (core_slow) begin
                #(CORE_SLOW_HIGH);
            end else begin
                #(CORE_PERIOD / 2.0);
            end
            clk_core       = 1'b0;
            core_fall_time = $realtime;
            end_pclk_high();
            if (core_slow) begin
                #(CORE_SLOW_LOW);
            end else begin
                #(CORE_PERIOD / 2.0);
            end
        end
    end

    initial begin
        #4.7;
        forever begin
            clk_adc = ~clk_adc;
            if (clk_adc) begin
                adc_rises++;
                adc_rise_time = $realtime;
            end
            wake_run(clk_adc ? ADC_RISE : ADC_FALL);
            if (adc_fast) begin
                #(ADC_FAST_PERIOD / 2.0);
            end else begin
                #(ADC_PERIOD / 2.0);
            end
        end
    end

    initial begin
        #2.9;
        forever begin
            pclk           = 1'b1;
            pclk_fall_time = $realtime + APB_PERIOD / 2.0;
            wake_run(PCLK_RISE);
            #(APB_PERIOD);
        end
    end

    // ========================================================================
    // Case parameters and expected words
    // ========================================================================

    int          case_root           = 25;
    longint      case_tau            = 0;
    string       case_eps            = "0";
    int unsigned case_step           = 0;
    int          path_count          = 1;
    longint      path_delay [4]      = '{0, 0, 0, 0};
    longint      path_gain [4]       = '{16, 0, 0, 0};
    longint      antenna_gain [4]    = '{16, 16, 16, 16};
    int unsigned noise_seed          = 0;
    longint      noise_amp           = 0;
    int unsigned case_seed           = 0;
    int          case_half_frames    = 1;
    int          case_energy_shift   = 11;
    int          case_lag_shift      = 13;
    int          case_channel_enable = 15;
    longint      case_pause          = 0;
    longint      cell_amp            = 1;
    bit          case_table          = 1'b0;
    string       case_table_name     = "";
    int unsigned carrier_phase [4]   = '{0, 0, 0, 0};
    longint      case_expect_timing  = -1;
    bit          case_expected       = 1'b0;

    logic [23:0] pss_table [2048];
    logic [24:0] cell_table [FRAME_FULL];
    logic [23:0] rotation_table [1024];
    logic [31:0] expected_words [REPORT_WORDS];

    // numbers of a value, in decimal or with 0x, between any separators
    function automatic int numbers_of(string text, output longint values [16]);
        int     count    = 0;
        int     position = 0;
        while (position < text.len()) begin
            byte    letter = text.getc(position);
            bit     negative;
            longint value;
            if (!(letter == "-" || (letter >= "0" && letter <= "9"))) begin
                position++;
                continue;
            end
            negative = (letter == "-");
            if (negative) begin
                position++;
            end
            value = 0;
            if (position + 1 < text.len() && text.getc(position) == "0"
                && (text.getc(position + 1) == "x" || text.getc(position + 1) == "X")) begin
                position += 2;
                while (position < text.len()) begin
                    letter = text.getc(position);
                    if (letter >= "0" && letter <= "9") begin
                        value = value * 16 + longint'(letter - "0");
                    end else if (letter >= "a" && letter <= "f") begin
                        value = value * 16 + longint'(letter - "a") + 10;
                    end else if (letter >= "A" && letter <= "F") begin
                        value = value * 16 + longint'(letter - "A") + 10;
                    end else begin
                        break;
                    end
                    position++;
                end
            end else begin
                while (position < text.len() && text.getc(position) >= "0" && text.getc(position) <= "9") begin
                    value = value * 10 + longint'(text.getc(position) - "0");
                    position++;
                end
            end
            if (count < 16) begin
                values[count] = negative ? -value : value;
            end
            count++;
        end
        return count;
    endfunction

    // step = round(eps * 2^32 / 2048), half away from zero, exact for a
    // decimal or a fraction a/b
    function automatic int unsigned frequency_step(string text);
        bit     negative  = 1'b0;
        bit     fraction  = 1'b0;
        bit     divided   = 1'b0;
        longint numerator = 0;
        longint divisor   = 1;
        longint below     = 0;
        longint magnitude;
        for (int position = 0; position < text.len(); position++) begin
            byte letter = text.getc(position);
            if (letter == "-") begin
                negative = 1'b1;
            end else if (letter == ".") begin
                fraction = 1'b1;
            end else if (letter == "/") begin
                divided = 1'b1;
            end else if (letter >= "0" && letter <= "9") begin
                if (divided) begin
                    below = below * 10 + longint'(letter - "0");
                end else begin
                    numerator = numerator * 10 + longint'(letter - "0");
                    if (fraction) begin
                        divisor = divisor * 10;
                    end
                end
            end
        end
        if (divided) begin
            divisor = divisor * below;
        end
        magnitude = (2 * numerator * (longint'(1) << 21) + divisor) / (2 * divisor);
        return negative ? int'(-magnitude) : int'(magnitude);
    endfunction

    function automatic string trimmed(string text);
        int first = 0;
        int last  = text.len() - 1;
        while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t")) begin
            first++;
        end
        while (last >= first && (text.getc(last) == " " || text.getc(last) == "\t"
                                 || text.getc(last) == "\n" || text.getc(last) == "\r")) begin
            last--;
        end
        return (last < first) ? "" : text.substr(first, last);
    endfunction

    task automatic read_case(string name);
        string  path = {case_folder, "/", name, ".case"};
        string  line;
        int     file;

        // keys that a case may leave out
        path_count         = 1;
        path_delay         = '{0, 0, 0, 0};
        path_gain          = '{16, 0, 0, 0};
        antenna_gain       = '{16, 16, 16, 16};
        cell_amp           = 1;
        case_table         = 1'b0;
        case_table_name    = "";
        carrier_phase      = '{0, 0, 0, 0};
        case_expect_timing = -1;

        file = $fopen(path, "r");
        if (file == 0) begin
            stop_run($sformatf("cannot read %s", path));
        end
        while ($fgets(line, file) > 0) begin
            int     equals = -1;
            string  key;
            string  value;
            longint numbers [16];
            int     count;
            for (int position = 0; position < line.len(); position++) begin
                if (line.getc(position) == "=" && equals < 0) begin
                    equals = position;
                end
            end
            if (equals <= 0 || trimmed(line).substr(0, 1) == "//") begin
                continue;
            end
            key   = trimmed(line.substr(0, equals - 1));
            value = trimmed(line.substr(equals + 1, line.len() - 1));
            count = numbers_of(value, numbers);
            case (key)
                "root":           case_root           = int'(numbers[0]);
                "tau":            case_tau            = numbers[0];
                "eps":            case_eps            = value;
                "noise_seed":     noise_seed          = numbers[0][31:0];
                "noise_amp":      noise_amp           = numbers[0];
                "case_seed":      case_seed           = numbers[0][31:0];
                "half_frames":    case_half_frames    = int'(numbers[0]);
                "energy_shift":   case_energy_shift   = int'(numbers[0]);
                "lag_shift":      case_lag_shift      = int'(numbers[0]);
                "channel_enable": case_channel_enable = int'(numbers[0]);
                "s_pause":        case_pause          = numbers[0];
                "cell_amp":       cell_amp            = numbers[0];
                "expect_timing":  case_expect_timing  = numbers[0];
                "table": begin
                    case_table      = 1'b1;
                    case_table_name = value;
                end
                "phases": begin
                    if (count != 4) begin
                        stop_run($sformatf("%s: phases must hold four values", path));
                    end
                    for (int channel = 0; channel < 4; channel++) begin
                        carrier_phase[channel] = numbers[channel][31:0];
                    end
                end
                "paths": begin
                    path_count = count / 2;
                    if (path_count > 4 || count % 2 != 0) begin
                        stop_run($sformatf("%s: paths must be up to four delay, gain pairs", path));
                    end
                    for (int path_index = 0; path_index < path_count; path_index++) begin
                        path_delay[path_index] = numbers[2 * path_index];
                        path_gain[path_index]  = numbers[2 * path_index + 1];
                    end
                end
                "gains": begin
                    if (count != 4) begin
                        stop_run($sformatf("%s: gains must hold four values", path));
                    end
                    for (int channel = 0; channel < 4; channel++) begin
                        antenna_gain[channel] = numbers[channel];
                    end
                end
                default: stop_run($sformatf("%s: unknown key %s", path, key));
            endcase
        end
        $fclose(file);
        case_step = frequency_step(case_eps);

        if (case_half_frames < 1 || case_half_frames > 8) begin
            stop_run($sformatf("%s: half_frames %0d is not 1 to 8", path, case_half_frames));
        end
        if (!(case_root == 25 || case_root == 29 || case_root == 34)) begin
            stop_run($sformatf("%s: root %0d", path, case_root));
        end

        // tables, and the expected report where the model gives one
        $readmemh($sformatf("%s/pss_root%0d.memh", case_folder, case_root), pss_table);
        $readmemh({case_folder, "/rotation.memh"}, rotation_table);
        // bit 24 marks an entry that the file did not fill
        if (case_table) begin
            for (int entry = 0; entry < FRAME_FULL; entry++) begin
                cell_table[entry] = 25'h1000000;
            end
            $readmemh({case_folder, "/", case_table_name, ".memh"}, cell_table);
            if (cell_table[FRAME_FULL - 1][24]) begin
                stop_run($sformatf("%s/%s.memh holds fewer than %0d samples", case_folder, case_table_name, FRAME_FULL));
            end
        end
        file = $fopen({case_folder, "/", name, ".report"}, "r");
        case_expected = (file != 0);
        if (case_expected) begin
            $fclose(file);
            $readmemh({case_folder, "/", name, ".report"}, expected_words);
        end

        $display("%s: case %s root %0d tau %0d eps %s (step 0x%08h) paths %0d noise %0d N %0d enable 0x%0h s_pause %0d%s",
                 test_name, name, case_root, case_tau, case_eps, case_step, path_count, noise_amp,
                 case_half_frames, case_channel_enable, case_pause,
                 case_table ? {" table ", case_table_name} : "");
    endtask

    function automatic logic [31:0] case_config();
        logic [31:0] value = '0;
        value[2:0]   = 3'(case_half_frames - 1);
        value[7:4]   = 4'(case_channel_enable);
        value[12:8]  = 5'(case_energy_shift);
        value[20:16] = 5'(case_lag_shift);
        return value;
    endfunction

    // ========================================================================
    // Stimulus: simulated cell, channel and ADC samples
    // ========================================================================

    function automatic int unsigned lowbias32(int unsigned value);
        value = value ^ (value >> 16);
        value = value * 32'h7feb352d;
        value = value ^ (value >> 15);
        value = value * 32'h846ca68b;
        value = value ^ (value >> 16);
        return value;
    endfunction

    function automatic int unsigned mix(int unsigned first, int unsigned second, int unsigned third);
        return lowbias32(first ^ lowbias32(second ^ lowbias32(third)));
    endfunction

    function automatic longint floor_divide(longint value, longint divisor);
        return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
    endfunction

    function automatic void pss_sample(longint index, output longint in_phase, output longint quadrature);
        in_phase   = longint'($signed(pss_table[index][23:12]));
        quadrature = longint'($signed(pss_table[index][11:0]));
    endfunction

    // the cell's signal at bench sample index s, with no channel
    function automatic void cell_sample(longint index, output longint in_phase, output longint quadrature);
        longint relative   = index - case_tau;
        longint half_frame = floor_divide(relative, HALF_FRAME_FULL);
        longint position   = relative - half_frame * HALF_FRAME_FULL;
        longint slot;
        longint within_slot;
        longint symbol;
        longint within_symbol;
        longint prefix;
        longint useful;
        int unsigned symbol_id;
        int unsigned hashed;

        if (case_table) begin
            longint entry = relative + PSS_USEFUL;
            entry      = entry - floor_divide(entry, FRAME_FULL) * FRAME_FULL;
            in_phase   = longint'($signed(cell_table[entry][23:12]));
            quadrature = longint'($signed(cell_table[entry][11:0]));
            return;
        end

        if (position < SYMBOL_FULL) begin
            pss_sample(position, in_phase, quadrature);
            return;
        end

        // slot and symbol
        slot        = (position - SYMBOL_FULL) / SLOT_FULL;
        within_slot = (position - SYMBOL_FULL) % SLOT_FULL;
        if (within_slot < FIRST_SYMBOL) begin
            symbol        = 0;
            within_symbol = within_slot;
            prefix        = 160;
        end else begin
            symbol        = 1 + (within_slot - FIRST_SYMBOL) / OTHER_SYMBOL;
            within_symbol = (within_slot - FIRST_SYMBOL) % OTHER_SYMBOL;
            prefix        = 144;
        end
        useful = (within_symbol < prefix) ? SYMBOL_FULL - prefix + within_symbol : within_symbol - prefix;

        // the last prefix of a half frame is that of the next PSS symbol
        if (slot == 9 && symbol == 6) begin
            pss_sample(useful, in_phase, quadrature);
            return;
        end

        symbol_id  = 32'(half_frame * 70 + 1 + 7 * slot + symbol);
        hashed     = mix(case_seed, symbol_id, 32'(useful));
        in_phase   = longint'(hashed & 32'h3FF) - 512;
        quadrature = longint'((hashed >> 10) & 32'h3FF) - 512;
    endfunction

    function automatic longint saturate12(longint value);
        return (value > 2047) ? 2047 : (value < -2048) ? -2048 : value;
    endfunction

    // the four ADC samples of bench sample index s
    function automatic void adc_sample(longint index, output logic [11:0] in_phase [4], output logic [11:0] quadrature [4]);
        longint      sum_in_phase   = 0;
        longint      sum_quadrature = 0;
        longint      rotated_in_phase;
        longint      rotated_quadrature;
        longint      cosine;
        longint      sine;
        int unsigned phase;

        // paths
        for (int path_index = 0; path_index < path_count; path_index++) begin
            longint cell_in_phase;
            longint cell_quadrature;
            cell_sample(index - path_delay[path_index], cell_in_phase, cell_quadrature);
            sum_in_phase   += path_gain[path_index] * cell_in_phase;
            sum_quadrature += path_gain[path_index] * cell_quadrature;
        end
        sum_in_phase   = sum_in_phase >>> 4;
        sum_quadrature = sum_quadrature >>> 4;
        if (cell_amp == 0) begin
            sum_in_phase   = 0;
            sum_quadrature = 0;
        end

        for (int channel = 0; channel < 4; channel++) begin
            int unsigned noise;
            longint      noise_in_phase;
            longint      noise_quadrature;
            longint      signal_in_phase;
            longint      signal_quadrature;

            // frequency offset and carrier phase
            phase              = 32'(index * longint'(case_step)) + carrier_phase[channel];
            cosine             = longint'($signed(rotation_table[phase >> 22][23:12]));
            sine               = longint'($signed(rotation_table[phase >> 22][11:0]));
            rotated_in_phase   = (sum_in_phase * cosine - sum_quadrature * sine) >>> 11;
            rotated_quadrature = (sum_in_phase * sine + sum_quadrature * cosine) >>> 11;

            // antenna gain and noise
            noise = mix(noise_seed + 32'(channel), 32'(index), NOISE_SALT);
            noise_in_phase     = ((longint'(noise & 32'hFFF) - 2048) * noise_amp) >>> 11;
            noise_quadrature   = ((longint'((noise >> 12) & 32'hFFF) - 2048) * noise_amp) >>> 11;
            signal_in_phase    = (rotated_in_phase * antenna_gain[channel]) >>> 4;
            signal_quadrature  = (rotated_quadrature * antenna_gain[channel]) >>> 4;
            in_phase[channel]   = 12'(saturate12(signal_in_phase + noise_in_phase));
            quadrature[channel] = 12'(saturate12(signal_quadrature + noise_quadrature));
        end
    endfunction

    // ========================================================================
    // ADC stream
    // ========================================================================

    // The stream stops before sample pause_index, until a run clears it.
    longint sample_count  = 0;
    longint pause_index   = -1;
    bit     streaming     = 1'b0;
    longint sample_target = -1;

    // Overrun: channel c is valid on one clk_adc cycle in every
    // OVERRUN_INTERVAL[c], at the fast clk_adc and with no data.
    localparam int OVERRUN_INTERVAL [4] = '{1, 3, 2, 1};
    localparam int OVERRUN_CYCLE        = 6;

    bit     overrun       = 1'b0;
    int     overrun_phase = 0;

    always @(posedge clk_adc) begin
        if (streaming && sample_count != pause_index) begin
            logic [11:0] next_in_phase [4];
            logic [11:0] next_quadrature [4];
            adc_sample(sample_count, next_in_phase, next_quadrature);
            for (int channel = 0; channel < 4; channel++) begin
                adc_i[channel] <= next_in_phase[channel];
                adc_q[channel] <= next_quadrature[channel];
            end
            adc_valid    <= '1;
            sample_count  = sample_count + 1;
            if (sample_count == sample_target) begin
                wake_run(TARGET_SAMPLE);
            end
        end else if (overrun) begin
            for (int channel = 0; channel < 4; channel++) begin
                adc_valid[channel] <= overrun_phase % OVERRUN_INTERVAL[channel] == 0;
            end
            overrun_phase = (overrun_phase + 1) % OVERRUN_CYCLE;
        end else begin
            adc_valid <= '0;
        end
    end

    initial begin
        for (int channel = 0; channel < 4; channel++) begin
            adc_i[channel] = '0;
            adc_q[channel] = '0;
        end
    end

    // The stream wakes the run at the awaited sample only, not at each one.
    task automatic wait_sample(longint index);
        if (sample_count < index) begin
            sample_target = index;
            wait_for(TARGET_SAMPLE);
        end
    endtask

    // ========================================================================
    // APB master and protocol checks
    // ========================================================================

    int          apb_completions = 0;
    logic [31:0] apb_read_data;
    logic        apb_error;
    int          apb_waits       = 0;

    always @(posedge pclk) begin
        if (psel && penable && pready) begin
            if ($isunknown(prdata) || $isunknown(pslverr)) begin
                report_error($sformatf("APB completion with unknown prdata %h or pslverr %b", prdata, pslverr));
            end
            if (!presetn) begin
                report_error($sformatf("APB transfer to 0x%03h accepted while presetn is asserted", paddr));
            end
            apb_read_data   = prdata;
            apb_error       = pslverr;
            apb_completions = apb_completions + 1;
            apb_waits       = 0;
            wake_run(APB_COMPLETION);
        end else if (psel && penable) begin
            apb_waits = apb_waits + 1;
            if (apb_waits > APB_WAIT_LIMIT) begin
                stop_run($sformatf("APB access to 0x%03h has no pready after %0d cycles", paddr, APB_WAIT_LIMIT));
            end
        end
    end

    // one transfer, its setup phase in the current pclk cycle
    task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] write_data,
                                output logic [31:0] read_data, output logic error_response);
        psel    <= 1'b1;
        penable <= 1'b0;
        pwrite  <= write;
        paddr   <= address;
        pwdata  <= write ? write_data : 32'h0;
        wait_for(PCLK_RISE);
        penable <= 1'b1;
        wait_for(APB_COMPLETION);
        psel           <= 1'b0;
        penable        <= 1'b0;
        read_data       = apb_read_data;
        error_response  = apb_error;
    endtask

    task automatic apb_read(logic [11:0] address, output logic [31:0] read_data);
        logic error_response;
        apb_transfer(1'b0, address, 32'h0, read_data, error_response);
        if (error_response) begin
            report_error($sformatf("APB read of 0x%03h ended with pslverr", address));
        end
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] write_data);
        logic [31:0] read_data;
        logic        error_response;
        apb_transfer(1'b1, address, write_data, read_data, error_response);
        if (error_response) begin
            report_error($sformatf("APB write of 0x%08h to 0x%03h ended with pslverr", write_data, address));
        end
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
        logic [31:0] value;
        apb_read(address, value);
        if (value !== expected) begin
            report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
        end
    endtask

    task automatic expect_error_response(logic write, logic [11:0] address, logic [31:0] write_data, string what);
        logic [31:0] value;
        logic        error_response;
        apb_transfer(write, address, write_data, value, error_response);
        if (!error_response) begin
            report_error($sformatf("%s: %s of 0x%03h ended without pslverr", what, write ? "write" : "read", address));
        end
        if (!write && value !== 32'h0) begin
            report_error($sformatf("%s: read of 0x%03h with pslverr gave 0x%08h, expected 0", what, address, value));
        end
    endtask

    // ========================================================================
    // Report stream receiver and protocol checks
    // ========================================================================

    bit          backpressure      = 1'b0;
    bit          receiver_stalled  = 1'b0;
    int          hold_at_word      = -1;
    int unsigned ready_pattern     = 32'hACE1_2468;
    int          ready_hold        = 0;
    int          report_word_count = 0;
    int          reports_received  = 0;
    logic [31:0] received_words [REPORT_WORDS];
    bit          stall_pending     = 1'b0;
    logic [31:0] stalled_data;
    logic        stalled_last;
    longint      stalled_cycles    = 0;

    // Scan shift loads every register from the chains, in a netlist with
    // scan, so the stream holds no report from the entry into shift until
    // the next reset of the core: its words are not judged in that time.
    bit          stream_scrambled  = 1'b0;

    always @(posedge scan_en) begin
        stream_scrambled = 1'b1;
    end

    always @(posedge rpt_clk) begin
        if (stream_scrambled) begin
            stall_pending     = 1'b0;
            report_word_count = 0;
        end

        // hold while valid and not ready
        if (stall_pending) begin
            if (rpt_valid !== 1'b1) begin
                report_error("rpt_valid fell before its word was taken");
            end else if (rpt_data !== stalled_data || rpt_last !== stalled_last) begin
                report_error($sformatf("rpt_data changed from %h to %h before it was taken", stalled_data, rpt_data));
            end
        end
        stall_pending = rpt_valid && !rpt_ready;
        stalled_data  = rpt_data;
        stalled_last  = rpt_last;
        if (stall_pending) begin
            stalled_cycles++;
        end

        // transfer
        if (rpt_valid && rpt_ready && !stream_scrambled) begin
            if ($isunknown(rpt_data) || $isunknown(rpt_last)) begin
                report_error($sformatf("report word %0d has unknown bits: %h", report_word_count, rpt_data));
            end
            if (report_word_count < REPORT_WORDS) begin
                received_words[report_word_count] = rpt_data;
            end
            if (rpt_last !== (report_word_count == REPORT_WORDS - 1)) begin
                report_error($sformatf("rpt_last is %b on report word %0d", rpt_last, report_word_count));
            end
            report_word_count++;
            if (rpt_last) begin
                reports_received++;
                report_word_count = 0;
                wake_run(REPORT_END);
                $display("%s: report %0d received at %s", test_name, reports_received, now());
            end
        end

        // ready and not ready in turn, each for 1 to 8 cycles
        if (receiver_stalled) begin
            rpt_ready <= 1'b0;
        end else if (report_word_count == hold_at_word) begin
            rpt_ready <= 1'b0;
            if (rpt_valid) begin
                wake_run(REPORT_HELD);
            end
        end else if (!backpressure) begin
            rpt_ready <= 1'b1;
        end else if (ready_hold > 0) begin
            ready_hold--;
        end else begin
            ready_pattern  = lowbias32(ready_pattern + 1);
            ready_hold     = int'(ready_pattern[2:0]);
            rpt_ready     <= ~rpt_ready;
        end
    end

    // A reset of the core ends a report without its last word.
    always @(negedge rst_n) begin
        stall_pending     = 1'b0;
        report_word_count = 0;
        stream_scrambled  = 1'b0;
    end

    always @(posedge clk_core) begin
        if (!rst_n && rpt_valid !== 1'b0) begin
            report_error("rpt_valid is high while rst_n is asserted");
        end
    end

    // ========================================================================
    // Forwarded clock against clk_core
    // ========================================================================

    // Every rpt_clk rise is a clk_core rise, every second one outside scan
    // shift, and every rpt_clk fall is a clk_core fall.
    longint rises_at_last_rpt = 0;
    longint rpt_rises         = 0;
    longint reset_release_rise;
    longint first_rpt_rise    = -1;
    bit     rpt_clk_seen      = 1'b0;
    longint rst_n_fall_rise   = 0;

    always @(posedge rpt_clk) begin
        if ($realtime != core_rise_time) begin
            report_error($sformatf("rpt_clk rises %0.3f ns after the last clk_core rise", $realtime - core_rise_time));
        end
        if (!test_mode && rpt_clk_seen && core_rises - rises_at_last_rpt != 2) begin
            report_error($sformatf("rpt_clk rises %0d clk_core cycles after its last rise, not 2",
                                   core_rises - rises_at_last_rpt));
        end
        if (test_mode && rpt_clk_seen && core_rises - rises_at_last_rpt != 1) begin
            report_error($sformatf("in scan shift rpt_clk rises %0d clk_core cycles after its last rise, not 1",
                                   core_rises - rises_at_last_rpt));
        end
        if (!rst_n && core_rises - rst_n_fall_rise > 8) begin
            report_error("rpt_clk runs while rst_n is asserted");
        end
        if (first_rpt_rise < 0 && rst_n) begin
            first_rpt_rise = core_rises;
        end
        rises_at_last_rpt = core_rises;
        rpt_clk_seen      = 1'b1;
        rpt_rises++;
    end

    always @(negedge rpt_clk) begin
        if ($realtime != core_fall_time) begin
            report_error($sformatf("rpt_clk falls %0.3f ns after the last clk_core fall", $realtime - core_fall_time));
        end
    end

    // The first rise after a release restarts the interval count.
    always @(negedge rst_n) begin
        rst_n_fall_rise = core_rises;
    end

    always @(posedge rst_n) begin
        rpt_clk_seen = 1'b0;
    end

    // ========================================================================
    // Run steps
    // ========================================================================

    // a time within a pclk cycle, away from its edges
    task automatic middle_of_pclk();
        wait_for(PCLK_RISE);
        #(APB_PERIOD / 4.0);
    endtask

    task automatic power_on();
        #200;
        wait_for(ADC_FALL);
        rst_adc_n = 1'b1;
        #31.1;
        rst_n = 1'b1;
        #17.3;
        middle_of_pclk();
        presetn = 1'b1;
        #1000;
    endtask

    task automatic configure();
        expect_register(ADDRESS_ID, ID_VALUE, "ID");
        expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after reset");
        apb_write(ADDRESS_CONFIG, case_config());
        expect_register(ADDRESS_CONFIG, case_config(), "CONFIG as written");
    endtask

    // the stream stops before s_pause; the first sample after START is s_pause
    task automatic stream_to_pause();
        if (sample_count > case_pause) begin
            stop_run($sformatf("the run is at sample %0d, past s_pause %0d of its case", sample_count, case_pause));
        end
        pause_index = case_pause;
        streaming   = 1'b1;
        wait_sample(case_pause);
        wait_for(ADC_RISE);
        wait_for(ADC_RISE);
    endtask

    task automatic start_search();
        apb_write(ADDRESS_CONTROL, 32'h1);
    endtask

    task automatic resume_stream();
        #(START_WAIT_NS);
        $display("%s: search started, sample zero is %0d, at %s", test_name, pause_index, now());
        pause_index = -1;
    endtask

    // full-rate samples from sample zero to the end of pass 2, with margin
    function automatic longint search_samples(int half_frames);
        return 16 * (HISTORY + HALF_FRAME * half_frames + PASS_TWO_START + HALF_FRAME + 2 * TAPS + 600);
    endfunction

    task automatic set_watchdog(longint samples);
        watchdog_ns = longint'($realtime) + longint'(real'(samples) * ADC_PERIOD) + 2000000;
    endtask

    // a report within the time that the given number of samples takes
    int     report_goal     = 0;
    real    report_deadline = 0.0;
    bit     report_overdue  = 1'b0;

    // The deadline is checked on each clk_adc rise here rather than in the
    // waiting run, which then wakes once per report instead of per sample.
    always @(posedge clk_adc) begin
        if (reports_received < report_goal && $realtime > report_deadline && !report_overdue) begin
            report_overdue = 1'b1;
            wake_run(REPORT_END);
        end
    end

    // returns on the first clk_adc rise after the report
    task automatic wait_report(int count, longint samples, string what);
        report_deadline = $realtime + real'(samples) * ADC_PERIOD;
        report_goal     = count;
        report_overdue  = 1'b0;
        while (reports_received < count && !report_overdue) begin
            wait_for(REPORT_END);
        end
        if (report_overdue) begin
            logic [31:0] status;
            logic [31:0] hypotheses;
            apb_read(ADDRESS_STATUS, status);
            apb_read(ADDRESS_HYPOTHESES, hypotheses);
            stop_run($sformatf("%s: no report within %0d samples; STATUS 0x%08h, HYPOTHESES %0d", what, samples,
                               status, hypotheses));
        end
        wait_for(ADC_RISE);
        report_goal = 0;
    endtask

    // the phase field within its tolerance, every other bit exactly
    task automatic compare_report(string what);
        int mismatches = 0;
        for (int word = 0; word < REPORT_WORDS; word++) begin
            logic [31:0]        seen;
            logic [31:0]        expected;
            logic signed [15:0] difference;
            bit                 word_matches;
            seen       = received_words[word];
            expected   = expected_words[word];
            difference = seen[15:0] - expected[15:0];
            if (word == 2) begin
                word_matches = seen[31:16] === expected[31:16]
                               && difference >= -PHASE_TOLERANCE && difference <= PHASE_TOLERANCE;
            end else begin
                word_matches = seen === expected;
            end
            if (!word_matches) begin
                mismatches++;
                report_error($sformatf("%s: report word %0d is 0x%08h, expected 0x%08h", what, word, seen, expected));
            end
        end
        $display("%s: %s: %0d of %0d report words as expected (header %08h timing %08h pass %08h)",
                 test_name, what, REPORT_WORDS - mismatches, REPORT_WORDS,
                 received_words[0], received_words[1], received_words[2]);
    endtask

    // STATUS with busy low, its sticky bits as the header gives them
    task automatic check_status_after_report(string what);
        logic [31:0] status;
        logic [31:0] header = received_words[0];
        int          polls  = 0;
        do begin
            apb_read(ADDRESS_STATUS, status);
            polls++;
        end while (status[0] && polls < STATUS_POLLS);
        if (status[0]) begin
            report_error($sformatf("%s: STATUS.busy still set after the report", what));
        end
        if (!status[1]) begin
            report_error($sformatf("%s: STATUS.done not set after the report", what));
        end
        if (status[2] !== header[19] || status[3] !== header[18]
            || status[7:4] !== header[17:14] || status[11:8] !== header[13:10]) begin
            report_error($sformatf("%s: STATUS 0x%08h does not match the report header 0x%08h", what, status, header));
        end
        if (status[31:12] !== '0) begin
            report_error($sformatf("%s: STATUS 0x%08h has unused bits set", what, status));
        end
    endtask

    task automatic check_report_registers(string what);
        for (int word = 0; word < REPORT_WORDS; word++) begin
            logic [31:0] value;
            apb_read(ADDRESS_REPORT + 12'(4 * word), value);
            if (value !== received_words[word]) begin
                report_error($sformatf("%s: REPORT[%0d] reads 0x%08h, the stream gave 0x%08h",
                                       what, word, value, received_words[word]));
            end
        end
    endtask

    // The decision of a report against its own candidates and long-lag
    // peak: the largest candidate in the window around h_lag, else the
    // largest of all and h_lag, with ties to the lower root and rank.
    function automatic void check_decision(logic [31:0] words [REPORT_WORDS], string what, output bit agree);
        longint      lag_index   = longint'(words[4][13:0]);
        longint      window_low  = (lag_index >= WINDOW_BEFORE) ? lag_index - WINDOW_BEFORE
                                                                : lag_index + HALF_FRAME - WINDOW_BEFORE;
        bit          best_found  = 1'b0;
        longint      best_energy = 0;
        longint      best_index  = 0;
        int          best_root   = 0;
        longint      top_energy  = -1;
        int          top_root    = 0;
        int          root;
        longint      coarse;

        for (int candidate = 0; candidate < REPORT_WORDS - FIRST_CANDIDATE; candidate++) begin
            logic [31:0] word     = words[FIRST_CANDIDATE + candidate];
            longint      index    = longint'(word[29:16]);
            longint      energy   = longint'(word[15:0]);
            longint      distance = index - window_low;
            if (word[31:30] !== 2'(candidate / 8)) begin
                report_error($sformatf("%s: report word %0d carries root code %0d", what,
                                       FIRST_CANDIDATE + candidate, word[31:30]));
            end
            if (((distance >= 0 && distance < WINDOW_SPAN) || distance < WINDOW_SPAN - HALF_FRAME)
                && (!best_found || energy > best_energy)) begin
                best_found  = 1'b1;
                best_energy = energy;
                best_index  = index;
                best_root   = candidate / 8;
            end
            if (energy > top_energy) begin
                top_energy = energy;
                top_root   = candidate / 8;
            end
        end

        agree  = best_found;
        root   = best_found ? best_root : top_root;
        coarse = best_found ? best_index : lag_index;
        if (words[0][23:22] !== 2'(root) || words[0][21] !== agree || longint'(words[1][31:18]) != coarse) begin
            report_error($sformatf("%s: root %0d, agree %0d, coarse %0d in the report; its candidates and h_lag %0d give %0d, %0d, %0d",
                                   what, words[0][23:22], words[0][21], words[1][31:18], lag_index, root, agree, coarse));
        end
    endfunction

    // The case's own timing, which does not come from the model's search
    // rules, so a model that shares a fault with the design still fails here.
    task automatic check_expected_timing(string what);
        if (case_expect_timing < 0) begin
            return;
        end
        if (longint'(received_words[1][17:0]) != case_expect_timing || received_words[0][20] !== 1'b1) begin
            report_error($sformatf("%s: timing %0d with timing_valid %b; the case expects timing %0d with timing_valid 1",
                                   what, received_words[1][17:0], received_words[0][20], case_expect_timing));
        end
    endtask

    task automatic check_finished_search(string what);
        bit agree;
        compare_report(what);
        check_expected_timing(what);
        check_decision(received_words, what, agree);
        check_status_after_report(what);
        expect_register(ADDRESS_HYPOTHESES, 32'(HALF_FRAME * case_half_frames), {what, ": HYPOTHESES"});
        check_report_registers(what);
    endtask

    // no further report and busy low, so no search was replayed
    task automatic check_quiet(string what);
        int reports = reports_received;
        #20000;
        if (reports_received != reports) begin
            report_error($sformatf("%s: an unexpected report arrived", what));
        end
        if (rpt_valid) begin
            report_error($sformatf("%s: rpt_valid is high with no search", what));
        end
        begin
            logic [31:0] status;
            apb_read(ADDRESS_STATUS, status);
            if (status[0]) begin
                report_error($sformatf("%s: STATUS.busy is set with no search started", what));
            end
        end
    endtask

    // one search of the case from s_pause on
    task automatic run_case_search(string what);
        stream_to_pause();
        start_search();
        resume_stream();
        wait_report(reports_received + 1, search_samples(case_half_frames), what);
        check_finished_search(what);
    endtask

    // ========================================================================
    // Throughput
    // ========================================================================

    // HYPOTHESES is read twice, exactly one half frame of input apart, at a
    // sample phase halfway between two of its steps, so that the handshake's
    // jitter cannot move either reading across a step.
    task automatic measure_hypotheses();
        longint start = case_pause + 16 * (HISTORY + TAPS) + 16 * 400;
        longint values [17];
        int     step_phase;
        longint first_sample;
        logic [31:0] first_value;
        logic [31:0] second_value;
        longint count;

        // the sample phase of the count's steps: 17 probes, each one sample
        // later in the phase of the hypotheses than the one before
        for (int probe = 0; probe < 17; probe++) begin
            logic [31:0] value;
            wait_sample(start + 17 * probe);
            apb_read(ADDRESS_HYPOTHESES, value);
            if (sample_count > start + 17 * probe + 16) begin
                report_error("a HYPOTHESES read took longer than 16 samples");
            end
            values[probe] = longint'(value) - probe;
        end
        // The first and last probe fall on the same phase, so a step there
        // may show at either end or at neither, as the handshake jitters.
        step_phase = 0;
        for (int probe = 16; probe > 0; probe--) begin
            if (values[probe] > values[probe - 1]) begin
                step_phase = probe % 16;
            end
        end
        if (values[16] - values[0] > 1 || values[16] < values[0]) begin
            string probes = "";
            for (int probe = 0; probe < 17; probe++) begin
                probes = {probes, $sformatf(" %0d", values[probe] + probe)};
            end
            report_error({"HYPOTHESES does not step once per 16 samples, 17 probes 17 samples apart:", probes});
        end

        // two readings one half frame apart
        first_sample = start + 17 * 17 + 64;
        first_sample = first_sample + ((start + step_phase + 8 - first_sample) % 16 + 16) % 16;
        wait_sample(first_sample);
        apb_read(ADDRESS_HYPOTHESES, first_value);
        wait_sample(first_sample + HALF_FRAME_FULL);
        apb_read(ADDRESS_HYPOTHESES, second_value);
        count = longint'(second_value) - longint'(first_value);
        $display("%s: HYPOTHESES %0d at sample %0d and %0d at sample %0d", test_name,
                 first_value, first_sample, second_value, first_sample + HALF_FRAME_FULL);
        $display("FIGURE hypotheses_per_half_frame %0d", count);
        if (count != HALF_FRAME) begin
            report_error($sformatf("%0d hypotheses in one half frame of input, expected %0d", count, HALF_FRAME));
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // a whole search at the nominal clocks, with a throughput figure, a
    // START while busy and a CONFIG write under the running search
    task automatic run_workload();
        longint zero;
        read_case(case_name);
        if (case_half_frames < 2) begin
            stop_run("the workload case needs two half frames or more for its throughput figure");
        end
        set_watchdog(case_pause + search_samples(case_half_frames));
        power_on();
        configure();
        stream_to_pause();
        start_search();
        resume_stream();
        zero = case_pause;

        // busy, then a START and a new CONFIG that must change nothing
        wait_sample(zero + 1000);
        begin
            logic [31:0] status;
            apb_read(ADDRESS_STATUS, status);
            if (status[1:0] !== 2'b01) begin
                report_error($sformatf("STATUS 0x%08h during the search, expected busy and not done", status));
            end
        end
        start_search();
        apb_write(ADDRESS_CONFIG, case_config() ^ 32'h0003_0305);
        expect_register(ADDRESS_CONFIG, case_config() ^ 32'h0003_0305, "CONFIG written during the search");

        measure_hypotheses();
        wait_report(1, search_samples(case_half_frames) - (sample_count - zero), "workload");
        check_finished_search("workload");
        check_quiet("workload after its report");
    endtask

    // the cases that need nothing but one search
    task automatic run_plain_case();
        read_case(case_name);
        set_watchdog(case_pause + search_samples(case_half_frames));
        power_on();
        configure();
        run_case_search(test_name);
    endtask

    task automatic run_backpressure();
        backpressure = 1'b1;
        read_case(case_name);
        set_watchdog(case_pause + search_samples(case_half_frames));
        power_on();
        configure();
        run_case_search("backpressure");
        $display("%s: rpt_ready was low under a valid word in %0d cycles", test_name, stalled_cycles);
        if (stalled_cycles < 5) begin
            report_error("rpt_ready was low under a valid word in fewer than five cycles");
        end
    endtask

    // rst_n alone in mid-traffic during a search, then START in the first
    // pclk cycle after the release
    task automatic run_reset_core();
        longint reset_sample;
        logic [31:0] value;
        logic        error_response;
        int          tries = 0;
        read_case(case_name);
        set_watchdog(case_pause + search_samples(case_half_frames));
        power_on();
        configure();

        // a first search in traffic, all before s_pause
        streaming   = 1'b1;
        pause_index = case_pause;
        wait_sample(2);
        start_search();
        apb_read(ADDRESS_STATUS, value);
        if (value[1:0] !== 2'b01) begin
            report_error($sformatf("STATUS 0x%08h before the reset, expected busy", value));
        end
        reset_sample = (case_pause - 300 > sample_count + 2) ? case_pause - 300 : sample_count + 2;
        reset_sample = reset_sample + (9 - reset_sample % 16 + 16) % 16;
        if (reset_sample + 4 > case_pause) begin
            stop_run($sformatf("s_pause %0d leaves no room for a search before rst_n", case_pause));
        end

        // rst_n alone, with samples flowing
        wait_sample(reset_sample);
        #(ADC_PERIOD / 3.0);
        rst_n = 1'b0;
        $display("%s: rst_n asserted at sample %0d (pointer phase %0d), %s", test_name, sample_count,
                 sample_count % 16, now());
        apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, value, error_response);
        if (!error_response) begin
            report_error("a STATUS read while rst_n is asserted ended without pslverr");
        end
        expect_register(ADDRESS_CONFIG, case_config(), "CONFIG while rst_n is asserted");
        expect_register(ADDRESS_ID, ID_VALUE, "ID while rst_n is asserted");
        apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, value, error_response);
        if (!error_response) begin
            report_error("a START while rst_n is asserted ended without pslverr");
        end

        // release in the pause, START in the first pclk cycle after it
        wait_sample(case_pause);
        wait_for(ADC_RISE);
        wait_for(ADC_RISE);
        middle_of_pclk();
        rst_n = 1'b1;
        $display("%s: rst_n released at %s", test_name, now());
        apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, value, error_response);
        while (error_response) begin
            logic status_error;
            tries++;
            if (tries > 20) begin
                stop_run("START still ends with pslverr 20 accesses after rst_n was released");
            end
            apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, value, status_error);
            if (!status_error && value[0]) begin
                report_error($sformatf("STATUS 0x%08h is busy after rst_n though no START was taken", value));
            end
            apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, value, error_response);
        end
        $display("%s: START taken after %0d pslverr answers, at %s", test_name, tries, now());
        apb_read(ADDRESS_STATUS, value);
        if (value[1:0] !== 2'b01) begin
            report_error($sformatf("STATUS 0x%08h after START, expected busy and not done", value));
        end
        expect_register(ADDRESS_CONFIG, case_config(), "CONFIG after rst_n");
        if (reports_received != 0) begin
            report_error("the search ended by rst_n sent a report");
        end
        resume_stream();
        wait_report(1, search_samples(case_half_frames), "reset_core");
        check_finished_search("search after rst_n");
        check_quiet("after the search that followed rst_n");
    endtask

    // rst_adc_n alone during a search; the pointer phase counts the samples
    // sent since the last release of rst_adc_n, modulo the FIFO depth
    longint adc_release_sample = 0;

    // a report that carries the flag and the configuration and nothing else
    task automatic check_adc_reset_report(string what);
        logic [31:0] header = received_words[0];
        if (header[31:24] !== 8'hA5 || header[23:20] !== 4'h0 || header[18] !== 1'b1
            || header[9:6] !== 4'(case_channel_enable) || header[5:3] !== 3'(case_half_frames - 1)) begin
            report_error($sformatf("%s: header 0x%08h, expected sync A5, no decision, adc_reset, enable %h, N-1 %0d",
                                   what, header, case_channel_enable, case_half_frames - 1));
        end
        for (int word = 1; word < REPORT_WORDS; word++) begin
            if (received_words[word] !== 32'h0) begin
                report_error($sformatf("%s: report word %0d is 0x%08h, expected 0", what, word, received_words[word]));
            end
        end
        check_status_after_report(what);
        check_report_registers(what);
    endtask

    task automatic abort_by_adc_reset(int pointer_phase, longint release_sample);
        logic [31:0] value;
        longint      reset_sample;
        int          reports = reports_received;

        wait_sample(sample_count + 8);
        start_search();
        apb_read(ADDRESS_STATUS, value);
        if (value[1:0] !== 2'b01 || value[3] !== 1'b0) begin
            report_error($sformatf("STATUS 0x%08h after START, expected busy and adc_reset clear", value));
        end
        reset_sample = sample_count + 150;
        reset_sample = reset_sample + ((pointer_phase - (reset_sample - 1 - release_sample)) % 16 + 16) % 16;
        if (reset_sample + 16 > case_pause) begin
            stop_run($sformatf("s_pause %0d is too early for the searches ended by rst_adc_n", case_pause));
        end

        // rst_adc_n alone, with samples flowing
        wait_sample(reset_sample);
        wait_for(ADC_FALL);
        rst_adc_n = 1'b0;
        $display("%s: rst_adc_n asserted after sample %0d, pointer phase %0d, %s", test_name,
                 sample_count - 1, (sample_count - 1 - release_sample) % 16, now());
        repeat (12) wait_for(ADC_RISE);
        #(ADC_PERIOD / 3.0);
        rst_adc_n          = 1'b1;
        adc_release_sample = sample_count;

        wait_report(reports + 1, 20000, "report after rst_adc_n");
        check_adc_reset_report("search ended by rst_adc_n");
    endtask

    // A search with lag_shift 31, whose long-lag metrics are all 0, so that
    // the window lies at h_lag = 0. Sample zero puts the cell half a frame
    // from it, so the decision takes the largest candidate of all. REPORT
    // shows the decision during the pass, and rst_adc_n then clears it.
    task automatic decision_outside_window();
        logic [31:0] words [REPORT_WORDS];
        logic [31:0] status;
        longint      coarse  = longint'(expected_words[1][31:18]);
        longint      zero    = sample_count + 64;
        longint      target  = case_pause + 16 * ((coarse + HALF_FRAME / 2) % HALF_FRAME);
        int          reports = reports_received;
        bit          agree;

        zero = zero + ((target - zero) % HALF_FRAME_FULL + HALF_FRAME_FULL) % HALF_FRAME_FULL;
        set_watchdog(zero - sample_count + search_samples(case_half_frames));
        apb_write(ADDRESS_CONFIG, case_config() | 32'h001F_0000);
        pause_index = zero;
        wait_sample(zero);
        wait_for(ADC_RISE);
        wait_for(ADC_RISE);
        start_search();
        resume_stream();

        // within pass 1, the decision taken
        wait_sample(zero + 16 * (HISTORY + HALF_FRAME * case_half_frames + 2 * TAPS + 600));
        apb_read(ADDRESS_STATUS, status);
        if (status[1:0] !== 2'b01) begin
            report_error($sformatf("STATUS 0x%08h in pass 1 with lag_shift 31, expected busy and not done", status));
        end
        for (int word = 0; word < REPORT_WORDS; word++) begin
            apb_read(ADDRESS_REPORT + 12'(4 * word), words[word]);
        end
        $display("%s: lag_shift 31, sample zero %0d: REPORT in pass 1 header %08h timing %08h lag %08h", test_name,
                 zero, words[0], words[1], words[4]);
        if (words[4] !== 32'h0) begin
            report_error($sformatf("REPORT[4] is 0x%08h with lag_shift 31, expected no long-lag peak", words[4]));
        end
        check_decision(words, "REPORT in pass 1 with lag_shift 31", agree);
        if (agree) begin
            report_error("a candidate lies in the window at h_lag = 0, so the run does not test the decision without one");
        end

        // rst_adc_n after the decision
        wait_for(ADC_FALL);
        rst_adc_n = 1'b0;
        repeat (12) wait_for(ADC_RISE);
        #(ADC_PERIOD / 3.0);
        rst_adc_n = 1'b1;
        wait_report(reports + 1, 20000, "report after rst_adc_n in pass 1");
        check_adc_reset_report("search ended by rst_adc_n in pass 1");
    endtask

    // the overflow and late fields of STATUS
    task automatic expect_status_events(logic [3:0] overflow, logic [3:0] late, string what);
        logic [31:0] status;
        apb_read(ADDRESS_STATUS, status);
        if (status[0] !== 1'b1 || status[7:4] !== overflow || status[11:8] !== late) begin
            report_error($sformatf("%s: STATUS 0x%08h, expected busy, overflow %b and late %b",
                                   what, status, overflow, late));
        end
    endtask

    // rst_adc_n ends the search, whose report carries both fields
    task automatic end_search_events(logic [3:0] overflow, logic [3:0] late, string what);
        logic [31:0] header;
        int          reports = reports_received;
        wait_for(ADC_FALL);
        rst_adc_n = 1'b0;
        repeat (12) wait_for(ADC_RISE);
        #(ADC_PERIOD / 3.0);
        rst_adc_n = 1'b1;
        wait_report(reports + 1, 20000, what);
        header = received_words[0];
        if (header[18] !== 1'b1 || header[17:14] !== overflow || header[13:10] !== late) begin
            report_error($sformatf("%s: report header 0x%08h, expected adc_reset, overflow %b and late %b",
                                   what, header, overflow, late));
        end
        check_status_after_report(what);
    endtask

    // Overrun at the fast clk_adc: channels 0 and 3 fill their FIFOs,
    // channel 2 keeps up but its decimated samples come 64 clk_core cycles
    // apart, one less than a window takes. The partition reads a window for
    // each decimated sample from sample zero on, so late shows long before
    // the first hypothesis, whose energy latency and alignment assertions
    // assume the nominal rate. Channel 3 takes no part, so its overflow is
    // not recorded. The stream of the case stops here.
    task automatic overrun_search();
        streaming   = 1'b0;
        watchdog_ns = longint'($realtime) + 400000;
        apb_write(ADDRESS_CONFIG, CONFIG_RESET & ~32'h0000_0080);
        wait_for(ADC_FALL);
        adc_fast = 1'b1;
        overrun  = 1'b1;
        start_search();
        #(OVERRUN_NS);
        expect_status_events(4'b0001, 4'b0101, "STATUS during the overrun");
        overrun = 1'b0;
        wait_for(ADC_FALL);
        adc_fast = 1'b0;
        end_search_events(4'b0001, 4'b0101, "overrun search ended by rst_adc_n");
    endtask

    task automatic run_reset_adc();
        read_case(case_name);
        set_watchdog(case_pause + search_samples(case_half_frames));
        power_on();
        configure();
        streaming   = 1'b1;
        pause_index = case_pause;

        abort_by_adc_reset(5, 0);
        abort_by_adc_reset(12, adc_release_sample);

        // START clears the flag, and a new search gives the model's result
        stream_to_pause();
        start_search();
        begin
            logic [31:0] status;
            apb_read(ADDRESS_STATUS, status);
            if (status[3] !== 1'b0 || status[0] !== 1'b1) begin
                report_error($sformatf("STATUS 0x%08h after a new START, expected busy and adc_reset clear", status));
            end
        end
        resume_stream();
        wait_report(3, search_samples(case_half_frames), "search after rst_adc_n");
        check_finished_search("search after rst_adc_n");
        check_quiet("after the search that followed rst_adc_n");
        decision_outside_window();
        overrun_search();
    endtask

    // START soon after a short rst_adc_n, with the ADC stream running
    // throughout, so that sample zero follows the START rule; the report's
    // timing then gives sample zero back
    longint zero_fourth  = 0;
    real    release_time = 0.0;

    // START, and the sample taken on the fourth clk_adc edge after its
    // write completes
    task automatic start_in_stream(string what);
        real    completion;
        longint first_rise;
        start_search();
        completion = $realtime;
        if (!streaming || pause_index >= 0) begin
            stop_run($sformatf("%s: the stream must run across START", what));
        end
        if (adc_rise_time == completion) begin
            stop_run($sformatf("%s: a clk_adc rise falls in the time step of the START completion", what));
        end
        wait_for(ADC_RISE);
        if ($realtime == completion) begin
            stop_run($sformatf("%s: a clk_adc rise falls in the time step of the START completion", what));
        end

        // at this wake the sample of the edge has not been driven yet
        zero_fourth = sample_count + 2;
        $display("%s: %s completed at %0.3f ns, the 4th and 5th clk_adc edges take samples %0d and %0d",
                 test_name, what, completion, zero_fourth, zero_fourth + 1);
    endtask

    // the report of a search that ran, its sample zero from T
    task automatic check_zero_by_timing(longint fourth, int late_edges, string what);
        logic [31:0] header = received_words[0];
        longint      timing = longint'(received_words[1][17:0]);
        longint      zero   = ((case_tau - timing) % HALF_FRAME_FULL + HALF_FRAME_FULL) % HALF_FRAME_FULL;
        longint      fourth_wrapped = fourth % HALF_FRAME_FULL;
        longint      shift  = ((zero - fourth) % HALF_FRAME_FULL + HALF_FRAME_FULL) % HALF_FRAME_FULL;
        bit          agree;
        if (shift > HALF_FRAME_FULL / 2) begin
            shift = shift - HALF_FRAME_FULL;
        end
        $display("%s: %s: T %0d gives sample zero %0d, %0d from the 4th-edge sample %0d (header %08h)",
                 test_name, what, timing, zero, shift, fourth_wrapped, header);
        if (header[31:24] !== 8'hA5 || header[20] !== 1'b1 || header[18] !== 1'b0) begin
            report_error($sformatf("%s: header 0x%08h, expected sync A5, timing_valid and no adc_reset", what, header));
        end
        if (shift < 0 || shift > 1 + late_edges) begin
            report_error($sformatf("%s: T %0d puts sample zero at %0d, not from %0d to %0d as the START rule allows (modulo %0d)",
                                   what, timing, zero, fourth_wrapped, (fourth + 1 + late_edges) % HALF_FRAME_FULL,
                                   HALF_FRAME_FULL));
        end
        check_decision(received_words, what, agree);
    endtask

    // rst_adc_n for one clk_div2 period, then START from the start_delay-th
    // pclk rise after the release; a first report may still be held
    task automatic adc_reset_then_start(int start_delay, int after_rise, int phase, bit report_held,
                                        longint held_fourth);
        int          reports    = reports_received + (report_held ? 1 : 0);
        int          late_edges = 0;
        logic [31:0] value;
        repeat (phase) wait_for(ADC_RISE);

        // released 0.5 ns before a clk_adc rise, or 0.5 ns after it
        wait_for(ADC_FALL);
        if (after_rise != 0) begin
            #(ADC_PERIOD / 2.0 - 14.1);
        end else begin
            #(ADC_PERIOD / 2.0 - 15.1);
        end
        rst_adc_n = 1'b0;
        #14.6;
        rst_adc_n = 1'b1;
        release_time = $realtime;
        $display("%s: rst_adc_n pulsed for 14.6 ns, released at %s; START setup from the pclk rise %0d after it",
                 test_name, now(), start_delay);

        // From the fourth rise on, the setup phase begins more than 3 cycles
        // after the release, so the search must run. Within 6 cycles of the
        // release, sample zero may come up to three clk_adc edges later.
        repeat (start_delay) wait_for(PCLK_RISE);
        $display("%s: START setup phase begins %0.3f ns after the release", test_name, $realtime - release_time);
        late_edges   = ($realtime - release_time < 6.0 * APB_PERIOD) ? 3 : 0;
        hold_at_word = -1;
        start_in_stream("START after rst_adc_n");
        if (report_held) begin
            wait_report(reports, 20000, "first search");
            check_zero_by_timing(held_fourth, 0, "first search");
        end
        apb_read(ADDRESS_STATUS, value);
        if (value[3] === 1'b1 && start_delay < 4) begin
            $display("%s: STATUS 0x%08h, the START ended with adc_reset", test_name, value);
            wait_report(reports + 1, 20000, "report of the START ended by rst_adc_n");
            check_adc_reset_report("START ended by rst_adc_n");
            return;
        end
        if (value[0] !== 1'b1 || value[3] !== 1'b0) begin
            report_error($sformatf("STATUS 0x%08h after the START that followed rst_adc_n, expected busy, no adc_reset", value));
        end

        wait_report(reports + 1, search_samples(case_half_frames), "search after rst_adc_n");
        check_zero_by_timing(zero_fourth, late_edges, "search after rst_adc_n");
        check_status_after_report("search after rst_adc_n");
        expect_register(ADDRESS_HYPOTHESES, 32'(HALF_FRAME * case_half_frames), "search after rst_adc_n: HYPOTHESES");
        check_report_registers("search after rst_adc_n");
    endtask

    task automatic run_adc_reset_start();
        int     start_delay = 4;
        int     phase       = 0;
        int     first       = 1;
        int     in_stream   = 0;
        int     after_rise  = 0;
        longint first_fourth = 0;
        void'($value$plusargs("start_delay=%d", start_delay));
        void'($value$plusargs("phase=%d", phase));
        void'($value$plusargs("first=%d", first));
        void'($value$plusargs("in_stream=%d", in_stream));
        void'($value$plusargs("after_rise=%d", after_rise));
        read_case(case_name);
        if (case_expect_timing < 0 && !case_expected) begin
            stop_run("the case gives no timing to compare");
        end
        set_watchdog(2 * search_samples(case_half_frames) + 100000);
        power_on();
        configure();
        streaming   = 1'b1;
        pause_index = -1;
        wait_sample(64);

        // a first search leaves the start request toggle high
        if (first != 0) begin
            if (in_stream != 0) begin
                hold_at_word = REPORT_WORDS - 1;
            end
            start_in_stream("first START");
            first_fourth = zero_fourth;
            if (in_stream != 0) begin
                wait_for(REPORT_HELD);
                $display("%s: first report held before its last word at %s", test_name, now());
            end else begin
                wait_report(1, search_samples(case_half_frames), "first search");
                check_zero_by_timing(first_fourth, 0, "first search");
            end
        end
        adc_reset_then_start(start_delay, after_rise, phase, first != 0 && in_stream != 0, first_fourth);
    endtask

    // presetn alone during a search, with a STATUS read in flight
    task automatic run_reset_apb();
        logic [31:0] value;
        int          completions;
        read_case(case_name);
        set_watchdog(case_pause + search_samples(case_half_frames));
        power_on();
        configure();
        stream_to_pause();
        start_search();
        resume_stream();

        // a STATUS read waiting for its handshake
        wait_sample(case_pause + 16 * (HISTORY + 3000));
        completions = apb_completions;
        wait_for(PCLK_RISE);
        psel    <= 1'b1;
        penable <= 1'b0;
        pwrite  <= 1'b0;
        paddr   <= ADDRESS_STATUS;
        wait_for(PCLK_RISE);
        penable <= 1'b1;
        repeat (3) wait_for(PCLK_RISE);
        if (apb_completions != completions) begin
            stop_run("the STATUS read ended before presetn could meet it in flight");
        end

        // presetn alone; the access stays on the bus for three cycles
        #(APB_PERIOD / 4.0);
        presetn = 1'b0;
        $display("%s: presetn asserted with a STATUS read in flight, %s", test_name, now());
        repeat (3) wait_for(PCLK_RISE);
        psel    <= 1'b0;
        penable <= 1'b0;
        repeat (20) wait_for(PCLK_RISE);

        // release, and an access in the first pclk cycle after it
        #(APB_PERIOD / 4.0);
        presetn = 1'b1;
        expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG in the first access after presetn");
        apb_read(ADDRESS_STATUS, value);
        if (value[1:0] !== 2'b01) begin
            report_error($sformatf("STATUS 0x%08h after presetn, expected the search still busy", value));
        end
        apb_read(ADDRESS_HYPOTHESES, value);
        if (value == 0 || value > 32'(HALF_FRAME * case_half_frames)) begin
            report_error($sformatf("HYPOTHESES 0x%08h after presetn", value));
        end
        expect_register(ADDRESS_ID, ID_VALUE, "ID after presetn");

        // the search keeps its configuration from START
        wait_report(1, search_samples(case_half_frames) - (sample_count - case_pause), "reset_apb");
        check_finished_search("search through presetn");
        expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after the search");
        check_quiet("after the search that presetn met");
    endtask

    // rpt_clk rises only with clk_core, and its gate has settled when the
    // clk_core generator wakes the run; so a rise of rpt_clk is a clk_core
    // rise that finds rpt_clk high
    task automatic wait_rpt_rise();
        do begin
            wait_for(CORE_RISE);
        end while (rpt_clk !== 1'b1);
    endtask

    // rpt_clk against clk_core after reset, after scan shift and after reset
    // again, each at another phase of the release, which the caller sets
    task automatic divider_release(output longint latency);
        // The measurement restarts here, before rst_n rises: the loop below
        // reads it before any block woken by that edge has run.
        first_rpt_rise     = -1;
        reset_release_rise = core_rises;
        rst_n              = 1'b1;
        while (first_rpt_rise < 0) begin
            wait_rpt_rise();
        end
        latency = first_rpt_rise - reset_release_rise;
        repeat (200) wait_rpt_rise();
    endtask

    task automatic run_divider();
        longint latency [3];
        longint rises;
        watchdog_ns = 200000;
        #200;
        rst_adc_n = 1'b1;
        presetn   = 1'b1;

        // after power-on reset
        wait_for(CORE_RISE);
        #(CORE_PERIOD * 0.3);
        divider_release(latency[0]);

        // reset again; rpt_clk must stop
        wait_for(CORE_RISE);
        #(CORE_PERIOD * 0.6);
        rst_n = 1'b0;
        repeat (40) wait_for(CORE_RISE);
        wait_for(CORE_RISE);
        #(CORE_PERIOD * 0.8);
        divider_release(latency[1]);

        // scan shift: every gate open
        wait_for(CORE_RISE);
        #(CORE_PERIOD * 0.7);
        test_mode    = 1'b1;
        scan_en      = 1'b1;
        rpt_clk_seen = 1'b0;
        wait_rpt_rise();
        rises = rpt_rises;
        repeat (100) wait_for(CORE_RISE);
        #(CORE_PERIOD * 0.2);
        if (rpt_rises - rises < 99) begin
            report_error($sformatf("in scan shift rpt_clk rose %0d times in 100 clk_core cycles", rpt_rises - rises));
        end

        // leaving shift without a reset
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        rpt_clk_seen = 1'b0;
        rises = rpt_rises;
        repeat (400) wait_for(CORE_RISE);
        if (rpt_rises - rises < 195) begin
            report_error($sformatf("after scan shift rpt_clk rose %0d times in 400 clk_core cycles", rpt_rises - rises));
        end

        // and a reset after shift
        wait_for(CORE_RISE);
        #(CORE_PERIOD * 0.45);
        rst_n = 1'b0;
        repeat (40) wait_for(CORE_RISE);
        wait_for(CORE_RISE);
        #(CORE_PERIOD * 0.1);
        divider_release(latency[2]);

        $display("%s: first rpt_clk rise on clk_core rise %0d, %0d and %0d after each release of rst_n",
                 test_name, latency[0], latency[1], latency[2]);
        if (latency[1] != latency[0] || latency[2] != latency[0]) begin
            report_error("the first rpt_clk rise after reset does not fall on the same clk_core edge every time");
        end
        $display("%s: %0d rpt_clk rises checked against clk_core", test_name, rpt_rises);
    endtask

    // register map, error responses, and accesses while rst_n is asserted
    task automatic run_registers();
        logic [31:0] value;
        logic        error_response;
        watchdog_ns = 400000;
        power_on();

        // map
        expect_register(ADDRESS_ID, ID_VALUE, "ID");
        expect_register(ADDRESS_ID | 12'h003, ID_VALUE, "ID with address bits 1:0 set");
        expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after reset");
        expect_register(ADDRESS_STATUS, 32'h0, "STATUS after reset");
        expect_register(ADDRESS_HYPOTHESES, 32'h0, "HYPOTHESES after reset");
        expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL read");
        apb_write(ADDRESS_CONFIG, 32'hFFFF_FFFF);
        expect_register(ADDRESS_CONFIG, CONFIG_BITS, "CONFIG written with ones");
        apb_write(ADDRESS_CONFIG, 32'h0);
        expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG written with zeros");
        apb_write(ADDRESS_CONFIG, CONFIG_RESET);

        // error responses
        expect_error_response(1'b0, 12'h014, 32'h0, "unmapped address");
        expect_error_response(1'b0, 12'h0FC, 32'h0, "unmapped address");
        expect_error_response(1'b0, 12'h174, 32'h0, "address past REPORT[28]");
        expect_error_response(1'b0, 12'hFFC, 32'h0, "last address");
        expect_error_response(1'b1, 12'h014, 32'h1234_5678, "unmapped address");
        expect_error_response(1'b1, ADDRESS_ID, 32'h1234_5678, "ID is read-only");
        expect_error_response(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS is read-only");
        expect_error_response(1'b1, ADDRESS_HYPOTHESES, 32'hFFFF_FFFF, "HYPOTHESES is read-only");
        expect_error_response(1'b1, ADDRESS_REPORT, 32'hFFFF_FFFF, "REPORT is read-only");
        expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
        expect_register(ADDRESS_STATUS, 32'h0, "STATUS after writes");

        // START with no channel starts nothing
        apb_write(ADDRESS_CONFIG, CONFIG_RESET & ~32'h0000_00F0);
        start_search();
        #2000;
        expect_register(ADDRESS_STATUS, 32'h0, "STATUS after START with no channel enabled");
        apb_write(ADDRESS_CONFIG, CONFIG_RESET);

        // rst_n alone: the APB side answers, its registers keep their values
        middle_of_pclk();
        rst_n = 1'b0;
        expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG while rst_n is asserted");
        apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, value, error_response);
        if (!error_response) begin
            report_error("a STATUS read while rst_n is asserted ended without pslverr");
        end
        apb_transfer(1'b1, ADDRESS_CONTROL, 32'h1, value, error_response);
        if (!error_response) begin
            report_error("a START while rst_n is asserted ended without pslverr");
        end
        apb_transfer(1'b0, ADDRESS_REPORT, 32'h0, value, error_response);
        if (!error_response) begin
            report_error("a REPORT read while rst_n is asserted ended without pslverr");
        end
        middle_of_pclk();
        rst_n = 1'b1;
        #2000;
        expect_register(ADDRESS_STATUS, 32'h0, "STATUS after rst_n: the START in reset had no effect");

        // rst_n alone with a report word held on the stream: the word is
        // dropped, rpt_valid falls with the reset, and nothing follows
        receiver_stalled = 1'b1;
        start_search();
        #1000;
        wait_for(ADC_FALL);
        rst_adc_n = 1'b0;
        repeat (4) wait_for(ADC_RISE);
        rst_adc_n = 1'b1;
        for (int cycle = 0; cycle < 4000 && !rpt_valid; cycle++) begin
            wait_for(CORE_RISE);
        end
        if (!rpt_valid) begin
            report_error("no report word after rst_adc_n ended the search");
        end
        apb_read(ADDRESS_STATUS, value);
        if (value[0] !== 1'b1) begin
            report_error($sformatf("STATUS 0x%08h with a report word waiting, expected busy", value));
        end
        #(CORE_PERIOD / 3.0);
        rst_n = 1'b0;
        #1;
        if (rpt_valid !== 1'b0) begin
            report_error("rpt_valid did not fall when rst_n was asserted");
        end
        #500;
        rst_n = 1'b1;
        receiver_stalled = 1'b0;
        #20000;
        if (reports_received != 0 || report_word_count != 0) begin
            report_error("words of the report ended by rst_n arrived after the reset");
        end
        expect_register(ADDRESS_STATUS, 32'h0, "STATUS after rst_n ended a report");

        // overrun, then START clears both fields
        overrun_search();
        start_search();
        expect_status_events(4'b0000, 4'b0000, "STATUS after START that follows the overrun");
        end_search_events(4'b0000, 4'b0000, "search after the overrun ended by rst_adc_n");
    endtask

    // ========================================================================
    // Further search of a run
    // ========================================================================

    // +next=CASE searches CASE after the run's own checks, at the clk_core
    // period of +next_period_ns when that is given. +then=adc_reset_start
    // then searches the run's case again, started 4 pclk cycles after a
    // short rst_adc_n with the stream running.
    string  next_case   = "";
    string  then_step   = "";
    real    next_period = CORE_PERIOD;

    // Restart of clk_core against clk_adc, and sample zero after it. At the
    // slow clock these put the replaced sample on decimated sample 19,454,
    // the last of hypothesis 9,599 at N = 1 (found by simulation of the
    // partition's sample path, so they must be found again if it changes).
    localparam real    RESTART_DELAY  = 3.1;
    localparam int     RELEASE_CYCLES = 41;
    localparam longint ZERO_RISES     = 500;

    longint restart_rise = 0;

    // a clean cell at its planted timing, found in the decision window
    task automatic check_planted_cell(string what);
        longint planted = case_tau - case_pause;
        int     code    = (case_root == 25) ? 0 : (case_root == 29) ? 1 : 2;
        planted = planted - floor_divide(planted, HALF_FRAME_FULL) * HALF_FRAME_FULL;
        if (longint'(received_words[1][17:0]) != planted || received_words[0][20] !== 1'b1
            || received_words[0][21] !== 1'b1 || received_words[0][23:22] !== 2'(code)) begin
            report_error($sformatf("%s: timing %0d, timing_valid %b, agree %b, root code %0d; the cell is at %0d, root code %0d",
                                   what, received_words[1][17:0], received_words[0][20], received_words[0][21],
                                   received_words[0][23:22], planted, code));
        end
    endtask

    // The clock stops low with rst_n asserted and restarts a fixed time after
    // a clk_adc rise, and rst_n is released a fixed number of cycles later,
    // so the sample phase against clk_core no longer depends on the run's
    // earlier steps.
    task automatic restart_core_clock(bit slow);
        rst_n     = 1'b0;
        core_park = 1'b1;
        while (!core_parked) begin
            wait_for(ADC_RISE);
        end
        wait_for(ADC_RISE);
        #(RESTART_DELAY);
        core_slow    = slow;
        core_park    = 1'b0;
        restart_rise = adc_rises;
        -> core_restart;
        repeat (RELEASE_CYCLES) wait_for(CORE_RISE);
        #(1.0);
        rst_n = 1'b1;
        $display("%s: clk_core restarted at %0.4f ns on clk_adc rise %0d, rst_n released at %s", test_name,
                 slow ? CORE_SLOW_PERIOD : CORE_PERIOD, restart_rise, now());
        #2000;
    endtask

    // sample zero on clk_adc rise restart_rise + ZERO_RISES, at least 10 us
    // after START
    task automatic resume_at_rise();
        longint zero_rise = restart_rise + ZERO_RISES;
        if (real'(zero_rise - adc_rises) * ADC_PERIOD < real'(START_WAIT_NS)) begin
            stop_run($sformatf("START ended at clk_adc rise %0d, too late for sample zero on rise %0d",
                               adc_rises, zero_rise));
        end
        while (adc_rises < zero_rise - 1) begin
            wait_for(ADC_RISE);
        end
        #(ADC_PERIOD / 4.0);
        $display("%s: search started, sample zero on clk_adc rise %0d, at %s", test_name, zero_rise, now());
        pause_index = -1;
    endtask

    // Replaced hypotheses: the search ends and its report and STATUS carry
    // late for every enabled channel. Every other hypothesis is computed in
    // full and the long-lag and prefix correlators keep their pace, and the
    // replaced hypotheses lie about 172 apart, none near the cell. So the
    // report is the model's with the late field set. A queue that stays
    // full completes one hypothesis every 65 clk_core cycles, so HYPOTHESES
    // lies within two of 9,600 N times the sample interval over 65 cycles.
    task automatic check_late_search(string what);
        logic [31:0] count;
        real         expected_count;
        bit          agree;
        expected_count = real'(HALF_FRAME * case_half_frames) * 16.0 * ADC_PERIOD / (65.0 * CORE_SLOW_PERIOD);
        expected_words[0][13:10] = 4'(case_channel_enable);
        compare_report(what);
        check_decision(received_words, what, agree);
        check_planted_cell(what);
        check_status_after_report(what);
        apb_read(ADDRESS_HYPOTHESES, count);
        $display("%s: %s: HYPOTHESES %0d, %0.1f expected from the clock ratio", test_name, what, count, expected_count);
        if (real'(count) < expected_count - 2.0 || real'(count) > expected_count + 2.0
            || count >= 32'(HALF_FRAME * case_half_frames)) begin
            report_error($sformatf("%s: HYPOTHESES %0d, expected %0.1f +- 2 and below %0d", what, count,
                                   expected_count, HALF_FRAME * case_half_frames));
        end
        check_report_registers(what);
    endtask

    task automatic run_next_search();
        bit slow = next_period > CORE_PERIOD + 0.001;

        // the run's own stream stops, and the case counts its samples from 0
        pause_index = sample_count;
        repeat (2) wait_for(ADC_RISE);
        streaming    = 1'b0;
        sample_count = 0;
        read_case(next_case);
        if (!case_expected) begin
            stop_run($sformatf("case %s has no expected report", next_case));
        end
        set_watchdog(ZERO_RISES + case_pause + search_samples(case_half_frames));
        if (slow) begin
            restart_core_clock(1'b1);
        end
        apb_write(ADDRESS_CONFIG, case_config());
        expect_register(ADDRESS_CONFIG, case_config(), {next_case, ": CONFIG as written"});

        stream_to_pause();
        start_search();
        if (slow) begin
            resume_at_rise();
        end else begin
            resume_stream();
        end
        wait_report(reports_received + 1, search_samples(case_half_frames), next_case);
        if (slow) begin
            check_late_search(next_case);
        end else begin
            check_finished_search(next_case);
            if (case_expect_timing < 0) begin
                check_planted_cell(next_case);
            end
        end
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    initial begin
        real period = CORE_PERIOD;
        void'($value$plusargs("test=%s", test_name));
        case_name = test_name;
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("cases=%s", case_folder));
        void'($value$plusargs("period_ns=%f", period));
        void'($value$plusargs("next=%s", next_case));
        void'($value$plusargs("next_period_ns=%f", next_period));
        void'($value$plusargs("then=%s", then_step));
        #1;
        rst_n     = 1'b0;
        rst_adc_n = 1'b0;
        presetn   = 1'b0;
        $display("%s: clk_core %0.4f ns, clk_adc %0.4f ns, pclk %0.4f ns", test_name, CORE_PERIOD, ADC_PERIOD, APB_PERIOD);
        if (period < CORE_PERIOD - 0.001 || period > CORE_PERIOD + 0.001) begin
            stop_run($sformatf("+period_ns=%0.4f, but the bench generates clk_core at %0.4f ns", period, CORE_PERIOD));
        end
        if ((next_period < CORE_PERIOD - 0.001 || next_period > CORE_PERIOD + 0.001)
            && (next_period < CORE_SLOW_PERIOD - 0.001 || next_period > CORE_SLOW_PERIOD + 0.001)) begin
            stop_run($sformatf("+next_period_ns=%0.4f, but the bench generates clk_core at %0.4f or %0.4f ns",
                               next_period, CORE_PERIOD, CORE_SLOW_PERIOD));
        end
        case (test_name)
            "workload":     run_workload();
            "reset_core":   run_reset_core();
            "reset_adc":    run_reset_adc();
            "reset_apb":    run_reset_apb();
            "adc_reset_start": run_adc_reset_start();
            "backpressure": run_backpressure();
            "divider":      run_divider();
            "registers":    run_registers();
            "cfo07",
            "cfo10",
            "prefix",
            "multipath",
            "fullscale8",
            "lowlevel",
            "fourpath":     run_plain_case();
            default:        stop_run($sformatf("unknown run %s", test_name));
        endcase
        if (next_case != "") begin
            run_next_search();
        end
        if (then_step == "adc_reset_start") begin
            set_watchdog(search_samples(case_half_frames) + 100000);
            adc_reset_then_start(4, 1, 0, 1'b0, 0);
        end else if (then_step != "") begin
            stop_run($sformatf("unknown step +then=%s", then_step));
        end
        finish_run();
    end

endmodule
