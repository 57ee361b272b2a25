// ------------------------------------------------------------------
// smooth_inv_tb.sv  Unit test of the smoothing and inversion unit
// ------------------------------------------------------------------

module smooth_inv_tb;

    localparam int MAX_BLOCKS = 2000;

    logic           clk;
    logic           reset;
    logic           advance_next;
    logic           advance;
    logic           hold_valid;
    logic [447:0]   hold_sums;
    logic [6:0]     hold_count;
    logic [8:0]     hold_slot;
    logic [3:0]     hold_shift;
    logic [15:0]    hold_loading;
    logic           rb_take;
    logic           unit_idle;
    logic           sweep_busy;
    logic           factor_valid;
    logic [287:0]   factor;
    logic [6:0]     factor_count;
    logic           factor_load;

    rlm_smooth_inv dut (
        .clk            (clk),
        .reset          (reset),
        .advance_next   (advance_next),
        .scan_en        (1'b0),
        .hold_valid     (hold_valid),
        .hold_sums      (hold_sums),
        .hold_count     (hold_count),
        .hold_slot      (hold_slot),
        .hold_shift     (hold_shift),
        .hold_loading   (hold_loading),
        .rb_take        (rb_take),
        .unit_idle      (unit_idle),
        .sweep_busy     (sweep_busy),
        .factor_valid   (factor_valid),
        .factor         (factor),
        .factor_count   (factor_count),
        .factor_load    (factor_load)
    );

    // ------------------------------------------------------------------
    // Vectors and options
    // ------------------------------------------------------------------

    logic [1031:0] vectors [MAX_BLOCKS];
    int            blocks;
    int            stall_percent;
    int            load_wait;
    int            hold_gap;
    int            reset_at;
    int            seed;
    string         path;

    function automatic logic [255:0] history_of(int number);
        return vectors[number][543:288];
    endfunction

    function automatic logic [287:0] factor_of(int number);
        return vectors[number][287:0];
    endfunction

    function automatic logic [6:0] count_of(int number);
        return vectors[number][583:576];
    endfunction

    function automatic logic [8:0] slot_of(int number);
        return vectors[number][575:564];
    endfunction

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Stimulus and checks
    // ------------------------------------------------------------------

    int  presented;
    int  taken;
    int  loaded;
    int  written;
    int  errors;
    int  gap_count;
    int  load_count;
    int  cycle;
    int  tick;
    int  take_cycle [MAX_BLOCKS];
    int  last_take;
    int  latency_min;
    int  latency_max;
    int  spacing_min;
    bit  was_valid;
    bit  restarted;
    int  reset_length;

    task automatic fail(string text);
        $display("FAIL %s (cycle %0d)", text, cycle);
        errors++;
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path)) path = "vectors.hex";
        if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
        if (!$value$plusargs("wait=%d", load_wait)) load_wait = 0;
        if (!$value$plusargs("gap=%d", hold_gap)) hold_gap = 0;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (int i = 0; i < MAX_BLOCKS; i++) vectors[i] = 0;
        $readmemh(path, vectors);
        blocks = 0;
        while (blocks < MAX_BLOCKS && vectors[blocks] != 0) blocks++;
        if (blocks == 0) begin
            $display("FAIL no vectors in %s", path);
            $finish;
        end

        // Garbage in the history, which the sweep must clear
        for (int a = 0; a < 256; a++) begin
            dut.u_history.u_pair0_low.memory[a] = {$urandom, $urandom, $urandom, $urandom};
            dut.u_history.u_pair0_high.memory[a] = {$urandom, $urandom, $urandom, $urandom};
            dut.u_history.u_pair1_low.memory[a] = {$urandom, $urandom, $urandom, $urandom};
            dut.u_history.u_pair1_high.memory[a] = {$urandom, $urandom, $urandom, $urandom};
        end

        reset = 1'b1;
        advance_next = 1'b1;
        hold_valid = 1'b0;
        factor_load = 1'b0;
        presented = 0;
        taken = 0;
        loaded = 0;
        written = 0;
        errors = 0;
        gap_count = 0;
        load_count = 0;
        cycle = 0;
        tick = 0;
        last_take = -1000;
        latency_min = 1000;
        latency_max = 0;
        spacing_min = 1000;
        was_valid = 1'b0;
        restarted = 1'b0;
        reset_length = 0;
        held_steps = 0;
        repeat (4) @(posedge clk);
        reset <= 1'b0;
    end

    // A mid-run reset drops the RBs in flight, so the test restarts its
    // vectors from the beginning with a cleared history.
    always @(posedge clk) begin
        if (!reset) begin
            cycle <= cycle + 1;
            if (advance) tick <= tick + 1;
        end
    end

    always @(posedge clk) begin
        if (!reset && !restarted && reset_at >= 0 && cycle == reset_at) begin
            reset <= 1'b1;
            restarted <= 1'b1;
            hold_valid <= 1'b0;
            factor_load <= 1'b0;
            presented <= 0;
            taken <= 0;
            loaded <= 0;
            written <= 0;
            last_take <= -1000;
        end else if (reset && restarted) begin
            reset_length <= reset_length + 1;
            if (reset_length == 3) reset <= 1'b0;
        end
    end

    // Drawn ahead of the edge, so that each copy loads the value that the
    // stall condition has in that cycle.
    always @(negedge clk) begin
        if (!reset) begin
            advance_next <= ($urandom_range(99) >= stall_percent);
        end
    end

    // Advance copy, registered as in every unit
    always_ff @(posedge clk) begin
        if (reset) begin
            advance <= 1'b1;
        end
        else begin
            advance <= advance_next;
        end
    end

    // Hold register, as the covariance unit drives it
    always @(posedge clk) begin
        if (!reset) begin
            if (rb_take) begin
                if (!hold_valid) fail("take without a valid hold register");
                if (sweep_busy) fail("take during the sweep");
                if (!unit_idle) fail("take while unit_idle is low");
                if (dut.u_history.request !== 1'b1 || dut.u_history.write !== 1'b0 || dut.u_history.slot !== hold_slot) begin
                    fail("history read not issued with the take");
                end
                if (taken > 0 && tick - last_take < 38) begin
                    fail("takes closer than 38 advancing cycles");
                end
                if (taken > 0 && tick - last_take < spacing_min) spacing_min <= tick - last_take;
                take_cycle[taken] <= tick;
                last_take <= tick;
                taken <= taken + 1;
                hold_valid <= 1'b0;
                gap_count <= (hold_gap > 0) ? $urandom_range(hold_gap) : 0;
            end else if (hold_valid && advance && unit_idle) begin
                fail("no take although the unit is idle");
            end else if (!hold_valid && presented < blocks && advance) begin
                if (gap_count > 0) begin
                    gap_count <= gap_count - 1;
                end else begin
                    hold_sums <= vectors[presented][1031:584];
                    hold_count <= vectors[presented][583:576];
                    hold_slot <= vectors[presented][575:564];
                    hold_shift <= vectors[presented][563:560];
                    hold_loading <= vectors[presented][559:544];
                    hold_valid <= 1'b1;
                    presented <= presented + 1;
                end
            end
        end
    end

    // Idle flag
    int  sweep_left;
    bit  steps_busy;
    bit  idle_expected;
    int  held_steps;

    // The RB taken last is in the steps until its factor enters the
    // output register, 34 cycles after the take or later while that
    // register is still full.
    always @(posedge clk) begin
        if (reset) begin
            sweep_left <= 256;
            steps_busy <= 1'b0;
        end else begin
            idle_expected = (sweep_left == 0) && !steps_busy && (tick - last_take >= 38);
            if (unit_idle !== idle_expected) begin
                fail($sformatf("unit_idle %b, expected %b", unit_idle, idle_expected));
            end
            if (sweep_busy !== (sweep_left != 0)) fail("sweep_busy outside the 256 cycles after reset");
            if (steps_busy && tick - last_take >= 38) held_steps <= held_steps + 1;
            if (advance) begin
                if (sweep_left != 0) sweep_left <= sweep_left - 1;
                if (rb_take) begin
                    steps_busy <= 1'b1;
                end else if (tick - last_take >= 33 && (!factor_valid || factor_load)) begin
                    steps_busy <= 1'b0;
                end
            end
        end
    end

    // History write-back
    always @(posedge clk) begin
        if (!reset && advance && dut.u_history.request && dut.u_history.write && !dut.u_history.sweep) begin
            if (written >= taken) begin
                fail("history write without a take");
            end else begin
                if (dut.u_history.write_data !== history_of(written)) begin
                    $display("history %0d: got %h expected %h", written, dut.u_history.write_data, history_of(written));
                    fail("history word");
                end
                if (dut.u_history.slot !== slot_of(written)) fail("history slot");
                if (tick - take_cycle[written] != 8) fail("history write not 8 cycles after the take");
            end
            written <= written + 1;
        end
    end

    // Factor consumer, as the SINR engine loads it
    always @(posedge clk) begin
        if (!reset && advance) begin
            was_valid <= factor_valid;
            if (factor_valid && !was_valid) begin
                if (tick - take_cycle[loaded] < latency_min) latency_min <= tick - take_cycle[loaded];
                if (tick - take_cycle[loaded] > latency_max) latency_max <= tick - take_cycle[loaded];
            end
            if (factor_load) begin
                factor_load <= 1'b0;
                if (factor !== factor_of(loaded)) begin
                    $display("factor %0d: got %h", loaded, factor);
                    $display("factor %0d: exp %h", loaded, factor_of(loaded));
                    fail("factor");
                end
                if (factor_count !== count_of(loaded)) fail("factor count");
                loaded <= loaded + 1;
                load_count <= (load_wait > 0) ? $urandom_range(load_wait) : 0;
            end else if (factor_valid) begin
                if (load_count > 0) begin
                    load_count <= load_count - 1;
                end else begin
                    factor_load <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (loaded == blocks && written == blocks && !reset) begin
            $display("blocks %0d, latency take to factor valid %0d..%0d cycles, take spacing min %0d, idle held by a full output register %0d cycles",
                     blocks, latency_min, latency_max, spacing_min, held_steps);
            if (errors == 0) $display("PASS");
            else $display("FAIL %0d errors", errors);
            $finish;
        end
        if (errors > 10 || $time > 200.0 * blocks + 5000.0) begin
            $display("FAIL stopped with %0d errors, %0d of %0d factors", errors, loaded, blocks);
            $finish;
        end
    end

endmodule
