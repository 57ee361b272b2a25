// ------------------------------------------------------------------
// engine_tb.sv  Unit test of the SINR engine and its slices
// ------------------------------------------------------------------

module engine_tb;

    parameter int NUM_SLICES    = 12;
    parameter int FACTOR_DEPTH  = 9;   // depth in rlm_sinr

    localparam int SPACING      = (40 + NUM_SLICES - 1) / NUM_SLICES;
    localparam int MAX_BLOCKS   = 1024;
    localparam int MAX_ENTRIES  = 65536;
    localparam int LOAD_SPACING = 38;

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
    logic           reset = 1'b1;
    logic           advance_next = 1'b1;
    logic           advance;
    logic           scan_en = 1'b0;
    logic           factor_valid = 1'b0;
    logic   [287:0] factor = '0;
    logic   [6:0]   factor_count = '0;
    logic           factor_load;
    logic           broadcast_load;
    logic           buffer_read;
    logic   [6:0]   buffer_read_address;
    logic   [127:0] buffer_read_data;
    logic           re_dispatch;
    logic           sinr_valid;
    logic   [25:0]  sinr;
    logic   [31:0]  sinr_tag;

    always #0.5 clk = ~clk;

    rlm_sinr_engine #(
        .NUM_SLICES     (NUM_SLICES),
        .FACTOR_DEPTH   (FACTOR_DEPTH)
    ) dut (
        .clk                    (clk),
        .reset                  (reset),
        .advance_next           (advance_next),
        .scan_en                (scan_en),
        .factor_valid           (factor_valid),
        .factor                 (factor),
        .factor_count           (factor_count),
        .factor_load            (factor_load),
        .broadcast_load         (broadcast_load),
        .buffer_read            (buffer_read),
        .buffer_read_address    (buffer_read_address),
        .buffer_read_data       (buffer_read_data),
        .re_dispatch            (re_dispatch),
        .sinr_valid             (sinr_valid),
        .sinr                   (sinr),
        .sinr_tag               (sinr_tag)
    );

    // ------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------

    logic   [295:0] factors     [MAX_BLOCKS];
    logic   [127:0] words       [MAX_ENTRIES];
    logic   [25:0]  expected    [MAX_ENTRIES];
    int             blocks;
    int             entries;
    int             stall_percent = 0;
    int             wait_percent = 50;
    string          directory = "build/sinr/unit_test";

    initial begin
        int handle;
        void'($value$plusargs("vectors=%s", directory));
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("wait=%d", wait_percent));
        handle = $fopen({directory, "/sizes.txt"}, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s/sizes.txt", directory);
            $finish;
        end
        void'($fscanf(handle, "%d %d", blocks, entries));
        $fclose(handle);
        $readmemh({directory, "/factors.hex"}, factors);
        $readmemh({directory, "/words.hex"}, words);
        $readmemh({directory, "/expected.hex"}, expected);
    end

    // ------------------------------------------------------------------
    // RE buffer stand-in
    // ------------------------------------------------------------------

    // Captures the word in the cycle after a read, as the wrapper does,
    // whether or not the pipeline advances.
    int     reads_issued = 0;
    int     fetch_index = 0;
    logic   read_pending = 1'b0;

    always @(posedge clk) begin
        read_pending <= buffer_read;
        if (buffer_read) begin
            fetch_index <= reads_issued;
            reads_issued <= reads_issued + 1;
        end
        if (read_pending) begin
            buffer_read_data <= words[fetch_index];
        end
    end

    // ------------------------------------------------------------------
    // Factor source and advance
    // ------------------------------------------------------------------

    int block = 0;
    int delay = 0;

    always @(posedge clk) begin
        #0.1;
        advance_next <= reset | ($urandom_range(99) >= stall_percent);
        factor_valid <= ~reset & (block < blocks) & (delay == 0);
        factor <= factors[block][287:0];
        factor_count <= factors[block][294:288];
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
    // Checks
    // ------------------------------------------------------------------

    int     errors = 0;
    int     results = 0;
    int     cycle = 0;
    int     last_read_cycle = -100;
    int     loaded_entries = 0;
    int     tight_handovers = 0;
    int     banked_counts [$];
    int     full_waits = 0;
    int     first_read_cycle = -1;
    int     last_result_cycle = 0;
    int     last_load_cycle = -100;
    int     peak_stored = 0;
    int     spacing_waits = 0;
    int     threshold_waits = 0;
    int     long_loads = 0;
    int     threshold_loads = 0;
    bit     front_waited = 1'b0;
    bit     front_late = 1'b0;
    bit     handover_ready;
    bit     front_long;
    bit     load_due;

    always @(negedge clk) begin
        if (!reset && advance) begin
            cycle++;
            if (delay > 0) begin
                delay--;
            end

            // Load timing, from the bank and dispatch state before this
            // cycle: every RE of the current RB read and its last one in
            // its slice, then a long RB at once and a short one no earlier
            // than LOAD_SPACING cycles after the previous load.
            handover_ready = (banked_counts.size() != 0) && (reads_issued == loaded_entries) && (cycle - last_read_cycle >= 3);
            front_long = handover_ready && (banked_counts[0] >= LONG_COUNT);
            load_due = handover_ready && (front_long || cycle - last_load_cycle >= LOAD_SPACING);
            if (broadcast_load && !load_due && handover_ready) begin
                $display("FAIL RB of %0d REs loaded %0d cycles after the previous load", banked_counts[0], cycle - last_load_cycle);
                errors++;
            end
            if (!broadcast_load && load_due && !front_late) begin
                $display("FAIL RB of %0d REs not loaded %0d cycles after the previous load", banked_counts[0], cycle - last_load_cycle);
                errors++;
                front_late = 1'b1;
            end
            if (handover_ready && !load_due) begin
                front_waited = 1'b1;
            end

            if (buffer_read) begin
                if (buffer_read_address != 7'(reads_issued)) begin
                    $display("FAIL read address %0d, expected %0d", buffer_read_address, reads_issued % 128);
                    errors++;
                end
                if (cycle - last_read_cycle < SPACING) begin
                    $display("FAIL reads %0d cycles apart", cycle - last_read_cycle);
                    errors++;
                end
                if (reads_issued >= loaded_entries) begin
                    $display("FAIL read %0d beyond the loaded factors", reads_issued);
                    errors++;
                end
                if (!re_dispatch) begin
                    $display("FAIL read without re_dispatch");
                    errors++;
                end
                if (first_read_cycle < 0) begin
                    first_read_cycle = cycle;
                end
                last_read_cycle = cycle;
            end

            // Bank write
            if (factor_valid && !factor_load) begin
                if (banked_counts.size() != FACTOR_DEPTH) begin
                    $display("FAIL factor refused with %0d of %0d entries used", banked_counts.size(), FACTOR_DEPTH);
                    errors++;
                end
                full_waits++;
            end
            if (factor_load) begin
                if (!factor_valid) begin
                    $display("FAIL factor written while none waits");
                    errors++;
                end
                if (banked_counts.size() >= FACTOR_DEPTH) begin
                    $display("FAIL factor written into a full bank");
                    errors++;
                end
                banked_counts.push_back(int'(factor_count));
                block++;
                delay = ($urandom_range(99) < wait_percent) ? 0 : $urandom_range(60);
            end

            // Broadcast load, which cannot see a write of the same cycle
            if (broadcast_load) begin
                if (banked_counts.size() == int'(factor_load)) begin
                    $display("FAIL broadcast loaded from an empty bank");
                    errors++;
                end
                if (reads_issued != loaded_entries) begin
                    $display("FAIL broadcast loaded with %0d entries left", loaded_entries - reads_issued);
                    errors++;
                end
                if (cycle - last_read_cycle < 3) begin
                    $display("FAIL broadcast loaded %0d cycles after the last read", cycle - last_read_cycle);
                    errors++;
                end
                if (cycle - last_read_cycle == 3) begin
                    tight_handovers++;
                end
                if (front_long && cycle - last_load_cycle < LOAD_SPACING) begin
                    long_loads++;
                    threshold_loads += int'(banked_counts[0] == LONG_COUNT);
                end
                if (front_waited) begin
                    spacing_waits++;
                    threshold_waits += int'(banked_counts[0] == LONG_COUNT - 1);
                end
                front_waited = 1'b0;
                front_late = 1'b0;
                last_load_cycle = cycle;
                loaded_entries += banked_counts.pop_front();
            end
            if (banked_counts.size() > peak_stored) begin
                peak_stored = banked_counts.size();
            end

            if (sinr_valid) begin
                if (results >= entries) begin
                    $display("FAIL extra result");
                    errors++;
                end else if (sinr !== expected[results] || sinr_tag !== words[results][127:96]) begin
                    $display("FAIL result %0d: sinr %h tag %h, expected %h tag %h", results,
                             sinr, sinr_tag, expected[results], words[results][127:96]);
                    errors++;
                end
                results++;
                last_result_cycle = cycle;
            end
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        repeat (5) @(posedge clk);
        #0.2;
        reset = 1'b0;
        fork
            wait (results == entries);
            begin
                repeat (200 * MAX_ENTRIES) @(posedge clk);
                $display("FAIL watchdog after %0d of %0d results", results, entries);
                errors++;
            end
        join_any
        repeat (100) @(posedge clk);
        if (tight_handovers == 0) begin
            $display("FAIL no factor loaded at the earliest cycle");
            errors++;
        end
        if (full_waits == 0) begin
            $display("FAIL the bank was never full");
            errors++;
        end
        if (peak_stored != FACTOR_DEPTH) begin
            $display("FAIL at most %0d factors in a bank of %0d", peak_stored, FACTOR_DEPTH);
            errors++;
        end
        if (threshold_waits == 0 || threshold_loads == 0) begin
            $display("FAIL no RB of %0d REs held by the spacing or none of %0d loaded within it", LONG_COUNT - 1, LONG_COUNT);
            errors++;
        end
        $display("slices %0d entries %0d advancing cycles %0d handovers at 3 cycles %0d full bank waits %0d",
                 NUM_SLICES, entries, last_result_cycle - first_read_cycle, tight_handovers, full_waits);
        $display("bank peak %0d of %0d, long RB from %0d REs, short loads held %0d (%0d of %0d REs), long loads within the spacing %0d (%0d of %0d REs)",
                 peak_stored, FACTOR_DEPTH, LONG_COUNT, spacing_waits, threshold_waits, LONG_COUNT - 1,
                 long_loads, threshold_loads, LONG_COUNT);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
