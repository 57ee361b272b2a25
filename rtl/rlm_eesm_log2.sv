// ------------------------------------------------------------------
// rlm_eesm_log2.sv  Pipelined base-two logarithm in Q16
// ------------------------------------------------------------------

module rlm_eesm_log2 (
    input  logic            clk,
    input  logic            advance,
    input  logic            scan_en,
    input  logic    [29:0]  operand,
    output logic    [20:0]  logarithm
);

    logic pipe_clk;

    rlm_clock_gate u_pipe_gate (
        .clk        (clk),
        .enable     (advance),
        .scan_en    (scan_en),
        .gated_clk  (pipe_clk)
    );

    // ------------------------------------------------------------------
    // Leading one and normalization
    // ------------------------------------------------------------------

    logic   [4:0]   msb;
    logic   [29:0]  normalized;
    logic   [4:0]   position;
    logic   [11:0]  fraction;

    always_comb begin
        msb = 5'd0;
        for (int bit_index = 1; bit_index < 30; bit_index++) begin
            if (operand[bit_index]) begin
                msb = 5'(bit_index);
            end
        end
    end

    assign normalized = operand << (5'd29 - msb);

    always_ff @(posedge pipe_clk) begin
        position <= msb;
        fraction <= normalized[28:17];
    end

    // ------------------------------------------------------------------
    // Table interpolation, three stages
    // ------------------------------------------------------------------

    logic   [15:0]  table_base;
    logic   [10:0]  table_slope;
    logic   [15:0]  base;
    logic   [10:0]  slope;
    logic   [5:0]   weight;
    logic   [4:0]   base_position;

    rlm_log_rom u_log_rom (
        .index  (fraction[11:6]),
        .base   (table_base),
        .slope  (table_slope)
    );

    always_ff @(posedge pipe_clk) begin
        base <= table_base;
        slope <= table_slope;
        weight <= fraction[5:0];
        base_position <= position;
    end

    logic   [15:0]  interpolation_base;
    logic   [16:0]  interpolation;
    logic   [4:0]   interpolation_position;

    always_ff @(posedge pipe_clk) begin
        interpolation_base <= base;
        interpolation <= slope * weight;
        interpolation_position <= base_position;
    end

    // The mantissa stays below 1.0 over the whole table, so the integer
    // part is placed above it without an add.
    logic   [15:0]  mantissa;

    assign mantissa = interpolation_base + 16'((interpolation + 17'd32) >> 6);

    always_ff @(posedge pipe_clk) begin
        logarithm <= {interpolation_position, mantissa};
    end

endmodule
