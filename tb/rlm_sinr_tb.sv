// ------------------------------------------------------------------
// rlm_sinr_tb.sv  Self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ps/1ps

module rlm_sinr_tb;

    // ------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------

    localparam int STIM_DEPTH      = 16384;
    localparam int EXP_DEPTH       = 4096;
    localparam int RESET_CYCLES    = 4;
    localparam int SWEEP_CYCLES    = 256;
    localparam int WATCHDOG_CYCLES = 4000;
    localparam int DRAIN_CYCLES    = 400;
    localparam int KRE_LIMIT       = 4000;
    localparam int STALL_SEEN      = 8;
    localparam int HOLD_LIMIT      = 2000;
    localparam int TWIN_RB         = 12;
    localparam int TWIN_RB_IDLE    = 40;
    localparam int TWIN_IDLE       = 10;
    localparam int TWIN_QUIET      = 1500;

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------

    logic           clk           = 1'b0;
    logic           rst_n         = 1'b0;
    logic           s_axis_tvalid = 1'b0;
    wire            s_axis_tready;
    logic   [7:0]   s_axis_tuser  = '0;
    logic   [191:0] s_axis_tdata  = '0;
    wire            m_axis_tvalid;
    logic           m_axis_tready = 1'b1;
    wire    [31:0]  m_axis_tdata;
    logic           scan_en       = 1'b0;
    logic   [7:0]   scan_in       = '0;
    wire    [7:0]   scan_out;

    rlm_sinr dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tdata   (s_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------
    // Run settings and vectors
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {SOURCE_CASE, SOURCE_BEFORE, SOURCE_RANDOM} source_type;

    string          case_name     = "";
    string          before_name   = "";
    string          then_name     = "";
    int             random_resets = 1;
    int             stall_percent = 0;
    int             stall_burst   = 1;
    int             hold_mean     = 0;
    int             twin_beats    = 0;
    int             seed          = 1;
    int             reset_after   = -1;
    int             reset_cycles  = RESET_CYCLES;
    int             sweep_reset   = 0;
    int             open_resource = -1;
    real            period_ns     = 0.889;
    int             period_ps     = 889;

    logic   [207:0] case_beats   [STIM_DEPTH];
    logic   [207:0] before_beats [STIM_DEPTH];
    logic   [31:0]  expected     [EXP_DEPTH];
    int             case_count     = 0;
    int             before_count   = 0;
    int             expected_count = 0;
    int             cycle_limit    = 0;
    int             random_reset_cycle = 0;

    logic   [31:0]  random_state = 32'h1;

    // ------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {IN_RESET, RUNNING, DRAINING} phase_type;
    typedef enum logic [1:0] {TWIN_OFF, TWIN_REFERENCE, TWIN_CHECK} twin_type;

    phase_type      phase         = IN_RESET;
    source_type     source        = SOURCE_CASE;
    source_type     next_source   = SOURCE_CASE;
    twin_type       twin          = TWIN_OFF;
    int             cycle         = 0;
    int             reset_edges   = 0;
    int             since_release = -1;
    bit             checking      = 1'b0;
    bit             stalled       = 1'b0;
    logic   [31:0]  stalled_data  = '0;

    int             beat_number   = 0;
    int             idle_left     = 0;
    bit             offering      = 1'b0;
    logic   [207:0] beat_word     = '0;
    int             result_number = 0;
    int             last_progress = 0;
    int             drain_left    = 0;
    int             ready_left    = 0;
    int             ready_low     = 0;
    int             tready_low    = 0;
    int             hold_left     = 0;
    int             hold_waited   = 0;

    int             random_left   = 0;
    logic   [2:0]   random_resource;
    logic   [5:0]   random_index;
    bit             random_last_rb;

    int             first_re_cycle = -1;
    int             last_re_cycle  = 0;
    int             re_accepted    = 0;
    bit             open_watch     = 1'b0;

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Uniform from 1 to 2 * mean - 1
    function automatic int random_length(int mean);
        return 1 + int'(next_random() % 32'(2 * (mean > 1 ? mean : 1) - 1));
    endfunction

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic int idle_total(int count, bit of_before);
        int total;
        total = 0;
        for (int beat = 1; beat <= count; beat++) begin
            total += of_before ? int'(before_beats[beat][207:200]) : int'(case_beats[beat][207:200]);
        end
        return total;
    endfunction

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------

    bit done = 1'b0;

    task automatic fail(input string reason);
        if (!done) begin
            done = 1'b1;
            $display("BENCH FAIL %s", reason);
            $finish;
        end
    endtask

    // Loads NAME.stim and NAME.exp as the checked case
    task automatic load_case(input string name);
        string path;

        path = $sformatf("tests/cases/%s.stim", name);
        if (!done && !file_exists(path)) begin
            fail($sformatf("cannot read %s", path));
        end
        if (!done) begin
            $readmemh(path, case_beats);
            case_count = int'(case_beats[0]);
            path = $sformatf("tests/cases/%s.exp", name);
            if (!file_exists(path)) begin
                fail($sformatf("cannot read %s", path));
            end
        end
        if (!done) begin
            $readmemh(path, expected);
            expected_count = int'(expected[0]);
            if (case_count < 1 || case_count >= STIM_DEPTH || expected_count >= EXP_DEPTH) begin
                fail($sformatf("%s holds %0d beats and %0d results, outside the bench's arrays",
                               name, case_count, expected_count));
            end
        end
        cycle_limit += 20000 + 16 * (case_count + idle_total(case_count, 1'b0));
    endtask

    // ------------------------------------------------------------------
    // Setup and clock
    // ------------------------------------------------------------------

    initial begin
        string path;

        if (!$value$plusargs("case=%s", case_name)) begin
            fail("no +case=NAME given");
        end
        void'($value$plusargs("before=%s", before_name));
        void'($value$plusargs("then=%s", then_name));
        void'($value$plusargs("resets=%d", random_resets));
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("burst=%d", stall_burst));
        void'($value$plusargs("hold=%d", hold_mean));
        void'($value$plusargs("twin=%d", twin_beats));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("reset_after=%d", reset_after));
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("sweep_reset=%d", sweep_reset));
        void'($value$plusargs("open_resource=%d", open_resource));
        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = int'(period_ns * 1000.0);
        random_state = 32'(seed) * 32'h9E3779B9 ^ 32'h2545F491;
        if (random_state == 0) begin
            random_state = 32'h1;
        end

        // Case vectors
        load_case(case_name);
        if (!done && then_name != "") begin
            if (!file_exists($sformatf("tests/cases/%s.stim", then_name))
                    || !file_exists($sformatf("tests/cases/%s.exp", then_name))) begin
                fail($sformatf("cannot read the vectors of %s", then_name));
            end
        end

        // Traffic ahead of the checked reset
        if (!done && before_name == "random") begin
            random_reset_cycle = 400 + int'(next_random() % 1200);
            if (random_resets < 1) begin
                fail($sformatf("+resets=%0d must be 1 or more", random_resets));
            end
        end else if (!done && before_name != "") begin
            path = $sformatf("tests/cases/%s.stim", before_name);
            if (!file_exists(path)) begin
                fail($sformatf("cannot read %s", path));
            end else begin
                $readmemh(path, before_beats);
                before_count = int'(before_beats[0]);
                if (reset_after < 0 || reset_after >= before_count) begin
                    fail($sformatf("+reset_after must lie inside the %0d beats of %s", before_count, before_name));
                end
            end
        end
        if (!done && (sweep_reset < 0 || sweep_reset >= SWEEP_CYCLES)) begin
            fail($sformatf("+sweep_reset=%0d does not fall inside the sweep", sweep_reset));
        end
        if (!done && (stall_percent < 0 || stall_percent > 90 || stall_burst < 1)) begin
            fail($sformatf("+stall=%0d must lie in 0 to 90 and +burst=%0d must be 1 or more",
                           stall_percent, stall_burst));
        end
        if (!done && (hold_mean < 0 || (hold_mean > 0 && stall_percent > 0))) begin
            fail($sformatf("+hold=%0d must be 0 or more and cannot go with +stall", hold_mean));
        end
        if (!done && (twin_beats < 0 || twin_beats >= STIM_DEPTH)) begin
            fail($sformatf("+twin=%0d must lie in 0 to %0d", twin_beats, STIM_DEPTH - 1));
        end
        if (!done && reset_cycles < RESET_CYCLES) begin
            fail($sformatf("+reset_cycles=%0d is below the minimum of %0d", reset_cycles, RESET_CYCLES));
        end
        if (!done && (open_resource > 7 || (open_resource >= 0 && before_name == ""))) begin
            fail($sformatf("+open_resource=%0d must name a resource and needs +before", open_resource));
        end

        next_source = before_name == "random" ? SOURCE_RANDOM : before_name != "" ? SOURCE_BEFORE : SOURCE_CASE;
        cycle_limit += 1600 * random_resets + 16 * (before_count + idle_total(before_count, 1'b1));
        if (!done) begin
            $display("run: case %s, %0d beats, %0d results, before '%s', stall %0d%% in bursts of %0d, hold %0d, twin %0d, seed %0d, period %0d ps",
                     case_name, case_count, expected_count, before_name, stall_percent, stall_burst, hold_mean, twin_beats,
                     seed, period_ps);
        end

        forever begin
            #(period_ps - period_ps / 2) clk = 1'b1;
            #(period_ps / 2) clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Stream driver, result monitor and protocol checks
    // ------------------------------------------------------------------

    // Random RBs of 1 to 119 REs, mostly 12 to 51, and configuration beats
    function automatic logic [207:0] random_beat();
        logic [191:0]   data;
        logic [7:0]     user;
        logic [7:0]     idle;

        for (int word = 0; word < 6; word++) begin
            data[32 * word +: 32] = next_random();
        end
        idle = (next_random() % 5 == 0) ? 8'(next_random() % 9) : 8'd0;

        if (random_left == 0 && next_random() % 6 == 0) begin
            user = {2'(next_random()), 3'(next_random()), 2'b00, 1'b1};
            return {idle, user, data};
        end

        if (random_left == 0) begin
            case (next_random() % 8)
                0:       random_left = 1 + int'(next_random() % 11);
                1:       random_left = 90 + int'(next_random() % 30);
                default: random_left = 12 + int'(next_random() % 40);
            endcase
            random_resource = 3'(next_random());
            random_index    = 6'(next_random());
            random_last_rb  = next_random() % 3 != 0;
        end
        random_left--;
        user = {2'(next_random()), random_resource, random_last_rb && random_left == 0, random_left == 0, 1'b0};
        data[5:0] = random_index;
        return {idle, user, data};
    endfunction

    // The twin stream repeats the RE and configuration beats of the last
    // case, with every RB of TWIN_RB REs closing its own occasion and
    // random idle cycles ahead of each RB and of some beats. It has no
    // model results, so it runs once without backpressure to record
    // them and once more with the result hold, where every result stalls
    // the pipeline in another phase of the slices and the inversion.
    task automatic build_twin();
        logic [207:0]   word;
        int             left;

        left = 0;
        for (int beat = 1; beat <= twin_beats; beat++) begin
            word = case_beats[1 + (beat - 1) % case_count];
            word[207:200] = (next_random() % 100 < TWIN_IDLE) ? 8'(1 + next_random() % 4) : 8'd0;
            if (!word[192]) begin
                if (left == 0) begin
                    left = TWIN_RB;
                    word[207:200] = 8'(next_random() % TWIN_RB_IDLE);
                end
                left--;
                word[193] = left == 0;
                word[194] = left == 0;
            end
            case_beats[beat] = word;
        end
        case_count     = twin_beats;
        expected_count = 0;
        cycle_limit   += 2 * (20000 + 64 * twin_beats);
    endtask

    function automatic logic [207:0] fetch_beat();
        case (source)
            SOURCE_CASE:   return case_beats[beat_number + 1];
            SOURCE_BEFORE: return before_beats[beat_number + 1];
            default:       return random_beat();
        endcase
    endfunction

    function automatic bit beats_left();
        case (source)
            SOURCE_CASE:   return beat_number < case_count;
            SOURCE_BEFORE: return beat_number < before_count;
            default:       return 1'b1;
        endcase
    endfunction

    // Throughput of the sustained cases, from the first to the last RE
    // accepted, on an unstalled run that starts from reset
    task automatic check_throughput();
        int     figure;
        string  figure_name;

        case (case_name)
            "workload":      figure_name = "cycles_per_kre";
            "workload12":    figure_name = "cycles_per_kre_rb12";
            "mixed":         figure_name = "cycles_per_kre_mixed";
            "overlong_rate": figure_name = "cycles_per_kre_overlong";
            default:         return;
        endcase
        if (source != SOURCE_CASE || before_name != "" || stall_percent != 0 || hold_mean != 0 || twin_beats != 0) begin
            return;
        end

        if (re_accepted < 2) begin
            fail("too few REs to measure the throughput");
            return;
        end
        figure = (2000 * (last_re_cycle - first_re_cycle) + re_accepted - 1) / (2 * (re_accepted - 1));
        $display("throughput: %0d REs accepted over %0d cycles", re_accepted, last_re_cycle - first_re_cycle);
        $display("FIGURE %s %0d", figure_name, figure);
        if (figure > KRE_LIMIT) begin
            fail($sformatf("throughput of %0d cycles per 1000 REs is over the limit of %0d", figure, KRE_LIMIT));
        end
    endtask

    task automatic finish_run();
        $display("checked: %0d beats accepted, %0d results matched, %0d cycles, m_axis_tready low in %0d",
                 beat_number, result_number, cycle, ready_low);
        done = 1'b1;
        $display("BENCH PASS");
        $finish;
    endtask

    always @(posedge clk) begin
        if (!done) begin
            cycle++;

            // Reset and sweep
            if (!rst_n) begin
                reset_edges++;
                since_release = -1;
                if (reset_edges >= 2 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
                    fail($sformatf("s_axis_tready %b, m_axis_tvalid %b in reset cycle %0d",
                                   s_axis_tready, m_axis_tvalid, reset_edges));
                end
            end else begin
                reset_edges = 0;
                since_release++;
                if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
                    fail($sformatf("unknown control output after reset: s_axis_tready %b, m_axis_tvalid %b",
                                   s_axis_tready, m_axis_tvalid));
                end else if (since_release <= SWEEP_CYCLES && (s_axis_tready || m_axis_tvalid)) begin
                    fail($sformatf("s_axis_tready %b, m_axis_tvalid %b in cycle %0d after reset, inside the history sweep",
                                   s_axis_tready, m_axis_tvalid, since_release));
                end
            end

            // Result held while stalled. The edge at which a reset is first
            // sampled still transfers a result, so it is checked here too.
            if ((rst_n || reset_edges == 1) && stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stalled_data)) begin
                fail($sformatf("result changed while stalled: m_axis_tvalid %b, m_axis_tdata %h, held %h",
                               m_axis_tvalid, m_axis_tdata, stalled_data));
            end
            stalled      = rst_n && m_axis_tvalid && !m_axis_tready;
            stalled_data = m_axis_tdata;

            // Result monitor
            if ((rst_n || reset_edges == 1) && m_axis_tvalid && m_axis_tready) begin
                last_progress = cycle;
                if (checking && $isunknown(m_axis_tdata)) begin
                    fail($sformatf("unknown m_axis_tdata %h", m_axis_tdata));
                end else if (open_watch && int'(m_axis_tdata[18:16]) == open_resource) begin
                    fail($sformatf("result %h of resource %0d, whose occasion was open, in reset cycle %0d",
                                   m_axis_tdata, open_resource, reset_edges));
                end else if (checking && result_number >= expected_count) begin
                    fail($sformatf("extra result %0d: %h, after the %0d expected", result_number, m_axis_tdata,
                                   expected_count));
                end else if (checking && m_axis_tdata !== expected[result_number + 1]) begin
                    fail($sformatf("mismatch on result %0d: expected %h, got %h (dB %h, resource %0d, count %0d)",
                                   result_number, expected[result_number + 1], m_axis_tdata,
                                   m_axis_tdata[15:0], m_axis_tdata[18:16], m_axis_tdata[31:19]));
                end
                if (twin == TWIN_REFERENCE && phase == RUNNING) begin
                    if ($isunknown(m_axis_tdata) || result_number + 1 >= EXP_DEPTH) begin
                        fail($sformatf("twin result %0d is %h, unknown or beyond the bench's array",
                                       result_number, m_axis_tdata));
                    end
                    expected[result_number + 1] = m_axis_tdata;
                end
                if (checking || twin == TWIN_REFERENCE) begin
                    result_number++;
                end
            end

            // Accepted beats
            if (rst_n && s_axis_tvalid && s_axis_tready) begin
                last_progress = cycle;
                if (source == SOURCE_CASE && !beat_word[192]) begin
                    if (first_re_cycle < 0) begin
                        first_re_cycle = cycle;
                    end
                    last_re_cycle = cycle;
                    re_accepted++;
                end
                beat_number++;
                offering = 1'b0;
                if (beats_left()) begin
                    beat_word = fetch_beat();
                    idle_left = int'(beat_word[207:200]);
                end
            end

            // Phase
            case (phase)
                IN_RESET: begin
                    if (!rst_n && reset_edges == reset_cycles) begin
                        rst_n         <= 1'b1;
                        phase         = RUNNING;
                        source        = next_source;
                        checking      = source == SOURCE_CASE && twin != TWIN_REFERENCE;
                        open_watch    = 1'b0;
                        first_re_cycle = -1;
                        re_accepted   = 0;
                        beat_number   = 0;
                        result_number = 0;
                        offering      = 1'b0;
                        last_progress = cycle;
                        beat_word     = fetch_beat();
                        idle_left     = int'(beat_word[207:200]);
                    end
                end
                RUNNING: begin
                    if (source == SOURCE_CASE && sweep_reset > 0 && since_release == sweep_reset) begin
                        $display("reset in cycle %0d, %0d cycles into the sweep", cycle, since_release);
                        rst_n       <= 1'b0;
                        phase       = IN_RESET;
                        sweep_reset = 0;
                    end else if ((source == SOURCE_BEFORE && beat_number == reset_after)
                            || (source == SOURCE_RANDOM && since_release == random_reset_cycle)) begin
                        $display("reset in cycle %0d, after %0d beats of %s", cycle, beat_number, before_name);
                        rst_n         <= 1'b0;
                        phase         = IN_RESET;
                        random_resets = random_resets - 1;
                        open_watch    = source == SOURCE_BEFORE && open_resource >= 0;
                        next_source   = source == SOURCE_RANDOM && random_resets > 0 ? SOURCE_RANDOM : SOURCE_CASE;
                        random_reset_cycle  = 400 + int'(next_random() % 1200);
                        offering      = beats_left();
                    end else if (source == SOURCE_CASE && !beats_left()
                            && (twin == TWIN_REFERENCE ? cycle - last_progress > TWIN_QUIET
                                                       : result_number == expected_count)) begin
                        phase      = DRAINING;
                        drain_left = DRAIN_CYCLES;
                        check_throughput();
                    end else if (cycle - last_progress > WATCHDOG_CYCLES) begin
                        fail($sformatf("watchdog: nothing accepted or delivered for %0d cycles, at beat %0d of %0d and result %0d of %0d",
                                       WATCHDOG_CYCLES, beat_number, source == SOURCE_CASE ? case_count : before_count,
                                       result_number, expected_count));
                    end
                end
                DRAINING: begin
                    drain_left--;
                    if (drain_left == 0 && then_name != "") begin
                        $display("case %s passed, %0d results; reset in cycle %0d, then case %s",
                                 case_name, result_number, cycle, then_name);
                        case_name = then_name;
                        then_name = "";
                        load_case(case_name);
                        rst_n       <= 1'b0;
                        phase       = IN_RESET;
                        next_source = SOURCE_CASE;
                        checking    = 1'b0;
                    end else if (drain_left == 0 && twin == TWIN_OFF && twin_beats > 0) begin
                        $display("case %s passed, %0d results; reset in cycle %0d, then the twin stream of %0d beats",
                                 case_name, result_number, cycle, twin_beats);
                        build_twin();
                        twin        = TWIN_REFERENCE;
                        rst_n       <= 1'b0;
                        phase       = IN_RESET;
                        next_source = SOURCE_CASE;
                        checking    = 1'b0;
                    end else if (drain_left == 0 && twin == TWIN_REFERENCE) begin
                        $display("twin reference: %0d results; reset in cycle %0d, then the twin under backpressure",
                                 result_number, cycle);
                        if (result_number < twin_beats / 32) begin
                            fail($sformatf("the twin stream of %0d beats gave only %0d results", twin_beats, result_number));
                        end
                        expected_count = result_number;
                        twin        = TWIN_CHECK;
                        rst_n       <= 1'b0;
                        phase       = IN_RESET;
                        next_source = SOURCE_CASE;
                        checking    = 1'b0;
                    end else if (drain_left == 0) begin
                        finish_run();
                    end
                end
                default: ;
            endcase
            if (cycle > cycle_limit) begin
                fail($sformatf("watchdog: run limit of %0d cycles reached", cycle_limit));
            end

            // Offer the next beat after its idle cycles and hold it until accepted
            if (phase == RUNNING && !offering && beats_left()) begin
                if (idle_left > 0) begin
                    idle_left--;
                end else begin
                    offering = 1'b1;
                end
            end
            if (phase == DRAINING) begin
                offering = 1'b0;
            end
            s_axis_tvalid <= offering;
            if (offering) begin
                s_axis_tuser <= beat_word[199:192];
                s_axis_tdata <= beat_word[191:0];
            end else if (phase != IN_RESET) begin
                s_axis_tuser <= 8'(next_random());
                s_axis_tdata <= {next_random(), next_random(), next_random(), next_random(), next_random(), next_random()};
            end

            // Backpressure in bursts
            if (ready_left == 0 && stall_percent > 0 && twin != TWIN_REFERENCE) begin
                ready_left = m_axis_tready ? random_length(stall_burst)
                                           : random_length(stall_burst * (100 - stall_percent) / stall_percent);
                m_axis_tready <= !m_axis_tready;
            end
            if (ready_left > 0) begin
                ready_left--;
            end

            // Result hold. Each result is taken alone, only after
            // s_axis_tready has been low for STALL_SEEN cycles and then a
            // random hold, so the output FIFO stays full and every further
            // result stalls the pipeline. A result that waits HOLD_LIMIT
            // cycles is taken anyway, because the last results of a case
            // never fill the FIFO.
            tready_low = (rst_n && !s_axis_tready) ? tready_low + 1 : 0;
            if (twin == TWIN_REFERENCE) begin
                m_axis_tready <= 1'b1;
            end else if (hold_mean > 0) begin
                if (m_axis_tready || !m_axis_tvalid) begin
                    m_axis_tready <= 1'b0;
                    tready_low  = 0;
                    hold_left   = 0;
                    hold_waited = 0;
                end else begin
                    hold_waited++;
                    if (hold_left == 0 && (tready_low >= STALL_SEEN || hold_waited >= HOLD_LIMIT)) begin
                        hold_left = random_length(hold_mean);
                    end
                    if (hold_left > 0) begin
                        hold_left--;
                        if (hold_left == 0) begin
                            m_axis_tready <= 1'b1;
                        end
                    end
                end
            end
            if (!m_axis_tready) begin
                ready_low++;
            end
        end
    end

`ifdef LATENCY_MONITOR

    // ------------------------------------------------------------------
    // Factor latency monitor
    // ------------------------------------------------------------------

    // Samples the RTL's latency check under the condition of its
    // assertion. Only the latency build defines LATENCY_MONITOR, because
    // the sign-off runs of the bench on netlists have no such signals.
    int             latency_max   = 0;
    int             latency_loads = 0;

    always @(posedge clk) begin
        if (!dut.reset && dut.stamp_pop) begin
            latency_loads++;
            if (int'(dut.latency) > latency_max) begin
                latency_max = int'(dut.latency);
            end
        end
    end

    final begin
        $display("LATENCY factor_max %0d loads %0d", latency_max, latency_loads);
    end

`endif

endmodule
