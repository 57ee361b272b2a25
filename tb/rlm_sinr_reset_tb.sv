// ------------------------------------------------------------------
// rlm_sinr_reset_tb.sv  Four-state control outputs through reset
// ------------------------------------------------------------------

`timescale 1ps/1ps

module rlm_sinr_reset_tb;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam int PERIOD_PS     = 889;
    localparam int RESET_CYCLES  = 4;
    localparam int SWEEP_CYCLES  = 256;
    localparam int RB_LENGTH     = 12;
    localparam int BEAT_COUNT    = RB_LENGTH + 1;
    localparam int RESOURCE      = 2;
    localparam int RB_INDEX      = 5;
    localparam int FAULTS_SHOWN  = 10;

    int             reset_cycles = RESET_CYCLES;
    int             run_cycles   = 700;

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------

    // Every input bit that the interface ignores is driven unknown, and
    // so is the whole beat while s_axis_tvalid is low.
    logic           clk = 1'b0;
    logic           rst_n;
    logic           s_axis_tvalid;
    wire            s_axis_tready;
    logic   [7:0]   s_axis_tuser;
    logic   [191:0] s_axis_tdata;
    wire            m_axis_tvalid;
    logic           m_axis_tready;
    wire    [31:0]  m_axis_tdata;
    logic           scan_en;
    logic   [7:0]   scan_in;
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

    always #(PERIOD_PS / 2) clk = ~clk;

    // ------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------

    logic   [7:0]   beat_user [BEAT_COUNT];
    logic   [191:0] beat_data [BEAT_COUNT];
    logic   [31:0]  random_state = 32'h1234_5677;

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Configuration beat with k = 2, loading 16 and beta 1
    task automatic build_beats();
        beat_user[0] = {2'bxx, 3'(RESOURCE), 2'bxx, 1'b1};
        beat_data[0] = 'x;
        beat_data[0][3:0]   = 4'd2;
        beat_data[0][31:16] = 16'd16;
        beat_data[0][47:32] = 16'h1000;

        // One RB that also ends the occasion
        for (int re = 1; re <= RB_LENGTH; re++) begin
            beat_user[re] = {2'bxx, 3'(RESOURCE), re == RB_LENGTH, re == RB_LENGTH, 1'b0};
            beat_data[re] = 'x;
            beat_data[re][5:0] = 6'(RB_INDEX);
            for (int antenna = 0; antenna < 4; antenna++) begin
                beat_data[re][16 + 44 * antenna +: 12] = 12'(next_random());
                beat_data[re][28 + 44 * antenna +: 12] = 12'(next_random());
                beat_data[re][40 + 44 * antenna +: 10] = 10'(next_random());
                beat_data[re][50 + 44 * antenna +: 10] = 10'(next_random());
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    int             faults          = 0;
    int             beat_number     = 0;
    int             result_count    = 0;
    int             ready_cycle     = 0;
    int             result_cycle    = 0;
    logic   [31:0]  result_word     = '0;

    task automatic fault(input string message);
        faults++;
        if (faults <= FAULTS_SHOWN) begin
            $display("fault: %s", message);
        end
    endtask

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------

    initial begin
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        void'($value$plusargs("cycles=%d", run_cycles));
        build_beats();

        rst_n         = reset_cycles > 0 ? 1'b0 : 1'b1;
        s_axis_tvalid = 1'b0;
        s_axis_tuser  = 'x;
        s_axis_tdata  = 'x;
        m_axis_tready = 1'b1;
        scan_en       = 1'b0;
        scan_in       = 'x;
        $display("run: rst_n low at %0d edges (interface minimum %0d), %0d cycles checked after reset",
                 reset_cycles, RESET_CYCLES, run_cycles);

        // Outputs low from the cycle after the first low edge
        for (int edge_number = 1; edge_number <= reset_cycles; edge_number++) begin
            @(posedge clk);
            @(negedge clk);
            if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
                fault($sformatf("reset cycle %0d: s_axis_tready %b, m_axis_tvalid %b",
                                edge_number, s_axis_tready, m_axis_tvalid));
            end
        end
        rst_n = 1'b1;
        @(posedge clk);

        // Cycle 1 is the first after the edge that samples rst_n high
        for (int cycle = 1; cycle <= run_cycles; cycle++) begin
            @(negedge clk);
            if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
                fault($sformatf("cycle %0d after reset: s_axis_tready %b, m_axis_tvalid %b",
                                cycle, s_axis_tready, m_axis_tvalid));
            end else if (cycle <= SWEEP_CYCLES && (s_axis_tready || m_axis_tvalid)) begin
                fault($sformatf("cycle %0d after reset, inside the history sweep: s_axis_tready %b, m_axis_tvalid %b",
                                cycle, s_axis_tready, m_axis_tvalid));
            end
            if (s_axis_tready === 1'b1 && ready_cycle == 0) begin
                ready_cycle = cycle;
            end

            // Every beat is held until it is accepted
            if (beat_number < BEAT_COUNT) begin
                s_axis_tvalid = 1'b1;
                s_axis_tuser  = beat_user[beat_number];
                s_axis_tdata  = beat_data[beat_number];
            end else begin
                s_axis_tvalid = 1'b0;
                s_axis_tuser  = 'x;
                s_axis_tdata  = 'x;
            end

            @(posedge clk);
            if (s_axis_tvalid && s_axis_tready === 1'b1) begin
                beat_number++;
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
                result_count++;
                result_cycle = cycle;
                result_word  = m_axis_tdata;
            end
        end

        // Verdict
        if (beat_number != BEAT_COUNT) begin
            fault($sformatf("%0d of %0d beats accepted in %0d cycles", beat_number, BEAT_COUNT, run_cycles));
        end
        if (result_count != 1) begin
            fault($sformatf("%0d results delivered, 1 expected", result_count));
        end else if ($isunknown(result_word) || result_word[18:16] != 3'(RESOURCE)
                || result_word[31:19] != 13'(RB_LENGTH)) begin
            fault($sformatf("result %h does not carry resource %0d and count %0d",
                            result_word, RESOURCE, RB_LENGTH));
        end
        $display("s_axis_tready first high in cycle %0d, %0d beats accepted, result %h in cycle %0d",
                 ready_cycle, beat_number, result_word, result_cycle);
        if (faults == 0) begin
            $display("RESET PASS");
            $finish;
        end
        $display("RESET FAIL %0d faults", faults);
        $fatal(1, "reset simulation failed");
    end

endmodule
