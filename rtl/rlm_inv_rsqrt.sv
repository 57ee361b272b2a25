// ------------------------------------------------------------------
// rlm_inv_rsqrt.sv  Interpolated reciprocal square root of a pivot
// ------------------------------------------------------------------

module rlm_inv_rsqrt (
    input  logic            clk,
    input  logic            advance,
    input  logic            scan_en,
    input  logic            enable_table,
    input  logic            enable_blend,
    input  logic            enable_scale,
    input  logic    [17:0]  pivot,
    output logic    [17:0]  root,
    output logic    [15:0]  root_quarter
);

    // ------------------------------------------------------------------
    // Stage A: normalize and look up
    // ------------------------------------------------------------------

    logic [4:0]  position;
    logic [17:0] normal;
    logic [5:0]  index;
    logic [17:0] table_base;
    logic [12:0] table_slope;

    always_comb begin
        position = 5'd0;
        for (int b = 1; b < 18; b++) begin
            if (pivot[b]) begin
                position = 5'(b);
            end
        end
    end

    assign normal = pivot << (5'd17 - position);
    assign index = {~position[0], normal[16:12]};

    // Both roundings of the model fold into one constant: 64 for the
    // slope product and 2**(scale+6) for the final shift when scale is
    // not zero. It is decoded here, off the blend's adder tree.
    logic [25:0] table_offset;

    always_comb begin
        table_offset = 26'd64;
        if (position[4:1] != 4'd0) begin
            table_offset = table_offset | (26'd1 << (5'(position[4:1]) + 5'd6));
        end
    end

    rlm_rsqrt_rom u_rom (
        .index  (index),
        .base   (table_base),
        .slope  (table_slope)
    );

    // Every slope of the table is negative, so the sign bit is a constant
    // one and only bits 11:0 are registered. Of the offset only the
    // decoded bits 14:7 vary, since position[4:1] is at most 8.
    logic        table_clk;
    logic [17:0] base;
    logic [11:0] slope;
    logic [6:0]  weight;
    logic [3:0]  scale;
    logic [14:7] offset;

    rlm_clock_gate u_table_gate (
        .clk        (clk),
        .enable     (advance & enable_table),
        .scan_en    (scan_en),
        .gated_clk  (table_clk)
    );

    always_ff @(posedge table_clk) begin
        base <= table_base;
        slope <= table_slope[11:0];
        weight <= normal[11:5];
        scale <= position[4:1];
        offset <= table_offset[14:7];
    end

    // ------------------------------------------------------------------
    // Stage B: base plus slope times weight
    // ------------------------------------------------------------------

    // The rounding constant comes in with the rows, so stage C only
    // truncates.
    logic [8:0][25:0] rows;
    logic [25:0]      blend;

    always_comb begin
        for (int j = 0; j < 7; j++) begin
            rows[j] = weight[j] ? 26'($signed({1'b1, slope})) << j : 26'd0;
        end
        rows[7] = {1'b0, base, 7'd0};
        rows[8] = {11'd0, offset, 7'd64};
    end

    function automatic logic [25:0] majority(input logic [25:0] x, input logic [25:0] y, input logic [25:0] z);
        logic [25:0] bits;
        bits = (x & y) | (x & z) | (y & z);
        majority = {bits[24:0], 1'b0};
    endfunction

    logic [5:0][25:0] level1;
    logic [3:0][25:0] level2;
    logic [2:0][25:0] level3;
    logic [1:0][25:0] level4;

    always_comb begin
        for (int g = 0; g < 3; g++) begin
            level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
            level1[2*g+1] = majority(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        for (int g = 0; g < 2; g++) begin
            level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
            level2[2*g+1] = majority(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end
        level3[0] = level2[0] ^ level2[1] ^ level2[2];
        level3[1] = majority(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        level4[0] = level3[0] ^ level3[1] ^ level3[2];
        level4[1] = majority(level3[0], level3[1], level3[2]);
    end

    // Kogge-Stone carries, as in the pair's final adders
    function automatic logic [25:0] prefix_sum(input logic [25:0] x, input logic [25:0] y);
        logic [25:0] generate_bits;
        logic [25:0] propagate_bits;
        generate_bits = x & y;
        propagate_bits = x ^ y;
        for (int distance = 1; distance < 26; distance = 2 * distance) begin
            for (int i = 25; i >= distance; i--) begin
                generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
            end
        end
        prefix_sum = x ^ y ^ {generate_bits[24:0], 1'b0};
    endfunction

    assign blend = prefix_sum(level4[0], level4[1]);

    // Bits 6:0 of the blend are below both results and take no carry
    // from the quarter's rounding, so they are not registered.
    logic        blend_clk;
    logic [25:7] value;
    logic [3:0]  value_scale;

    rlm_clock_gate u_blend_gate (
        .clk        (clk),
        .enable     (advance & enable_blend),
        .scan_en    (scan_en),
        .gated_clk  (blend_clk)
    );

    always_ff @(posedge blend_clk) begin
        value <= blend[25:7];
        value_scale <= scale;
    end

    // ------------------------------------------------------------------
    // Stage C: shift to Q1.17 and Q2.15
    // ------------------------------------------------------------------

    logic [25:0] quarter_sum;
    logic [25:0] root_next;
    logic [25:0] quarter_next;

    assign quarter_sum = {value, 7'd0} + (26'd256 << value_scale);
    assign root_next = {value, 7'd0} >> (5'(value_scale) + 5'd7);
    assign quarter_next = quarter_sum >> (5'(value_scale) + 5'd9);

    logic scale_clk;

    rlm_clock_gate u_scale_gate (
        .clk        (clk),
        .enable     (advance & enable_scale),
        .scan_en    (scan_en),
        .gated_clk  (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
        root <= root_next[17:0];
        root_quarter <= quarter_next[15:0];
    end

endmodule
