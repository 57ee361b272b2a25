// ------------------------------------------------------------------
// ingest_tb.sv  Unit test of the ingest and its admission rule
// ------------------------------------------------------------------

module ingest_tb;

    localparam int NUM_SLICES   = 12;
    localparam int FACTOR_DEPTH = 9;
    localparam int SPACING      = (40 + NUM_SLICES - 1) / NUM_SLICES;
    localparam int BOUND        = 57;
    localparam int LOAD_SPACING = 38;
    localparam int BUFFER_DEPTH = 128;

    // An RB is long when the next load after its own, at the earliest
    // 4 + C (N - 1) cycles later, can never come within the spacing.
    function automatic int shortest_long_rb();
        int count;
        count = 1;
        while (4 + SPACING * (count - 1) < LOAD_SPACING) begin
            count++;
        end
        return count;
    endfunction

    localparam int LONG_COUNT   = shortest_long_rb();

    logic           clk = 1'b0;
    logic           reset;
    logic           advance_next = 1'b1;
    logic           advance;
    logic           s_axis_tvalid;
    logic           s_axis_tready;
    logic   [7:0]   s_axis_tuser;
    logic   [191:0] s_axis_tdata;
    logic           re_valid;
    logic   [79:0]  re_residual;
    logic           re_close;
    logic   [6:0]   rb_count;
    logic   [8:0]   rb_slot;
    logic   [3:0]   rb_shift;
    logic   [15:0]  rb_loading;
    logic           buffer_write;
    logic   [6:0]   buffer_write_address;
    logic   [127:0] buffer_write_data;
    logic           re_dispatch;
    logic           broadcast_load;
    logic           unit_idle;
    logic           rb_take;
    logic           sweep_busy;
    logic           rb_close_accept;

    int             errors = 0;

    always #0.5 clk = ~clk;

    rlm_ingest #(
        .NUM_SLICES     (NUM_SLICES),
        .FACTOR_DEPTH   (FACTOR_DEPTH)
    ) u_ingest (
        .clk                    (clk),
        .reset                  (reset),
        .advance_next           (advance_next),
        .scan_en                (1'b0),
        .s_axis_tvalid          (s_axis_tvalid),
        .s_axis_tready          (s_axis_tready),
        .s_axis_tuser           (s_axis_tuser),
        .s_axis_tdata           (s_axis_tdata),
        .re_valid               (re_valid),
        .re_residual            (re_residual),
        .re_close               (re_close),
        .rb_count               (rb_count),
        .rb_slot                (rb_slot),
        .rb_shift               (rb_shift),
        .rb_loading             (rb_loading),
        .buffer_write           (buffer_write),
        .buffer_write_address   (buffer_write_address),
        .buffer_write_data      (buffer_write_data),
        .re_dispatch            (re_dispatch),
        .broadcast_load         (broadcast_load),
        .unit_idle              (unit_idle),
        .rb_take                (rb_take),
        .sweep_busy             (sweep_busy),
        .rb_close_accept        (rb_close_accept)
    );

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    // ------------------------------------------------------------------
    // Model of the covariance pipeline, the unit and the engine
    // ------------------------------------------------------------------

    // Same cycle numbers as the RTL of those units: hold valid four
    // advancing cycles after re_close, factor_valid 34 cycles after the
    // take, bank write while an entry is free, reads every SPACING
    // cycles, next broadcast load 3 cycles after the last read, and for
    // an RB shorter than LONG_COUNT REs no earlier than 38 cycles after
    // the previous load. The unit is idle once the sweep has ended, its
    // steps are done and 38 cycles have passed since the last take.
    // engine_block stops broadcast loads to fill the buffer and the bank.
    logic   [3:0]   close_pipe;
    logic           hold_valid;
    logic   [6:0]   count_queue [$];
    logic   [6:0]   hold_count;
    logic   [5:0]   unit_gap;
    int             unit_step;
    int             sweep_left;
    logic           factor_valid;
    logic   [6:0]   factor_count;
    logic           factor_load;
    logic   [6:0]   bank_queue  [$];
    int             bank_size;
    logic   [6:0]   remaining;
    logic   [2:0]   read_gap;
    logic           fetched;
    logic           copying;
    logic           engine_block = 1'b0;
    logic           take;
    logic           front_short;
    int             since_load;

    assign sweep_busy = (sweep_left != 0);
    assign unit_idle = (unit_gap == 0) && (unit_step == 0) && !sweep_busy;
    assign take = hold_valid & unit_idle & ~reset;
    assign rb_take = take & advance;
    assign factor_load = advance & factor_valid & (bank_size < FACTOR_DEPTH);
    assign broadcast_load = advance & (bank_size != 0) & (remaining == 0) & ~fetched & ~copying & ~engine_block
                          & (~front_short | (since_load >= LOAD_SPACING));
    assign re_dispatch = advance & (remaining != 0) & (read_gap == 0);

    always @(posedge clk) begin
        if (reset) begin
            close_pipe <= '0;
            hold_valid <= 1'b0;
            count_queue.delete();
            unit_gap <= '0;
            unit_step <= 0;
            sweep_left <= 256;
            factor_valid <= 1'b0;
            bank_queue.delete();
            bank_size <= 0;
            remaining <= '0;
            read_gap <= '0;
            fetched <= 1'b0;
            copying <= 1'b0;
            front_short <= 1'b0;
            since_load <= LOAD_SPACING;
        end
        else if (advance) begin
            close_pipe <= {close_pipe[2:0], re_valid & re_close};
            if (re_valid & re_close) begin
                count_queue.push_back(rb_count);
            end
            if (close_pipe[2]) begin
                if (hold_valid & ~take) begin
                    fail("hold register overwritten");
                end
                hold_valid <= 1'b1;
            end
            else if (take) begin
                hold_valid <= 1'b0;
            end

            if (sweep_left != 0) begin
                sweep_left <= sweep_left - 1;
            end

            if (take) begin
                unit_gap <= 6'd37;
                unit_step <= 1;
                hold_count <= count_queue.pop_front();
            end
            else begin
                if (unit_gap != 0) begin
                    unit_gap <= unit_gap - 1;
                end
                if (unit_step == 33) begin
                    if (!factor_valid || factor_load) begin
                        unit_step <= 0;
                        factor_count <= hold_count;
                    end
                end
                else if (unit_step != 0) begin
                    unit_step <= unit_step + 1;
                end
            end

            if (unit_step == 33 && (!factor_valid || factor_load)) begin
                factor_valid <= 1'b1;
            end
            else if (factor_load) begin
                factor_valid <= 1'b0;
            end

            if (factor_valid & ~factor_load) begin
                fail("factor refused by a full bank");
            end
            if (factor_load) begin
                bank_queue.push_back(factor_count);
            end
            if (broadcast_load) begin
                remaining <= bank_queue.pop_front();
            end
            else if (re_dispatch) begin
                remaining <= remaining - 1;
            end
            if (re_dispatch) begin
                read_gap <= 3'(SPACING - 1);
            end
            else if (read_gap != 0) begin
                read_gap <= read_gap - 1;
            end
            bank_size <= bank_size + int'(factor_load) - int'(broadcast_load);
            front_short <= (bank_queue.size() != 0) && (int'(bank_queue[0]) < LONG_COUNT);
            since_load <= broadcast_load ? 1 : since_load + 1;
            fetched <= re_dispatch;
            copying <= fetched;
        end
    end

    // ------------------------------------------------------------------
    // Reference of the field split
    // ------------------------------------------------------------------

    typedef struct {
        logic   [79:0]  residual;
        logic           close;
        logic   [6:0]   count;
        logic   [8:0]   slot;
        logic   [3:0]   shift;
        logic   [15:0]  loading;
        logic   [127:0] word;
    } expected_t;

    expected_t      expected_queue  [$];
    logic   [3:0]   table_shift     [8];
    logic   [15:0]  table_loading   [8];
    logic   [15:0]  table_beta      [8];
    int             model_count;
    logic   [2:0]   model_resource;
    logic   [5:0]   model_index;
    logic   [6:0]   model_address;

    task automatic model_reset;
        for (int entry = 0; entry < 8; entry++) begin
            table_shift[entry] = 4'd0;
            table_loading[entry] = 16'd1;
            table_beta[entry] = 16'h1000;
        end
        model_count = 0;
        model_address = '0;
        expected_queue.delete();
    endtask

    function automatic logic model_beat(input logic [7:0] user, input logic [191:0] data);
        expected_t  entry;
        logic       close;

        if (user[0]) begin
            table_shift[user[5:3]] = data[3:0];
            table_loading[user[5:3]] = data[31:16];
            table_beta[user[5:3]] = data[47:32];
            return 1'b0;
        end
        if (model_count == 0) begin
            model_resource = user[5:3];
            model_index = data[5:0];
        end
        model_count++;
        close = user[1] || (model_count == 96);
        for (int antenna = 0; antenna < 4; antenna++) begin
            entry.residual[20*antenna +: 20] = data[40 + 44*antenna +: 20];
            entry.word[24*antenna +: 24] = data[16 + 44*antenna +: 24];
        end
        entry.word[127:96] = {11'd0, close, table_beta[model_resource], user[1] & user[2], model_resource};
        entry.close = close;
        entry.count = 7'(model_count);
        entry.slot = {model_resource, model_index};
        entry.shift = table_shift[model_resource];
        entry.loading = table_loading[model_resource];
        expected_queue.push_back(entry);
        if (close) begin
            model_count = 0;
        end
        return close;
    endfunction

    // ------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------

    expected_t  buffer_queue    [$];
    int         checked = 0;

    always @(posedge clk) begin
        if (!reset && advance && buffer_write) begin
            if (expected_queue.size() == 0) begin
                fail("buffer write without an RE");
            end
            else begin
                expected_t entry;

                entry = expected_queue.pop_front();
                if (buffer_write_address !== model_address || buffer_write_data !== entry.word) begin
                    fail($sformatf("buffer write %h at %0d, expected %h at %0d", buffer_write_data, buffer_write_address, entry.word, model_address));
                end
                model_address++;
                buffer_queue.push_back(entry);
            end
        end
        if (!reset && advance && re_valid) begin
            if (buffer_queue.size() == 0) begin
                fail("RE to the covariance engine without a buffer write");
            end
            else begin
                expected_t entry;

                entry = buffer_queue.pop_front();
                if (re_residual !== entry.residual || re_close !== entry.close || rb_slot !== entry.slot) begin
                    fail("residual, close or slot");
                end
                if (re_close && (rb_count !== entry.count || rb_shift !== entry.shift || rb_loading !== entry.loading)) begin
                    fail($sformatf("close fields %0d %0d %0d, expected %0d %0d %0d", rb_count, rb_shift, rb_loading, entry.count, entry.shift, entry.loading));
                end
                checked++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Cadence, occupancy and latency checks
    // ------------------------------------------------------------------

    int         now = 0;
    int         last_accept = -100;
    int         occupancy = 0;
    int         stored = 0;
    int         peak_occupancy = 0;
    int         close_times [$];
    int         worst_latency = 0;
    int         held_cycles = 0;
    int         admitted = 0;
    int         admitted_before;
    logic       accept;
    logic       accept_close;
    logic       admit_close;
    logic       bound_latency = 1'b1;

    assign accept = s_axis_tvalid & s_axis_tready;
    assign admit_close = buffer_write & buffer_write_data[116];

    // Admission state of the previous advancing cycle
    bit         rule_known = 1'b0;
    bit         rule_allows;
    int         rule_untaken;
    int         rule_reserved;
    bit         rule_idle;
    int         untaken = 0;
    int         reserved = 0;

    // Input register and RE buffer as seen from the ports
    bit         register_full = 1'b0;
    bit         register_close;
    bit         register_waited;
    bit         filled_from_127 = 1'b0;

    // Coverage of the admission rule and of a full buffer
    int         behind_idle = 0;
    int         held_busy = 0;
    int         held_two = 0;
    int         held_reserved = 0;
    int         offers_when_full = 0;

    always @(posedge clk) begin
        if (reset) begin
            now = 0;
            last_accept = -100;
            occupancy = 0;
            stored = 0;
            close_times.delete();
            rule_known = 1'b0;
            untaken = 0;
            reserved = 0;
            register_full = 1'b0;
            filled_from_127 = 1'b0;
        end
        else begin
            if (s_axis_tready && !advance) begin
                fail("ready while advance is low");
            end
            if (s_axis_tready && sweep_busy) begin
                fail("ready during the sweep");
            end

            // A close in the input register leaves exactly in the cycles
            // after one in which the admission rule held. Other beats
            // leave at once.
            if (advance && register_full) begin
                if (register_close) begin
                    if (admit_close) begin
                        if (rule_untaken > 1) begin
                            fail($sformatf("close admitted with %0d RBs not taken by the unit", rule_untaken));
                        end
                        if (rule_untaken == 1 && !rule_idle) begin
                            fail("close admitted behind an untaken RB while unit_idle was low");
                        end
                        if (rule_reserved >= FACTOR_DEPTH) begin
                            fail($sformatf("close admitted with %0d bank entries reserved", rule_reserved));
                        end
                        behind_idle += int'(rule_untaken == 1);
                        register_full = 1'b0;
                    end
                    else begin
                        if (rule_known && rule_allows) begin
                            fail("close held although the admission rule allows it");
                        end
                        register_waited = 1'b1;
                        held_busy += int'(rule_untaken == 1 && !rule_idle);
                        held_two += int'(rule_untaken >= 2);
                        held_reserved += int'(rule_reserved >= FACTOR_DEPTH);
                    end
                end
                else begin
                    register_full = 1'b0;
                end
            end

            // RE buffer count, with a beat offered in the cycle after a
            // held close took the buffer from 127 to 128 REs
            if (filled_from_127 && s_axis_tvalid) begin
                offers_when_full++;
            end
            if (accept && stored >= BUFFER_DEPTH) begin
                fail($sformatf("beat accepted with %0d REs in the buffer", stored));
            end
            filled_from_127 = admit_close && register_waited && !re_dispatch && (stored == BUFFER_DEPTH - 1);
            stored += int'(buffer_write) - int'(re_dispatch);
            if (stored > BUFFER_DEPTH) begin
                fail($sformatf("RE buffer overrun, %0d REs", stored));
            end
            if (stored > peak_occupancy) begin
                peak_occupancy = stored;
            end

            if (advance) begin
                rule_known = 1'b1;
                rule_untaken = untaken;
                rule_reserved = reserved;
                rule_idle = unit_idle;
                rule_allows = !admit_close && (untaken == 0 || (untaken == 1 && unit_idle)) && reserved < FACTOR_DEPTH;
                untaken += int'(admit_close) - int'(rb_take);
                reserved += int'(admit_close) - int'(broadcast_load);
                admitted += int'(admit_close);
            end

            accept_close = 1'b0;
            if (accept) begin
                if (now - last_accept < SPACING) begin
                    fail("beats closer than the cadence");
                end
                last_accept = now;
                if (!s_axis_tuser[0]) begin
                    occupancy++;
                end
                accept_close = model_beat(s_axis_tuser, s_axis_tdata);
                register_full = 1'b1;
                register_close = accept_close;
                register_waited = 1'b0;
            end
            else if (s_axis_tvalid && advance && !sweep_busy && !sweep_previous && now - last_accept >= SPACING && occupancy < BUFFER_DEPTH) begin
                held_cycles++;
            end

            // The latency counts from the port transfer of the close
            if (rb_close_accept !== accept_close) begin
                fail("rb_close_accept is not the port transfer of a closing RE");
            end
            if (rb_close_accept) begin
                close_times.push_back(now);
            end
            if (re_dispatch) begin
                occupancy--;
            end
            if (occupancy > BUFFER_DEPTH) begin
                fail("more REs accepted than the buffer holds");
            end
            if (factor_load) begin
                int latency;

                latency = now - close_times.pop_front();
                if (bound_latency && latency > worst_latency) begin
                    worst_latency = latency;
                end
                if (bound_latency && latency > BOUND) begin
                    fail($sformatf("factor write %0d cycles after the close", latency));
                end
            end
            if (advance) begin
                now++;
            end
        end
    end

    // The ready flags see the end of the sweep one cycle late.
    logic sweep_previous = 1'b0;

    always @(posedge clk) begin
        sweep_previous <= sweep_busy;
    end

    // ------------------------------------------------------------------
    // Beat driver
    // ------------------------------------------------------------------

    logic   [7:0]   beat_user   [$];
    logic   [191:0] beat_data   [$];
    int             idle_percent = 0;
    int             stall_percent = 0;

    task automatic add_re(input int resource, input int index, input logic last, input logic occasion_last);
        logic [191:0] data;

        data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        data[15:0] = 16'($urandom_range(0, 65535));
        data[5:0] = 6'(index);
        beat_user.push_back({2'($urandom_range(0, 3)), 3'(resource), occasion_last, last, 1'b0});
        beat_data.push_back(data);
    endtask

    task automatic add_rb(input int resource, input int index, input int length, input logic occasion_last);
        for (int position = 0; position < length; position++) begin
            add_re(resource, index, position == length - 1, occasion_last && position == length - 1);
        end
    endtask

    task automatic add_config(input int resource, input int shift, input logic [15:0] loading, input logic [15:0] beta);
        logic [191:0] data;

        data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        data[3:0] = 4'(shift);
        data[31:16] = 16'(loading);
        data[47:32] = 16'(beta);
        beat_user.push_back({2'($urandom_range(0, 3)), 3'(resource), 2'($urandom_range(0, 3)), 1'b1});
        beat_data.push_back(data);
    endtask

    always @(posedge clk) begin
        logic taken;

        taken = s_axis_tvalid && s_axis_tready;
        if (taken) begin
            void'(beat_user.pop_front());
            void'(beat_data.pop_front());
        end
        #0.2;
        if (!s_axis_tvalid || taken) begin
            if (beat_user.size() != 0 && $urandom_range(0, 99) >= idle_percent) begin
                s_axis_tvalid = 1'b1;
                s_axis_tuser = beat_user[0];
                s_axis_tdata = beat_data[0];
            end
            else begin
                s_axis_tvalid = 1'b0;
            end
        end
        else if (beat_user.size() != 0) begin
            s_axis_tuser = beat_user[0];
            s_axis_tdata = beat_data[0];
        end
    end

    always @(negedge clk) begin
        advance_next <= reset || ($urandom_range(0, 99) >= stall_percent);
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

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    task automatic drain;
        while (beat_user.size() != 0 || occupancy != 0) begin
            @(posedge clk);
        end
        repeat (60) @(posedge clk);
    endtask

    task automatic apply_reset;
        @(posedge clk);
        #0.1 reset = 1'b1;
        beat_user.delete();
        beat_data.delete();
        s_axis_tvalid = 1'b0;
        model_reset();
        buffer_queue.delete();
        repeat (4) @(posedge clk);
        #0.1 reset = 1'b0;
    endtask

    int start_time;
    int hold_cost;

    initial begin
        reset = 1'b1;
        s_axis_tvalid = 1'b0;
        s_axis_tuser = '0;
        s_axis_tdata = '0;
        model_reset();
        repeat (4) @(posedge clk);
        #0.1 reset = 1'b0;

        // Equal-length RBs are never held
        for (int number = 0; number < 20; number++) begin
            add_rb(number % 8, number, 12, number % 3 == 2);
        end
        held_cycles = 0;
        drain();
        if (held_cycles != 0) begin
            fail($sformatf("equal-length RBs held for %0d cycles", held_cycles));
        end
        for (int number = 0; number < 4; number++) begin
            add_rb(1, number, 96, 1'b0);
        end
        held_cycles = 0;
        drain();
        if (held_cycles != 0) begin
            fail($sformatf("96-RE RBs held for %0d cycles", held_cycles));
        end

        // Configuration table and its use at the close
        add_rb(2, 5, 12, 1'b0);
        add_config(2, 9, 16'h1234, 16'h0800);
        add_config(6, 3, 16'h0042, 16'h2000);
        add_re(2, 6, 1'b0, 1'b0);
        add_config(2, 4, 16'h4321, 16'h0400);
        add_re(2, 6, 1'b0, 1'b0);
        add_rb(2, 6, 10, 1'b1);
        add_config(2, 15, 16'hFFFF, 16'hFFFF);
        add_config(2, 14, 16'hFFFE, 16'hFFFD);
        add_rb(2, 7, 12, 1'b1);
        add_rb(6, 7, 12, 1'b1);
        drain();

        // Overlong RB, with and without a gap before the remainder. An RB
        // behind a remainder can wait for the unit, so the latency bound
        // holds only in the phases of 12 to 96 REs.
        bound_latency = 1'b0;
        add_rb(3, 40, 97, 1'b1);
        add_rb(3, 41, 96, 1'b0);
        add_rb(3, 41, 5, 1'b1);
        drain();
        add_rb(4, 42, 96, 1'b0);
        drain();
        add_config(4, 2, 16'h0777, 16'h0100);
        add_rb(4, 42, 1, 1'b1);
        add_rb(5, 43, 200, 1'b1);
        drain();

        // Falling and mixed lengths are never held
        bound_latency = 1'b1;
        add_rb(1, 1, 17, 1'b0);
        add_rb(1, 2, 12, 1'b1);
        add_rb(1, 1, 96, 1'b0);
        for (int number = 0; number < 20; number++) begin
            add_rb(number % 8, number, 12, 1'b1);
        end
        for (int number = 0; number < 8; number++) begin
            add_rb(number % 8, number, (number % 2 == 0) ? 96 : 12, 1'b1);
        end
        for (int number = 0; number < 12; number++) begin
            add_rb(number % 8, number, (number % 2 == 0) ? 24 : 12, 1'b1);
        end
        held_cycles = 0;
        drain();
        $display("falling and mixed lengths held %0d cycles", held_cycles);
        if (held_cycles != 0) begin
            fail($sformatf("falling and mixed lengths held for %0d cycles", held_cycles));
        end
        bound_latency = 1'b0;
        add_rb(2, 20, 12, 1'b0);
        add_rb(2, 21, 1, 1'b0);
        add_rb(2, 22, 2, 1'b0);
        add_rb(2, 23, 1, 1'b1);
        drain();

        // Random lengths, idle cycles and stalls
        idle_percent = 20;
        stall_percent = 20;
        for (int number = 0; number < 150; number++) begin
            if ($urandom_range(0, 5) == 0) begin
                add_config($urandom_range(0, 7), $urandom_range(0, 15), 16'($urandom()), 16'($urandom()));
            end
            add_rb($urandom_range(0, 7), $urandom_range(0, 63), $urandom_range(1, 110), 1'($urandom_range(0, 1)));
        end
        drain();

        // Reset in mid-traffic, then a beat offered at once
        for (int number = 0; number < 10; number++) begin
            add_rb(number % 8, number, 30, 1'b1);
        end
        repeat (300) @(posedge clk);
        apply_reset();
        if (checked == 0) begin
            fail("no RE checked");
        end
        add_rb(0, 9, 13, 1'b1);
        drain();
        stall_percent = 0;
        idle_percent = 0;

        // Full RE buffer while the engine loads nothing
        engine_block = 1'b1;
        for (int number = 0; number < 8; number++) begin
            add_rb(7, number, 40, 1'b0);
        end
        repeat (2000) @(posedge clk);
        if (peak_occupancy != 128) begin
            fail($sformatf("buffer full at %0d REs", peak_occupancy));
        end
        engine_block = 1'b0;
        drain();

        // Every bank entry reserved while the engine loads nothing
        engine_block = 1'b1;
        admitted_before = admitted;
        for (int number = 0; number < FACTOR_DEPTH + 4; number++) begin
            add_rb(6, number, 12, 1'b0);
        end
        repeat (1500) @(posedge clk);
        if (admitted - admitted_before != FACTOR_DEPTH) begin
            fail($sformatf("%0d closes admitted with the broadcast register stopped", admitted - admitted_before));
        end
        if (occupancy >= 128) begin
            fail("bank test held by a full buffer");
        end
        engine_block = 1'b0;
        drain();

        // Buffer filled to 128 by a held close while the engine loads
        // nothing. The 1-RE RB at 127 is admitted behind the untaken 30-RE
        // RB while the unit is idle. The one at 128 then waits for the
        // unit, and the 12-RE RB is offered in the cycle after it leaves.
        engine_block = 1'b1;
        add_rb(5, 50, 96, 1'b0);
        add_rb(5, 51, 30, 1'b0);
        add_rb(5, 52, 1, 1'b0);
        add_rb(5, 53, 1, 1'b0);
        add_rb(5, 54, 12, 1'b1);
        repeat (1200) @(posedge clk);
        if (stored != BUFFER_DEPTH || beat_user.size() != 12) begin
            fail($sformatf("%0d REs in the buffer and %0d beats left with the engine stopped", stored, beat_user.size()));
        end
        engine_block = 1'b0;
        drain();

        if (behind_idle == 0 || held_busy == 0 || held_reserved == 0 || offers_when_full == 0) begin
            fail("admission or full-buffer case not reached");
        end
        $display("closes admitted behind an untaken RB %0d, held for the unit %0d, two untaken %0d, all entries reserved %0d cycles",
                 behind_idle, held_busy, held_two, held_reserved);
        $display("beats offered after a held close filled the buffer %0d", offers_when_full);
        $display("worst latency of RBs of 12 to 96 REs %0d, peak occupancy %0d, %0d REs checked", worst_latency, peak_occupancy, checked);
        if (errors == 0) begin
            $display("PASS ingest");
        end
        else begin
            $display("FAIL ingest with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL ingest watchdog");
        $finish;
    end

endmodule
