// ------------------------------------------------------------------
// output_tb.sv  Unit test of the result FIFO and advance
// ------------------------------------------------------------------

module output_tb;

    localparam int RESULTS = 3000;

    logic           clk = 1'b0;
    logic           reset;
    logic           result_valid;
    logic   [31:0]  result;
    logic           m_axis_tvalid;
    logic           m_axis_tready;
    logic   [31:0]  m_axis_tdata;
    logic           advance_next;
    logic           advance;

    logic   [31:0]  sent        [$];
    int             produced = 0;
    int             received = 0;
    int             stalled = 0;
    int             errors = 0;
    int             ready_percent = 50;
    logic           last_valid = 1'b0;
    logic   [31:0]  last_data;

    always #0.5 clk = ~clk;

    rlm_output u_output (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .result_valid   (result_valid),
        .result         (result),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .advance_next   (advance_next)
    );

    // Advance copy, registered as in every unit
    always_ff @(posedge clk) begin
        if (reset) begin
            advance <= 1'b1;
        end
        else begin
            advance <= advance_next;
        end
    end

    task automatic fail(input string what);
        errors++;
        $display("FAIL %s at %0t", what, $time);
    endtask

    // ------------------------------------------------------------------
    // Producer
    // ------------------------------------------------------------------

    // A result is offered as a level and counts only at an advancing
    // edge, as the units hold their outputs while advance is low.
    always @(posedge clk) begin
        if (!reset && result_valid && advance) begin
            sent.push_back(result);
            produced++;
        end
        #0.2;
        if (reset) begin
            result_valid = 1'b0;
        end
        else if (!(result_valid && !advance)) begin
            result_valid = (produced < RESULTS) && ($urandom_range(0, 2) == 0);
            result = $urandom();
        end
    end

    // ------------------------------------------------------------------
    // Consumer and checks
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset) begin
            if (last_valid && !(m_axis_tvalid && m_axis_tdata == last_data)) begin
                fail("result withdrawn or changed before transfer");
            end
            if (m_axis_tvalid && m_axis_tready) begin
                if (sent.size() == 0) begin
                    fail("result without a producer");
                end
                else if (m_axis_tdata !== sent.pop_front()) begin
                    fail("result out of order");
                end
                received++;
            end
            if (!advance) begin
                stalled++;
            end
        end
        last_valid = m_axis_tvalid && !m_axis_tready && !reset;
        last_data = m_axis_tdata;
        #0.2;
        m_axis_tready = ($urandom_range(0, 99) < ready_percent);
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        reset = 1'b1;
        result_valid = 1'b0;
        result = '0;
        m_axis_tready = 1'b0;
        repeat (4) @(posedge clk);
        #0.1;
        if (m_axis_tvalid !== 1'b0 || advance !== 1'b1) begin
            fail("state during reset");
        end
        reset = 1'b0;

        // Phases of backpressure
        repeat (2000) @(posedge clk);
        ready_percent = 5;
        repeat (2000) @(posedge clk);
        ready_percent = 100;
        repeat (1000) @(posedge clk);
        ready_percent = 30;
        while (produced < RESULTS / 2) begin
            @(posedge clk);
        end

        // Reset with results waiting
        ready_percent = 0;
        repeat (50) @(posedge clk);
        #0.1 reset = 1'b1;
        #0.1;
        if (m_axis_tvalid !== 1'b0) begin
            fail("valid in the first reset cycle");
        end
        repeat (3) @(posedge clk);
        #0.1 reset = 1'b0;
        received += sent.size();
        sent.delete();
        ready_percent = 40;

        while (produced < RESULTS) begin
            @(posedge clk);
        end
        ready_percent = 100;
        repeat (50) @(posedge clk);

        if (sent.size() != 0 || received != produced) begin
            fail($sformatf("%0d produced, %0d received", produced, received));
        end
        if (stalled == 0) begin
            fail("advance never fell");
        end
        if (errors == 0) begin
            $display("PASS output %0d results, %0d stalled cycles", received, stalled);
        end
        else begin
            $display("FAIL output with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL output watchdog");
        $finish;
    end

endmodule
