// ------------------------------------------------------------------
// rlm_output.sv  Result FIFO, result stream and pipeline advance
// ------------------------------------------------------------------

module rlm_output (
    input  logic            clk,
    input  logic            reset,
    input  logic            scan_en,

    input  logic            result_valid,
    input  logic    [31:0]  result,

    output logic            m_axis_tvalid,
    input  logic            m_axis_tready,
    output logic    [31:0]  m_axis_tdata,

    output logic            advance_next
);

    // Entry 0 is the head and drives the port. advance falls in the cycle
    // after the last entry fills, so the one result that can still arrive
    // in that cycle always finds room.
    localparam int DEPTH = 4;

    logic   [DEPTH-1:0] valid;
    logic   [31:0]      data        [DEPTH];
    logic               push;
    logic               pop;
    logic   [DEPTH-1:0] shifted;
    logic   [DEPTH-1:0] fill;
    logic   [DEPTH-1:0] valid_next;
    logic   [DEPTH-1:0] load;
    logic               advance;

    assign push = result_valid & advance;
    assign pop = m_axis_tvalid & m_axis_tready;

    // ------------------------------------------------------------------
    // Entry control
    // ------------------------------------------------------------------

    // After a pop every entry takes its upper neighbour. A pushed result
    // goes into the lowest entry left empty.
    assign shifted = pop ? (valid >> 1) : valid;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_control
        if (entry == 0) begin : g_head
            assign fill[entry] = push & ~shifted[entry];
        end
        else begin : g_body
            assign fill[entry] = push & ~shifted[entry] & shifted[entry-1];
        end
    end

    assign valid_next = shifted | fill;
    assign load = fill | {DEPTH{pop}};

    // Every unit registers advance_next into its own copy of advance, so
    // that each copy is placed near its loads. The copies must sit in
    // separate unit modules, because Yosys merges equal registers within
    // one module.
    assign advance_next = ~valid_next[DEPTH-1];

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
            advance <= 1'b1;
        end
        else begin
            valid <= valid_next;
            advance <= advance_next;
        end
    end

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic           entry_clk;
        logic   [31:0]  word;

        rlm_clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (load[entry]),
            .scan_en    (scan_en),
            .gated_clk  (entry_clk)
        );

        if (entry == DEPTH - 1) begin : g_top
            always_ff @(posedge entry_clk) begin
                word <= result;
            end
        end
        else begin : g_lower
            always_ff @(posedge entry_clk) begin
                word <= fill[entry] ? result : data[entry+1];
            end
        end

        assign data[entry] = word;
    end

    // The entries clear one cycle into a reset, so reset gates the valid.
    assign m_axis_tvalid = valid[0] & ~reset;
    assign m_axis_tdata = data[0];

endmodule
