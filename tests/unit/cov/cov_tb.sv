// ------------------------------------------------------------------
// cov_tb.sv  Unit test of the covariance engine
// ------------------------------------------------------------------

module cov_tb;

    localparam int RE_LIMIT = 4096;
    localparam int RB_LIMIT = 256;

    logic           clk = 1'b0;
    logic           reset;
    logic           advance_next;
    logic           advance;
    logic           re_valid;
    logic   [79:0]  re_residual;
    logic           re_close;
    logic   [6:0]   rb_count;
    logic   [8:0]   rb_slot;
    logic   [3:0]   rb_shift;
    logic   [15:0]  rb_loading;
    logic           hold_valid;
    logic   [447:0] hold_sums;
    logic   [6:0]   hold_count;
    logic   [8:0]   hold_slot;
    logic   [3:0]   hold_shift;
    logic   [15:0]  hold_loading;
    logic           rb_take;

    logic   [119:0] re_vector   [RE_LIMIT];
    logic   [483:0] expected    [RB_LIMIT];
    logic   [31:0]  counts      [2];
    int             re_total;
    int             rb_total;
    int             checked = 0;
    int             errors = 0;
    logic           pending = 1'b0;

    always #0.5 clk = ~clk;

    rlm_cov u_cov (
        .clk            (clk),
        .reset          (reset),
        .advance_next   (advance_next),
        .scan_en        (1'b0),
        .re_valid       (re_valid),
        .re_residual    (re_residual),
        .re_close       (re_close),
        .rb_count       (rb_count),
        .rb_slot        (rb_slot),
        .rb_shift       (rb_shift),
        .rb_loading     (rb_loading),
        .hold_valid     (hold_valid),
        .hold_sums      (hold_sums),
        .hold_count     (hold_count),
        .hold_slot      (hold_slot),
        .hold_shift     (hold_shift),
        .hold_loading   (hold_loading),
        .rb_take        (rb_take)
    );

    // ------------------------------------------------------------------
    // Random stalls
    // ------------------------------------------------------------------

    always @(negedge clk) begin
        advance_next <= ($urandom_range(0, 3) != 0);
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
    // RE driver
    // ------------------------------------------------------------------

    // A close waits until the previous RB was taken, as the ingest
    // admission does. REs are at least two advancing cycles apart.
    task automatic advancing_cycle;
        @(posedge clk);
        while (!advance) begin
            @(posedge clk);
        end
    endtask

    initial begin
        $readmemh("residuals.hex", re_vector);
        $readmemh("expected.hex", expected);
        $readmemh("counts.hex", counts);
        re_total = counts[0];
        rb_total = counts[1];

        reset = 1'b1;
        re_valid = 1'b0;
        re_residual = '0;
        re_close = 1'b0;
        rb_count = '0;
        rb_slot = '0;
        rb_shift = '0;
        rb_loading = '0;
        repeat (4) @(posedge clk);
        #0.1 reset = 1'b0;

        for (int number = 0; number < re_total; number++) begin
            logic [119:0] line;

            line = re_vector[number];
            if (line[117]) begin
                @(posedge clk);
                #0.1 reset = 1'b1;
                repeat (4) @(posedge clk);
                #0.1 reset = 1'b0;
            end
            while (line[116] && (pending || hold_valid)) begin
                @(posedge clk);
                #0.1;
            end

            re_valid = 1'b1;
            re_close = line[116];
            rb_count = line[115:109];
            rb_slot = line[108:100];
            rb_shift = line[99:96];
            rb_loading = line[95:80];
            re_residual = line[79:0];
            if (line[116]) begin
                pending = 1'b1;
            end
            advancing_cycle();
            #0.1 re_valid = 1'b0;
            repeat ($urandom_range(0, 4)) begin
                @(posedge clk);
            end
            advancing_cycle();
            #0.1;
        end

        repeat (200) @(posedge clk);
        if (checked != rb_total) begin
            errors++;
            $display("FAIL %0d of %0d RBs checked", checked, rb_total);
        end
        if (errors == 0) begin
            $display("PASS cov %0d RBs", checked);
        end
        else begin
            $display("FAIL cov with %0d errors", errors);
        end
        $finish;
    end

    // ------------------------------------------------------------------
    // Hold taker and checker
    // ------------------------------------------------------------------

    initial begin
        rb_take = 1'b0;
        forever begin
            @(posedge clk);
            if (reset) begin
                #0.2 rb_take = 1'b0;
                pending = 1'b0;
            end
            else if (rb_take && advance) begin
                #0.2 rb_take = 1'b0;
                pending = 1'b0;
            end
            else if (!rb_take && hold_valid && $urandom_range(0, 5) == 0) begin
                logic [483:0] want;

                want = expected[checked];
                if ({hold_count, hold_slot, hold_shift, hold_loading, hold_sums} !== want) begin
                    errors++;
                    $display("FAIL RB %0d: got %h", checked, {hold_count, hold_slot, hold_shift, hold_loading, hold_sums});
                    $display("         want %h", want);
                end
                checked++;
                #0.2 rb_take = 1'b1;
            end
        end
    end

    initial begin
        #200000;
        $display("FAIL cov watchdog");
        $finish;
    end

endmodule
