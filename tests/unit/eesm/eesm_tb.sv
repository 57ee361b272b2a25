// ------------------------------------------------------------------
// eesm_tb.sv  Unit test of the EESM unit
// ------------------------------------------------------------------

module eesm_tb;

    localparam int MAX_EVENTS  = 65536;
    localparam int MAX_RESULTS = 4096;
    localparam int SPACING     = 4;

    logic           clk = 1'b0;
    logic           reset = 1'b1;
    logic           advance_next = 1'b1;
    logic           advance;
    logic           scan_en = 1'b0;
    logic           offer = 1'b0;
    logic           sinr_valid;
    logic   [25:0]  sinr = '0;
    logic   [31:0]  sinr_tag = '0;
    logic           result_valid;
    logic   [31:0]  result;

    always #0.5 clk = ~clk;

    assign sinr_valid = offer & advance;

    // Advance copy, registered as in every unit
    always_ff @(posedge clk) begin
        if (reset) begin
            advance <= 1'b1;
        end
        else begin
            advance <= advance_next;
        end
    end

    rlm_eesm dut (
        .clk            (clk),
        .reset          (reset),
        .advance_next   (advance_next),
        .scan_en        (scan_en),
        .sinr_valid     (sinr_valid),
        .sinr           (sinr),
        .sinr_tag       (sinr_tag),
        .result_valid   (result_valid),
        .result         (result)
    );

    // ------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------

    logic   [79:0]  events      [MAX_EVENTS];
    logic   [31:0]  expected    [MAX_RESULTS];
    int             event_count;
    int             result_count;
    int             stall_percent = 0;
    string          directory = "build/sinr/unit_eesm";

    initial begin
        int handle;
        void'($value$plusargs("vectors=%s", directory));
        void'($value$plusargs("stall=%d", stall_percent));
        handle = $fopen({directory, "/sizes.txt"}, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s/sizes.txt", directory);
            $finish;
        end
        void'($fscanf(handle, "%d %d", event_count, result_count));
        $fclose(handle);
        $readmemh({directory, "/events.hex"}, events);
        $readmemh({directory, "/results.hex"}, expected);
    end

    // ------------------------------------------------------------------
    // Result check
    // ------------------------------------------------------------------

    int errors = 0;
    int results = 0;

    always @(negedge clk) begin
        if (!reset && result_valid) begin
            if (results >= result_count) begin
                $display("FAIL extra result %h", result);
                errors++;
            end else if (result !== expected[results]) begin
                $display("FAIL result %0d: %h, expected %h", results, result, expected[results]);
                errors++;
            end
            results++;
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    // Waits for a number of advancing cycles; advance is drawn anew in
    // every cycle.
    task automatic advancing_cycles(input int cycles);
        int done = 0;
        logic advanced;
        while (done < cycles) begin
            advanced = advance;
            @(posedge clk);
            #0.1;
            if (advanced) begin
                done++;
            end
            advance_next = reset | ($urandom_range(99) >= stall_percent);
        end
    endtask

    initial begin
        repeat (5) @(posedge clk);
        #0.1;
        reset = 1'b0;
        for (int number = 0; number < event_count; number++) begin
            if (events[number][79:76] == 4'd1) begin
                advancing_cycles(int'(events[number][75:64]));
                reset = 1'b1;
                repeat (4) @(posedge clk);
                #0.1;
                reset = 1'b0;
            end else begin
                sinr = events[number][25:0];
                sinr_tag = events[number][63:32];
                offer = 1'b1;
                advancing_cycles(1);
                offer = 1'b0;
                advancing_cycles(SPACING - 1 + int'(events[number][75:64]));
            end
        end
        advancing_cycles(60);
        if (results != result_count) begin
            $display("FAIL %0d results, expected %0d", results, result_count);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS %0d results", results);
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
